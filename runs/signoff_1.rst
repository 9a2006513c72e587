make signoff from a clean checkout
==================================

``make signoff`` was run in a fresh clone of the repository, with eight
threads for the flow and for each ``signoff`` run. The partition's results in
that clone came from an earlier ``make signoff`` there and were up to date
(its stage stamps matched), so the partition was not built again; the top was
built from synthesis to its hand-off views. The fixes from
`top_eco_1 <top_eco_1.rst>`_ are in: joined gap rows, the M8 mesh, edge pins
kept off the straps, a 20 ps setup margin at global route and the swap to SL
on the routed database.

Attempts
--------

Four attempts stopped on faults of the new scripts, each fixed before the
next:

==========  ===========================================  ===========================================
commit      where it stopped                             fix
==========  ===========================================  ===========================================
f14712f     floorplan: ``pins.tcl`` read the supply      skip the supply nets until the grid
            nets before they existed                     exists
ea0822d     global route: 108 of overflow in the west    M7 straps back to 0.544 um, M8 mesh of
            lane, from M7 straps of 1.088 um             1.5 um every 5 um instead
cd83710     tree step: 40 M8 supply pins on the east     the grid redraw removes the supply pins
            edge unconnected (``PSM-0069``)              with the wires
590267d     ran to the end; the top's routing and lvs    the swap is written into a fresh copy of
            failed on wires written back after           the router's database
            extraction (13,625 markers)
==========  ===========================================  ===========================================

The run at 590267d is the one recorded here. Its stages up to the detailed
route stand as built. From the swap on (``top-eco``, ``top-final``,
``top-gds``, ``top-views``) the top was built again in the same clone at
f776648, and every sign-off step but the partition's own ``signoff`` run was
repeated there. The partition's run is unchanged by the top, so its verdict
is the one from 590267d.

The top's build
---------------

==============================  ==============  ==============  =========  ==========  =======
stage                           setup, SS       TNS             hold       overflow    markers
==============================  ==============  ==============  =========  ==========  =======
tree, after its repair          -7.8 ps         n/a             +6.6 ps    n/a         n/a
global route, after repair      -0.1 ps         -0.1 ps         +8.9 ps    0           n/a
detailed route, extracted       -29.4 ps        -742.2 ps       +5.4 ps    n/a         0
after the swap to SL            +17.0 ps        0               +5.4 ps    n/a         0
final report                    +16.95 ps       0               +5.41 ps   n/a         0
==============================  ==============  ==============  =========  ==========  =======

The detailed route took 65 minutes and converged in nine iterations, with no
antenna violation:

==========  ======  =====  =====  ===  ==  ==  ==  ==  ==
iteration   0       1      2      3    4   5   6   7   8
markers     12,746  2,705  2,063  321  93  24  22  22  0
==========  ======  =====  =====  ===  ==  ==  ==  ==  ==

The swap changed 270 cells: 269 on the paths under the 10 ps margin and the
driver of the one pin over the slew limit.

.. code-block:: text

    eco routed: setup -29.4, tns -742.2, hold 5.4, slew 1 pins
    eco round 1, 269 swapped: setup 17.0, tns 0.0, hold 5.4, slew 1 pins
    eco slew drivers, 1 swapped: setup 17.0, tns 0.0, hold 5.4, slew 0 pins

The final database has 31,640 instances, with 105,868 um2 of area and 91.3%
of the core counted by the flow (the partitions count as used area).

.. image:: signoff_1.png
   :width: 480

Sign-off
--------

=========  ==============  ===============================================================
level      verdict         checks
=========  ==============  ===============================================================
mnd_ink    SIGNOFF OPEN    26 pass; mutants open (24 of 30, in pending); lock, frozen,
                           antenna, rebuilt, levels, goals and faults not applicable
mnd_top    SIGNOFF FAIL    in the make signoff run: 27 pass; levels open, since ``mnd_ink``
                           is open; record failed, because ``runs/signoff.csv`` had no row
                           for the top yet; lock, frozen, antenna, rebuilt and faults not
                           applicable
mnd_top    SIGNOFF OPEN    repeated with the figures recorded: 28 pass; levels open
=========  ==============  ===============================================================

Every check that the top had failed on the capped route of
`top_route_2 <top_route_2.rst>`_ passes: crossings, equiv, rtl, electrical,
slack, routing, lvs and ir. DRC ran on 236 of the die's 1,176 windows and
found no marker outside the 19 rules that stock blocks break too (410,215
markers there, not judged). The top's mutants pass. Sign-off's own IR drop
at full load is 1.58% (VDD) and 1.02% (VSS) at the top against 2.0%, and
0.22% and 0.20% in the partition against 0.4%.

