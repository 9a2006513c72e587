mnd_top, first global and detailed route
========================================

The tree of `top_cts_4 <top_cts_4.rst>`_ was taken through the flow's global
route (``make top-grt``) and detailed route (``make top-route``).

Global route
------------

The first global route had no overflow but left 49 pins over the slew limit
(up to 562 ps against 320) and -59.3 ps of setup at SS. The long nets ran
along the gap and the lanes on M2 and M3, whose resistance the placement
estimate leaves out, and the worst path (the core reset to the merge's
``sts_alarm`` in the east lane) crossed a 150 um net with a slew of 358 ps.
Running ``repair_design`` on the tree database showed that every violation
there could be fixed with 52 buffers. The tree's repair now runs
``repair_design`` with a slew margin of 30% and a capacitance margin of 20%
ahead of timing repair, and the global route's repair keeps the same
margins. The second global route:

.. code-block:: text

    Total          2038653        562569           27.60%             0 /  0 /  0
    globalroute__timing__setup__ws 0.505929
    globalroute__timing__hold__ws 0.697664
    globalroute__timing__drv__max_slew 3

==============================  ==============  ==============
                                grt, first      grt, margins
==============================  ==============  ==============
overflow                        0               0
worst setup, SS                 -59.3 ps        +0.5 ps
total setup                     -612.2 ps       0
worst hold                      -6.8 ps         +0.7 ps
pins over the slew limit        49              3
==============================  ==============  ==============

Detailed route
--------------

Detailed routing of that database converged slowly and was stopped after
its 16th iteration, with 238 markers left:

==========  ==========  ==========  ==========  ==========  ==========
iteration   0           3           6           9           15
markers     22,627      3,154       1,693       1,127       240
==========  ==========  ==========  ==========  ==========  ==========

From the fifth iteration on, most markers lie on one spot of about 5 by 5 um
in the west lane north of the gap (x 28 to 33 um, y 175 to 180 um), between
the SRAM column and ``u_ink0``: 1,410 of 1,958 after iteration 5 and 145 of
240 after iteration 15, mostly end-of-line keep-outs, shorts and spacing on
M2 to M4. About 500 small cells of the stitching table's position logic
(AO21, OR3, OA21 and the like) and of ``u_broadcast_a`` stand there in
70 um2, on nets of 13 to 19 loads. The router works on that spot almost
alone, so the iterations took 10 to 15 minutes each with two or three cores
busy.

A trial with one site of padding on each side of the 7,872 cells of the lane
north of the gap, before the tree's legalisation, lowered the spot's peak
density (97% to 79% of a 4 um tile) but not the markers (8,021 after the
second iteration, against 8,486). The lane north of the gap is simply full:
its cells take 40% to 90% of every 4 um tile from x 16 to 36 um. The trial was
not kept.

The cause is the floorplan: the west lane is 21.5 um wide between the SRAM
column and the partitions, and north of the gap it holds the table's logic,
``u_broadcast_a`` and the tree's and hold repair's buffers as well as the
``pix_`` buses to ``u_ink0``. The next floorplan needs a wider lane there, or
the table's position logic moved south of the gap.

A capped route and the final stage
----------------------------------

To reach the final stage and the project's checks, the same database was
routed again with the router stopped after four iterations
(``DETAILED_ROUTE_END_ITERATION=3`` on the command line of this run only). It
repeated the first run's counts exactly (22,627, 9,275, 8,486, 3,154) and
ended with 3,154 markers. ``make top-final`` then wrote ``6_final.odb``, the
netlist and the SPEF, but its drop analysis stopped:

.. code-block:: text

    [WARNING PSM-0039] Unconnected instance gap_tap_582/VDD at location (225.936um, 39.150um).
    [WARNING PSM-0039] message limit (1000) reached. This message will no longer print.
    [ERROR PSM-0069] Check connectivity failed on VDD.

This is a real fault of the flow, not of the analysis. ``cts_prepare.tcl``
restores the rows of the gaps for the tree, with taps, but the grid's M1
rails were drawn at the floorplan, when those rows did not exist. Every cell
in the restored rows (the gaps' taps, and the clock, delay, hold and repair
buffers placed there) has no supply. Of the first 1,000 warnings, 194 name
gap taps, 33 hold buffers and 6 delay buffers. The restored rows need their
own rails, drawn when they are made, before the tree; that has not been done
yet.

The project's checks were run on this final database as it stands, knowing
that its route is incomplete and its gap cells unpowered:

==========================  ================================================
check                       result
==========================  ================================================
``scan-shift``, top         PASS: 25 chains, 31,154 flops, the longest 1,297,
                            in 219 s
``slvt``                    PASS: ``mnd_top`` 6.9%, ``mnd_ink`` 15.9%
``power-figures``           PASS: full load 118.5 mW, idle 16.3 mW, black-only
                            32.2 mW; idle standard cells 15.0% of full load
                            (13.57 of 90.72 mW), black-only 27.2% (estimates,
                            on the SRAMs' typical views)
``flat-timing``             FAIL: func at SS -26.1 ps setup (``sts_valid``),
                            -28.4 ps hold (``scan_in[4]``); func at FF
                            +193.2 ps setup, +6.7 ps hold; shift fails by
                            10 ns on ``rst_n`` to ``reg_ack``
==========================  ================================================

The flat run also shows the clock across both levels. At SS the mean arrival
over all 31,095 registers is 754.4 ps; the top's registers arrive at 698 to
784 ps and the partitions' at 689 to 803 ps, and the ingress and egress banks
are within 8.2 ps of the mean. At FF the top's registers are 14 to 23 ps
earlier than the partitions' (mean 422.4 ps against 436.4 to 445.5 ps), as
the chains' scaling predicts, and the ingress bank is 26.0 ps early against
the flat mean.

In shift mode ``rst_n`` is timed as an input of ``clk`` and reaches the
``reg_clk`` output ``reg_ack`` through the core reset's scan bypass, under
the 1 ns crossing bound: -10,048 ps at SS. This is the path that the flow's
own mode cuts from ``scan_mode`` (see `top_place_1 <top_place_1.rst>`_), and
sign-off's shift mode will find it too, so the shift constraints need an
exception with its reason for it.

The power figures come from this route's extracted netlists with gate-level
activity of the three bench runs, so they will move once the route is
complete. Not run: the rest of the route, the top's hand-off views, the IR
maps at the top, and ``signoff run`` on the top in full.
