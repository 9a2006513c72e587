atpg_2, chain test speed and the top's own logic
================================================

After ``atpg_1`` the top's own logic stood at 96.55% test coverage against
the 98% target, and the top's run took 7,555 s, 4,611 s of it in the chain
test's shift simulation. This run record covers two more attempts at the
top's coverage and the change that made the chain test fast. Every run here
is ``mnd_atpg`` at seed 1 on the models of the clean build of ``atpg_1``
(clone at 9fd0d3b): the final partition, and the final top with the four
partitions flattened in (303,014 cells, 31,166 scan flops, 10 non-scan flops,
21 SRAMs). On the final top the faults on cell pins number 2,070,262
(1,140,496 after collapsing), 177,430 of them in the top's own logic.

Chain test simulation
---------------------

The chain test simulated every candidate group of 64 faults through every
cell that shift reads, the whole clock tree and every scan flop, for 2,592
cycles. It now records the fault-free states of the scan flops in each cycle
once, and a group simulates only the cells that its faults reach and the
cells that feed those, with every other flop taken from the record. Faults
are grouped by the flop that they reach latest in chain order, so that a
group upsets one stretch of one chain. Faults on the scan enable and clock
trees, which reach more than eight flops, are grouped apart.

On the partition, the chain-only run gave the same class for every fault
with the old and the new simulation (``faults.txt`` identical), in 62 s at
three threads against 261 s at four. On the final top, 97,013 candidates took
367 s at five threads, against 4,611 s at eight in ``atpg_1``.

Second attempt: faults that stop a flop
---------------------------------------

``atpg_1`` named clock pins (599) and scan enable pins stuck at 0 (2,094) as
most of what the top missed. Both can stop a flop in shift: with its clock
stuck, or with its enable stuck at 0 and D its own output through a hold
mux, the flop keeps whatever it held at power-up, and every bit that passes
it in the unload takes that value. Three-valued simulation calls that value
unknown and sees nothing. A fault left after the first pass is now simulated
twice more, with the flop that it reaches latest starting at 0 and at 1 and
every other flop unknown. A fault that both runs detect is detected whatever
that flop held, and is credited to the chain test (DC).

This found 734 more faults on the final top and 31 on the partition. The
clock pins left the list (21 remain), but only a few of the scan enable
faults did: 1,998 stay ATPG-untestable. Most sit on the map queue's entries
(872) and the table's words (384). A map queue entry takes the merge's
status when its group's write pointer selects it, and otherwise holds. Its
pointer flops and the merge's status flop lie on other chains, so they are
known once the load has filled them, and why the entry's faults still go
unseen was not traced. The table's words take SRAM read data, which the
shift simulation does not know.

Third attempt: logic behind the synchronisers
---------------------------------------------

The other large group is logic whose flops load only when a flag from the
register port's synchronisers is set: the port's read data (283 faults), the
core's write data (260) and address (108), and the request state. The
synchronisers are non-scan flops, unknown in every capture. The engine now
keeps a non-scan flop's state from one capture pulse to the next when its
reset and set depend only on inputs under the test constants, so that the
inputs held over a capture hold them too. The synchronisers qualify, since
``scan_mode`` selects ``rst_n`` for their reset. After the deterministic
phase, random patterns of three pulses on ``clk`` and on ``reg_clk`` are
fault-simulated: the first pulse loads the synchroniser, the second passes
its value on, and the third captures what it enables.

The first version found nothing on the top, because its test of the reset
cone stopped at the reset synchroniser's flop, which the ``scan_mode`` mux
deselects. The test now skips the inputs of a cell that do not change its
output with the constants applied. Then six blocks of 64 patterns found 12
collapsed faults (248 on cell pins), and seven patterns were kept. Most of
the group stays ATPG-untestable. The load enable of the core's write data,
for one, is an AND of the synchroniser's output with the request state
register and the sweep flag. Why that enable stays unknown in the third
pulse, and whether four pulses would make it known, was not traced.

Figures
-------

=========================================  ========  =========  =======  =======  =======
final top, top's own logic                  DS        DC         AU       AB       TC %
=========================================  ========  =========  =======  =======  =======
``atpg_1``, placed top                     141,655   11,645     5,129    343      96.55
second attempt (five threads)               152,470   17,527     4,959    486      96.90
third attempt (five threads)                152,718   17,486     4,752    486      97.01
=========================================  ========  =========  =======  =======  =======

The placed top of ``atpg_1`` had 159,562 faults in the top's own logic, and
the final top has 177,430, of which 1,988 are proven untestable (19 TI, 9 BL,
768 RE, 1,192 UU). In the third attempt the largest class not detected is
still the scan enable pins stuck at 0 (1,991 AU), then the logic on the D
side of flops that take SRAM read data or wait for a synchroniser (2,644 AU
other than scan enable and clock pins). Reaching 98% would need 1,730 more
faults detected. The top's own logic therefore stays under the target after
three attempts, and the figure stands in ``signoff/pending``.

The whole design reached 98.83% in the third attempt, and each partition in
place 98.95% to 99.05%. The set is 9,951 patterns (15,142 before compaction,
seven of them random three-pulse patterns), 129.1 ms at 100 MHz. The run took
4,149 s at five threads: 3,231 s of test generation and 699 s of chain test.
The second attempt's run took 3,982 s.

The partition alone, at three threads, gave 99.05% test coverage (DC 50,238,
AU 1,269, AB 3,168) with 2,718 patterns, 15.40 ms. The deterministic phase
forms its batches by thread count, so the pattern count differs from the
eight-thread run of ``atpg_1`` (2,675).

Top patterns on the final netlist
---------------------------------

The second attempt's patterns were written as STIL (674 MB, 30 s; the STIL
writer first stopped on the model's partition records) and simulated
serially on the final top netlist with the four partitions (Verilator, the
kit's cell models, random initial state): the chain test, the first 64
patterns and 64 drawn with seed 1450, 168,649 cycles and 3,606,437 strobes,
no mismatch. All 20 detected faults planted by seed failed and all 5
redundant faults passed.
The two Verilator builds took 1,111 s and 1,065 s side by side.

Checks of the engine
--------------------

``make atpg-test`` has two more small models. ``sequential`` has a data
register that loads only while a two-flop synchroniser, reset through a
``scan_mode`` mux, passes a scanned request. ``frozen`` has a one-flop chain
behind a clock gate that only shift opens, where the chain test strobes a 1
from the flop, so that its gate output stuck at 0 must not be credited. In
copies of the sources, three planted bugs each made the test fail: a
non-scan flop that never takes D (four of the sequential case's faults
missed), the split runs' results ORed instead of ANDed (the frozen gate
credited), and the reset cone followed through the deselected mux input (two
faults missed).

Not checked
-----------

The third attempt's figures on the final top are those of ``make atpg`` in
the clean build of release 2.1 (``runs/release_2_1.rst``). The SRAM address
and enable faults still need four pulses or more, which the engine does not
build, and the scan enable faults above need a shift simulation with known
pointer state, such as the unload of a captured pattern, which it does not
run.
