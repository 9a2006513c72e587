Palisade-MND integration notes
==============================

``mnd_top`` is a hard block of 419.202 by 278.64 um in ASAP7 that takes one
camera's pixel stream on its west edge, sends nozzle status out of its east
edge and is configured through a 100 MHz register port on its south edge. It
contains four placements of the ink partition ``mnd_ink``, 21 SRAM macros and
its own power grid up to M9, so the chip places it whole and brings it clock,
resets, supply and the three interfaces. Its ports, registers and the
behaviour seen at them are specified in :doc:`interface`, and the design
itself in :doc:`specification`.

The block is signed off. In run ``signoff_3``, built from synthesis at
both levels in an empty build folder, both the partition and the top are
SIGNOFF PASS, and flat timing across both levels, power, IR, scan and the
four-state run pass. The hand-off views come from that build
(`signoff_3 <../runs/signoff_3.rst>`_). The open items
are listed under `What was not checked`_. Every figure below names the run it
comes from.

Views
-----

``make handoff`` collects the views of both levels from their final databases
into ``build/handoff/mnd_top`` and ``build/handoff/mnd_ink``. Each folder has
a ``manifest.json`` that gives every file's size, SHA-256, the make target
and stage log that produced it, and the commit of the checkout.

==========================  ==============================================================
file                        contents
==========================  ==============================================================
``LEVEL.gds``               layout; the top's GDS has the partition merged in
``LEVEL.lef``               abstract, every layer obstructed over the outline
``LEVEL_CORNER.lib``        timing models at SS (``slow``, 0.63 V, 100 C), TT (``typ``)
                            and FF (``fast``), one corner a session, from the final
                            database and its parasitics
``LEVEL.v``                 final netlist
``LEVEL_CORNER.spef``       parasitics for the same three corners; ASAP7 has one RC set,
                            so the three files are one extraction and identical
``LEVEL_MODE.sdc``          the level's constraints in ``func`` and in ``shift``, written
                            out from the final database
``power/``                  full-load, idle and black-only power and their ratios (top)
``ir/``                     static drop maps and per-node tables of VDD and VSS at 1.25
                            times full load, and the worst drop through both levels (top)
``registers/``              the register map as CSV, generated from :doc:`interface` (top)
==========================  ==============================================================

The written-out SDC counts each port budget from a register clock pin at the
mean clock arrival (``-reference_pin``). The reasons for every exception are
in the committed constraints (``constraints/mnd_top.sdc``), which the written
files drop.

Outline and pins
----------------

The block is a rectangle of 419.202 by 278.64 um (1.50 : 1), from the final
database of ``signoff_3``. The four partitions sit in two rows with the SRAM
column and the ingress lane on the west side, the register block at the south
end of that lane and the merge in a 5 um lane on the east side. The picture in
the README shows the routed block.

Signal pins sit on the edge that faces their neighbour. The positions are
those of the abstract LEF of ``signoff_3`` (y from the south
edge, x from the west edge).

============================  =====  =====  ================  ===========  ==========================
pins                          edge   layer  span (um)         least pitch  neighbour
============================  =====  =====  ================  ===========  ==========================
``pix_*`` (317 pins)          west   M6     y 81.6 to 190.9   0.256 um     camera interface, abutting
``clk``, ``rst_n``            west   M6     y 226.3, 89.8                  clock and reset source
``scan_en``, ``scan_mode``    west   M6     y 119.2, 90.3                  test controller
``scan_in[24:0]``             west   M6     y 42.7 to 277.5   0.256 um     test controller
``sts_*`` (35 pins)           east   M6     y 132.3 to 143.6  0.256 um     print-head compensation,
                                                                           across a channel
``scan_out[24:0]``            east   M6     y 10.4 to 268.8   7.68 um      test controller
``reg_*`` (85 pins)           south  M5     x 21.9 to 38.0    0.192 um     register host
============================  =====  =====  ================  ===========  ==========================

