mnd_ink with the band unit's control gates, third trial to global route
=======================================================================

The second trial (`idle_gates_2 <idle_gates_2.rst>`_) mended the pass
registers' tree, but 14 register clock pins stayed over the 60 ps clock
slew limit at TT. They sat on two leaves that span the partition. This trial
changes only ``grt_clock_drivers.tcl``, so global routing was run again on
the second trial's ``4_cts.odb`` with four threads. Synthesis, placement and
the tree step were not run again.

Cause
-----

The tree builder makes an H-tree for each gate and for the registers that no
gate drives, and it stops dividing once a leaf holds at most 15 sinks. It then
fills every leaf by count, about ten registers each, whatever the distance.
In the ungated build the ungated tree had 475 sinks (`ink_cts_1
<ink_cts_1.rst>`_), so its leaves were small. The three gates of the band
unit took most of those registers, and 80 are left, spread over the whole
partition:

.. code-block:: text

    [INFO CTS-0011]  Clock net "clk_regs" for registers has 80 sinks.
     Level 3
        Direction: Horizontal
        Sinks per sub-region: 10
        Sub-region size: 28.6300 X 42.1041
    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

The line gate's tree is similar, with 88 sinks along the south edge (x 1 to
158 um), 55 of them west of x = 22 um. The west leaves were full, so the
last four ``line_offset`` registers went to the next leaf, 95 um east. On
``4_cts.odb`` the two leaves look like this:

.. code-block:: text

    clkbuf_3_0_0_clk_regs at (71.7, 63.9) regs 12 x 29.4..85.4 y 10.1..63.9
      8 lane enables, in_line_end, in_band_close at x 57..71 y 22..28
      product_enable at (29.4, 37.1), reset_n at (85.4, 10.1), sum_enable[0] at (72.0, 57.6)
    clkbuf_3_4__f_clk_line at (99.5, 14.4) regs 10 x 18.2..115.6 y 10.1..15.5
      line_k[0..7] at x 113..116, line_offset[13..18] at x 18..20

``grt_clock_drivers.tcl`` left both alone, because each driver stood inside
the box of its registers and no SRAM lay between them. Two more leaves of
the ungated tree spread the same way (``clkbuf_3_4_0_clk_regs`` over
110 um and ``clkbuf_3_6_0_clk_regs`` over 103 um) but stayed just within
the limit. At global route the two failing leaves carried 162 and 130 um of
guides.

Fix
---

A leaf whose registers span more than 80 um (half the perimeter of their
box) is now split where they lie over 30 um apart. The well-behaved leaves
of this partition drive up to about 80 um of guides. Each group is handled
like an SRAM-separated one: the driver moves to the largest group, and each
other group gets a twin of the driver on the same input net, so it keeps the
depth of the leaves beside it. The rule splits exactly the four spread
leaves of the ungated and line gate trees. No pass-tree leaf is touched.

Most leaves of the ungated tree hang on BUFx2 delay buffers from
``cts_balance.tcl``. When such a leaf moves, its delay buffers are now
spread along the new path instead of staying at the old branch point, and
each twin gets copies of them along its own path. In the second trial two
BUFx2 that drove moved leaves over 71 and 73 um showed 85 to 92 ps at SS. A
first version put the delay buffers and their copies beside the leaves. On
the placement estimate that left 66 ps at TT on the level-1 net that feeds
them, so its global route was stopped and the buffers are now spread along
the path.

.. code-block:: text

    clock drivers: 75 moved to their sinks, 12 twins (3 delay buffers with them), 0 buffers after gates, 1 leaf buffers for registers beside branches, 4 spread leaves split
    clock detour: clock_twin_7 below clkbuf_0_clk_line, 70.2 um saved
    clock detours: 9 chains of 16 twins on 3 twins of their top buffer

The twin that takes the four ``line_offset`` registers is a port register
leaf below a gate, so the detour step hangs it on a twin of
``clkbuf_0_clk_line`` next to the line gate. The pass tree's seven chains
are the same as in the second trial.

Results
-------

The figures come from OpenROAD on each ``5_1_grt.odb``, measured as in the
second trial: the SDC read with the built tree and
``estimate_parasitics -global_routing``, setup, hold and skew with the
flow's two corners in one session, and slew at each corner (SS, TT, FF) in a
session of its own. Register clock pins are the clock pins of flops, gates
and SRAMs. The tree pins add every buffer and gate pin on a clock net.
Skew is the clock arrival at a port register less the mean over every
register.

