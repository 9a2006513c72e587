Palisade-MND specification
==========================

Palisade-MND finds missing nozzles on a page-wide inkjet print bar. It watches
one camera's share of the bar: 4,096 camera columns at 2400 dpi over 2,048
nozzles of each of four inks at 1200 dpi. Every cycle it takes one beat of four
columns, looks up where each column lands on the nozzle row, and forms a
density residual for each ink against the predicted reference. The residual is
split between the two nearest nozzles and summed over a band of lines. On the
band's last line every nozzle that the line reaches gets a CUSUM update, and
its alarm is sent on the status stream and stored in the missing-nozzle map.

The block has two levels. ``mnd_ink`` is the ink partition, hardened once and
placed four times. ``mnd_top`` holds the ingress, the stitching table, the
merge, the map and the register block.

=========  ==========  =======
instance   ink         index
=========  ==========  =======
u_ink0     cyan        0
u_ink1     magenta     1
u_ink2     yellow      2
u_ink3     black       3
=========  ==========  =======

The ports and registers are given in :doc:`interface`. This document gives the
arithmetic, the pipeline, the memories, the floorplan and the clocking. The
Python model in ``model/`` is the reference for every rule below, and the
testbench checks the RTL against it.

Stream and lines
----------------

A line is a sequence of beats from one with ``pix_line_start`` to one with
``pix_line_end`` (both on the same beat for a one-beat line). Beat ``b`` of a
line carries columns ``4b`` to ``4b+3``. A line has at most 1,024 beats, and a
line shorter than 8 beats is outside the interface. A line closes its band when
``pix_band_close`` is high on its first beat; the flag is ignored on other
beats.

Stitching and positions
-----------------------

The stitching table holds one 16-bit position for each of the 4,096 columns.
A position is a nozzle index (bits 15:5, 0 to 2047) and a fraction (bits 4:0,
in 1/32 nozzle). Position ``P`` stands for nozzle ``P/32``.

Positions are made monotonic as they are read. The first column of a line
takes its table position ``T`` unchanged. Every later column ``c`` of the line
takes

``P[c] = min(max(T[c], P[c-1]), min(P[c-1] + 32, 65535))``

so a position never falls and never advances by more than one nozzle a column.
Four columns of a beat then touch at most five consecutive nozzles, which lie
in at most two groups of four.

A column is weighted only inside the programmed column range ``COLUMNS``
(first and last column, inclusive). Outside it the column still takes part in
the clamp and still reaches its nozzles, but contributes zero residual and
zero weight. A range whose first column is above its last weights no column.

Density and residual
--------------------

Each partition has its own parameter set (see :doc:`interface`): signed 8-bit
coefficients ``cr``, ``cg``, ``cb``, a signed 20-bit offset ``off``, an
unsigned 8-bit threshold slope ``k`` (in 1/4 density unit) and an unsigned
24-bit alarm level ``h``. For a column with camera values ``R``, ``G``, ``B``
(10 bits each), reference ``ref`` (8 bits) and coverage ``cov`` (4 bits):

==========  ======================================================  ==========================
quantity    rule                                                    range
==========  ======================================================  ==========================
acc         ``off + cr*R + cg*G + cb*B``                            21-bit signed
density     ``d = clamp(acc >>> 8, 0, 255)`` (arithmetic shift)     0 to 255
residual    ``e = d - ref``                                         -255 to 255
weighted    ``ew = e * cov``, ``w = cov``; both 0 outside the       -3,825 to 3,825; 0 to 15
            column range
==========  ======================================================  ==========================

The residual is density minus reference, so a nozzle that prints nothing on
paper where ink was predicted gives a negative residual.

Scatter
-------

A column at nozzle ``n`` with fraction ``f`` gives its upper share to nozzle
``n+1`` and the rest to nozzle ``n``:

``ew_hi = (ew * f) >>> 5``, ``ew_lo = ew - ew_hi``, ``w_hi = (w * f) >> 5``, ``w_lo = w - w_hi``

The shift rounds toward minus infinity, and the lower share takes the
remainder, so the two shares always add up to the column's values. An upper
share of nozzle 2047 is dropped.

The beat's first nozzle is ``n0``, the nozzle of column 0. Nozzle ``n0+s`` is
slot ``s`` (0 to 4). The scatter adds, for each slot, the shares of all four
columns that fall on it: a slot sum is a 15-bit signed residual and a 6-bit
weight.

Band sums
---------

Each nozzle has a band residual ``R`` (20-bit signed) and band weight ``W``
(12-bit unsigned). At each beat every slot sum is added to its nozzle:

``R = sat20(R + r)``, ``W = sat12(W + w)``

unless the nozzle is held. A nozzle is held when, before the add, ``R`` is
-524,288 or 524,287 or ``W`` is 4,095. A held nozzle takes no more
contributions until its sums are cleared, so that a saturated weight never
leaves the residual running on alone. The sums hold a band of 32 lines at two
full-coverage columns a nozzle (residual up to 244,800, weight up to 960).

Completion and reach
--------------------

