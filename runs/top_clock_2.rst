mnd_top, port banks against the flat mean arrival, routed trial
================================================================

In the fourth attempt of `signoff_2 <signoff_2.rst>`_ flat timing met every
path but missed its own port bank bound at SS: the top's ingress bank lay from
-30.7 to +25.0 ps of the flat mean clock arrival, against 30 ps. This run
traces that 55.7 ps spread and tries a fix in the top's tree step. Only the
top was rebuilt, from the fourth attempt's placement, with that attempt's
partition and its views. The tree step, global route, detailed route, ECO and
final stage ran again.

Causes
------

We compared the same clock paths at three points: the balance's own figures,
the saved ``4_cts.odb`` and the routed database, each timed at SS in a
session with that corner alone. Three causes add up.

- The balance stacks each delay chain on its head's spot and measures the
  tree before legalisation. The west lane's north half is full, so
  legalisation spread its chains far enough to add up to 38 ps. The balance
  printed 766.7 ps for the ingress pixel gate's registers and 758.3 ps for
  the density gate's, and the saved tree gave 804.4 and 770.7 ps.
- The trunk's three long wires (80 to 110 um) read slower once routed than
  in the global route estimate that the taps are balanced on. Against the
  estimate, the routed clock came 11 ps later at ``clock_trunk_west``, 6 ps
  more at ``clock_trunk_middle`` and 12 ps more at ``clock_trunk_east``. The
  west partitions' registers came 16 ps later and the east ones 34 ps later,
  while the west lane's registers stayed put. The flat mean, which is mostly
  the partitions' registers, moved 22 ps later with them.
- The balance aims the top's registers at the partition's clk pin plus the
  insertion delay of its Liberty view. The view gives the midpoint of the
  earliest and latest register (363.0 ps at SS), but the partition's
  registers average 370.1 ps on their own and 377.6 ps in the flat run.

.. code-block:: text

    clock path at SS, ps           global route estimate   routed
    clock_trunk_root/Y                    145.2            154.4
    clock_trunk_west/Y                    219.7            239.9
    clock_trunk_middle/Y                  272.0            298.4
    clock_trunk_east/Y                    340.9            379.6
    u_merge.sts_valid/CLK (late)          789.4            817.9
    u_ingress.in_rgb[102]/CLK (late)      855.0            859.8

Fix
---

- ``cts_balance.tcl`` legalises the placement after each round of chains and
  measures the next round on legal positions.
- ``clock_trunk.tcl`` repeats the trunk so that no trunk wire is longer than
  40 um. That adds six BUFx12 repeaters, two on each of the three wires.
- The partition's views step (``flow/mnd_ink/views.tcl``) writes the mean
  register clock latency of each corner beside the Liberty view, and the
  balance aims at that instead of the view's insertion delay. For this run
  it was measured the same way on the fourth attempt's partition: 370.1 ps
  at SS and 218.7 ps at FF.

.. code-block:: text

    cts: trunk of 10 buffers, 5 taps, 39 gated nets
    clock balance: partition latency 370.1 ps slow, 218.7 ps fast, 200 delay buffers within taps, 174 between taps
    clock tap clock_tap_lane_north     922.7 ps slow   540.1 ps fast, 1103 sinks
    clock tap clock_tap_lane_south     919.9 ps slow   543.5 ps fast, 2464 sinks
    clock tap clock_tap_west_pins      917.3 ps slow   537.6 ps fast, 2 sinks
    clock tap clock_tap_east_pins      922.1 ps slow   543.4 ps fast, 2 sinks

The trunk repeaters put every branch of the tree about 130 ps later, and the
delay chains then bring the lane taps to the partitions. The top's mean
register arrival went from 772.4 to 904.8 ps at SS.

Results
-------

Global routing ended with no overflow (362,259 um). The detailed route took
55 minutes at eight threads and ended with no marker after nine iterations
(12,040 down to 0). The ECO stage swapped 357 cells:

.. code-block:: text

    eco routed: setup -22.5, tns -498.8, hold -1.9, slew 1 pins
    eco round 1, 349 swapped: setup 16.3, tns 0.0, hold -1.9, slew 1 pins
    eco slew drivers, 1 swapped: setup 16.3, tns 0.0, hold -1.9, slew 0 pins
    eco hold, 7 swapped to R: setup 16.3, tns 0.0, hold 1.4, slew 0 pins

.. image:: top_clock_2.png
   :width: 480

Flat timing was run with ``scripts/flat_timing.py`` on the routed top and
the fourth attempt's partition. The global route figures come from the same
script on a SPEF written by ``estimate_parasitics -global_routing``. Sign-off
ran ``slack`` and ``clocks`` only, against the partition's views.

====================================  ==========================  ==========================
figure                                fourth attempt              this trial
====================================  ==========================  ==========================
ingress bank, SS, global route        -2.4 to +42.4 ps            -12.3 to +15.6 ps
egress bank, SS, global route         -15.9 to -1.0 ps            -8.6 to -5.6 ps
ingress bank, SS, routed              -30.7 to +25.0 ps           -18.4 to +20.9 ps
egress bank, SS, routed               -10.5 to +2.0 ps            -2.1 to +5.5 ps
ingress bank, FF, routed              -25.8 to +11.3 ps           -6.8 to +19.5 ps
egress bank, FF, routed               +11.3 to +18.8 ps           +16.1 to +20.5 ps
flat setup, SS                        +12.6 ps                    +16.1 ps
flat hold, FF                         +0.1 ps                     -11.7 ps (5 endpoints)
top mean clock arrival, SS            772.4 ps                    904.8 ps
delay buffers, trunk buffers          352, 4                      374, 10
cells swapped on the route            33 to SL                    350 to SL, 7 to R
top SLVT share                        8.6%                        9.9%
sign-off setup, hold (top)            +13.0 ps, -1.0 ps           +16.3 ps, +2.6 ps
sign-off clocks (top)                 pass                        pass
====================================  ==========================  ==========================

Every bank now lies within 30 ps of the flat mean at both corners, and the
routed banks stay within 6 ps of their global route figures. The port bank
fault is therefore mended, but flat timing would still fail, now on hold at
FF:

.. code-block:: text

    u_merge.sts_nozzle[9]/SI        -11.67   from u_ink2 scan_out through its scan_out_buffer_7
    u_merge.sts_count[2]/SI          -8.18   from a u_ink2 scan_out
    u_table.g_slot[2].word_q[46]/SI  -6.57   from scan_in[1]
    u_ingress.in_cov[43]/D           -5.07   from pix_cov[43]
    u_table.g_slot[1].word_q[52]/SI  -4.78   from scan_in

The session that times the same top against the partition's Liberty views
reads +2.6 ps on the first path and -0.5 ps at worst, and sign-off passes
hold with +2.6 ps. On the first path the flat run is 14 ps shorter than the
view. In the fourth attempt the flat run read +0.1 ps there. Hold repair works
against the views, so paths that cross a partition's edge need that
difference as margin. That is the next change, and it was not tried here.

Not run
-------

The power figures, IR maps, DRC, LVS, mutants, scan shift and the rest of
sign-off were not run on this trial. Idle power will rise with the six
repeaters, the 22 more delay buffers and the later tree, and that has not been
measured. The trial's scripts are those of 663e0f7, which was taken out again
in the next commit, and the design keeps the tree of ``signoff_2``.
