atpg_1, stuck-at test generation
================================

The first stuck-at runs used the partition of the clean build that started
at b997a70 for release 2.1, its placed database (``3_3_place_gp``,
57,366 cells, 6,778 scan flops) while the rest was being built, and then its
final database. Every run is ``mnd_atpg`` on the model from
``scripts/atpg_model.py``, seed 1, with the SAT effort limits of the table.
Coverage is over the uncollapsed faults on cell pins (426,088 placed, 473,208
final), each taking the class of its representative. Fault coverage (FC) is
detected over all faults, test coverage (TC) detected over all faults less
the proven untestable ones (TI, BL, RE, UU).

Cause
-----

With the SRAMs as black boxes and one capture pulse, the first run reached
85.1% test coverage. Its report put 63,479 of the 64,051 undetected faults
(class AU) in the two band banks, 31,656 and 31,204, and none elsewhere above
140. Each bank port picks one of eight entries' 128-bit words for its SRAM's
write data, and that multiplexer loads nothing but the SRAM, so no single
capture can see it. The read data side is the mirror case: the SRAM output is
unknown, so the logic between it and the flops that take it is never
controlled.

Fix
---

Patterns for that logic capture three times on ``clk``, through the SRAM's
behavioural model: the first pulse writes a word, the second reads the same
address, and the third captures the read word. The engine builds the three
frames as one SAT instance for the fault, with the memory's read data in the
third frame equal to the word written in the first where the write and read
are certain and the addresses equal, and unknown otherwise. In the later
frames a flop's state is followed back only a bounded number of cells from the
pins that the read and the capture need (address, enables and clock of the
memory, data, enable and clock of the observing flops), and every other state
is unknown, which keeps each instance under 150,000 clauses. A flop that the
fault reaches in the first two frames must stay unchanged there, so its state
need not be followed.

=================================================  ========  ========  =======  =======  ========
run (placed partition, 4 or 6 threads)             FC %      TC %      AU       AB       patterns
=================================================  ========  ========  =======  =======  ========
one capture, SRAMs unknown                         84.93     85.08     63,479   0        3,826
three pulses, the memory that the fault reaches    94.35     94.51     20,426   2,920    4,099
and also the memories that feed the fault's cone   95.73     95.90     14,517   2,924    4,106
states followed 4 cells back, clock cells free     96.59     96.76     10,900   2,892    4,385
states followed 8 cells back                       97.93     98.10     5,162    2,905    4,714
writes that only reach SRAM bits never read (UU)   97.93     99.03     1,157    2,911    4,767
reverse-order compaction                           97.94     99.04     1,144    2,911    2,736
=================================================  ========  ========  =======  =======  ========

Following states eight cells back instead of four was the step that mattered:
three times the SAT conflict limit (3,000 instead of 1,000) at four cells gave
96.20%. The statistic SRAMs store 25 of every 32 bits that they read, so the
write logic of the other 28 bits of each word reaches an SRAM bit whose read
data drives nothing (3,920 faults in the two banks). These are now class UU,
with the three-pulse instance, which has no observation point, as the proof.
Reverse-order fault simulation then dropped 2,031 of 4,767 patterns without
losing a detection.

The final partition
-------------------

On the final database (69,144 cells after the hold and clock buffers) the
same engine gave 99.04% test coverage and 97.60% fault coverage, but its
report counted 36 contradictions: faults on 18 hold buffers that a proof over
one capture had called redundant were detected by three-pulse patterns. Each
buffer drives an SRAM pin as well as a flop, so the fault shows in a later
capture through the memory. A fault that reaches a memory or a non-scan flop
is now ATPG-untestable (AU) when no single capture detects it, never
redundant.