A nozzle is complete when no later column of the line can reach it. For beat
``b`` with first nozzle ``n0``, let ``m`` be the nozzle of the next beat's first
position (clamped against this beat's last column). The beat completes:

* nozzles ``n0`` to ``m-1`` if it is not the line's last beat (0 to 4 nozzles);
* nozzles ``n0`` to ``min(n3 + 1, 2047)`` on the last beat, where ``n3`` is the
  nozzle of column 3 (1 to 5 nozzles).

The nozzles that a line reaches run from its first beat's ``n0`` to its last
beat's ``min(n3 + 1, 2047)``; each is completed by exactly one beat.

Band close and CUSUM
--------------------

On a band-closing line each reached nozzle is scored when it completes, in
every ink, whatever the coverage:

============  =================================================================
step          rule
============  =================================================================
drift         ``z = -R - ((k * W) >> 2)``, 21-bit signed
statistic     ``S = min(max(S + z, 0), 2**24 - 1)``, 24-bit unsigned
alarm         ``A = (S > h)``
clear         ``R = 0``, ``W = 0``
============  =================================================================

``S`` and ``A`` are stored per nozzle and ink. A nozzle that the closing line
does not reach keeps its ``R``, ``W``, ``S`` and ``A`` unchanged, and its band
sums carry into the next band. A missing nozzle gives a large negative ``R``,
so ``-R`` drives ``S`` up, while a healthy nozzle with ``R`` near zero decays
by ``k`` a unit of weight.

Example: a dead cyan nozzle under reference 200 at coverage 15, two columns a
line for 32 lines, gives ``R = -192,000`` and ``W = 960``. With ``k = 16``
(4 density units), ``z = 192,000 - 3,840 = 188,160``, which raises the alarm
at the default ``h`` of 65,536 on the first band close.

Status
------

Every beat of a band-closing line that completes at least one nozzle gives one
status cycle: the first nozzle ``n0``, the count (1 to 5) and the alarm ``A``
of each completed nozzle in each ink. Beats that complete nothing, and all
beats of other lines, give no status. The status stream has no backpressure.

The latency is fixed: a nozzle's status leaves the east port 14 cycles after
the cycle in which the beat that completes it was accepted at the west port
(the cycle in which ``pix_valid`` and ``pix_ready`` are both high). The
specification's limit is 22 cycles.

Missing-nozzle map
------------------

The map holds ``A`` of every nozzle and ink: word ``w`` holds nozzles ``8w`` to
``8w+7``, nozzle ``8w+j`` of ink ``i`` in bit ``4j+i``. Each status cycle
updates the bits of the nozzles that it carries and leaves the others alone.
The map lags the status stream by a few cycles (see :doc:`interface`), and is
cleared to zero after each core reset.

Pipeline
--------

Cycle 0 is the cycle in which a beat is accepted. Edge ``k`` is the rising edge
that ends cycle ``k-1``. The stages below are loaded at the edge given; the
east partitions run one cycle behind the west ones.

===========================================================  ==================  ========  ========
stage                                                        unit                u_ink0/1  u_ink2/3
===========================================================  ==================  ========  ========
ingress register, positions clamped                          top, west lane      1         1
broadcast register, one per row                              top, west lane      2         2
partition input register and pass register                   ``mnd_ink``         3         4
density (two stages), residual times coverage                pixel lanes         6         7
shares, slot sums                                            scatter             8         9
band sum add (20-bit add with bypass)                        band accumulator    9         10
drift, statistic, alarm                                      scorer              11        12
partition output register                                    ``mnd_ink``         12        13
west alarms registered in the east partition's output        ``mnd_ink``         13        13
merge, egress register                                       top, east lane      14        14
===========================================================  ==================  ========  ========

The west partitions' alarms reach the east partitions' output registers one
cycle after they leave, which takes back the cycle that the pass register
added, so the four inks of a nozzle meet at the merge in the same cycle.

Inside a partition, stage numbers below are local: the input register is
stage 3, the output register stage 12.

Partition ports
~~~~~~~~~~~~~~~

``mnd_ink`` has no parameter that the top overrides. The broadcast register
of each row drives the west partition's ``pix_`` ports with the reference and
coverage of both inks of the row (the west ink in the low half). The west
partition uses the low half and passes the high half on in the low half of
``fwd_ref`` and ``fwd_cov``, so the east partition finds its own ink in the
same bits.

=====================  ====  =====  ===================================================================
port                   dir   width  meaning
=====================  ====  =====  ===================================================================
``clk``                in    1      core clock
``rst_n``              in    1      synchronous reset from the top's synchroniser, active low
``pix_valid``          in    1      beat valid (west edge)
``pix_line_start``     in    1      first beat of a line
``pix_line_end``       in    1      last beat of a line
``pix_band_close``     in    1      the line closes its band (on every beat of the line)
``pix_rgb``            in    120    as at the top
``pix_ref``            in    64     bits 31:0 this ink, column ``p`` at ``8p``; bits 63:32 the next ink
``pix_cov``            in    32     bits 15:0 this ink, column ``p`` at ``4p``; bits 31:16 the next ink
``pix_pos``            in    64     clamped position of column ``p`` at bits ``16p``
``pix_next``           in    16     clamped first position of the next beat (any value on a last beat)
``pix_weighted``       in    4      column ``p`` lies in the column range
``fwd_en``             in    1      static: the pass register is clocked
``fwd_*``              out          the pass register: every ``pix_`` port above, with ``fwd_ref`` 32
                                    and ``fwd_cov`` 16 bits wide (east edge)
``nbr_alarm``          in    5      the west partition's ``sts_alarm`` (west edge)
``sts_valid``          out   1      a status cycle (east edge)
``sts_nozzle``         out   11     first nozzle
``sts_count``          out   3      1 to 5
``sts_alarm``          out   5      this ink's alarm of slot ``s`` at bit ``s``
``sts_nbr``            out   5      ``nbr_alarm``, registered in the output register
``cfg_coef``           in    24     ``cr``, ``cg``, ``cb`` of this ink's shadow set
``cfg_offset``         in    20     ``off``
``cfg_k``              in    8      ``k``
``cfg_h``              in    24     ``h``
``scan_en``            in    1      scan shift enable
``scan_in``            in    12     chain inputs (west edge)
``scan_out``           out   12     chain outputs (east edge)
=====================  ====  =====  ===================================================================

The west partitions' ``nbr_alarm`` is tied low, and so is the east partitions'
``fwd_en``. The merge takes ``sts_valid``, ``sts_nozzle`` and ``sts_count``
from ``u_ink2``, cyan from ``u_ink2.sts_nbr``, yellow from ``u_ink2.sts_alarm``,
magenta from ``u_ink3.sts_nbr`` and black from ``u_ink3.sts_alarm``.

Pixel lanes
~~~~~~~~~~~

Each of the ``LANES`` lanes takes one column, and ``LANES`` is 4, so the whole
beat is processed every cycle. The lane has three stages: a carry-save product
of the Booth-recoded coefficients (recoded on the way into the line set), the
sum with offset and reference, and the product with coverage. Two lanes would
have to rebuild the beat before the scatter, and with three lane stages the
second half of the beat would arrive one cycle too late, so only 4 is built
and any other value stops elaboration. The cell counts behind the choice are
in `Sizing`_.

Band accumulator
~~~~~~~~~~~~~~~~

Group ``g`` is nozzles ``4g`` to ``4g+3``. Band sums live in two 256x128
single-port SRAMs per partition: group ``g`` is in SRAM ``g mod 2`` at address
``g >> 1``, nozzle ``4g+j`` in bits ``32j+31:32j`` (``R`` in the low 20 bits,
``W`` in the high 12).

Each group parity has a bank of eight window entries, shared by the groups
that beats in flight touch and the groups waiting to be written. An entry
holds the group's tag, the line that owns it, its state, the four nozzles'
``R`` and ``W`` and, on closing lines, their ``S`` and ``A``. A group is read
from its SRAM when a beat that touches it is at the partition input register
(stage 3), unless it already has an entry. The read is decided at stage 3,
driven from a register in the next cycle and captured at edge 6. A group that
a following line touches while it still has an entry, waiting or not, is
claimed back in place without a read, and the following line keeps adding to
that copy. On a band close the scored nozzles of the copy are cleared when
they complete, so the next band starts from zero for them.

A group is written back when the beat that completes it reaches stage 12, in
that cycle if its SRAM is free. The read and write slots of a single-port
macro follow from the data and can meet in one cycle. Reads take priority,
and a write that meets a read stays in its entry until the macro has a free
cycle. At one nozzle a column each macro needs a read and a write for every
second beat, which leaves no free cycle. No macro is accessed twice in one
cycle.

An entry is taken in the cycle of its group's read, one cycle after the
lookup, and freed after its write. Take one SRAM of a bank and a cycle ``t``
in which a beat allocates a group there, and let ``s`` follow the last cycle
before ``t`` that left no write waiting, so that the macro was read or written
in every cycle from ``s`` to ``t-1``, with ``n = t - s``. Every entry held in
cycle ``t``, the new one included, belongs to a group that one of the
``n + 10`` beats accepted in cycles ``s-12`` to ``t-3`` touches, and
``n - R`` writes have been made since ``s``, where ``R`` counts the reads
that the beats accepted in cycles ``s-4`` to ``t-5`` issued in the stretch.
So

``held <= G - n + R``

where ``G`` counts the groups of the bank's parity that the ``n + 10`` beats
touch. A line advances at most four nozzles a beat, so ``j`` consecutive beats
of one line touch at most ``j + 1`` groups, of which at most ``(j + 2) / 2``,
rounded down, share a parity. Each beat reads at most one group of a bank from
either SRAM, so the same count bounds ``R`` for the ``n`` beats of the
stretch. Within a line this gives ``held <= 7`` for every ``n``, one entry
short of the bank's eight.

At a line boundary the beats of each line count separately, and each line
brings its own extra group. With no gap the bound is nine, and the ``window``
run reaches it: the last ten beats of an ordinary line at one nozzle a column
hold six groups of one parity, the closing line's first four beats add three,
and four reads in a row (the last two beats of one line and the first two of
the next) let no write through, so the fifth beat's group has no free entry.
One idle cycle at the boundary lowers the bound to eight, and two or more
bring it back to seven. Slow line ends do the same with no gap: if the last
eight beats of a line and the first eight beats of the next each advance at
most 16 nozzles, counted between the first columns of the two outer beats, the
bound is seven.

The ingress therefore holds ``pix_ready`` low for four cycles after the last
beat of every line, except after a 1,024-beat line whose last eight beats and
first eight beats each advance at most 16 nozzles while the read-ahead's home
position is valid. The read-ahead measures both ends in its offer register and
withholds the offer for those four cycles. Every line starts from the same
table words, so the next line's first beats repeat this line's. The home
position is cleared by every table write and set again on the first line whose
first words were read after the last write: the line after a reload, or the
line after a 1,024-beat line whose read-ahead reached word 0 after the write.
A write during a 1,024-beat line therefore costs the pause after that line
only, or after the next line too when the read-ahead had already taken word 0,
which it can do once one of the line's last six beats is on offer. A write
that changes the next line's first words after this decision costs a cycle of
``pix_ready`` within those beats, which also keeps the bound at seven. After a
shorter line the four cycles keep back-to-back short lines within the same
bound and stop the backlog from growing, because an 8-beat line touches at
most nine groups and so needs at most ten accesses of a macro in its twelve
cycles. At full load both ends of a line advance 14 nozzles, so 1,024-beat
lines follow each other at once.

A probe of every bank in RTL simulation of the ``window``, ``short_lines``,
``edges``, ``stalls``, ``random`` and ``full_load`` runs found at most seven
entries held when a group was allocated (in ``random``), six in ``window``
and three at full load, and at most two writes waiting in one SRAM. No group
was allocated into a full bank. Without the pause after full-length lines,
``window`` held nine.

On an ordinary line a group is read only when a beat brings it a column with
nonzero weight, either as its own nozzle or through a nonzero fraction's upper
share (a residual share can be -1 while its weight share rounds to 0), and
written back only if its sums changed. On a band-closing line every group that
the line reaches is read, scored and written back, whatever the coverage. The
partition of an ink without coverage on an ordinary line therefore never
enables its band-sum SRAMs.

CUSUM scorer
~~~~~~~~~~~~

The statistic lives in two more 256x128 SRAMs, organised like the band sums:
nozzle ``4g+j`` in bits ``32j+31:32j``, ``S`` in the low 24 bits and ``A`` in
bit 24. These SRAMs are enabled only on band-closing lines, and their words
travel in the same window entries as the band sums, so back-to-back short
closing lines see each other's statistic. Nozzles of a scored group that the
line did not reach are written back unchanged. The drift is computed at edge
10 as one sum, ``(3 - 4R - kW) >> 2``, which equals ``-R - ((k * W) >> 2)``;
edge 11 adds it to ``S`` with the clamp, and the alarm comes from the sign of
``S + z - h - 1`` (never when ``h`` is 2**24 - 1).

Merge and map update
~~~~~~~~~~~~~~~~~~~~

The top's merge register takes the first nozzle, count and alarms of the two
east partitions (which carry the west partitions' alarms beside their own) and
drives ``sts_*``. Each status cycle also enters a 32-entry map update queue.
The map updater keeps a window of two map words, each with a mask of the
nozzles written into it. A word whose eight nozzles have all been written is
stored without a read. A word that was only partly written (the first and last
word of a closing line) is read, merged under its mask and written back, so
only the carried nozzles' bits change. The window is drained after eight quiet
cycles rather than at the first empty one, because draining at once let the
queue grow at two columns a nozzle. Register reads of the map take priority
over the updater. The ingress drops ``pix_ready`` when the queue, not counting
the entry leaving in the same cycle, holds 16 or more entries. That leaves room
for every status cycle still in the pipeline. The queue cannot reach 16 entries
from lines of at least 8 beats. Nozzles of a line are consecutive, so only its
first and last map words are partial. An 8-beat closing line reaches at most
five words and needs at most 11 cycles of the updater (four for each partial
word, one for each whole one), against the 12 cycles of the line and the gap
after it. Longer lines bring at most one whole word every two beats.

Parameters
~~~~~~~~~~

Parameters are written into a shadow set in the top's register block and
acknowledged at once. Each partition copies its ink's shadow set into a line
set when the first beat of a line enters its input register, and each stage
takes the line set when that beat reaches it. Lines are at least 8 beats, so a
line set is never replaced before the last stage has taken it, and a line is
processed with one set throughout. The column range is taken by the ingress on
the first beat of each line.

Memories
--------

==================  ===================  =====  ==================  ==============================================
memory              macro                count  place               access
==================  ===================  =====  ==================  ==============================================
stitching table     ``fakeram_256x64``   4      top, west column    4 columns a word; bank = word bits 9:8; one
                                                                    bank read a beat, three deselected
band sums           ``fakeram_256x128``  2/ink  partition           4 nozzles a word, bank = group parity
statistic, alarm    ``fakeram_256x128``  2/ink  partition           4 nozzles a word, band-closing lines only
missing-nozzle map  ``fakeram7_256x32``  1      top, west column    8 nozzles by 4 inks a word
==================  ===================  =====  ==================  ==============================================

There are 21 macros. None has a write mask. Each sits behind a wrapper
(``mnd_sram_256x64``, ``mnd_sram_256x128``, ``mnd_sram_256x32``) that gates
the macro's clock with ``mnd_clock_gate``, enabled by the access, because the
kit's Liberty charges 1.35 pJ on each clock edge whether the macro is selected
or not. A deselected macro's read data is unknown, so every read is captured
in a register on the cycle after the access. The macros' Liberty has typical
timing only, so every timing and power figure that rests on them is an
estimate.

Table read-ahead
~~~~~~~~~~~~~~~~

The table is addressed by the beat count, so words are read ahead into holding
registers that keep their contents through stalls, idle cycles and register
accesses. Each beat also carries the clamped first position of the next beat,
which needs the next word. The holding registers keep five words in their raw
form, then an ordering stage and an offer stage that holds the clamped beat. A
copy of beat 0's positions lets a line that follows a short line start after
the four-cycle gap without a full reload. While the copy is valid it also
shows that the next line starts like this one, which the pause after a
full-length line relies on (see `Band accumulator`_). A table write clears the
copy. A flag records whether word 0 was last read after the last table write.
A reload sets it, and so does the read of word 0 that runs on from word 1,023
at the end of a 1,024-beat line. The copy is taken again from the next line
whose beat 0 passes the offer stage with the flag set. After a core reset, and
after any table write while no line is open, the holding registers are
reloaded from word 0 onward before ``pix_ready`` rises. A table write during a
line does not change words already held; it applies to the word when that word
is next read.

Clocks, resets and test
-----------------------

===========  ==============================  ==========================================
clock        func                            shift
===========  ==============================  ==========================================
``clk``      1.0 GHz, core                   100 MHz
``reg_clk``  100 MHz, asynchronous to clk    100 MHz
===========  ==============================  ==========================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps, with 5% on-chip
variation, at SS (0.63 V, 100 C) and FF.

``rst_n`` and ``reg_rst_n`` are active low and asserted asynchronously. Each
has a two-flop synchroniser in its own clock; the synchronisers are the only
non-scan flops. Core logic uses a synchronous reset from the synchronised
``rst_n``, registered once more at each partition. Every clock-gate enable flop
resets to 1, so all gates are open while reset is asserted.

==============  ==============================  =================================================
reset           minimum length                  what it clears
==============  ==============================  =================================================
``rst_n``       16 ``clk`` cycles               the stream, partitions, map and the core side of
                                                the register handshake; then the clearing sweep
``reg_rst_n``   4 ``reg_clk`` cycles            the ``reg_clk`` side of the register port
==============  ==============================  =================================================

Sixteen cycles cover the two synchroniser flops, the partition's reset
register, the enable flops that open the gates and one cycle of every stage.
After ``rst_n`` ends, the core clears every word of the band-sum, statistic and
map SRAMs (256 cycles, all banks at once), loads the table holding registers,
and only then raises ``pix_ready``. The stitching table is not cleared.

Full scan uses the ``shift`` mode. ``scan_en`` selects the scan path and opens
every clock gate through its test enable. ``scan_mode`` takes the core's
synchronous reset from ``rst_n`` directly, bypassing the synchroniser, so that
scan controls the reset. Chains never mix clocks, a partition's chains enter
on its west edge and leave on its east edge, and no chain has more than 1,500
flops.

Stuck-at test
~~~~~~~~~~~~~

The production test of the block is a stuck-at pattern set applied through the
chains. ``scan_mode`` is high for the whole test. Each pattern is loaded with
``scan_en`` high while ``clk`` and ``reg_clk`` both shift at 100 MHz, then
captured with ``scan_en`` low, then unloaded while the next pattern is loaded.
A capture pulses one clock only, ``clk`` or ``reg_clk``, never both, so the
crossings between them need no hold check in capture. Clock gates are held
open in shift by their test enable and follow their enables in capture.

=====================  =============================================================
step                   what the tester does (10 ns cycles)
=====================  =============================================================
load and unload        ``scan_en`` high; ``scan_in`` applied at 0 ns, ``scan_out``
                       strobed at 4 ns, both clocks pulse from 5 to 9 ns; as many
                       cycles as the longest chain, shorter chains padded at the
                       ``scan_in`` end
capture                ``scan_en`` low; the pattern's inputs applied at 0 ns of the
                       first capture cycle and held, the outputs strobed at 4 ns of
                       that cycle, one pulse of the capture clock from 5 to 9 ns in
                       each capture cycle
=====================  =============================================================

``rst_n`` and ``reg_rst_n`` are held inactive in shift. In capture they are
inputs of the pattern like any other, inactive except in the patterns that
test the reset paths. ``scan_in`` is held low in capture.

Most patterns capture once. A pattern for the logic around an SRAM captures
three times on ``clk``: the first pulse writes a word, the second reads the
same address, and the third captures the read data in the flops that take it.
Random patterns of three pulses on either clock reach the logic behind the
register port's synchronisers, whose flops are off the chains: the first
pulse loads them, the second passes the value on, and the third captures
what they enable.
Nothing else is known of an SRAM's contents in test, because the macros are
clocked during shift with whatever the chains hold. The arrays themselves are
not tested by scan.

The chain test comes first: a load of ``0011`` repeated along every chain,
unloaded without a capture.

Clock gating
~~~~~~~~~~~~

Clock gates (``mnd_clock_gate``, the kit's ICGx1 with its test enable on
``scan_en``) sit at stage level, one for each group of 50 to 300 flops. Each
enable comes straight from a flop computed one cycle earlier, except at a
partition's input and pass registers, whose enable is the arriving
``pix_valid`` (a flop of the top's broadcast register) ORed with the
partition's reset, and at the table read-ahead's order, offer and home
registers, and at the top's ingress register. The table's three gates are
enabled by the acceptance of the offered beat, which comes from the
``pix_valid`` port, because the next beat must be offered in the following
cycle. The ingress register's three data gates (396 flops) open on the same
acceptance, since the broadcast register takes nothing else from them and no
flop can know a beat a cycle ahead. Before that change they opened whenever a
beat could be taken, so in the idle window of
`signoff_2 <../runs/signoff_2.rst>`_ their flops and trees drew about
0.9 mW, the top's largest share of idle power. Six enable pins then load
``pix_valid`` where about 700 flop enables did before, and the enable paths
are timed like any other setup check of a gate, within the 600 ps that the
400 ps input budget leaves of the cycle. The RTL instantiates ICGx1 everywhere; the
partition's clock tree step upsizes the four SRAM gates to ICGx4 and gives the
four gates that ports enable SLVT cells, which changes no function. A stage's gate
opens only for a valid beat, and the lane and scatter data registers also need
nonzero coverage of their ink in the beat. Valid, position and completion
signals are never gated by coverage, so the four inks stay in step. The pass
registers of the east partitions are never clocked, because ``fwd_en`` is tied
low there.

The band unit's control registers have gates of their own: the window
control, the valid pipeline, the status register and the sweep counter in
``mnd_band``, and the entry state, read requests and lookup registers of each
bank in ``mnd_band_bank``. These registers change only while a beat is in
flight, a write-back or statistic load is pending, or the clearing sweep runs.
Their enable flop takes the OR of those conditions and of the arriving
``pix_valid``, so the gates open one cycle before a beat reaches stage 3.
Without these gates the partition's idle power stayed at 14.0% of full load in
`signoff_2 <../runs/signoff_2.rst>`_ (sixth attempt), against the 13% that we
aim at for margin. A reset that starts while the gates are shut reaches their
registers one cycle late, since the enable flop must first be reset to 1,
which the 16-cycle minimum of ``rst_n`` covers.

Floorplan
---------

The die is a rectangle about 1.5 times as wide as tall. The four partitions
sit in two rows, and data flows along each row from west to east.

.. code-block:: text

    +------+-----+--------------------+--+--------------------+---+
    | SRAM |     | u_ink0 (R0)        |  | u_ink2 (R0)        |   |
    | SRAM | lane| pix_ in    fwd_ out|->| pix_ in    sts_ out|-> | sts_
    | SRAM | pix_|--------------------+--+--------------------|   |
    | SRAM |  in | u_ink1 (MX)        |  | u_ink3 (MX)        |   |
    | map  | reg | pix_ in    fwd_ out|->| pix_ in    sts_ out|-> |
    +------+-----+--------------------+--+--------------------+---+

The stitching SRAMs and the map stand in one column against the west edge,
mirrored so that their pins face the lane. The ``pix_`` pins are on the west
edge, ``sts_`` on the east edge and ``reg_`` on the south edge of the west
strip. A partition takes the stream on its west edge and passes it on through
its east edge; each ``fwd_`` pin lies at the height of the matching ``pix_``
pin and each ``sts_`` pin at the height of the matching ``nbr_`` pin, so the
wires across the gap are straight. Inside a partition the lanes and scatter sit
at the west end, and the two SRAM pairs further east, each pair mirrored about
a shared logic lane. Partitions route on M1 to M6 and the top on M1 to M7; M8
and M9 carry power only. Utilization starts at 54% at both levels, and the
gaps between partitions are at most 12 um. A partition's utilization is its
cells and SRAMs over its core. The top's is its own cells and SRAMs over its
core less the block that the four partitions and the channels between them
take, since the channels are bounded by their own 12 um rule and hold no
rows at placement. The synthesised area gives the top 49.0% by this measure,
and the placed top 53.3%, as the placement check prints it
(`signoff_1 <../runs/signoff_1.rst>`_). The west lane is wider than 54%
alone would need, because it also carries the ``pix_`` buses north and south
to the partitions. The outlines are computed by the
floorplan scripts from the synthesised area; the figures are in `Sizing`_.

The map update queue is kept in a region made of the pocket between the map
and the lowest stitching bank and a bay beside the map that reaches 4 um into
the lane. Left free, the queue follows its entries' inputs towards the merge
in the east lane, and the loop between queue and updater then crosses the die
twice in a cycle. The rows of the gap between the partition rows are cut
during placement, so that its tracks stay free for the wires that cross it.
They are restored, with their own rails and taps, before the clock tree, so
that clock and repair buffers can stand on the straight lines to the
partitions' ``clk`` pins.

Power
-----

Power is read at the typical corner from a zero-delay gate-level simulation of
both levels' final netlists, with their extracted parasitics and the activity
of one bench run for each workload (``make power-figures``). The SRAM macros
have typical-only Liberty, so every figure here is an estimate.

Full load is the band-closing line of the ``full_load`` run, the 1,023 ns
between its ``power_from_ns`` and ``power_to_ns`` figures. The run plays
1,024-beat lines back to back at four columns a cycle with full coverage in
every ink, and its fourth line closes the band. We take that line because it
is the peak of the workload. The scorer runs only there, so it is the one line
on which all sixteen partition SRAMs are active, and the grid must carry it.
The idle and black-only figures are made the same way, by the same script at
the same corner, over 6,000 ns of the ``idle`` run and over two line periods
(5,300 ns) of the ``black_only`` run at the top line rate.

==========  ============================  ==========  ==========  ==========  ==========================
workload    window                        cells (mW)  SRAMs (mW)  total (mW)  against full load
==========  ============================  ==========  ==========  ==========  ==========================
full load   band-closing line, 1,023 ns   91.57       27.83       119.40      reference
idle        6,000 ns without lines        7.51        2.71        10.21       cells, 8.2% (at most 15%)
black only  two lines of 2,650 cycles     23.89       4.80        28.69       total, 24.0% (at most 40%)
==========  ============================  ==========  ==========  ==========  ==========================

These figures come from the databases of run ``signoff_3``. Without the
band unit's control gates (``signoff_2``, sixth attempt) they were 118.86,
15.45 and 31.84 mW (14.0% and 26.8%).
The derivation of the IR figures below keeps those of ``signoff_1``. The
cells of ``signoff_3`` draw 0.9 mW more at full load, and its maps take
186.59 mW and 1.25 times that, 233.24 mW. For IR analysis
the SRAMs do not keep their Liberty figure. Each 256x128 counts 5 mW and each
256x64 and 256x32 counts 3 mW, their power when accessed every cycle, so full
load for the grid is 90.63 mW of cells and 95 mW of SRAMs, 185.65 mW in all,
and the IR maps take 1.25 times that (232.06 mW). The ratios keep the Liberty
figures on both sides, because the IR figures are ceilings that do not follow
the access rate.

Sign-off's power check reads 46.46 mW for ``mnd_ink`` and 204.9 mW for
``mnd_top`` on the same run, and neither is full-load power. Sign-off adds its
``macro_mw`` figures (the same 5 mW and 3 mW) to each macro's Liberty power,
so every SRAM is counted twice. Without them the partition reads 26.46 mW, the
figure of ``u_ink1`` in our run (``u_ink0`` 26.37 mW). At the top, sign-off
takes each partition at that 46.46 mW, but the top's own cells over the whole
258.5 us of the run. The lines take about 4 us of it, and the rest is the
stitching table's programming over the register port and the map check, so
the top's own part reads 4.09 mW against 15.18 mW on the band-closing line.

=======================================  ===============  ====================
part                                     sign-off (mW)    ``power-figures``,
                                                          band-closing
                                                          line (mW)
=======================================  ===============  ====================
four partitions, cells and SRAMs         105.82           103.28
``macro_mw`` of the 16 partition SRAMs   80.00            none
top's own cells and SRAMs                4.09             15.18
``macro_mw`` of the 5 top SRAMs          15.00            none
total                                    204.91           118.46
=======================================  ===============  ====================

Scorer SRAMs are selected and clocked only on band-closing lines.
``make power-figures`` checks this on the final netlists over the whole
``full_load`` and ``black_only`` runs, from the first assertion of ``rst_n``.
No statistic SRAM of any partition may be selected at a ``clk`` edge or see an
edge on its gated clock, except in reset and the clearing sweep (until
``pix_ready`` first rises) and on a band-closing line, from the acceptance of
its first beat to 22 cycles after its last. The 22 cycles are the latency
limit, by which the line's last status has left, so its last write-back is
over. In run ``signoff_1``'s netlists each statistic SRAM sees 512 clock edges
on a band-closing line, the last of them 13 cycles after the line's last beat.

Power grid
----------

The partition grid has M1 and M2 rails and M5 and M6 straps, with M6 straps as
its power pins. The top adds M7 straps (0.544 um every 5.4 um for each rail),
an M8 mesh (1.5 um every 5 um for each rail) and M9 straps under the bump
columns. VDD and VSS bumps stand at 50 um pitch on M9, the rails offset by
half a pitch. The limit of 3% static drop at 1.25 times full-load power is
2.4% at full load, shared as 0.4% inside a partition and 2.0% at the top.
The partitions draw their supply through M7 and M8 from their M6 pins, so
the dense M8 mesh sets the drop at their pins, where the top's drop is
largest. Wider M7 straps would serve as well but take vertical tracks from
the west lane.

The rows that return in the gaps before the clock tree are joined to the
rows they abut, because the grid generator gives each row its own M1 to M2
via array and keeps only one of two arrays that meet end to end.

Clock trees
-----------

Each partition's tree is built by the flow from BUFx12 buffers. The SRAMs'
clock pins are taken off the clock before the tree is built and joined to
their gates afterwards, so that each gate is a sink of the register tree, and
a leaf buffer whose registers lie on both sides of an SRAM gets a twin on the
far side. The partition's slow view gives a clock tree path of 308 to 417 ps
from its ``clk`` pin to its registers.

At the top the ``clk`` sinks lie in three places far apart: the west lane, the
gaps and the east lane, with the partitions between them, where the top has no
rows and only M7. A trunk is therefore placed by script: a root in the west
lane at the height of the gap and a chain of three buffers along the gap,
repeated so that no trunk wire is longer than 40 um, which feed seven taps (the lane north and south of the gap, the gap west and
east of the column gap, the east lane, and one for each pair of partition
``clk`` pins). Each clock gate whose registers lie in more than one of these
regions is split before the tree, with a copy beside each group, because the
tree builder's own cloning of such a gate left the clone without a clock. A
gate is also split where its registers lie more than 30 um apart within one
region. The tree builder halves the box of a gate's registers and fills each
leaf by count, so the broadcast bank's pixel gate, whose registers lie in
three clumps along 140 um of the lane, got a leaf that spanned 85 um and
missed the clock slew limit once routed
(`top_clock_1 <../runs/top_clock_1.rst>`_). The gate itself keeps its largest
group and moves beside it if it stood elsewhere. The flow grows a tree below
each tap and below each clock gate. The pin taps
drive their two ``clk`` pins directly, which keeps the partitions' clock as
early as the trunk allows. The root's feeds to the two lane taps are repeated
in the same 40 um step: unrepeated, one of them read 31 ps slower in one
global route than in the next with the same tree, and every register of the
lane moved with it (`top_clock_3 <../runs/top_clock_3.rst>`_).

The partitions set the latency. Their registers see the clock about 360 ps
after their pins at SS, and the east pins are the last on the trunk, so the
top's registers must arrive at about 750 ps, against 290 to 470 ps from the
tree alone; with the trunk repeated, at about 920 ps (`signoff_2
<../runs/signoff_2.rst>`_, sixth attempt). Chains of BUFx2 delay buffers make up the difference in two
passes. Within each tap, each gate's group and the plain registers' tree are
brought to the tap's latest group, with the chain in front of the gate. Then
each tap is brought to the latest tap with one chain in front of the tap,
which all of its registers share. We keep the chains shared because on-chip
variation (5% each way) is charged on the part of two clock paths that is not
common: with a chain for each group, paths between groups lost about 75 ps of
hold at this latency. A chain's length is chosen for both corners at once.
The chains use the SLVT BUFx2, whose delay scales by 0.60 from SS to FF, as
the partitions' BUFx12 tree does. The LVT BUFx2 scales by 0.56, and with it
the ingress bank came 31 ps ahead of the flat mean at FF
(`signoff_2 <../runs/signoff_2.rst>`_). A partition pin counts with the mean clock latency of the partition's
registers at the same corner, which the partition's views step writes beside
each Liberty view; the view's own midpoint of its shortest and longest path
lay 7 ps under that mean at SS (`top_clock_2 <../runs/top_clock_2.rst>`_).
Each round of chains is legalised before the next is measured. An SRAM gate aims
40 ps early, which spares its inputs a string of hold buffers.

The port budgets are set from the mean arrival after this balance. Because
an input's budget counts from one register's clock and the tree's common part
earns no credit there, each ``pix_`` input needs about 90 ps of hold delay at
SS, which the flow adds with the kit's hold buffers. The flow's repair also
takes hold margin for what the top's own timing cannot see, which flat timing
then judges: the partition's views get a 10% early derate instead of 5%,
since they hold one delay for each arc, and the scan and pixel data inputs
count 15 ps earlier for hold and the pixel controls 8 ps, since the flat run
counts its budgets from the mean of every register, the partitions' among
them (`top_clock_3 <../runs/top_clock_3.rst>`_). Sign-off's modes keep the
plain derates and budgets. The rows of the gaps,
cut while the logic is placed, come back with taps before the tree, so that
its buffers stand where they are placed.

Sizing
------

The counts below come from the flow's synthesis of each level (ORFS, ASAP7,
slow corner, LVT, RVT and SLVT cells, no adder map), before scan flops, and
from the placed and final databases of the clean build in
`signoff_1 <../runs/signoff_1.rst>`_. Placed and final counts leave out taps,
fillers and macros, and the final ones include the clock tree, hold and
repair buffers.

=================================  ========  ======  ===========  =======  =======  ===========
level                              estimate  cells   flops        placed   final    run
=================================  ========  ======  ===========  =======  =======  ===========
``mnd_ink``, ``LANES`` = 4         27,000    57,926  6,788        57,106   69,209   ink_place_1
four pixel lanes of it                       8,556   312                            ink_gp_1
band-sum and statistic windows               25,451  about 4,100                    ink_gp_1
``mnd_top``, partitions as blocks  16,000    21,159  3,913        21,912   25,733   top_place_1
whole design                       124,000                        250,336  302,569  signoff_1
=================================  ========  ======  ===========  =======  =======  ===========

The design is about 2.4 times the planned 124,000 instances. The partition is
about twice its estimate, and the excess is the two banks of eight window
entries, each holding a group's band sums and statistic, which the
single-port SRAMs and the stage-3 read require (see `Band accumulator`_). The
locked size limit of the partition is 54,000 cells, with synthesis allowed 1.5
times that.

``LANES`` stays at 4 because of the power ratios, not the line time alone.
Two lanes would save about 4,300 of the partition's 57,926 cells (the lanes'
share, 8,556, less the cells that rebuild a beat from two halves) and would
take a line in 2,048 cycles, which still meets the camera's 2,650. But full
load is defined per cycle, and with two lanes each cycle carries half the
pixels. In `signoff_1 <../runs/signoff_1.rst>`_ the standard cells draw
90.6 mW at full load and 13.5 mW idle, so about 77 mW follows the pixels. With
two lanes the full-load cells would draw about 13.5 + 77 / 2 = 52 mW, while
idle power, which is the clock tree, the ungated registers and leakage, would
hardly change. Idle would then be about 26% of full load against 15%. A
black-only job does the same work per line with either width, so its power
stays near its 32.1 mW, which is about 49% of a two-lane full load against
40%. These two-lane figures are estimates scaled from the four-lane run, not
measured.

The outline goals follow from the frozen RTL at 54%. The partition's placed
cells take 7,643 um2 and its four SRAMs 5,618 um2, so 54% gives 24,556 um2,
and 1% for row and site rounding 24,802 um2. The goal is 25,400 um2, and the
die as built is 187.1 x 132.3 um (24,755 um2). At the top, the four partition
outlines and the channels between them as built (an 11.88 um row gap and a
2.06 um column gap) take a block of 376.3 x 276.5 um (104,033 um2), and the
top's own placed cells (3,209 um2) and SRAMs (3,160 um2) at 54% add
11,794 um2. With 1% for rounding that is 116,986 um2, against a goal of
117,150 um2. The die as built is 419.5 x 277.6 um (116,444 um2). All figures
are from the placed databases of `signoff_1 <../runs/signoff_1.rst>`_.
The band unit's control gates, added after the freeze for idle power, make the
partition's die 187.0 x 132.8 um (24,841 um2) and the top's 419.2 x 278.6 um
(116,806 um2), both within their goals (`signoff_2 <../runs/signoff_2.rst>`_,
seventh attempt).

Timing budgets
--------------

Every path between the two levels starts and ends at a register, so a budget
splits one clock cycle between the two sides of a boundary. Port delays count
from the mean clock arrival at the level's registers, which puts the skew
between the levels inside the budget as well. The top's own budgets are those
of the requirements: 400 ps on ``pix_``, 500 ps on ``sts_``, 4.5 ns on
``reg_`` and half the period on ``scan_``, all with 0 as the least delay.

A partition has three kinds of neighbour. The top's broadcast registers, its
register block and its reset synchroniser drive the inputs. The partition's
twin in the same row takes ``fwd_``, ``sts_alarm`` and ``scan_out`` across the
2 um gap. The top's merge register takes ``sts_`` from the east partitions.
Because the twin is the same hardened block, its input budget ``I`` and its
output budget ``O`` must leave room for one cycle when they meet. With period
``T`` and 30 ps of setup uncertainty, the west side keeps ``T - 30 - O`` and the
east side ``T - 30 - I`` less its setup time, so

``I + O >= T - 30 + t_gap``

where ``t_gap`` is the wire across the gap and the skew between the two
partitions' mean arrivals. We take ``I`` = 400 ps and ``O`` = 620 ps, which is
50 ps over the rule. The top then has 400 ps from its broadcast register to a
partition pin about 10 um away, and 590 ps from a partition's ``sts_`` pin
through the merge to its egress register.

The inputs that come across the row gap get more. ``cfg_`` starts at the
register block and ``rst_n`` at the reset synchroniser, both at the south end
of the west strip, and each reaches the farthest partition over about 300 um,
so the top gets 600 ps and the line-set and reset registers inside get 370 ps.
``scan_en`` is the one input that is not timed at the core clock. It changes
only between shift and capture, under the tester's 10 ns shift clock, and
sign-off holds it at 0 in ``func`` and at 1 in ``shift``. It gets the shift
budget of 6 ns in every mode, and the flow gives its paths ten core cycles, so
that its tree to every scan flop and clock gate is not built for 1 GHz.

In ``shift`` the top gives 5 ns to each port outside, and the partition takes
6 ns in and 4.5 ns out, which meets the rule above with 500 ps to spare.

====================================  ===  =========  ==========  =================
partition ports                       dir  func (ps)  shift (ps)  inside, func (ps)
====================================  ===  =========  ==========  =================
``pix_``, ``nbr_alarm``, ``scan_in``  in   400        6000        570 less setup
``cfg_``, ``rst_n``, ``fwd_en``       in   600        6000        370 less setup
``scan_en``                           in   6000       6000        none, held at 0
``fwd_``, ``sts_``, ``scan_out``      out  620        4500        350
====================================  ===  =========  ==========  =================

The least delay is 0 on every partition port. Inputs are driven by
BUFx2_ASAP7_75t_R, the clock by BUFx4_ASAP7_75t_R, and each output carries
5 fF. The longest input path inside is the pass path from a ``pix_`` pin on
the west edge to the pass register on the east edge, about 190 um, which must
fit in 570 ps less the register's setup.

Flat timing (``make flat-timing``) reads both levels' final netlists and
SPEFs into one sta session for each mode and corner, with the partition in
each of its four places, and also judges two things that sign-off does not.
First, ``scan_en`` and ``scan_mode`` are constant in every sign-off mode, so
at the end of each ``func`` session their constants are lifted. The latest
arrival from ``scan_en`` is then taken at every scan flop's SE pin and every
clock gate's SE pin of both levels, and from ``scan_mode`` at every register
and gate it reaches. Counted from the port's launch (clock latency and input
delay), each must fit in the 10 ns shift period less the port's input delay,
which is 9.5 ns with the top's 500 ps. The check fails on a late pin, on a pin
with no path and on a partition with no pins.

