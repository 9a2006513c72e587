mnd_ink with the band unit's control gates, seventh trial to global route
=========================================================================

The sixth trial (`idle_gates_6 <idle_gates_6.rst>`_) met the 60 ps slew limit
on every clock tree pin at TT and FF, but left 31 pins over it at SS. The
specification's clock trees are built to meet the limit at the slow corner,
so this trial goes after those pins. Again only ``grt_clock_drivers.tcl``
changed. The stamps were recomputed before the build and only the ``grt``
stamp differed, so only ``do-5_1_grt`` ran again, on the same ``4_cts.odb``
with four cores.

The current partition has the same pins
---------------------------------------

The SRAM gates and the ``clk`` port net are not caused by the band gates. The
clean rebuild of the current partition on main (commit 8a6c660, without the
band gates) was measured at global route with the same scripts:

.. code-block:: text

    SRAM gates (ICGx4, 7 to 13 um):  GCLK 85.7 to 90.3 ps at SS, 41.1 to 43.2 ps at FF
    SRAM clk pins:                   64.8 to 70.5 ps at SS
    clk port net (79 um):            clkbuf_0_clk/A 72.1 ps at SS
    every tree pin:                  124 over 60 ps at SS, worst 164.4 ps (clkbuf_leaf_43_clk_regs/A)

`ink_route_2 <ink_route_2.rst>`_ already gave the SRAM clock pins at 63.0 to
67.1 ps at SS on the final database. The sign-off check reads clock slew at
TT only, so the current partition passes it with these pins over at SS.

Cause
-----

There are four separate causes.

- Each SRAM gate is an ICGx4 that drives the macro's clock pin (about
  25 fF) over 8 to 10 um. Its own output switches at 86.5 to 88.8 ps at SS.
- The ``clk`` port is modelled as a BUFx4 (``set_driving_cell``), and its
  net runs 80 um from the pin at the south edge to the root buffer at
  (90.5, 66.3) um.
- ``clkbuf_0_clk_weighted`` drives 16 buffers spread over a box of 37 by
  28 um, 169 um of wire.
- The four delay nets belong to ``clk_regs`` leaves that the drivers step
  moved to their registers in the east. Their single BUFx2 delay buffer was
  spread halfway along the new path, so it stands 43 to 48 um from its load.

Fix
---

We tried the two SRAM gate fixes on the sixth trial's database first, with
placement parasitics. An ICGx5 leaves the gate output at 71.1 to 73.3 ps at
SS, which is still over the limit. A BUFx12 beside the gate brings the SRAM
clock pin to about 30 ps, so the BUFx12 was used. Four steps were added at the
end of ``grt_clock_drivers.tcl``:

- a BUFx12 after every gate that drives a macro clock pin, placed beside the
  gate;
- a BUFx12 beside the ``clk`` pin that drives the old port net;
- a twin beside the driver of any buffer net with more than 8 buffer loads
  over a box of more than 60 um (half perimeter), which takes the half of the
  loads beyond the median of the longer side;
- BUFx4 in place of a BUFx2 delay buffer that stands more than 35 um from its
  load.

.. code-block:: text

    clock gates of SRAMs: 4 buffers after the gate
    clock port: 2 loads on a buffer beside the pin
    clock wide net: clknet_0_clk_weighted split, 8 of 16 loads on clock_wide_0
    clock wide net: clknet_2_1_0_u_band\/back_clk split, 5 of 9 loads on clock_wide_1
    clock wide net: clknet_2_1_0_clk_product split, 5 of 9 loads on clock_wide_2
    clock delays beyond 35 um: 4

The wide net rule also took ``clknet_2_1_0_u_band/back_clk`` (61.0 ps at SS
in the sixth trial) and ``clknet_2_1_0_clk_product`` (49.5 ps).

Results
-------

The figures were measured as in the sixth trial, from OpenROAD on the new
``5_1_grt.odb``. The SDC was read with the built tree, followed by
``estimate_parasitics -global_routing``. Setup and hold were taken with the
flow's two corners in one session, and slew and arrival at each corner in a
session of its own. Skew is the clock arrival at a port register less the
mean over every register.

==================================================  ==========================  ==========================
figure at global route                              sixth trial                 this trial
==================================================  ==========================  ==========================
clock tree pins over 60 ps, SS / TT / FF            31 / 0 / 0                  7 / 0 / 0
worst clock tree pin slew, SS / TT / FF (ps)        88.8 / 59.0 / 56.3          61.6 / 57.0 / 56.3
register clock pins over 60 ps, SS / TT / FF        9 / 0 / 0                   5 / 0 / 0
SRAM gate outputs, SS (ps)                          86.5 to 88.8                10.5 to 10.8
SRAM clock pins, SS (ps)                            65.7 to 67.7                30.0 to 32.2
``clk`` port net, SS (ps)                           72.3 (80 um)                16.9 (5 um)
port buffer's net, SS (ps)                                                      39.1 (82 um)
weighted gate's first nets, SS (ps)                 64.1 (169 um)               41.1 (87 um), 37.0 (99 um)
the four delay nets, SS (ps)                        64.4 to 68.9 (BUFx2)        41.4 to 44.4 (BUFx4)
mean register arrival, SS / TT / FF (ps)            411.0 / 298.7 / 235.7       411.7 / 303.9 / 242.6
every port register from the mean, SS (ps)          -24.9 to +28.5              -26.3 to +33.5
every port register from the mean, FF (ps)          -11.4 to +20.7              -10.7 to +25.5
pass registers from the mean, SS (ps)               -22.7 to +14.6              -21.9 to +15.7
pass registers from the mean, FF (ps)               -11.4 to +15.5              -10.7 to +16.2
worst setup / hold, both corners (ps)               +1.0 / +8.0                 +1.6 / +8.4
hold buffers added at global route                  965                         1,042
worst data slew (ps, limit 320)                     266.6                       298.4 (u_band/g_bank[1].u_bank/_18688_/A)
==================================================  ==========================  ==========================

