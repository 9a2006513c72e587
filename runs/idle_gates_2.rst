mnd_ink with the band unit's control gates, second trial to global route
========================================================================

The partition was built again with the three control gates of the band unit
(the RTL of 690e753), which bring idle standard-cell power from 14.9% to
9.1% of full load. In the first attempt of `signoff_2 <signoff_2.rst>`_ it
failed sign-off on its pass registers, the registers below ``u_gate_pass``
that carry the stream from the ``pix_`` pins to the ``fwd_`` pins. This trial
mends their tree before global routing and judges it there. It was built from
synthesis with four threads, and only up to ``5_1_grt``.

Synthesis (58,237 cells), placement and the tree step came out as in the
first attempt, with 72 drivers moved and 6 twins in the unchanged
``grt_clock_drivers.tcl``. The tree step's balance printed the same figures:

.. code-block:: text

    clock balance: target 392.1 ps, 141 delay buffers
    clock group u_gate_pass.u_icg                                            413.8 ps
    clock group u_gate_line.u_icg                                            410.5 ps
    worst slack max 11.6
    worst slack min 12.0

Global routing was run once with the old script, as the first attempt's
figures at this stage, and once with the mended one.

Cause
-----

The tree builder centres each gate's tree on the box of all its registers.
Most pass registers stand in a column at the east edge (x 175 to 185 um), but
placement put about 20 of them far to the west (``fwd_weighted`` among them)
and ``fwd_valid``, which also feeds the pass gate's enable, in the middle.
The box then spans the whole partition, so the pass tree's level-2
buffers stand at x 120 to 150 um, 35 to 55 um short of the column and up to
110 um from the west stragglers. Every leaf hangs on a long star net from its
level-2 buffer, and a west leaf runs east to that buffer and back again. On
``4_cts.odb`` the tree looked like this:

.. code-block:: text

    u_gate_pass.u_icg at (91.3, 67.6)
      clkbuf_0_clk_pass at (91.1, 67.9)
        clkbuf_1_0_0_clk_pass at (113.5, 46.0)
          clkbuf_2_0__f_clk_pass at (121.0, 25.0) regs 2 x 81.6..121.0 y 10.4..25.5
            clkbuf_leaf_29_clk_pass at (27.9, 43.9) regs 5 x 21.4..39.1 y 35.0..53.6
            clkbuf_leaf_22_clk_pass at (183.8, 25.8) regs 10 x 180.3..184.0 y 23.6..27.4

``fwd_valid`` is the register that ``clkbuf_2_0__f_clk_pass`` drives
directly over 54 um, which gave the 98 ps of clock slew at sign-off. The
script only treated such a net as a leaf and left it alone, because the
driver stood inside the box of all its sinks. The late end of the port skew
(``fwd_weighted[0]``, 55.4 ps at sign-off) is the west leaf
``clkbuf_leaf_29_clk_pass``. At global route the level-2 pass nets carried
212 to 303 um of route guides each, with up to 179 ps of slew at the leaf
inputs.

Lowering ``port_lag`` was also weighed and left as it is. The pass gate's
enable comes from ``fwd_en`` (600 ps budget) through an OR2 and 67 um of wire
to the gate, and it kept only +0.5 ps of setup at SS after the tree step's
repair. The gate's 20 ps of lag is therefore needed, and the skew has to come
from the tree below the gate.

Fix
---

``grt_clock_drivers.tcl`` now does two more things before global routing:

- Registers that a branch buffer (or a gate) drives beside other tree cells
  get a BUFx12 leaf of their own on the same net, placed at the registers,
  so they keep the depth of the leaves next to them.
- For each leaf of port registers below a gate, the path through the tree
  from each buffer above it is compared with the direct distance. Where the
  longest saving is over 50 um, twins of the buffers in between are placed on
  the direct line and the leaf moves onto the last one. Leaves within 40 um
  of each other share a chain, and the chains hang on a twin of their top
  buffer, so their wires load none of the tree's own nets. The gate's own
  buffer is never the top, since its ICGx1 drives that one buffer alone.

.. code-block:: text

    clock drivers: 72 moved to their sinks, 6 twins, 0 buffers after gates, 1 leaf buffers for registers beside branches
    clock detour: clkbuf_leaf_30_clk_pass below clkbuf_0_clk_pass, 137.5 um saved
    clock detour: clkbuf_leaf_29_clk_pass below clkbuf_0_clk_pass, 96.3 um saved
    clock detours: 8 chains of 15 twins on 2 twins of their top buffer