Second, the partition's Liberty view is held against the flat design. At each
corner one more session reads the top with ``mnd_ink`` as its view. The
required time at each ``pix_``, ``cfg_`` and ``nbr_`` input (setup and hold)
is compared, taken flat at the pin's first loads inside the partition, and so
is the arrival at the loads of each ``fwd_`` and ``sts_`` output (clock to
output, late and early). The flat clock insertion from ``clk`` to the
partition's registers is compared with the view's shortest and longest clock
tree path and with their midpoint, to which the top's tree is balanced. The
check writes the table to ``model.tsv``, marks each difference over 10 ps
and prints the largest at each corner as the margin that a top timed on the
view should allow. It does not fail on a difference, because the paths across
the boundary are judged flat above. It fails when a session does not finish
or a group has no pin compared.

A third mode, ``capture``, times the stuck-at test's capture cycle. It reads
the top's SDC in ``shift`` and then ``constraints/mnd_capture.sdc``, which
holds ``scan_en`` at 0, lets the tester drive ``rst_n`` and ``reg_rst_n``,
and gives every port 5 ns of input delay and 1 ns of output delay from the
clock pin, for inputs applied at 0 ns, outputs strobed at 4 ns and the pulse
at 5 ns of each 10 ns cycle. The crossings between the clocks are false paths
there, because a capture pulses one clock. The ten worst setup and hold
endpoints at each corner go to ``capture_paths.rpt``.