Global routing had no overflow, with 538,473 um of wire against 538,260 um.

The SRAMs' clock arrival moves as follows. Each figure is the arrival, and in
parentheses its distance from the mean over every register.

====================================  ===============  ===============  ===============  ===============
SRAM                                  SS, sixth        SS, this         FF, sixth        FF, this
====================================  ===============  ===============  ===============  ===============
bank 0 statistic                      357.3 (-53.7)    361.9 (-49.8)    202.1 (-33.7)    214.7 (-27.9)
bank 0 sum                            360.0 (-51.0)    361.9 (-49.8)    201.7 (-34.0)    212.6 (-30.0)
bank 1 statistic                      357.2 (-53.8)    360.5 (-51.2)    202.1 (-33.6)    213.9 (-28.7)
bank 1 sum                            367.0 (-43.9)    368.8 (-42.9)    207.1 (-28.6)    217.6 (-25.0)
====================================  ===============  ===============  ===============  ===============

Against the mean, the SRAMs come 1.0 to 3.9 ps later at SS and 3.6 to 5.8 ps
later at FF, which is what the trial on the sixth database predicted (2 and
5 ps). They still lead the registers by 43 to 51 ps at SS, close to the 40 ps
that the balance aims at.

The port buffer changes the partition's latency more at FF than at SS. At SS
the BUFx4's slow edge over 80 um cost about as much as the new stage, so the
mean moves by only 0.7 ps. At FF it moves by 6.9 ps and at TT by 5.2 ps. The
top's tree is balanced to the latency in the partition's timing views, so the
top will see that change once views are written from this tree.

The hold buffers grew by 77 at global route. By launch register group the
change is spread thinly, and no group gained more than 9. The worst data slew
rose from 266.6 to 298.4 ps on a net that this trial does not edit, which
most likely comes from the different hold buffering. It was not traced.

The latest input port registers are ``in_pos`` on the ``clk_input`` twin
across the bank 0 sum SRAM. They moved from +28.5 to +33.5 ps at SS. That
twin's net took 96 um of guides in this route against 88 um before (45.5
against 37.9 ps at SS), and neither this nor the earlier trials edited it. At
FF they moved from +20.7 to +25.5 ps. Both stay inside the 50 ps skew limit.

Open and not run
----------------

Seven tree pins are still over the limit at SS:

.. code-block:: text

    over 60: clknet_0_u_band\/back_clk from clkbuf_0_u_band\/back_clk (6 pins on net, guides 148 um):
             clock_wide_1/A 61.1, clkbuf_2_1_0_u_band\/back_clk/A 61.2
    over 60: clknet_3_7_0_u_band\/g_bank\[0\].u_bank\/g_entry\[2\].statistic_clk (19 pins on net, guides 98 um):
             statistic[85] 61.4, [90] 61.2, [92] 60.8, [93] 60.7, [99] 61.6

The split of ``clknet_2_1_0_u_band/back_clk`` did not work. That branch net
fell from 61.0 to 52.0 ps, but the twin is one more load, with its wire, on
the ``back_clk`` root net. That net went from 54.5 ps (4 loads, 143 um) to
61.2 ps (5 loads, 148 um), so the excess only moved one level up. A twin on
a root net with little margin needs a different feed, and that was not tried.
The ``g_entry[2].statistic`` leaf of bank 0 was not edited in this trial and
reads the same as before. Its 18 registers are spread over 98 um of wire.

Detailed routing, extraction, the final stage, sign-off, the power figures,
the benches and the top were not run on this trial. The figures above are
estimates from global routing.

Detailed route and sign-off timing
----------------------------------

The trial's partition was then taken on in its clone through detailed
route, ECO, final stage and views. The detailed route ended with no marker
after six iterations (24,376, 4,949, 3,968, 172, 13, 0), and the flow's final
report read +9.6 ps of setup and -7.4 ps of hold. Sign-off ran ``slack`` and
``clocks`` only (``signoff run signoff/mnd_ink.toml --only slack,clocks``):

.. code-block:: text

    FAIL  slack        32 of 36 items passed
          fail hold/func/TT: -0.002291 ns (at least 0), pix_next[2] to fwd_next[2]$_DFF_P_/D; 1 of 14108 endpoints miss
          fail hold/func/FF: -0.009012 ns (at least 0), pix_next[2] to fwd_next[2]$_DFF_P_/D; 2 of 14108 endpoints miss
    PASS  clocks       10 of 10 items passed
    figures: period_ns=1 setup_slack_ns=0.015252 hold_slack_ns=-0.009012

Every clock check passes on the routed trial, so the tree that six trials
built now meets sign-off. What remains is hold on the pass path from
``pix_next`` to ``fwd_next`` (shift as func), which the sixth trial read at
+16.8 ps at global route. That path was not traced. The top, the power
figures and the rest of sign-off were not run on this partition.

The trial's RTL and scripts are those of d16c628, which was taken out again
in the next commit, and the partition keeps the design of ``signoff_2``.
