mnd_ink, second routing
=======================

This run took the clock tree of `ink_cts_1 <ink_cts_1.rst>`_ through routing
again, with its leaf buffers put back beside their registers before global
routing, so that the clock slew miss of
`ink_signoff_1 <ink_signoff_1.rst>`_ closes. The tree step itself was not run
again. The router had eight threads, as in `ink_route_1 <ink_route_1.rst>`_.

Cause
-----

The sum gate of bank 0, entry 6 is placed just right of the bank's sum SRAM
(x 30.5 to 47.2 um), while its 128 registers lie on both sides of it. The
tree builder lays its H-tree over the box of the registers, and a buffer
whose branch point falls on the SRAM is pushed back along the branch towards
its parent, which here is the SRAM's right edge. Four of the gate's sixteen
leaf buffers ended at x = 49.4 um, and all four drive registers on the left.
The worst one, ``clkbuf_4_2__f`` of that gate, stood at (49.4, 56.4) um with
its six registers at x 19 to 26 um and y 75 to 83 um. The router took the
net 109 um round the SRAM's lower end (51.6 um on M3, 40.1 on M4 and 9.8 on
M2).

The gate is not alone. In ``4_cts.odb``, 38 of the 747 leaf drivers stood
more than 10 um outside the box of their registers, and 20 leaves had
registers on both sides of an SRAM. Only the one leaf broke the limit at
sign-off.

Fix
---

``flow/mnd_ink/grt_clock_drivers.tcl`` now runs as ``PRE_GLOBAL_ROUTE_TCL``.
It walks the tree from the ``clk`` port through buffers and clock gates, and
takes each leaf net in turn. The registers of a leaf are grouped so that no
SRAM stands between members of a group. The driver moves to the centre of
the largest group when it stands more than 10 um outside that group's box,
and its dummy load goes with it. Every other group gets a twin of the driver
on the same input net, so both sides keep the same depth. The cells are then
legalised with ``detailed_placement``. Buffers above the leaves stay where
the builder put them. In a trial, moving those as well shifted whole
register groups by up to 30 ps at SS and undid the latency balance. A clock
gate far from its registers would get a buffer beside them, but no gate
qualified.

.. code-block:: text

    clock drivers: 47 moved to their sinks, 20 twins, 0 buffers after gates
    max displacement            1.8 u
    [INFO RSZ-0032] Inserted 526 hold buffers.

A first version also split a leaf wherever its registers stood more than
30 um apart (24 twins). Those twins hung long wires on the parent nets of
the pass gate's tree. At global route the latest port registers, which are
under the pass gate, then came out 49.2 ps after the mean at SS, against
42.0 ps before and the limit of 50 ps, so that rule was dropped.

The clock figures at global route come from ``flow/mnd_ink/report_clock.tcl``
with ``CHECK_CORNER`` naming one corner a session, on the final parasitics
estimate of ``5_1_grt.odb``:

.. code-block:: text

    ink_route_1, TT:  clock pin slew: worst 111.7 ps at u_band/g_bank[0].u_bank/g_entry[6].sum[41]$_DFF_P_/CLK, 6 pins over 60 ps
    ink_route_2, TT:  clock pin slew: worst 53.0 ps at line_offset[11]$_DFF_P_/CLK, 0 pins over 60 ps

Detailed routing took 83 minutes on a shared machine and converged in six
iterations (25,322, 5,295, 4,586, 138, 8 and 0 markers), at a peak of
23.7 GB. On the extracted parasitics the routed database missed setup by
4.5 ps on the output ``fwd_rgb[34]``, and the final stage's Vt swaps made up
for it without new wires:

.. code-block:: text

    worst slack max -4.5
    worst slack min 1.6
    final repair pass 0: 2 endpoints within 5 ps, 7 cells swapped to SLVT
    worst slack max 13.4

The views for the top are now written from ``6_final.odb`` and the
``6_final.spef`` that the final report extracts from it, one corner a
session, from the SDC without driving cells. Their minimum periods are
982.2 ps at SS, 729.5 ps at TT and 609.4 ps at FF.

Results
-------

The sign-off figures are from ``signoff run signoff/mnd_ink.toml`` on each
run's final database. Clock slew at global route and on the final database
is from ``report_clock.tcl`` and counts register clock pins only.

================================================  ==============  ==============
figure                                            ink_route_1     ink_route_2
================================================  ==============  ==============
leaf drivers more than 10 um from their box       38              0
leaves astride an SRAM                            20              0
clock slew at global route, TT / SS / FF (ps)     111.7 / 115.5   53.0 / 61.9
                                                  / 111.5         / 49.8
clock slew on the final database, SS / FF (ps)    100.6 / 94.9    54.6 / 45.1
clock slew at sign-off, TT (ps)                   96.1            47.8
pins over 60 ps at sign-off, TT                   6               0
port skew at sign-off, SS (ps)                    39.7            41.9
hold buffers at global route                      401             526
setup at sign-off, SS / FF (ps)                   +10.7 / +169.4  +11.5 / +167.4
hold at sign-off, SS / FF (ps)                    +11.7 / +1.9    +8.8 / +4.4
router markers                                    0               0
DRC deck markers in stock rules, not judged       30,568          30,485
SLVT share (``make slvt``)                        16.0%           15.9%
power, full load (mW)                             46.4            46.5
IR drop, VDD (% of supply)                        0.21            0.22
cell area without SRAMs (um2)                     8,581           8,595
wire length (um)                                  431,315         430,829
================================================  ==============  ==============

The sign-off run passed every layout and timing check:

.. code-block:: text

    clocks slew/func/TT pass 47.764 ps (at most 60), line_offset[16]$_DFF_P_/CLK; 0 of 6775 pins over
    clocks port_skew/func/SS/clk pass 0.041897 ns (at most 0.05), fwd_rgb[60]$_DFF_P_/CLK at 0.4396, mean 0.3977
    FAIL  clocks       10 of 11 items passed, 568 s
            fail pending/slew/*/TT: nothing fails under the pending row mnd_ink:clocks:slew/*/TT: remove the row
    OPEN  mutants      1 of 2 items passed, 1274 s
    SIGNOFF FAIL mnd_ink (not signed off): 26 passed; failed: clocks; open: mutants

The verdict is FAIL only because the pending row of the slew miss is still
listed and nothing fails under it now. With that row removed, the run would
be OPEN on the testbench's mutant score alone. The scan shift simulation
(``make scan-shift``) passes on the new final database, with 12 chains of
564 to 565 flops.

Open and not checked
--------------------

The four SRAM clock pins, driven by ICGx4 gates over the macro's edge, see
63.0 to 67.1 ps at SS on the final database, as they did in
`ink_route_1 <ink_route_1.rst>`_. Sign-off holds clock slew at TT only, where
they pass. The line gate's leaf with registers 126 um apart on the bottom row
is the worst register pin at SS (54.6 ps). Hold at FF keeps 4.4 ps on the
pass path from ``pix_next[14]``.

The tree step was not run again here. ``4_cts.odb`` of
`ink_cts_1 <ink_cts_1.rst>`_ was reused, because the only change to its inputs
since that build was a comment in ``cts_balance.tcl``, so a rebuild from a
clean checkout has not yet been taken through this script. Not judged here:
flat timing with the top on the new views, and the top's use of them.

A second full sign-off run on the same database, after the read-ahead pause
went into the top's RTL and the bench gained its ``window`` run, gave the same
verdict: SIGNOFF OPEN, 26 checks passed and only ``mutants`` open (24 of 30).
Its figures are recorded in ``runs/signoff.csv``.

.. image:: ink_route_2.png
   :width: 600
