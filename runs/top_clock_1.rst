mnd_top, clock tree at global route after signoff_2
===================================================

In `signoff_2 <signoff_2.rst>`_ the top failed sign-off on one clock pin, and
flat timing missed its bound on the ingress bank at FF. Both come from the
top's tree step. This run changes that step and rebuilds the top's tree and
global route only, on the placement and partition of signoff_2, whose other
stages were taken over unchanged.

Causes
------

The registers of the broadcast bank's pixel gate (``u_broadcast_a.u_pixel_gate``)
lie in a strip of the west lane 3 um wide, in three clumps at y 119 to 160,
191 to 193 and 227 to 261 um. The tree builder splits the box of all the
gate's registers in halves and fills each leaf by count, about 13 registers,
so a leaf of the north half took the overflow of the south clump. Its buffer
``clkbuf_3_6__f_u_broadcast_a.pixel_clk`` drove nine registers over 85 um, and
the far one read 65.8 ps of slew at TT once routed. ``clock_trunk.tcl``
split a gate only where its registers lay in different regions.

The balance brings every group and tap to the latest tap with chains of
BUFx2 buffers, and chooses each chain's length for SS and FF at once. The
LVT BUFx2 keeps 56% of its SS delay at FF (17.4 and 9.7 ps in the tree),
while the partitions' BUFx12 tree keeps 60%. The top's registers pass
about 300 to 450 ps of chain at SS, so at FF they came 12 to 18 ps earlier
against the partitions than at SS. The west partitions' pin tap also had a
chain of seven buffers in front of it and the east one none, so the west
partitions came earlier than the east ones at FF only.

Fix
---

- ``clock_trunk.tcl`` splits each clock gate's registers at gaps of more than
  30 um within a region, as well as at the region edges, with a gate copy
  beside each group. A gate that is split this way moves beside its largest
  group. There are now 15 copies where there were 11, and the new ones are
  on the two gates of ``u_broadcast_a`` and on the position gate of
  ``u_broadcast_b``.
- ``cts_balance.tcl`` builds its chains from the SLVT BUFx2, which keeps 60% of
  its SS delay at FF (14.6 and 8.8 ps in the tree).

.. code-block:: text

    cts: 15 clock gate copies
    clock balance: partition insertion 363.0 ps slow, 218.0 ps fast, 218 delay buffers within taps, 142 between taps
    clock tap clock_tap_lane_north     778.9 ps slow   459.1 ps fast, 1094 sinks
    clock tap clock_tap_lane_south     781.5 ps slow   460.2 ps fast, 2481 sinks
    clock tap clock_tap_west_pins      778.4 ps slow   461.8 ps fast, 2 sinks
    clock tap clock_tap_east_pins      781.1 ps slow   470.5 ps fast, 2 sinks
    [INFO RSZ-0032] Inserted 809 hold buffers.
    Total          1999563        540630           27.04%             0 /  0 /  0

Results
-------

Both databases were measured in the same way at global route, in openroad
with ``estimate_parasitics -global_routing`` and the top's constraints read
again, slow and fast together and typical in a session of its own. Slew is
the worst over every pin of the ``clk`` and ``reg_clk`` trees (buffers, gates,
SRAM and register clock pins). The flat mean takes the partitions' registers
(6,779 in each) at their flat arrival in signoff_2, moved by the change of
their ``clk`` pin's arrival at the top between the two global routes.

=============================================  =======================  =======================
figure at global route                         signoff_2                this run
=============================================  =======================  =======================
``pix_rgb[61]`` clock slew, TT                 60.5 ps                  12.4 ps
``pix_rgb[61]`` clock slew, SS                 66.4 ps                  17.0 ps
clock pins over 60 ps, TT                      11 of 6,160              8 of 6,371
clock pins over 60 ps, SS                      25 of 6,160              24 of 6,371
widest leaf of registers (half perimeter)      86.2 um                  58.4 um
ingress bank to flat mean, FF                  -24.0 to -8.0 ps         -11.1 to +5.0 ps
ingress bank to flat mean, SS                  -4.9 to +26.3 ps         -7.0 to +15.1 ps
east partitions after west ones, FF            14.4 ps                  9.3 ps
``pix_`` registers to top mean, SS / TT / FF   -13.4 to +17.8 /         -11.6 to +10.5 /
                                               -11.1 to +10.5 /         -8.4 to +9.3 /
                                               -10.0 to +5.9 ps         -7.0 to +9.1 ps
``sts_`` registers to top mean, SS / TT / FF   -17.7 to +1.4 /          -17.4 to -4.3 /
                                               +1.5 to +15.1 /          0.0 to +9.8 /
                                               +11.2 to +21.5 ps        +8.6 to +16.5 ps
top mean arrival, SS / FF                      771.7 / 427.6 ps         802.0 / 463.8 ps
delay buffers                                  271                      360
hold buffers, tree step and global route       937 and 98               809 and 58
setup at global route (flow's report)          +20.58 ps                +7.46 ps
setup, hold (constraints read again)           +20.58, +8.69 ps         +18.76, +5.23 ps
global route overflow                          0                        0
=============================================  =======================  =======================

The pins that stay over 60 ps at global route are the same kind in both
builds: the trunk's inputs (the ``clk`` port's driving cell into
``clock_trunk_root`` and the long trunk segments), the SRAM gates' outputs and
a few delay buffers at the head of the longest chains. Sign-off on the routed
signoff_2 passed all of them, and only ``pix_rgb[61]`` failed there.

The global route's estimate puts the top's registers later against the
partitions than the final database did (the ingress bank read -31.1 to
-19.9 ps at FF in signoff_2's flat timing against -24.0 to -8.0 ps here), so
the change between the two columns is the figure to carry forward. Added to
signoff_2's flat timing it gives about -18 to -7 ps at FF and -23 to
-13 ps at SS, against the 30 ps bound.

The SLVT chains are faster, so the balance needs more of them, and it still
added buffers in its sixth and last round between taps. The whole tree now
runs about 30 ps later at SS (the partitions' ``clk`` pins from 384 to 418 ps).
The flow's own setup figure at global route fell to +7.46 ps because its
port budgets keep the reference register chosen at the tree step.

Not run
-------

Detailed routing, the SL swap on the routed database, the final report and
sign-off were not run, so no figure here is a sign-off figure. Flat timing
was not run either, and its figures above are estimates built from
signoff_2's flat arrivals. Power and the SLVT share were not measured with
the 360 SLVT delay buffers (271 LVT ones before) and the longer tree, and
the idle ratio stood at 14.9% against 15% in signoff_2, so it must be
checked before this change is taken. The comments of ``cts_balance.tcl`` were
reworded after the run without a change of function.

The trial's scripts are those of f03c74b, which was taken out again in the
next commit until its power is measured, and the main line keeps the design
of e69e03f.
