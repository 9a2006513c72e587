mnd_ink with the band unit's control gates, fourth trial to global route
========================================================================

The third trial (`idle_gates_3 <idle_gates_3.rst>`_) brought every register
clock pin within the 60 ps clock slew limit at TT and FF, but 32 buffer input
pins of the clock tree stayed over it at TT. Sign-off holds every pin of the
tree to the limit. This trial again changes only ``grt_clock_drivers.tcl``,
and global routing was run again on the same ``4_cts.odb`` with four cores.

Cause
-----

Every failing pin sat on a branch net of more than 130 um of guides driven by
one BUFx12. The seven nets have three causes.

The builder centres a gate's tree on the box of all its registers. The pass
tree's level-2 buffers therefore stood at x = 129 to 134 um, while their
leaves lie in the east column at x = 173 to 184 um, so each net ran about
40 um west of its children and back. The ``back_clk`` net has the same shape,
with its buffer 22.5 um west of nine leaves.

.. code-block:: text

    clknet_2_3__leaf_clk_pass: clkbuf_2_3__f_clk_pass at (133.8, 97.6)
      clkbuf_leaf_2..8_clk_pass at x 173.4..182.2, y 98.7..125.4, clock_twin_4 at (139.4, 125.1)
    clknet_2_1__leaf_clk_pass: clkbuf_2_1__f_clk_pass at (128.6, 32.8)
      clkbuf_leaf_17..25_clk_pass at x 174.8..184.0, y 10.7..55.2
    clknet_2_1_0_u_band/back_clk: clkbuf_2_1_0_u_band/back_clk at (96.9, 40.9)
      clkbuf_leaf_10..24_u_band/back_clk at x 119.4..155.4, y 16.9..55.8

Two nets come from the script's own moves. The detour step hung the seven
pass tree chains on one twin of ``clkbuf_0_clk_pass`` beside the pass gate,
and their first buffers lie west, south, east and north of it
(``clock_chain_root_net_1``, 226 um of guides). The split of
``clkbuf_3_0_0_clk_regs`` in the third trial hung both halves straight on
``clknet_1_0_0_clk_regs``. That leaf has no delay buffer to spread, so the
level-1 net reached the halves 73 and 94 um from its driver.

The two band nets (``g_entry[6].sum_clk`` and ``g_entry[0].statistic_clk``
of the window banks) are the first level of a gate's H-tree, with the buffer
at the centre of its children. Their placement matches that of the
neighbouring entries, which meet the limit (star lengths of 119 and 221 um
against 220 to 260 um for the passing ``statistic_clk`` nets), but their
guides run 177 to 180 um against 110 to 150 um, so the router detoured them.

Fix
---

Three changes were made in ``grt_clock_drivers.tcl``. A branch buffer with at
least five children, and half of them, in one group more than 20 um away is
moved to the nearest edge of that group's box. The length then sits on its
input net, which has two or three loads, and the path to each leaf is
unchanged. Twins for the children left outside the group were tried first,
but on the placement estimate they loaded the pass tree's level-1 net to
156 ps. Most of those children are straggler leaves that the detour step
takes off anyway, so they now stay on the net. Chains below one top buffer
share a root twin only where their first buffers lie within 40 um of each
other. Where a leaf is split and has no delay buffers, a half that lies more
than 60 um from the driver above it gets its buffer halfway along the path.

.. code-block:: text

    clock branch: clkbuf_2_3__f_clk_pass moved 40.7 um towards its 7 children
    clock branch: clkbuf_2_1__f_clk_pass moved 46.2 um towards its 9 children
    clock branch: clkbuf_2_1_0_u_band\/back_clk moved 22.5 um towards its 9 children
    clock branches: 6 moved
    clock detours: 11 chains of 18 twins on 8 twins of their top buffer

The rule moves exactly the three pass tree buffers at level 2 and three of
the ``back_clk`` tree. No buffer of the band H-trees is moved. With the
pass buffers moved east, the west stragglers run farther out and back, so the
detour step now builds 11 chains instead of 9, including one for
``clkbuf_leaf_4_u_band/back_clk``.

Results
-------

The figures were measured as in the third trial, from OpenROAD on each
``5_1_grt.odb``. The SDC was read with the built tree, followed by
``estimate_parasitics -global_routing``. Setup, hold and skew were taken with
the flow's two corners in one session, and slew at each corner in a session
of its own. Skew is the clock arrival at a port register less the mean over
every register.

