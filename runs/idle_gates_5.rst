mnd_ink with the band unit's control gates, fifth trial to global route
=======================================================================

The fourth trial (`idle_gates_4 <idle_gates_4.rst>`_) left ten clock tree
pins over the 60 ps slew limit at TT, on the first level of three band gate
trees and on one ``clk_input`` branch. At SS the pass gate's output read
73.3 ps as well. This trial again changes only ``grt_clock_drivers.tcl``.
Before the build, the stamps showed that only ``do-5_1_grt`` would run again,
so global routing was run on the same ``4_cts.odb`` with four cores.

Cause
-----

Each window bank has eight entries, and each entry has a sum gate and a
statistic gate. The builder gives all eight entries the same H-tree from the
same spot. In bank 0 the sum gates' first buffers stand just east of the sum
SRAM (x 30.4 to 47.1 um, y 48.3 to 132.3 um), at about (50, 90) um, and two
of their four children lie west of it at x = 27.4 um. Bank 1's statistic
buffers stand at x = 173 um, east of its statistic SRAM (x 153.1 to
169.9 um), with two or three children at x = 144 um on the other side. In
the route guides every crossing of an SRAM runs on M6, so up to eight nets
of one bank need the same M6 rows at the same height. The router sends some
of them up, down or round the SRAM's end:

.. code-block:: text

    g_entry[7].sum_clk        buffer (49.9, 89.2)   crosses on M6 at y 89 um             108 um of guides
    g_entry[6].sum_clk        buffer (50.8, 90.9)   M5 up to y 129 um, M6 across, back   184 um
    g_entry[4].statistic_clk  buffer (172.6, 61.7)  over the SRAM                        149 um
    g_entry[5].statistic_clk  buffer (173.6, 63.0)  round the SRAM's south end (y 46)    231 um

The buffers and children of each pair lie within about 5 um of each other.
Which nets detour changes from one route to the next, which is why
``g_entry[5].statistic_clk`` met the limit in the third trial. The
``clk_input`` branch is the same case. ``clkbuf_2_2_0_clk_input`` stands at
(49.9, 93.6) um, beside the bank 0 sum SRAM, and two of its three children
lie west of it.

The pass gate's ICGx1 drove ``clkbuf_0_clk_pass`` and four chain roots,
which are twins of that buffer beside it. With five BUFx12 inputs its output
net reached 73.4 ps at SS. The band gates that stand beside their one buffer
read 23 to 30 ps there, and the gates that drive two buffers 32 to 49 ps.

Fix
---

Two changes were made in ``grt_clock_drivers.tcl``.

- Children across an SRAM from their branch buffer go on a twin of that
  buffer, placed beside it on the same input net, so each child keeps its
  depth. A net needs at least two children across and one on the near side.
  Only trees below a gate that drives nothing else and stands within 10 um
  of its first buffer are treated, since a twin at the first level is one
  more load on the ICGx1. A first version also took the bank 1 control gate,
  which stands 19 um from its buffer. On the placement estimate its output
  then read 74 ps at SS, against 58.3 ps at global route in the fourth trial.
- Where a top buffer hanging on a gate gets more than one chain root, the
  roots hang on a single feed twin beside the gate. Only the pass gate
  qualifies. Its chained leaves sit one level deeper. They came 0.7 to
  27.3 ps ahead of the mean at SS in the fourth trial, so the extra stage
  moves them towards it.

.. code-block:: text

    clock detours: 11 chains of 18 twins on 8 twins of their top buffer, 1 feed twins beside a gate
    clock branches across an SRAM: 12 twins

The twelve twins are on the first level of the bank 0 sum gates of entries
5 to 7, the bank 1 statistic gates of all eight entries, and
``clkbuf_2_2_0_clk_input``.

Results
-------

The figures were measured as in the fourth trial, from OpenROAD on each
``5_1_grt.odb``. The SDC was read with the built tree, followed by
``estimate_parasitics -global_routing``. Setup, hold and skew were taken with
the flow's two corners in one session, and slew at each corner in a session
of its own. Skew is the clock arrival at a port register less the mean over
every register.

