mnd_top, hold margin for the flat run and repeated lane feeds, trials to global route
=====================================================================================

The routed trial of `top_clock_2 <top_clock_2.rst>`_ brought every port bank
within 30 ps of the flat mean clock arrival, but flat hold at FF then missed
by 11.7 ps on five endpoints: two scan inputs of ``u_merge`` fed by a
partition's ``scan_out``, two scan inputs of ``u_table`` fed by ``scan_in``
and one pixel register fed by ``pix_cov``. The top's own timing met all five,
because it reads the partition's views and counts its port budgets from its
own registers. This run adds hold margin for those paths to the flow's SDC
(mode ``flow`` only; sign-off's modes keep their budgets) and follows a
clock wire that moved the whole lane between two runs.

Four trials ran the top's tree step and global route on the tree of
``top_clock_2``, from the fourth attempt's placement of `signoff_2
<signoff_2.rst>`_ and with the fifth attempt's partition views. Each was
judged by ``scripts/flat_timing.py --estimated-top`` on a SPEF that
``estimate_parasitics -global_routing`` wrote for the trial's global route,
which gives the figures but no verdict. No trial was routed.

Trials
------

============  ===================================================  =============================
trial         flow-mode change                                     result
============  ===================================================  =============================
first         views' early cell derate 0.90 (sign-off 0.95);       tree step's hold repair
              every core input budget 20 ps earlier for hold       stopped 43.8 ps short
second        derate as above; scan and pixel data inputs          flat at global route: setup
              15 ps earlier, pixel controls unchanged              +1.6 ps, hold -0.5 ps
third         as the second, pixel controls 8 ps earlier           flat: setup -24.7 ps, hold
                                                                   -19.9 ps, ingress bank late
fourth        as the third, with the lane feeds repeated           flat: setup +5.3 ps, hold
                                                                   +1.7 ps, banks in bound
============  ===================================================  =============================

The derate covers the partition's outputs. Its Liberty views give one delay
for each arc, the latest, and the flat run found the path from the
partition's clock pin to ``scan_out`` up to 14 ps shorter than the view in
`top_clock_2`_, which is about 5% of that arc at FF.

The input budgets cover the reference. The top's budgets count from the top
register nearest the mean of the top's own registers, and the flat run's from
the register nearest the mean of all registers, most of them the partitions'.

First trial: every input
------------------------

With every core input 20 ps earlier, the tree step's hold repair began at
-141.3 ps and stopped at -43.8 ps on ``u_ingress.in_line_end`` from
``pix_line_end``, with ``u_ingress.in_valid`` at -37.5 ps and ten reset
registers of ``u_table`` from -9.1 to -0.1 ps. In its last 250 iterations
the repair inserted and removed buffers without moving the worst slack,
and 27 hold buffers were left. All of these are
synchronous-reset registers behind the pixel controls. At FF the reference
register's clock arrived at 508.7 ps on its early path and
``in_line_end``'s at 583.7 ps on its late path. Each is about 540 ps of
unshared tree with 5% on-chip variation either way, so the control inputs
already need about 75 ps of hold buffering before any margin.

Second and third trials: data inputs apart
------------------------------------------

The second trial took only the scan and pixel data inputs 15 ps earlier.
The repair converged at +0.6 ps of hold and +2.5 ps of setup. The flat run on
the global route met setup by 1.6 ps at SS, and held every bank within
bound, but missed hold by 0.5 ps at FF on ``u_table.read_word_q[8]`` and by
0.2 ps on ``u_ingress.gap_q[0]``, both from ``pix_line_end``:

.. code-block:: text

    bank, flat mean     SS               FF
    ingress             -10.3 to +13.6   -3.0 to +14.1 ps
    egress               -8.5 to  -5.6   +6.0 to  +8.0 ps

The third trial also took the pixel controls 8 ps earlier. The tree step's
repair converged again (+0.6 ps hold), and the flow's global route read
+9.8 ps of hold at its end. The flat run, though, put the top's registers
22 ps later than in the second trial at both corners, and failed setup by
24.7 ps at SS and hold by 19.9 ps at FF (2,314 ps in all).

Cause: the root's wires to the lanes
------------------------------------

The tree was the same in both trials, cell for cell, and so were the taps'
figures. The two global routes differed on one wire. The root buffer stands
at (27.5, 138.8) um and drives, besides the trunk's first repeater, the heads
of the two lane delay chains, which legalisation had placed at (24.4, 75.6)
and (25.3, 196.8) um, 63 and 58 um away. On the south lane's clock path at
SS:

.. code-block:: text

    stage                                     second trial   third trial
    clock_trunk_root/Y                             52.0          47.1
    clock_delay_2296735/Y (first of the chain)     34.8          66.0
    clock_tap_lane_south/Y                        552.1         579.3
    u_core_reset.held/CLK                         839.1         867.7

Every register below the lane taps moved 20 to 28 ps, the partitions and
``u_merge`` moved less than 3 ps. The trunk of `top_clock_2`_ already keeps
its own wires within 40 um, but the lane feeds hung on the root unrepeated.

Fourth trial: lane feeds repeated
---------------------------------

``clock_trunk.tcl`` now repeats the feed from the root to each lane tap in
the trunk's 40 um step. The south tap, 52 um from the root, got one BUFx12
between; the north tap, 31 um away, none. With the third trial's SDC, the
tree step's repair ended at +0.6 ps of hold and -0.2 ps of setup, global
route had no overflow (363,010 um), and the flat run on its estimate gave:

.. image:: top_clock_3.png
   :width: 480

.. code-block:: text

      mode  corner  setup WNS          TNS   hold WNS          TNS  (ps)
      func  slow          5.3          0.0        8.8          0.0
      func  fast        173.3          0.0        1.7          0.0
      shift slow         62.7          0.0        8.8          0.0
      shift fast        405.9          0.0        5.8          0.0
    bank, flat mean     SS               FF
    ingress             -0.3 to +15.9    -0.0 to +19.3 ps
    egress              -10.1 to -7.1    +4.7 to  +6.6 ps

The closest hold paths were the reset registers ``u_table.head_word_q``
at +1.7 to +4.2 ps. The same run timed against the partition's views
(``model``) read -16.5 ps of setup at SS, which the script reports without
judging it.

The fourth trial's scripts and SDC went into the main line (bc7dcb4) before
the sixth attempt of `signoff_2`_ built the top. Detailed routing, ECO,
sign-off and the power figures were not run on these trials; the routed
result is that attempt's.

Routed trial: a larger derate on the views
------------------------------------------

The sixth attempt built the fourth trial's tree and SDC clean and routed it.
Flat timing then met every bank and setup, but missed hold at FF by 1.4 ps on
three scan inputs of ``u_merge`` fed by ``u_ink3``'s ``scan_out``, a path
with no top cell on it. A fifth trial took the views' early cell derate in
the flow from 0.90 to 0.85 and ran the top again from its tree step to the
final stage, on the same placement and views, and flat timing on its routed
netlist and SPEF:

.. code-block:: text

      mode  corner  setup WNS          TNS   hold WNS          TNS  (ps)
      func  slow         17.7          0.0        8.8          0.0
      func  fast        190.9          0.0       -6.3        -17.2
      shift slow         90.8          0.0        8.8          0.0
      shift fast        388.2          0.0        3.0          0.0
    bank, flat mean     SS               FF
    ingress             -3.7 to +23.6    +4.3 to +21.0 ps
    egress              -1.5 to +6.3    +16.2 to +20.6 ps

    u_ingress.in_line_start/D          -6.31   from pix_line_start
    u_table.ctrl_addr_q[0]/D           -3.74
    u_table.g_slot[1].word_q[52]/SI    -3.66   from scan_in
    u_broadcast_a.pix_rgb[6]/SI        -1.20
    u_ingress.band_q/D                 -1.14

The ``u_merge`` scan inputs now pass. The detailed route ended after eight
iterations (11,824 to 0) and the ECO stage swapped 240 cells to SL and 5 to
R. The tree step was the same as in the sixth attempt, but after routing the
ingress registers took the clock about 7 ps later at FF than in that
attempt (+4.3 to +21.0 ps of the flat mean, against -2.8 to +14.0), and the
input paths into them lost that much hold. The pixel controls keep only
8 ps of flow margin, so the route-to-route spread of the lane's tree is
enough to undo them. This trial is not in the main line; the SDC keeps 0.90.