==================================================  ======================  ======================
figure at global route                              third trial             this trial
==================================================  ======================  ======================
clock tree pins over 60 ps, SS / TT / FF            70 / 32 / 31            65 / 10 / 8
worst clock tree pin slew, TT (ps)                  123.4                   125.4
the seven nets of the third trial, worst at TT      123.4 (pass tree)       98.7 (``sum_clk``)
register clock pins over 60 ps, SS / TT / FF        9 / 0 / 0               9 / 0 / 0
worst register clock pin slew, SS / TT / FF (ps)    67.7 / 57.0 / 56.2      67.7 / 57.0 / 56.3
pass register clock slew, SS / TT / FF (ps)         28.1 / 21.7 / 18.7      26.1 / 20.0 / 17.1
pass registers from the mean, SS (ps)               -25.6 to +36.7          -27.3 to +35.4
pass registers from the mean, FF (ps)               -15.7 to +39.1          -15.6 to +26.5
every port register from the mean, SS (ps)          -25.6 to +36.7          -27.7 to +43.1
pass registers below their gate, SS (ps)            151.3 to 213.6          152.6 to 215.3
``pix_next`` to ``fwd_next`` setup, SS (ps)         +262.6                  +273.5
``pix_next`` to ``fwd_next`` hold, FF (ps)          +18.2                   +22.3
worst ``pix_`` to ``fwd_`` hold, FF (ps)            +18.1 (fwd_pos[57])     +18.5 (fwd_ref[18])
``u_gate_pass`` enable setup, SS (ps)               +1.7                    +3.6
pass register data slew, SS (ps)                    288.4                   274.0
worst data slew (ps, limit 320)                     314.0                   305.1
worst setup / hold, both corners (ps)               +0.6 / +14.4            +2.3 / +14.0
hold buffers added at global route                  988                     1234
every group's mean arrival, SS (ps)                 360.2 to 437.8          362.2 to 438.9
==================================================  ======================  ======================

Global routing had no overflow, with 541,807 um of wire against 541,669 um
in the third trial.

All five nets that the first two causes gave are now within the limit at TT
and FF. For example, ``clknet_2_3__leaf_clk_pass``, at 123.4 ps before, no
longer shows up among the pins over 60 ps. At SS the ``back_clk`` branch net
still reads 61.8 ps, and its input net, which took the length, 62.6 ps. The latency
balance holds. The spread of the group means at SS is 76.7 ps against
77.6 ps, and every port register stays inside the 50 ps skew limit. The late
end of the ``pix_`` registers moved from +36.7 to +43.1 ps at SS, so the
margin there is 6.9 ps.

Open and not run
----------------

Ten tree pins are still over 60 ps at TT, on four nets:

.. code-block:: text

    clknet_0_u_band/g_bank[0].u_bank/g_entry[6].sum_clk (guides 184 um): 98.7, 95.1
    clknet_0_u_band/g_bank[1].u_bank/g_entry[5].statistic_clk (guides 231 um): 125.4, 123.4, 69.9, 64.2
    clknet_0_u_band/g_bank[1].u_bank/g_entry[0].statistic_clk (guides 182 um): 73.1, 71.6
    clknet_2_2_0_clk_input (guides 131 um): 66.6, 61.5

None of these nets was edited. The ``g_entry[5].statistic_clk`` net carried
142 um of guides in the third trial and met the limit there, and
``clk_input`` was not over either. The first level of the band gates' H-trees
depends on how the router runs it, so it needs its own mend (for example, a twin
of the first buffer beside the gate for each pair of children) before the
gates can go back. At SS 65 tree pins are over. Two nets are new there. The
pass gate's output net reads 73.3 ps, because its ICGx1 now drives four chain
roots and ``clkbuf_0_clk_pass`` instead of two buffers, so the roots of one
top buffer should hang on a single twin beside the gate next time. The input
net of the moved ``back_clk`` buffers reads 62.6 ps. The BUFx2 delay nets of
the ungated tree (up to 69.2 ps) were over in the third trial as well. The
tree does not yet meet the limit at the slow corner.

Hold repair added 246 more buffers than in the third trial. The worst data
slew is now 305.1 ps on ``u_band/g_bank[1].u_bank/_18688_/A``, which still
leaves little room for the extracted design.

Detailed routing, extraction, the final stage, sign-off, the power figures
and the benches were not run on this trial. The figures above are estimates
from global routing. A placement-estimate run of the script on
``4_cts.odb`` was used to choose between twins and no twins for the moved
branch buffers, and its figures are not in the table.

The trial's RTL and scripts are those of 4812dd9, which was taken out again
in the next commit, and the main line keeps the design of ``signoff_1``.
