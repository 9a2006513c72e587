mnd_top, trials on the second route: gap-row vias, the M8 mesh, edge pins and a swap to SL
==========================================================================================

The second route (`top_route_2 <top_route_2.rst>`_) left four faults that
sign-off found on the top: 4.86% of IR drop on VDD and 4.74% on VSS against
the top's 2.0%, 40 router markers at edge pins beside the M6 straps, -46.0 ps
of setup on the extracted route, and 5 pins over the slew limit. Each fix was
first tried on that database, and the flow was then changed and built again
from a clean checkout (`signoff_1 <signoff_1.rst>`_).

Vias on the gap rows
--------------------

The worst drop sat at a flat 0.666 V along the rail at y = 139.05 um from
x = 17.3 to 28 um, where the gap meets the west lane. A flat voltage over
many cells means that the rail is fed from one end. Each rail of the restored
gap rows had M5 vias, but the M1 to M2 via array was missing on 62 VDD rails
and 63 VSS rails: every rail segment in the lane's mouth (17.28 to 38.23 um),
in the gap east of the keep-out (182.09 to 225.34 um) and in the column gap.

.. code-block:: text

    M1 17.28 139.041 38.232 139.059 FOLLOWPIN
    M1 38.232 139.041 182.088 139.059 FOLLOWPIN
    via1_2_143856_18_1_3996_36_36 38.239 139.041 182.081 139.059 FOLLOWPIN
    M1 182.088 139.041 225.342 139.059 FOLLOWPIN

The grid generator draws one via array per row, and where two rows abut it
keeps only one of the two arrays, because their end cuts would be too close.
``cts_prepare.tcl`` now joins abutting rows of the same site and orientation
into one row before the grid is drawn again (162 rows joined). On the same
database every rail then has its via array, and the drop read 2.15%, now at
the west partitions' own supply pins.

The M8 mesh
-----------

The partitions take their supply from M7 straps over their M6 pins, and M7
reaches the M9 straps under the bumps through the M8 mesh. Each variant was
drawn on the database above, and the drop computed with sign-off's own solver
script and power figures (VDD only):

======================================================  ==========
grid                                                    VDD drop
======================================================  ==========
M7 0.544 um, M8 1.6 um every 10 um (as routed)           2.15%
M9 straps also between the bump columns                  2.12%
M8 2.0 um every 10 um                                    1.96%
M7 1.088 um                                              1.92%
M7 1.088 um, M8 2.0 um every 10 um                       1.74%
M8 2.0 um every 5 um (0.5 um apart)                      1.41%
M8 1.5 um every 5 um (1.0 um apart)                      1.58%
======================================================  ==========

The wider M7 straps were tried first in the clean build, and its global
route overflowed by 108 in the west lane just south of the gap (65 on M5, 30
on M3), where the straps took vertical tracks. The grid keeps 0.544 um on M7
and draws M8 at 1.5 um every 5 um. The 2.0 um straps 0.5 um apart would break
the kit's rule M8.S.8, which asks 1 um between long M8 edges.

Edge pins
---------

Every one of the 40 markers was an M6 pin on the west or east edge 20 nm from
an M6 supply strap. ``pins.tcl`` now excludes 0.1 um either side of every M6
strap that reaches the die's edge from the pin slots (254 stretches). The
closest pin then lies 0.084 um from a strap.

Swap to SL on the routed database
---------------------------------

The first repair round followed the usual engineering change: repair on
extracted parasitics, legalise only the new and resized cells, drop the wires
of the nets that changed, route them again globally and in detail. On this
database it found 526 endpoints under its 10 ps margin and changed 181 cells.
The detailed router, given the routed database, reported 440,470 violations
at 20% of its first pass and 1,132,670 at the end of it, whether the
unchanged nets kept their guides or not, so that round was stopped.

The L, R and SL cells of the kit share their layout and differ only in the
implant layer (the LEF macros differ in the ``LVTN``/``SLVTN`` obstruction
alone). ``eco.tcl`` now swaps to SL every cell on each path under the margin,
and the driver of each pin over the slew limit, and changes nothing else.
Clock cells and flops are left alone.

.. code-block:: text

    eco routed: setup -46.0, tns -3251.8, hold 6.0, slew 5 pins
    eco round 1, 1154 swapped: setup 11.8, tns 0.0, hold 6.0, slew 5 pins
    eco round 2, 0 swapped: setup 11.8, tns 0.0, hold 6.0, slew 5 pins
    eco slew drivers, 5 swapped: setup 11.8, tns 0.0, hold 6.0, slew 2 pins
    eco: 1159 cells swapped to SL

Two pins stay over the slew limit by 1.0 and 2.2 ps, because the swap to SL
did not gain enough on their drivers. They need a larger cell, which moves
pins and needs the router. The global route of the clean build also repairs
setup to a 20 ps margin, since the path from the merge to the map queue lost
45 ps between the global route and the extracted route.

Crossings and equivalence
-------------------------

The crossing entries now name the register port's levels and read data as
the final netlist does (``u_reg_port.req_level``, ``u_reg_core.done_level``,
``u_reg_core.done_rdata``), and the west partitions' ``scan_in`` pins are held
low in the functional comparison, since the chains now reach them from top
flops where the RTL gives them the ``scan_in`` ports. On this database
crossings, equiv and rtl then pass. In rtl, 8 of 14,248 compare points rest on
20,000 random cycles, which sign-off notes.

Final stage after the swap
--------------------------

The final stage on the swapped database agrees with the script:

.. code-block:: text

    worst slack max 11.76
    tns max 0.00
    place5888/A                           320.00  322.16   -2.16 (VIOLATED)
    place5841/A                           320.00  321.00   -1.00 (VIOLATED)

Sign-off was not run on this database, since the clean build replaces it.