The serial simulation of that partition's STIL on the final netlist
(Verilator, the kit's cell models from its Liberty) ran the chain test, the
first 64 scan patterns and 64 more drawn with seed 1: 73,615 cycles, 788,046
strobes, no mismatch. Of the 20 detected faults planted by seed, all failed,
and the 5 redundant ones all passed.

``make atpg`` on the clean build
--------------------------------

``make atpg`` ran as a step of the clean build's ``make signoff``. The clone
was taken at b997a70 and moved to 9fd0d3b before the project's steps began;
the commits between change no file that the build reads. At eight threads
and seed 1, for the partition it gave the same counts as the development run on
that database, and no contradiction:

=============================  ===========  ===========  ======  ======  ======  ======  ======  ======
``mnd_ink``, final             faults       DS           DC      RE      UU      AU      AB      TC %
=============================  ===========  ===========  ======  ======  ======  ======  ======  ======
uncollapsed                    473,208      411,679      50,191  702     6,160   1,316   3,159   99.04
collapsed                      261,645      235,937      19,574  460     2,968   1,101   1,604   98.95
=============================  ===========  ===========  ======  ======  ======  ======  ======  ======

Fault coverage is 97.60%. The set is 2,675 patterns (the chain test, 179
random, 2,495 deterministic, 876 of them with three pulses; 4,789 before
compaction), 15.16 ms at 100 MHz. Taps, fillers and decaps (85,338 cells) have
no signal pins and are left out; the four SRAMs' 1,068 pins are in. The engine
took 582 s. The step's serial simulation of the partition's STIL on the final
netlist matched every one of 788,046 strobes over 73,615 cycles (129
patterns), and its 20 planted detected faults failed and 5 redundant ones
passed. The top's part of the step had not finished when this record was
written.

In the same clean build, ``signoff`` gave SIGNOFF PASS at both levels
(``mnd_ink`` 28 checks, ``mnd_top`` 29), and flat timing, scan shift at both
levels, the SLVT share and the four-state run passed. The power figures, IR
maps, the test step and the hand-off had not finished, so the build is not a
release.

The top
-------

The top was run once, on its placed database (``3_place``, 298,561 cells with
the four final partitions flattened in, 31,166 scan flops, 21 SRAMs), at eight
threads on a loaded machine:

=====================  ==========  =======  ======  ======  ======  ======  =======  =======
logic                  faults      RE       UU      AU      AB      TI, BL  FC %     TC %
=====================  ==========  =======  ======  ======  ======  ======  =======  =======
top's own logic        159,562     764      0       5,129   343     26      96.08    96.55
``u_ink0``             473,208     747      6,320   1,300   3,153   4       97.56    99.04
``u_ink1``             473,208     747      6,320   1,299   3,149   4       97.57    99.05
``u_ink2``             473,208     710      8,280   1,729   3,158   6       97.07    98.95
``u_ink3``             473,208     710      8,400   1,775   3,161   6       97.03    98.94
whole design           2,052,394   3,678    29,320  11,232  12,964  46      97.21    98.80
=====================  ==========  =======  ======  ======  ======  ======  =======  =======

The whole design and every partition meet 98%, and the top's own logic does
not. Its largest undetected class is ATPG-untestable faults on scan enable
pins stuck at 0 (2,094 of 5,129) and clock pins (599), mostly in the map
queue (886), the table (863) and the register block (725): a stuck-at-0 scan
enable makes a flop take D in shift, and the chain test sees it only where D
differs from the shifted value, which it does not where D comes from an SRAM
or a synchroniser. Such faults are not claimed untestable, because the proof
covers the capture cycle alone. The set is 9,978 patterns (15,404 before
compaction, 3,353 with three pulses, 24 captured on ``reg_clk``), 129.5 ms at
100 MHz.

The run took 7,555 s: 2,789 s of test generation and 4,611 s of the chain
test's shift simulation, which simulates 97,014 candidate faults 64 at a time
over 2,592 shift cycles. That is twice the hour that the step is meant to take.

Checks of the engine
--------------------

``make atpg-test`` runs the SAT solver's own test and ``mnd_atpg`` on three
small models in ``tests/cases/atpg_engine`` (19 faults with known classes,
among them detected, chain-test, redundant, tied, blocked, unused, behind a
black box, through an SRAM and aborted), at one and three threads, which must
agree. With the zero rail of the simulator's AND taken as the AND of the
inputs' zero rails (a planted bug, in a copy of the sources), it failed on 5
of the 19 faults and 22 tests that simulation did not confirm.

Not checked
-----------

The top's patterns were not converted to STIL or simulated serially, and the
top's own logic is below the 98% target, so the top's figures stand in
``signoff/pending``.

Address and enable faults of the SRAM ports stay aborted or ATPG-untestable
(2,911 AB and 1,144 AU in the placed partition): a stuck address bit writes
the word elsewhere, and reading it back needs a second write to a known
address first, four pulses or more, which the engine does not build.