The port budgets in the flat sessions count from a register nearest the flat
mean arrival, as the SDC asks. sta has no database of its own, so the flat
script names the SRAMs (and in a view session the partition) as blocks to the
SDC's mean arrival, which sign-off reads in openroad from the LEF classes.
Without that the reference was the clock pin of a partition's SRAM, which is
aimed 40 ps early, and the flat run missed by 43.6 ps at the ``scan_out``
ports and by 24.8 ps of hold at the ingress inputs, paths that the top's own
sign-off passes.

Verification
------------

Partition testbench
~~~~~~~~~~~~~~~~~~~

``mnd_ink`` has a self-checking testbench of its own, ``tb/mnd_ink_tb.sv``,
which drives the partition's ports alone and is its bench in sign-off, so its
mutants, coverage and power come from it. The top's testbench reaches a
partition only through the ingress, which leaves four idle cycles between
lines and never shows a partition's own ``sts_alarm`` or ``fwd_`` ports, and
the partition bench covers what that leaves out.

Its runs are written by ``tests/gen_ink_cases.py`` into
``tests/cases/ink_<run>/``. Most of them replay the top's runs as one ink
partition sees them: each line's clamped positions, the next beat's first
position, the column range as ``pix_weighted``, the ink's reference and
coverage in the low half of ``pix_ref`` and ``pix_cov`` and the next ink's in
the high half, and the ink's parameter set on ``cfg_``. Register accesses are
left out, and a register reset never reaches a partition. The expected status
comes from the model's ``InkPartition``, and the generator stops if it differs
from the ink's share of the full model's status stream. A run replays its top
run for two to four inks, with a core reset between them.