.. code-block:: text

    PASS  slack        45 of 45 items passed, 138 s
    PASS  routing      6 of 6 items passed, 545 s
    PASS  ir           2 of 2 items passed, 621 s
    PASS  lvs          7 of 7 items passed, 778 s
    PASS  mutants      2 of 2 items passed, 1988 s
    PASS  drc          3 of 3 items passed, 2383 s
    OPEN  levels       0 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL mnd_top (not signed off): 27 passed; failed: record; open: levels; ...

The top's figures were then recorded from the same databases with
``signoff run signoff/mnd_top.toml --only
bench,size,placement,constrained,exceptions,slack,power,routing --record``,
in which those eight checks passed again, and the top's full ``signoff`` run
was repeated on the same databases at f896087, with the figures committed:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 2512 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN mnd_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults

Both levels are therefore SIGNOFF OPEN: the partition on its mutant score,
and the top only on its levels check, which waits for the partition. Sign-off
reads the top's setup slack as +17.12 ps and its hold slack as +7.28 ps, and
its full-load power, with each partition at the 46.46 mW of its own run, as
204.9 mW.

The run at 590267d, before the swap was written into a fresh database, had
failed routing (13,625 markers of minimum area and corner spacing, with the
note that ``extract_parasitics`` drops the wires' patches) and lvs (a via on
M2 missing from the GDS). The checks that had finished in that run before it
was stopped gave the same results as here.

The project's checks
--------------------

=====================  ======  ==============================================================
check                  result  figures
=====================  ======  ==============================================================
scan shift, partition  pass    12 chains, 6,775 flops, the longest 565
scan shift, top        pass    25 chains, 31,154 flops through both levels, the longest 1,296
four-state             pass    no control output unknown after reset, 36 register transfers
SLVT share             pass    ``mnd_ink`` 15.9%, ``mnd_top`` 8.1% (cap 25%)
power figures          pass    full load 118.46 mW, idle 16.22 mW, black-only 32.14 mW;
                               idle/full for standard cells 14.9% (at most 15%),
                               black-only/full 27.1% (at most 40%)
IR maps                pass    at 1.25 times full load: ``mnd_ink`` 0.279% (VDD) and
                               0.254% (VSS) against 0.5%, ``mnd_top`` 0.876% and 0.491%
                               against 2.5%, through both levels 1.154% and 0.746%
                               against 3%
flat timing            fail    func at SS: -43.6 ps setup, -24.8 ps hold (below)
=====================  ======  ==============================================================

The power figures and the IR maps rest on the SRAMs' typical-only Liberty
and are estimates. The power figures come from zero-delay gate-level activity
of the bench's three workloads, at TT, on the final netlists and SPEF.

.. image:: signoff_1_ir_top_vdd.png
   :width: 400

.. image:: signoff_1_ir_top_vss.png
   :width: 400

The top's VDD and VSS maps at 1.25 times full load. The partitions are
drawn by their worst point, at their centres. The partition's maps are
``signoff_1_ir_ink_vdd.png`` and ``signoff_1_ir_ink_vss.png``.

Flat timing reads both final netlists and each level's SPEF in one sta
session:

.. code-block:: text

      mode  corner  setup WNS          TNS   hold WNS          TNS  (ps)
      func  slow        -43.6       -166.0      -24.8       -188.3
      func  fast        199.8          0.0        4.1          0.0
      shift slow        148.5          0.0        8.4          0.0
      shift fast        410.7          0.0        4.1          0.0

The five setup misses are ``scan_out`` ports, each behind the last flop of a
chain (``u_reg_core.g_param[1].g_ink[1].coef_q[20]`` to ``scan_out[14]`` is
the worst), against the 500 ps output budget that func gives the scan
ports. The hold misses run from input ports to the first flops behind them
(``pix_valid`` to ``u_ingress.line_open`` is the worst, and the report lists
only the worst five). Those flops take the clock up to 19.8 ps after the flat
mean arrival, which is where the input budgets count from. The port banks meet their bound: the ingress bank lies from -18.5 to
+19.8 ps of the flat mean at SS and from -27.9 to -6.9 ps at FF, and the
egress bank from +7.3 to +14.6 ps.

Not run
-------

``signoff run --release`` was not run. The lock check is not applicable in
the clone, which has no lock beside it; it passes in the working checkout.
