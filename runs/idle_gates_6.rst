mnd_ink with the band unit's control gates, sixth trial to global route
=======================================================================

The fifth trial (`idle_gates_5 <idle_gates_5.rst>`_) left two clock tree
pins over the 60 ps slew limit at TT, both on the output net of one window
bank gate. Sign-off holds every pin of the tree to that limit, so these two
pins alone would fail the partition. This trial again changes only
``grt_clock_drivers.tcl``. The stamps were recomputed before the build, and
only the ``grt`` stamp differed, so only ``do-5_1_grt`` ran again, on the same
``4_cts.odb`` with four cores.

Cause
-----

The sum gate of bank 0, entry 3 stands at (49.7, 91.6) um, just east of the
bank 0 sum SRAM (x 30.4 to 47.1 um). The entry's registers lie on both
sides of that SRAM, so the centre of its tree falls on the SRAM, and the
builder put the first buffer at (26.6, 92.2) um on the west side. The ICGx1
therefore drove the whole crossing itself:

.. code-block:: text

    u_band/g_bank[0].u_bank/g_entry[3].sum_clk (guides 36 um, 2 pins)
      clkbuf_0_.../A 61.7 ps at TT, 97.1 ps at SS
      u_sum_gate.u_icg/GCLK 61.5 ps at TT, 97.0 ps at SS

The fifth trial's rule for branches across an SRAM only treats gates within
10 um of their buffer, so it left this one alone. All four children of the
buffer stand on the west side (x 19.8 to 27.4 um), and two of them drive
leaves back on the east side, so the east registers cross the SRAM twice.

Fix
---

A gate whose output net has a single buffer, where the gate and the buffer
lie on opposite sides of an SRAM, now gets that buffer placed beside it. The
BUFx12 then drives the crossing and the gate drives a few microns of wire.
The buffer's children stay where they are. The step runs before the branch
twins, and it found exactly the one gate:

.. code-block:: text

    clock gate: clkbuf_0_u_band\/g_bank\[0\].u_bank\/g_entry\[3\].sum_clk moved 23.8 um to its gate u_band/g_bank\[0\].u_bank/g_entry\[3\].u_sum_gate.u_icg
    clock gates across an SRAM: 1 first buffers moved
    clock branches across an SRAM: 12 twins

The buffer's four children all lie across the SRAM from it, so the branch
twin rule still adds nothing to this tree, and the same 12 twins as in the
fifth trial were built.

Results
-------

The figures were measured as in the fifth trial, from OpenROAD on the new
``5_1_grt.odb``. The SDC was read with the built tree, followed by
``estimate_parasitics -global_routing``. Setup, hold and skew were taken with
the flow's two corners in one session, and slew at each corner in a session
of its own. Skew is the clock arrival at a port register less the mean over
every register.

==================================================  ==========================  ==========================
figure at global route                              fifth trial                 this trial
==================================================  ==========================  ==========================
clock tree pins over 60 ps, SS / TT / FF            33 / 2 / 0                  31 / 0 / 0
worst clock tree pin slew, SS / TT / FF (ps)        97.1 / 61.7 / 56.3          88.8 / 59.0 / 56.3
entry 3 sum gate output, SS / TT (ps)               97.1 / 61.7                 27.6 / 18.0
entry 3 sum gate output, guides (um)                36                          7
entry 3 first buffer's net, SS / TT (ps)            33.0 / 24.4 (83 um)         47.3 / 39.8 (114 um)
entry 3 sum registers' mean arrival, SS / FF (ps)   424.0 / 234.0               386.0 / 222.0
every group's mean arrival, SS (ps)                 357.2 to 435.0              357.2 to 437.4
register clock pins over 60 ps, SS / TT / FF        9 / 0 / 0                   9 / 0 / 0
worst register clock pin slew, SS / TT / FF (ps)    67.7 / 57.1 / 56.3          67.7 / 57.1 / 56.3
pass registers from the mean, SS (ps)               -22.6 to +14.7              -22.7 to +14.6
pass registers from the mean, FF (ps)               -10.7 to +16.2              -11.4 to +15.5
every port register from the mean, SS (ps)          -24.9 to +26.1              -24.9 to +28.5
every port register from the mean, FF (ps)          -10.7 to +18.7              -11.4 to +20.7
pass registers below their gate, SS (ps)            153.7 to 191.0              153.7 to 191.0
``pix_next`` to ``fwd_next`` setup, SS (ps)         +272.2                      +272.3
``pix_next`` to ``fwd_next`` hold, FF (ps)          +16.9                       +16.8
worst ``pix_`` to ``fwd_`` hold, FF (ps)            +9.7 (fwd_ref[26])          +9.6 (fwd_ref[26])
``u_gate_pass`` enable setup, SS (ps)               +13.1                       +13.1
worst data slew (ps, limit 320)                     307.4 (fwd_ref[0]/D)        266.6 (u_band/.../place6697/A)
worst setup / hold, both corners (ps)               +0.3 / +8.6                 +1.0 / +8.0
hold buffers added at global route                  736                         965
==================================================  ==========================  ==========================