Pin shapes are 0.069 by 0.032 um on M6 and 0.024 by 0.084 um on M5. No pin
sits on the north edge.

Inside the block each partition takes the stream and its west neighbour's
alarms on its west edge and passes them on its east edge, so the west
partitions (``u_ink0``, ``u_ink1``) face their east twins (``u_ink2``,
``u_ink3``) across a 2.05 um gap, and the rows are 11.88 um apart
(``top_place_6``). A partition is 187.002 by 132.84 um with its stream pins on
M4 (``pix_``, ``nbr_alarm`` and ``scan_in`` west, ``fwd_``, ``sts_`` and
``scan_out`` east, each ``fwd_`` pin at the height of its ``pix_`` pin) and
``clk``, ``rst_n``, ``scan_en``, ``fwd_en`` and ``cfg_`` on M5 on its south
edge (abstract LEF of ``signoff_3``).

Keep-outs
~~~~~~~~~

The abstract obstructs M1 to M9 over the whole outline, so no chip wire may
cross the block. The block routes signals on M1 to M7, and M8 and M9 carry
only its supply. Its M7, M8 and M9 straps run to the outline, so a chip grid
that abuts the block must meet them on the same layers and offsets rather than
overlap them. The block asks for no halo beyond routing access to its edge
pins on M5 and M6.

Supply
------

The block has one supply pair, VDD and VSS, at 0.7 V nominal (0.63 V at SS).
The grid is built from the partitions up:

==========  ===============================================================  =======================
layer       straps                                                           level
==========  ===============================================================  =======================
M1, M2      rails on every row                                               both
M5          0.12 um straps, 2.7 um pitch in the partition, 2.16 um at top    both
M6          0.288 um straps, 5.4 um pitch (the partition's supply pins),     both
            4.32 um at top
M7          0.544 um straps, 5.4 um pitch, landing on the partitions' M6     top
M8          1.5 um mesh, 5 um pitch for each rail                            top
M9          1.6 um straps, three of each rail under every bump column        top
==========  ===============================================================  =======================

The package supplies VDD and VSS through bumps on a 50 um grid over the whole
block, the two rails offset by half a pitch in both directions. Bump centres
in block coordinates, from ``signoff/mnd_top.bumps.toml``:

======  ========================  ========================  =====
rail    x (um)                    y (um)                    bumps
======  ========================  ========================  =====
VDD     9.601 + 50k, k = 0 to 8   14.32 + 50j, j = 0 to 5   54
VSS     34.601 + 50k, k = 0 to 7  39.32 + 50j, j = 0 to 4   40
======  ========================  ========================  =====

Each bump lands on three M9 straps of its rail, 5 um apart, under a footprint
of about 16 um. The IR analysis takes each bump as ideal, so the package and
the chip's redistribution must hold their own drop outside the block's share.
The block's share of the 3% static limit at 1.25 times full load is 0.5% inside
a partition and 2.5% at the top. At that load the maps of ``signoff_3``
show 1.257% (VDD) and 0.810% (VSS) through both levels,
drawing 233.2 mW at the top, so the package must deliver about 333 mA at 0.7 V
with the block's own drop within those figures. Sign-off's own analysis at
full load gives 1.59% and 1.05% at the top and 0.30% and 0.27% in the
partition (``signoff_3``). Both
rest on the SRAMs' typical-only power and are estimates.

Power
~~~~~

=============  ===============  ======================================  ==========
workload       power            ratio                                   limit
=============  ===============  ======================================  ==========
full load      119.40 mW        reference                               
idle           10.21 mW         8.2% of full load's standard cells      15%
black only     28.69 mW         24.0% of full load                      40%
=============  ===============  ======================================  ==========

The figures come from zero-delay gate-level activity of the testbench's three
workloads on the final netlists and SPEF at TT (``signoff_3``). They rest on
the SRAMs' typical-only Liberty and are estimates.

Clocks
------

``clk`` runs at 1.0 GHz in functional mode and at 100 MHz in shift. ``reg_clk``
runs at 100 MHz in both, asynchronous to ``clk``. The clock tree is inside the
block, and the chip must deliver each clock to its pin with the insertion
delay below taken into account. Figures are the mean arrival at the port
registers after the block's clock pin, from sign-off's clock report of
``signoff_3`` (the top's own port registers at the top):

===========  ============  ===========  ===========  ===========
clock        level         SS           TT           FF
===========  ============  ===========  ===========  ===========
``clk``      ``mnd_top``   868.0 ps     636.9 ps     508.1 ps
``reg_clk``  ``mnd_top``   121.6 ps     87.1 ps      68.9 ps
``clk``      ``mnd_ink``   388.1 ps     286.5 ps     228.7 ps
===========  ============  ===========  ===========  ===========

The partitions set the latency of ``clk``. Their registers see the clock
about 400 ps after their own pins at SS, and those pins come late on the top's
trunk, so every register of the top is delayed by chains of buffers to arrive
with them, at about 870 ps (see Clock trees in :doc:`specification`). The skew across the top's
registers is 42.5 ps and across a partition's 63.3 ps (``signoff_1``).

Timing assumes 30 ps of setup and 8 ps of hold uncertainty on both clocks,
on-chip variation of 5% early and late on every cell and net, and 10% on the
SRAM macros, which have a typical view only. The two clocks cross only
through synchronisers, with each crossing bounded to one core cycle and no
hold check.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock arrival
at the block's registers. The least delay is 0 on every port.

============================  ===  ======================  =====  =================  =====
ports                         dir  func                    shift  driver             load
============================  ===  ======================  =====  =================  =====
``pix_*`` inputs              in   400 ps                  5 ns   BUFx4_ASAP7_75t_R
``pix_ready``                 out  400 ps                  5 ns                      3 fF
``sts_*``                     out  500 ps                  5 ns                      10 fF
``reg_`` inputs               in   4.5 ns on ``reg_clk``   5 ns   BUFx2_ASAP7_75t_R
``reg_ack``, ``reg_rdata``    out  4.5 ns on ``reg_clk``   5 ns                      5 fF
``scan_`` inputs on ``clk``   in   500 ps                  5 ns   BUFx2_ASAP7_75t_R
``scan_out[23:0]``            out  500 ps                  5 ns                      5 fF
``scan_in[24]``               in   5 ns on ``reg_clk``     5 ns   BUFx2_ASAP7_75t_R
``scan_out[24]``              out  5 ns on ``reg_clk``     5 ns                      5 fF
============================  ===  ======================  =====  =================  =====

In shift every port is driven by BUFx2_ASAP7_75t_R and loaded with 5 fF.
``scan_en`` and ``scan_mode`` are among the ``scan_`` inputs on ``clk`` and
are held constant in each mode. ``rst_n`` and ``reg_rst_n`` are bounded to
1 ns to every register, with no hold check, because they are asserted
asynchronously and released through synchronisers.
Both levels meet these budgets at SS and FF in sign-off's own timing
(``signoff_3``: +15.0 ps setup and +5.0 ps hold at the top,
+10.6 ps and +4.7 ps in the partition). Timed flat in one session, with the
partition in each of its four places, the same databases meet every setup
budget (+10.6 ps at SS in func) and every hold budget (+4.7 ps at FF).

The partition's Liberty views hold single values at each pin, so they do
not follow the slew that the top drives into a pin or the on-chip variation
of the top's part of the clock path. Against the flat design they are off by
up to 134 ps at SS (the ``cfg_`` setup requirement) and 82 ps at FF, and by
up to 62 ps on an input's hold requirement (``signoff_3``). A chip that times the top with the partition
as its view should allow those margins on the partition's pins, or time the
partitions flat as ``make flat-timing`` does.

Resets
------

Both resets are active low, asserted asynchronously and released through
two-flop synchronisers, one for each clock. ``rst_n`` must stay low for at
least 16 ``clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles,
and either may be asserted at any time, alone or with the other. A power-up
sequence is:

#. Hold ``rst_n`` and ``reg_rst_n`` low with both clocks running, for at least
   their minimum lengths.
#. Release both, in either order. The core clears its SRAMs for 256 cycles and
   loads the table holding registers, and ``pix_ready`` rises about 260 cycles
   after ``rst_n``.
#. Write the stitching table (it is never cleared), the column range and the
   parameters of each ink through the register port.
#. Offer lines.

What each reset clears, and the outcome of an access or a line that a reset
meets, are given in :doc:`interface`.

Scan
----

Full scan uses the ``shift`` mode. ``scan_mode`` is held high for the whole
test, which takes the core reset from ``rst_n`` directly. ``scan_en`` is high
while shifting and low for capture. Both change only between shift and
capture, at least one shift period (10 ns) before the next clock edge, and both
clocks shift at 100 MHz.

==========================  =====================================================
item                        figure (``signoff_3``)
==========================  =====================================================
chains at the top           25: ``scan_in[23:0]`` on ``clk``, ``scan_in[24]`` on
                            ``reg_clk``
flops on chains             31,167 through both levels
longest chain               1,296 flops (13.0 us a load at 100 MHz)
chains in a partition       12, of 564 to 565 flops, west edge in, east edge out
``reg_clk`` chain           85 flops
non-scan flops              the reset synchronisers only
==========================  =====================================================

The shift simulation of ``signoff_3`` flushed every chain of both final
databases. The capture cycle is described under Test below.

Test
----

The block's production test is a stuck-at pattern set through the chains,
made by ``make atpg`` from the final netlists of both levels and written in
STIL (IEEE 1450). The protocol is in :doc:`specification` (Stuck-at test)
and in the hand-off's ``test/protocol.txt``. The tester holds ``scan_mode``
high, loads and unloads at 100 MHz with ``scan_en`` high and both clocks
pulsing, and captures with ``scan_en`` low and one clock, ``clk`` or
``reg_clk``. Most patterns capture once. The patterns for the logic around
the SRAMs capture three times on ``clk`` (a write, a read of the same address
and the capture of the read word). Pattern 0 is the chain test.

Capture is timed by the ``capture`` mode of ``make flat-timing``, with both
clocks at 10 ns and the tester applying inputs at 0 ns, strobing outputs at
4 ns and pulsing the clock at 5 ns of each cycle. On the final netlists it
meets setup by 3,452.4 ps at SS and hold by 4.7 ps at FF
(``capture_1``). For the paths inside each clock the functional timing
at 1 GHz covers capture, since their hold is that of ``func`` and their setup
has over 3 ns to spare at 10 ns. It does not cover the paths from ``rst_n``,
which reaches the core registers directly while ``scan_mode`` is high, or the
tester's input and output timing, which only the capture mode times. The
crossings between the clocks are not timed in capture, because a capture
pulses one clock.

The hand-off holds, for each level, the chain description
(``test/<level>_chains.txt``: each chain's ``scan_in`` and ``scan_out`` ports,
clock, length and flops from ``scan_in``), the STIL patterns with their
expected unload values, and the coverage report (``test/<level>_coverage.json``,
with ``test/coverage.txt`` for the table below).

=============================  ===========  =========  =========  ========  ==========
logic                          faults       FC %       TC %       patterns  test time
=============================  ===========  =========  =========  ========  ==========
``mnd_ink`` alone, final       473,208      97.61      99.05      2,675     15.2 ms
``mnd_top`` whole design       2,070,022    97.27      98.89      9,943     129.0 ms
partitions in place            473,208      97.06 to   98.96 to
                               each         97.58      99.06
``mnd_top`` own logic          177,190      96.66      97.60
=============================  ===========  =========  =========  ========  ==========

Fault coverage (FC) is detected faults over all single stuck-at faults on
the pins of every standard cell and SRAM macro; test coverage (TC) leaves out
the faults proven untestable (tied, blocked by ``scan_mode``, redundant, or
unused), each by an UNSAT result of the engine's SAT solver under the test
constants. Taps, fillers and decaps have no signal pins and are left out.
The test time is the patterns times the longest chain plus the capture
cycles, at 100 MHz. The figures come from ``make atpg`` in run ``signoff_3``,
on the final netlists of both levels, the top with its four
partitions in place, and the hand-off's patterns are that run's. The
top's own logic is under the 98% target. Its largest class not detected is
scan enable pins stuck at 0 (1,991 faults in ``atpg_2``, on the netlists of
release 2.1), which make a flop take D in
shift and which the chain test does not see on the map queue's entries and
on the table's words, whose D is SRAM read data. A serial simulation of 129
patterns of each level on its final netlist matched every strobe, and every
planted detected fault failed it.

In the partitions the largest class not detected is the aborted faults of
the SRAM ports' address and enable logic: a stuck address bit writes the word to another
address, and seeing it needs a second write to a known address before the
read, four pulses or more, which the pattern generator does not build.

The SRAM arrays are not tested by scan. The patterns know nothing of a
macro's contents except a word that they have just written, and the macros
are clocked during shift with whatever the chains hold. The chip must test
the arrays by other means, such as a memory BIST of its own, since the block
has none.

SRAM models
-----------

The 21 macros are the kit's example memories (``fakeram_256x128``,
``fakeram_256x64``, ``fakeram7_256x32``). They have a typical Liberty only and
no layout. The GDS places them as cells without geometry (the flow's merge
allows them empty), and sign-off took them as black boxes in DRC and LVS. Every timing and power figure that
rests on them is an estimate, and the chip must replace them with qualified
memories of the same ports and size and check timing again at every corner.
The kit's Liberty charges 1.35 pJ on every clock edge of a macro, so each
macro's clock is gated by its access.

What was not checked
--------------------

* DRC ran on a fifth of the die's 10 um windows, as sign-off does for a die
  of this size: 236 of 1,176 at the top and 54 of 266 in the partition
  (``signoff_3``). Markers in the rules that stock blocks also break were
  counted and not judged (409,662 in 19 rules at the top, 30,022 in 16 in the
  partition).
* LVS traced the GDS's metal and vias to every pin, supplies included, and
  held each cell's layout to its library's. It extracts no devices, and at the
  top the partition was traced to its pins and not checked inside.
* The flow's own ``make lvs`` cannot run as installed, because the ASAP7
  platform defines no KLayout LVS deck.
* In release 1.0 the top failed on the clock slew of one register (65.8 ps
  against 60 ps at TT), which the fourth attempt of ``signoff_2`` mended. That
  attempt then missed hold by 1.0 ps at FF on a scan input path, which the
  ECO stage's hold round mended in the fifth
  (`release_1_0 <../runs/release_1_0.rst>`_). Release 2.0 is built from the
  seventh attempt.
* The top's utilization is 49.0% from the synthesised area and 53.2% placed,
  against the 54% that the plan started from, with the partitions and the
  channels between them left out (49.0% in ``signoff_2``, sixth attempt,
  and 53.2% in ``signoff_3``).
* The SRAMs are typical-only, so power, IR drop and every timing path through
  a macro are estimates.

Rebuilding the views
--------------------

From a clean checkout with the tools of the README:

.. code-block:: text

    make signoff-build
    make power-figures ir-maps atpg
    make handoff

``signoff-build`` runs ``ink-gds`` and ``ink-views`` first, because the top
reads the partition's LEF, Liberty and GDS, and then the top from
``top-synth`` to ``top-views``.
``make signoff`` runs the same build, then sign-off at both levels and the
project's checks. ``make handoff`` builds nothing itself: it stops with the
name of every file that is missing or older than the database it came from,
and its result paths can point at another build (``INK_WORK``, ``TOP_WORK``,
``HANDOFF_CHECKS``, ``HANDOFF_DIR``).