==================================================  ======================  ======================
figure at global route                              fourth trial            this trial
==================================================  ======================  ======================
clock tree pins over 60 ps, SS / TT / FF            65 / 10 / 8             33 / 2 / 0
worst clock tree pin slew, TT (ps)                  125.4                   61.7
the four nets of the fourth trial, worst at TT      125.4                   27.6
their twins, worst at TT (ps)                                               32.5
pass gate output, SS / TT (ps)                      73.4 / 52.1             32.5 / 23.1
band gates with a twin below, output at SS (ps)     22.9 to 30.4            41.6 to 50.1
register clock pins over 60 ps, SS / TT / FF        9 / 0 / 0               9 / 0 / 0
worst register clock pin slew, SS / TT / FF (ps)    67.7 / 57.0 / 56.3      67.7 / 57.1 / 56.3
pass register clock slew, SS / TT / FF (ps)         26.1 / 20.0 / 17.1      26.1 / 20.0 / 17.1
pass registers from the mean, SS (ps)               -27.3 to +35.4          -22.6 to +14.7
pass registers from the mean, FF (ps)               -15.6 to +26.5          -10.7 to +16.2
every port register from the mean, SS (ps)          -27.7 to +43.1          -24.9 to +26.1
every port register from the mean, FF (ps)          -15.6 to +32.4          -10.7 to +18.7
pass registers below their gate, SS (ps)            152.6 to 215.3          153.7 to 191.0
``pix_next`` to ``fwd_next`` setup, SS (ps)         +273.5                  +272.2
``pix_next`` to ``fwd_next`` hold, FF (ps)          +22.3                   +16.9
worst ``pix_`` to ``fwd_`` hold, FF (ps)            +18.5 (fwd_ref[18])     +9.7 (fwd_ref[26])
``u_gate_pass`` enable setup, SS (ps)               +3.6                    +13.1
worst data slew (ps, limit 320)                     305.1                   307.4 (fwd_ref[0]/D)
worst setup / hold, both corners (ps)               +2.3 / +14.0            +0.3 / +8.6
hold buffers added at global route                  1234                    736
every group's mean arrival, SS (ps)                 362.2 to 438.9          357.2 to 435.0
==================================================  ======================  ======================

Global routing had no overflow, with 538,005 um of wire against 541,807 um
in the fourth trial.

The four nets now carry 34 to 86 um of guides, and the twins 57 to 89 um.
For example, ``g_entry[6].sum_clk`` went from 184 um and 98.7 ps at TT to
51 um and 16.9 ps, and ``g_entry[5].statistic_clk`` from 231 um and
125.4 ps to 86 um and 26.7 ps. The worst twin is the one of
``clkbuf_2_2_0_clk_input``, at 32.5 ps on 89 um.

The whole pass tree comes earlier. The gate's output switches faster, and
the latest pass registers moved from +35.4 to +14.7 ps at SS. The chained
leaves took their extra stage, and the spread below the gate fell from
62.7 to 37.3 ps at SS. Every port register now keeps at least 23.9 ps from
the 50 ps skew limit at SS. The pass gate's enable gained 9.5 ps, of which
8.9 ps comes from the register that the ``fwd_en`` budget counts from. That
is now ``g_entry[6].sum[47]`` at 432.5 ps instead of ``weights[10]`` at
441.4 ps.

Open and not run
----------------

Two pins are still over the limit at TT, on a net that was not edited:

.. code-block:: text

    u_band/g_bank[0].u_bank/g_entry[3].sum_clk (guides 36 um): clkbuf_0_.../A 61.7, u_sum_gate.u_icg/GCLK 61.5

This gate stands at (49.2, 91.5) um, east of the bank 0 sum SRAM, and its
first buffer at (26.5, 92.1) um on the other side, so the ICGx1 itself drives
the crossing. It read 55.8 ps at TT on 32 um in the fourth trial and is
97.1 ps at SS. The new rule leaves it alone, because it is more than 10 um
from its buffer. The next mend is to move such a first buffer to the gate's
side, so that a BUFx12 drives the crossing.

At SS 33 pins are over. Besides the net above, they are on the ``clk``
port's net (72.3 ps), the four SRAM gates' outputs (ICGx4, 86.5 to 88.8 ps,
and 65.7 to 67.7 ps at the SRAM clock pins), the first level of the
``clk_weighted`` tree (64.1 ps), a ``back_clk`` branch (60.9 ps), five
``g_entry[2].statistic`` register clock pins (61.6 ps) and four BUFx2 delay
nets of the ungated tree (68.9 ps). All of them were over in the fourth
trial too, and none of them was edited. The tree does not yet meet the limit
at the slow corner. The band gates that now drive two buffers read up to
50.1 ps at SS, which is within the limit but leaves less room than before.

Hold repair added 498 fewer buffers than in the fourth trial. The worst hold
fell from +14.0 to +8.6 ps (``in_pos[13]``), and the worst ``pix_`` to
``fwd_`` hold from +18.5 to +9.7 ps. The worst setup path
(``u_band/out_alarm[4]``, +0.3 ps) was not traced. The worst data slew is
307.4 ps at ``fwd_ref[0]/D``. The first attempt of `signoff_2
<signoff_2.rst>`_ read 57 ps more on the extracted design than at global
route, so this limit is at risk.

Detailed routing, extraction, the final stage, sign-off, the power figures
and the benches were not run on this trial. The figures above are estimates
from global routing. Placement-estimate runs of the script on ``4_cts.odb``
were used to choose which gates get a twin, and their figures are not in the
table.

The trial's RTL and scripts are those of add5023, which was taken out again
in the next commit, and the partition keeps the design of ``signoff_2``.