The bench keeps to the inputs that the top can give a partition:

=====================================  ==================================================================
input                                  as driven
=====================================  ==================================================================
``pix_line_start``, ``pix_line_end``   low whenever ``pix_valid`` is low, as the broadcast register
                                       drives them
``pix_band_close``                     high on every beat of a closing line
``pix_`` data without ``pix_valid``    random, and ``pix_next`` random on a line's last beat (held in
                                       ``full_load``)
``cfg_``                               the line's set in the cycle of its first beat, random in every
                                       other cycle (held in ``full_load``)
gap between lines                      4 idle cycles, none after a 1,024-beat line with slow ends (see
                                       `Band accumulator`_), 1 after every 1,024-beat line in ``window``
first beat after a reset               260 cycles after ``rst_n`` rises, the top's clearing sweep
``rst_n``                              low for 16 cycles unless a run asks for more, changed after a
                                       ``clk`` edge; from its second low cycle on, ``pix_valid`` and the
                                       markers are random, except in the idle reset of ``reset_core``,
                                       which holds them low as the top's broadcast register does
``nbr_alarm``                          random in every cycle (0 in ``full_load``)
``fwd_en``                             fixed for a run, set before the power-up reset
``scan_en``, ``scan_in``               low, random
=====================================  ==================================================================