Global routing had no overflow, with 538,260 um of wire against 538,005 um
in the fifth trial.

Every clock tree pin now meets the limit at TT and FF. The worst TT pin is
the output of the bank 0 sum SRAM's gate (ICGx4, 59.0 ps), which was not
edited. The moved buffer's net carries the crossing at 47.3 ps at SS.

The entry's registers now see the clock 38 ps earlier at SS and 12 ps earlier
at FF, because the ICGx1 no longer drives 36 um of wire. Hold repair put 229
more buffers in. Of all the hold buffers in the database, those on paths
that start at the bank 0 entry 3 sum registers went from 196 to 288. The
next largest increase is 25, on paths from the bank 1 entry 2 sum
registers, and the rest is spread thinly over the band unit. The entry's mean
stays inside the spread of the other groups at both corners.

The worst data slew fell from 307.4 to 266.6 ps, and the worst pass register
input from 307.4 ps (``fwd_ref[0]/D``) to 248.9 ps (``fwd_ref[10]/D``). The
fix does not touch those nets. The change was not traced, and it most likely
comes from the different hold buffering, so it can move again on the next
route.

Worst setup path
----------------

In the fifth trial the worst setup path ran from
``u_band/statistic_add_select[20]`` to ``u_band/out_alarm[4]`` at +0.3 ps.
It is the scorer's bypass path. The add-select register picks the statistic
of a group that was just written, the forward mux feeds it to the S + z add,
and the sum goes through the saturation and the compare with h to the
alarm, which is ANDed with the status and the nozzle count into the output
register. All of that happens in one cycle, in 896 ps of data path at SS. The
launch register hangs on the ``back_clk`` tree and its clock arrives at
447.5 ps, while the capture register hangs on the ``control_clk`` tree at
384.6 ps. That takes 63 ps from the path, of which 14.9 ps comes back as
clock reconvergence pessimism.

.. code-block:: text

    u_band/statistic_add_select[20]$_DFF_P_/CLK   447.5   (u_back_gate, clkbuf_leaf_17_u_band/back_clk)
    u_band/u_cusum/_14011_/Y (AND5x2, fanout 17)  724.1
    u_band/out_alarm[4]$_SDFF_PN0_/D             1343.7
    u_band/out_alarm[4]$_SDFF_PN0_/CLK           1384.6   (u_control_gate, clkbuf_3_3_0_u_band/control_clk)
    required 1344.1, slack +0.3

The slack is what the flow's repair left, not a margin of the design. At
global route the scorer's endpoints enter ``repair_timing`` at -37.3 ps
(fifth trial) and -39.8 ps (this trial), worst at
``u_band/u_cusum/statistic[55]``, and repair stops once none is negative. In
this trial the worst path is the same bypass into
``u_band/u_cusum/statistic[55]`` (+1.0 ps), from
``statistic_add_select[14]`` on ``back_clk`` (450.0 ps) to the scorer's
store gate tree (368.4 ps). The tree does not cause these paths, but the
82 ps of late launch shows where the band unit's setup margin goes.

Open and not run
----------------

At SS 31 tree pins are still over the limit, and the tree does not yet meet
it at the slow corner. None of them is on a gate that drives an SRAM
crossing, so none was edited:

.. code-block:: text

    SRAM gates (ICGx4, 8 to 10 um):  GCLK 86.5 to 88.8, SRAM clk 65.7 to 67.7
    clk port net (80 um):            clkbuf_0_clk/A 72.3
    clknet_0_clk_weighted (169 um):  64.1
    ungated tree BUFx2 delay nets:   up to 68.9
    clknet_2_1_0_u_band/back_clk:    61.0
    g_entry[2].statistic leaf (bank 0, five register clock pins): 61.5

The four SRAM gates drive only a few microns, and their load is the macro's
clock pin (25 fF). Their mend is a stronger gate (ICGx5) or a BUFx12 after
it. Either moves each SRAM's clock arrival, so it needs its own trial.

The latest input port register moved from +26.1 to +28.5 ps at SS against
the 50 ps skew limit, and it was not traced. Detailed routing, extraction,
the final stage, sign-off, the power figures and the benches were not run on
this trial. The figures above are estimates from global routing.

The trial's RTL and scripts are those of 95d1b5e, which was taken out again
in the next commit, and the partition keeps the design of ``signoff_2``.