==================================================  ======================  ======================
figure at global route                              second trial            this trial
==================================================  ======================  ======================
register clock pins over 60 ps, SS / TT / FF        27 / 14 / 14            9 / 0 / 0
worst register clock pin slew, SS / TT / FF (ps)    137.4 / 133.0 / 132.6   67.7 / 57.0 / 56.2
the 14 pins above, worst at TT (ps)                 133.0 (product_enable)  26.4 (reset_n)
clock tree pins over 60 ps, SS / TT / FF            81 / 45 / 43            70 / 32 / 31
pass register clock slew, SS / TT / FF (ps)         30.0 / 24.0 / 21.3      28.1 / 21.7 / 18.7
pass registers from the mean, SS (ps)               -24.4 to +35.6          -25.6 to +36.7
pass registers from the mean, FF (ps)               -14.6 to +38.5          -15.7 to +39.1
pass registers from the mean, TT (ps)               -17.6 to +37.9          -18.8 to +38.7
every port register from the mean, SS (ps)          -24.4 to +38.9          -25.6 to +36.7
pass registers below their gate, SS (ps)            153.6 to 213.6          151.3 to 213.6
``pix_next`` to ``fwd_next`` setup, SS (ps)         +263.9                  +262.6
``pix_next`` to ``fwd_next`` hold, FF (ps)          +24.4                   +18.2
worst ``pix_`` to ``fwd_`` hold, FF (ps)            +16.8 (fwd_pos[11])     +18.1 (fwd_pos[57])
``u_gate_pass`` enable setup, SS (ps)               +7.3                    +1.7
pass register data slew, SS (ps)                    274.0                   288.4
worst data slew (ps, limit 320)                     306.8                   314.0
worst setup / hold, both corners (ps)               +2.8 / +12.8            +0.6 / +14.4
hold buffers added at global route                  961                     988
mean clock arrival of every register, SS (ps)       412.0                   410.6
ungated groups' mean arrival, SS (ps)               397.1 to 435.9          394.9 to 437.8
every group's mean arrival, SS (ps)                 362.4 to 439.4          360.2 to 437.8
==================================================  ======================  ======================

Global routing had no overflow, with 541,669 um of wire against 541,470 um
in the second trial.

The balance holds overall. Within a split leaf, the group far from the
level-1 buffer comes about 30 ps later than its twin at SS. For example,
the ``sts_`` registers that stay on ``clkbuf_3_4_0_clk_regs`` are at
432.1 ps, while the twins of that leaf and of ``clkbuf_3_6_0_clk_regs`` are
at 400.5 to 407.9 ps. Every port register stays inside the skew limit.

The pass gate's enable lost 5.6 ps without any change to its path or its
gate. The ``fwd_en`` budget counts from ``g_entry[2].statistic[71]``, the
register nearest the mean, and that register is clocked 5.4 ps later in this
route (443.2 against 437.8 ps at SS, through ``clkbuf_leaf_10_clk``). Its
branch was not edited, so the margin moves by this much from one global
route to the next. The worst setup path of the design
(``u_band/u_cusum/drift[19]``, +0.6 ps) is in the scorer and is not clocked
by the edited leaves.

Open and not run
----------------

Every register clock pin now meets 60 ps at TT and FF. At SS nine are over,
up to 67.7 ps, all on SRAM clock pins and ``g_entry[2].statistic``
registers, as in the second trial. The clock tree pins are not clean. At TT
32 buffer pins are over 60 ps:

.. code-block:: text

    clknet_2_3__leaf_clk_pass (guides 155 um): clkbuf_leaf_8_clk_pass/A 123.4 ... clkbuf_leaf_2_clk_pass/A 109.7
    clknet_2_1__leaf_clk_pass (guides 139 um): clkbuf_leaf_25_clk_pass/A 82.3 ... clkbuf_leaf_20_clk_pass/A 77.3
    clknet_2_1_0_u_band/back_clk (guides 148 um): clkbuf_leaf_15_u_band/back_clk/A 87.2 ...
    clknet_0_u_band/g_bank[0].u_bank/g_entry[6].sum_clk (guides 180 um): 95.5, 91.7
    clknet_0_u_band/g_bank[1].u_bank/g_entry[0].statistic_clk (guides 177 um): 74.0, 72.1
    clock_chain_root_net_1 (guides 226 um): clock_chain_11/A 76.1, clock_chain_13/A 66.6, clock_chain_3/A 60.7
    clknet_1_0_0_clk_regs (guides 172 um): clock_twin_2/A 72.3, clkbuf_3_0_0_clk_regs/A 67.0

Only the last of these comes from this change. Its level-1 buffer feeds both
halves of the split ``clkbuf_3_0_0_clk_regs``, which has no delay buffer to
spread. The pass nets, the ``back_clk`` net and the two band nets were over
in the second trial as well. The chain root net was over at SS only
(62.3 ps) in the second trial, with the same cells in the same places, so its figure at TT depends on how
the net is routed. All of these are branch nets of more than 130 um
that one BUFx12 drives. Sign-off holds every pin of the clock tree to the
limit, so they need a level of buffering or a shorter branch before the
gates can go back.

Data slew is at risk too. The worst is 314.0 ps against 320 ps on
``u_band/g_bank[1].u_bank/_18956_/B``, and the pass registers' worst is
288.4 ps, where the second trial read 274.0 ps. Hold repair and routing
moved these, not the tree. The first attempt of `signoff_2 <signoff_2.rst>`_
read 57 ps more on the extracted design than at global route.

Detailed routing, extraction, the final stage, sign-off, the power figures
and the benches were not run on this trial. The figures above are estimates
from global routing. A placement-only trial of the same script was used to
choose where the delay buffers go, and its figures are not in the table.

The trial's RTL and scripts are those of 1fa427c, which was taken out again
in the next commit, and the main line keeps the design of ``signoff_1``.