The one idle cycle in ``window`` is the least that the partition needs: the
bound at a line boundary is eight entries with one idle cycle (see
`Band accumulator`_), and a bank holds eight.

Every output is checked in every cycle once the power-up reset has acted:

==================  ====================================================================================
output              check
==================  ====================================================================================
``sts_valid``,      a status cycle exactly 10 cycles after the beat that completes its nozzles is on the
``sts_nozzle``,     ``pix_`` ports (local stages 2 to 12), with the model's nozzle, count and alarms;
``sts_count``,      ``sts_alarm`` bits from ``sts_count`` up are 0, and all four are 0 without
``sts_alarm``       ``sts_valid``
``sts_nbr``         ``nbr_alarm`` of the cycle before
``fwd_*``           with ``fwd_en`` high, ``fwd_valid`` is ``pix_valid`` of the cycle before, a passed
                    beat's markers and data follow it, with the high halves of ``pix_ref`` and ``pix_cov``
                    in ``fwd_ref`` and ``fwd_cov``, and the markers are low without ``fwd_valid``; with
                    ``fwd_en`` low, no ``fwd_`` output changes outside reset
in reset            from the second cycle after ``rst_n`` is sampled low until the second cycle after it
                    rises, every ``sts_`` output and ``fwd_valid`` are 0; statuses due in the first two
                    cycles of a reset leave as usual, and later ones are dropped
