mnd_top with scan, timing repair and a routable floorplan
=========================================================

`top_place_5 <top_place_5.rst>`_ left 4,084 of trial global route overflow
and -174.1 ps of setup at placement. This run adds the top's scan chains and
clears both.

Cause
-----

The overflowing gcells were matched to their nets and cells again. Half of
the overflow (about 2,250) lay around the column gap between u_ink1 and
u_ink3. Repair buffers of the long nets between the west lane and the gap
over the east column had been placed on the straight line between their
pins, over u_ink1, and legalised into the 2 um column gap. That gap has no
vertical tracks of its own beyond its width, and the wires to those buffers
had to turn there. The rest (about 1,830) was vertical, in the west lane
where the gap meets it.

The timing at placement had a second cause. In the flow's own mode the SDC
left scan_en and scan_mode free, so that the shift paths get hold repair.
Their own paths were then timed as well: scan_en, which drives every scan
flop, read -7.5 ns before buffering, and scan_mode reached ``reg_ack`` at
-4.3 ns under the bound of the clock crossing. Timing-driven placement took
these as the worst paths and weighted every other net as if it had slack to
spare, and the repair after legalisation stopped at them.

Once those were gone, the remaining failures were the shadow parameters of
u_ink1's ``cfg_k`` and ``cfg_h``. Their pins lie in the gap over the west
column, where the rows were cut, so the registers were legalised up to
150 um from their pins.

Fix
---

- ``flow/mnd_top/floorplan.py`` cuts the rows of the column gap and of the
  west lane at the gap's height, and keeps the gap's rows over the west
  column from 10 um before the scorer settings' pins to the column gap.
- The west lane is sized for the top's cells at 38% (21.49 um, die 419.53 x
  277.56 um, 1.51 : 1).
- ``constraints/mnd_top.sdc`` cuts the paths from scan_en and scan_mode in
  the flow's mode only, with the reason written there. Sign-off holds both
  constant in each mode.
- ``flow/mnd_top/place_repair.tcl`` repairs setup after legalisation and
  legalises again. The legaliser may move a cell up to 2,000 sites, since a
  cell left in the middle of the cut rows is 72 um from the nearest row.
- Scan: ``scan_swap.tcl`` turns the 4,027 plain flops into SDFH after the
  floorplan. The ten synchroniser flops (DFFASRHQN) have no scan twin and
  stay off the chains. ``scan_stitch.tcl`` stitches 25 chains after global
  placement. Chains 0 to 23 take about 165 of the top's core flops west of
  the column gap, then a west partition and its east neighbour, then up to 12
  core flops east of the column gap. Chain 24 holds the 84 ``reg_clk`` flops.
  With the partition's chains of up to 565 flops, the longest chain has
  1,296 flops.

Results
-------

=================================  ===============  ===============
                                   top_place_5      top_place_6
=================================  ===============  ===============
die (um)                           415.53 x 277.56  419.53 x 277.56
west lane (um)                     17.50            21.49
scan                               none             25 chains
cell area (um2)                    2,715.6          3,035.8
worst setup at placement           -174.1 ps        +5.7 ps
failing endpoints                  25               0
worst setup, route RC              -318.7 ps        -84.7 ps
worst hold, FF, ideal              -42.6 ps         -45.0 ps
trial global route overflow 4,084  23
=================================  ===============  ===============

The cell area now holds the scan flops. Slack is at SS on the partition's
views from its routed database. The worst path at placement is the egress
register to ``sts_valid``:

.. code-block:: text

    placement clk setup: worst 5.7 ps, total 0.0 ps, 0 endpoints failing
    placement reg_clk setup: worst 4394.5 ps, total 0.0 ps, 0 endpoints failing
    global route clk setup: worst -84.7 ps, total -5462.9 ps, 141 endpoints failing

The worst paths on route parasitics are the register core's write decode to
the shadow parameters of u_ink1 (``addr_q[14]`` to ``offset_q``), which the
repair after the clock tree and after global routing sees on the same wires.

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              447502        153990           34.41%             0 /  2 / 13
    M5              337860         97624           28.89%             0 /  2 /  7
    Total          2038802        545707           26.77%             1 /  5 / 23

The remaining 23 are at the south corner where the lane meets the gap (red
below). Over the west column the gap's busiest line carries 288 nets on 502
usable tracks.

.. image:: top_place_6.png
   :width: 100%

Not checked here: the clock tree, hold with propagated clocks and the
detailed route. The flow's slack still rests on placement parasitics.