Seven chains are in the pass tree and one in the product gate's tree. Moving
the level-1 and level-2 buffers of these trees to their children was tried
before global routing as well, and made the east column up to 9 ps later on
the placement estimate, so it was dropped.

Results
-------

The figures are from OpenROAD on each ``5_1_grt.odb`` with the flow's two
corners in one session, the SDC read with the built tree and
``estimate_parasitics -global_routing``. The typical corner, at which
sign-off holds clock slew, was read in a session of its own. Skew is the
clock arrival at a port register less the mean over every register.

==================================================  =================  =================
figure at global route                              first attempt      this trial
==================================================  =================  =================
pass register clock slew, SS / TT / FF (ps)         119.0 / 108.8 /    30.0 / 24.0 /
                                                    105.0              21.3
pass registers from the mean, SS (ps)               +1.1 to +72.3      -24.4 to +35.6
pass registers from the mean, FF (ps)               +16.0 to +68.6     -14.6 to +38.5
pass registers from the mean, TT (ps)               +13.2 to +70.7     -17.6 to +37.9
every port register from the mean, SS (ps)          -50.6 to +72.3     -24.4 to +38.9
pass registers below their gate, SS (ps)            158.2 to 229.4     153.6 to 213.6
``pix_next`` to ``fwd_next`` setup, SS (ps)         +262.8             +263.9
``pix_next`` to ``fwd_next`` hold, FF (ps)          +17.6              +24.4
worst ``pix_`` to ``fwd_`` hold, FF (ps)            +3.9 (fwd_rgb[5])  +16.8 (fwd_pos[11])
``u_gate_pass`` enable setup, SS (ps)               +4.3               +7.3
pass register data slew, SS (ps)                    274.0              274.0
worst setup / hold, both corners (ps)               +3.7 / +3.9        +2.8 / +12.8
hold buffers added at global route                  1,447              961
clock pins over 60 ps at TT                         15                 14
==================================================  =================  =================

Part of the change is not the fix. In the first attempt's global route the
root net ``clknet_0_clk`` took 193 um of guides, against 88 um in this trial,
which delayed the half of the tree under ``clkbuf_1_1_0_clk`` (the pass gate
among it) and moved the mean by 26 ps. The pass gate's clock pin stands
157.1 ps ahead of the mean at SS in the first attempt and 178.0 ps in this
trial. Measured from the gate, the latest pass register comes 15.8 ps
earlier at SS and 12.5 ps earlier at FF, the level-2 pass nets carry 85 to
155 um, and the pass registers see at most 30 ps of clock slew.

Open and not run
----------------

The pass registers now meet every limit at global route, but the partition
does not yet meet the clock slew limit at TT. Fourteen other clock pins
are over 60 ps, the same 14 that joined ``fwd_valid`` in the first attempt's
15 at global route. They sit on two leaves that span the partition:

.. code-block:: text

    133.0 ps product_enable$_SDFF_PN1_/CLK driven by clkbuf_3_0_0_clk_regs (13 pins, guides 162 um)
     97.8 ps line_offset[18]$_DFF_P_/CLK driven by clkbuf_3_4__f_clk_line (11 pins, guides 130 um)

``clkbuf_3_0_0_clk_regs`` drives the lane enable flops, ``in_line_end``,
``in_band_close`` and ``reset_n`` on the ungated tree, which the gates left
with 80 sinks spread over the whole partition. Splitting those two leaves is
the next step. The pass data slew (274 ps at ``fwd_rgb[16]/D`` against
320 ps) lies on the data path across the partition and was not changed here. The first
attempt's sign-off read 331 ps on the extracted design where global route
read 274 ps, so this limit is at risk too.

In single-corner sessions (``report_clock.tcl`` with ``CHECK_CORNER``) the
SDC takes ``in_pos[16]`` as the register nearest the mean, and the trial
then reads -27.1 ps on the pass gate's enable and -28.6 ps on ``cfg_coef``
to ``line_coef_digits`` at SS. The flow's two-corner session, which repair
also used, reads +7.3 ps and +2.8 ps. Sign-off will judge these budgets
with its own reference.

Detailed routing, extraction, the final stage, sign-off, the power figures
and the benches were not run on this trial. The figures above are estimates
from global routing. For the first attempt, global route puts the latest
pass register 72.3 ps after the mean at SS where sign-off measured 55.4 ps,
so the two can differ by tens of picoseconds.

The trial's RTL is a78e5e8 and its script 58e3a15. Both were taken out
again in the next commit, because the gated partition would not sign off
with the two wide leaves above, and the main line keeps the design of
``signoff_1``.