==================  ====================================================================================

``scan_out`` is not checked, because the chains are stitched in the layout and
the RTL drives it low.

=================  ======================  ===========  ================================================
run                inks replayed           ``fwd_en``   purpose
=================  ======================  ===========  ================================================
``full_load``      0                       high         power workload: the top's ``full_load`` as
                                                        ``u_ink0`` sees it, window over the closing line
``window``         1 (own run)             high         both banks filled to all eight entries, with h
                                                        pinned on each closing line's statistic
``edges``          2, 3, 0, 1              low          nozzle row ends, saturation, statistic ceiling,
                                                        alarms above the count
``random``         3, 0, 1, 2              low          random positions, coverage and parameters
``short_lines``    1, 3, 0                 high         8- and 16-beat lines, groups claimed back
``stalls``         0, 2, 3                 high         stalled beats and gaps in mid-line
``regs``           2, 0                    low          parameters and column range changed between lines
``black_only``     0, 3                    high         lines without coverage, then closing lines
``reset_core``     3, 1                    low          resets in mid-line, in the sweep, and a beat in the
                                                        first cycle allowed after each; then a reset of
                                                        the least length once every gate has shut, with
                                                        alarms and sums left from before it
``reset_both``     1, 2                    high         resets at the least length from points in closing
                                                        lines
=================  ======================  ===========  ================================================

The ``window`` run opens with the top's ``window`` run, given one idle cycle
after each full-length line, and goes on with lines of its own. These are
full-length lines whose first 12 and last 10 beats advance one nozzle a
column, with only every third or fifth column covered. An ordinary line
followed by a closing line one idle cycle later puts eight groups of one
parity in flight at the boundary. In some patterns each line starts on groups
that the line before still holds, and in others a full-length line stops
after its first groups, which the fill has put in entries 6 and 7, and the
next line starts on them while they are held. A probe of both banks in RTL
simulation, outside the bench, found entries 6 and 7 of each bank allocated
10 to 23 times in the run. Each closing line has h on the statistic that most
of its scored nozzles reach, one unit below it and at it by turns, so a sum
or statistic lost in any entry flips alarms in one direction or the other.
