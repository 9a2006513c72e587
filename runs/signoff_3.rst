signoff_3, the register port and read-ahead repairs
===================================================

Two faults of the top's own logic were found with legal input at the top's
ports, and both repairs change RTL, so the top was built again from
synthesis and signed off at both levels. The partition's RTL did not change.

The register port kept its request level over a core reset and cleared only
its acknowledge. Once the clearing sweep ended, the core took a request that
the host had already seen acknowledged as new and performed it again, so a
write survived the reset. The port's finish also followed ``reg_req`` one
``reg_clk`` edge late, so near the sweep's end ``reg_ack`` could rise after
the host had dropped ``reg_req``, and the host took it for the acknowledge
of its next transfer (a read of ``ID`` returned 0, or a write was lost).
``mnd_reg_port`` now marks a request once ``reg_ack`` was high at a
``reg_clk`` edge, drops a marked request when the core is reset, starts a
new request only after ``reg_req`` has been low, and raises ``reg_ack`` only
while ``reg_req`` is high. A request whose acknowledge the reset masked
before the host could see it is still performed after the sweep.

In the table read-ahead, a table write cleared the line's home position and
the flag that says word 0 was read after the last write, and only a full
reload set the flag again. Back-to-back 1,024-beat lines never reload, so
after one write in mid-line every later line paused four cycles (eight lines
took 8,221 cycles). The flag is now set again by the read of word 0 that
runs on at the end of a 1,024-beat line, so the pause decision is valid from
the first line whose first words were read after the write.

The bench
---------

The top bench gained two tests, and both fail on the RTL before the
repairs. ``reset_core`` holds a write of ``H[i]`` or a read of ``ID`` one or
two ``reg_clk`` cycles past its acknowledge, asserts ``rst_n`` under it,
drops ``reg_req`` at each cycle from 8 to 40 after ``rst_n`` rises, and
starts the other transfer at once. It forbids ``reg_ack`` until that
transfer and checks its read data and the value read back. Before the
repair it failed on the repeated write at a drop 26 cycles after the rise.
``full_load`` writes ``TABLE_LO[500]`` and ``TABLE_HI[500]`` with their own
value at beat 100 of a line and measures the line time over the four lines
after it, with an allowance of five cycles for the line of the write. Before
the repair it failed with a line 1,028 cycles after the one before it. With
both repairs ``signoff run --only bench`` passes 16 of 16.

The build
---------

The partition was built from synthesis at a6a9d0a into an empty build
folder, and ``make signoff`` then ran at a9f9ce4, whose only change is a
sentence of ``doc/interface.rst``. It found the partition's stages up to
date by their content and built the top from synthesis, at eight threads.
The partition came out with the figures of release 2.0 (58,237 cells after
synthesis, +10.6 ps setup and +4.7 ps hold in sign-off, 46.54 mW).

The top synthesised to 21,234 cells and 4,065 flops and latches, one flop
more than release 2.0 (``seen_q``) and 80 cells fewer. Placement gave 53.2%
utilization and +2.2 ps of setup. The tree step's hold repair stopped at
-50.2 ps on ``u_ingress.in_line_end`` (release 2.0: +2.0 ps), and global
routing's repair took that path to +10.0 ps with 67 hold buffers, with no
overflow and +6.3 ps of setup. Why the tree step could not repair it was not
traced. The detailed route ended with no marker after eight iterations
(12,091, 2,383, 1,935, 100, 20, 9, 9, 0) in 47 minutes, and the ECO stage
swapped 51 cells:

.. code-block:: text

    eco routed: setup 0.5, tns 0.0, hold 3.6, slew 3 pins
    eco round 1, 48 swapped: setup 15.0, tns 0.0, hold 3.6, slew 3 pins
    eco round 2, 0 swapped: setup 15.0, tns 0.0, hold 3.6, slew 3 pins
    eco slew drivers, 3 swapped: setup 15.0, tns 0.0, hold 3.6, slew 0 pins
    eco hold, 0 swapped to R: setup 15.0, tns 0.0, hold 3.6, slew 0 pins
    eco: 51 cells swapped

.. image:: signoff_3.png
   :width: 480

Sign-off
--------

The partition passed with 29 checks, the record among them. The top's first
run passed every check but the record, which holds the count of endpoints
under an exception to its recorded value exactly:

.. code-block:: text

    FAIL  record       22 of 23 items passed, 0 s
            fail excepted_endpoints: 1726, recorded as 1724 (within 0.02)
    SIGNOFF FAIL mnd_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

By the RTL the two are ``seen_q`` and ``request_q`` of the register port,
whose next state now reads the port's copy of the core reset. In shift that
copy comes from ``rst_n`` through the synchroniser's bypass, so both fall
under the reset bound of ``constraints/mnd_top.sdc``. The endpoints were not
listed one by one. The figure moved with the design, so
``make step-top SIGNOFF_ARGS=--record`` ran the top's sign-off again and
renewed its rows of ``runs/signoff.csv``:

.. code-block:: text

    PASS  slack        45 of 45 items passed, 85 s
    PASS  bench        16 of 16 items passed, 179 s
    PASS  ir           2 of 2 items passed, 572 s
    PASS  mutants      2 of 2 items passed, 1568 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mnd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's IR drop at full load is 1.59% (VDD) and 1.05% (VSS) against 2%,
and its mutants are caught at 26 of 30 and 16 of 20 in control, as in
release 2.1. Its worst setup at the top is +15.0 ps at SS (``u_merge.sts_valid``
to a map queue entry) and its worst hold +5.0 ps at FF (a parameter register
to ``u_reg_core.ink_rdata_q[37]``), both in func. The run that renewed the
record cannot compare it, so ``signoff run --release`` judged both levels
again on the same databases against the renewed figures, with its own
output folders:

==========  ==================================  ==================================
level       ``make signoff``                    ``signoff run --release``
==========  ==================================  ==================================
mnd_ink     SIGNOFF PASS, 29 checks pass,       SIGNOFF PASS, 29 checks pass,
            record among them (16 figures)      record among them (16 figures)
mnd_top     SIGNOFF PASS, 29 checks pass once   SIGNOFF PASS, 30 checks pass,
            the record was renewed              record among them (23 figures)
==========  ==================================  ==================================

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 1599 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mnd_ink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 4185 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mnd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs were made at 3208079 at four threads each, beside the
project's steps.

The project's steps
-------------------

``make signoff`` ended with exit status 1, on the test step and the
hand-off. Every other step passed:

=====================  ======  ==============================================================
step                   result  figures
=====================  ======  ==============================================================
scan shift, partition  pass    12 chains, 6,778 flops, the longest 565
scan shift, top        pass    25 chains and 31,167 flops through both levels, the longest
                               1,296, the ``reg_clk`` chain 85 flops
four-state             pass    no control output unknown after reset, 36 register transfers
SLVT share             pass    ``mnd_ink`` 15.7%, ``mnd_top`` 9.5% (cap 25%)
power figures          pass    full load 119.40 mW, idle 10.21 mW, black-only 28.69 mW;
                               idle/full for standard cells 8.2% (7.51 of 91.57 mW, at
                               most 15%), black-only/full 24.0% (at most 40%); scorer
                               SRAMs clocked only in reset, sweep and band-closing lines
IR maps                pass    at 1.25 times full load (233.24 mW): ``mnd_ink`` 0.376%
                               (VDD) and 0.340% (VSS), ``mnd_top`` 0.881% and 0.470%,
                               through both levels 1.257% and 0.810% against 3%
flat timing            pass    func: setup +10.6 ps at SS, hold +4.7 ps at FF; capture:
                               +3,419.1 ps at SS, +4.7 ps at FF; every port bank within
                               30 ps of the flat mean at both corners
stuck-at test          fail    the top's own logic at 97.60% against 98% (pending), every
                               other figure and check of the step passing; 6,015 s
hand-off               fail    stopped on the register map, then passed alone, below
=====================  ======  ==============================================================

.. code-block:: text

      mode    corner  setup WNS          TNS   hold WNS          TNS  (ps)
      func    slow         10.6          0.0       14.1          0.0
      func    fast        173.1          0.0        4.7          0.0
      shift   slow        134.2          0.0       14.1          0.0
      shift   fast        409.8          0.0        4.7          0.0
      capture slow       3419.1          0.0       14.1          0.0
      capture fast       3574.5          0.0        4.7          0.0
    top ingress, skew to the flat mean    -4.3 to +16.5 ps at SS, -2.1 to +12.6 ps at FF
    top egress, skew to the flat mean    -23.5 to -22.8 ps at SS, -4.0 to -3.4 ps at FF
    flat-timing: PASS

The worst flat setup and hold lie inside the partitions, as before. The
top's VSS drop rose from 0.340% to 0.470% (worst at a placement buffer of
the west lane, ``place5634``), which was not traced further. It stays well
inside the top's 2.5% share.

The hand-off stopped on its register map, not on a view:

.. code-block:: text

    handoff: /work/main/doc/interface.rst: bits '27:16, 11:0' of ``COLUMNS`` are not a range down to 0

The interface had come to give ``COLUMNS`` its two fields' bits, and the
generator of the register CSV took only a single range down to bit 0. It
now takes ranges from the highest down to bit 0 without overlap, and stops
on an overlapping ``27:16, 16:0`` (tried once on an edited copy of the
interface). ``make handoff`` then ran alone on this build at c9b5b18, with a
clean tree, and wrote 42 files, 39 of them from the build.

Stuck-at coverage
-----------------

``make atpg`` at eight threads and seed 1 on the final netlists, the top with
its four partitions flattened in:

=============================  ===========  =========  =========  =======  =======  ========  ==========
logic                          faults       FC %       TC %       AU       AB       patterns  test time
=============================  ===========  =========  =========  =======  =======  ========  ==========
``mnd_ink`` alone              473,208      97.61      99.05      1,284    3,159    2,675     15.16 ms
``mnd_top`` whole design       2,070,022    97.27      98.89      9,491    13,140   9,943     129.03 ms
``u_ink0`` to ``u_ink3``       473,208      97.06 to   98.96 to
                               each         97.58      99.06
``mnd_top`` own logic          177,190      96.66      97.60      3,679    536
=============================  ===========  =========  =========  =======  =======  ========  ==========

The partition's figures equal those of release 2.1. The top's own logic
rose from 97.04% to 97.60%, with 1,030 fewer aborted-untestable faults and
240 fewer faults in all, on a netlist that was placed and routed anew. Which
faults moved, and why, was not traced, and the target is still missed. The
serial simulation of 129 patterns of each level on its final netlist matched
every strobe (788,046 over 73,615 cycles for the partition, 3,549,431 over
168,645 cycles for the top), and at each level all 20 planted detected
faults failed and all 5 redundant ones passed. The top's generation took
3,915 s and the whole step 6,015 s beside the other steps, against the hour
that it is meant to take.

Before and after
----------------

============================  ==========================  ==========================
figure                        release 2.1                 ``signoff_3``
============================  ==========================  ==========================
``mnd_ink`` verdict           SIGNOFF PASS                SIGNOFF PASS
``mnd_top`` verdict           SIGNOFF PASS                SIGNOFF PASS
partition setup, hold         +10.6 ps, +4.7 ps           +10.6 ps, +4.7 ps
top setup (SS), hold (FF)     +10.5 ps, +7.0 ps           +15.0 ps, +5.0 ps
flat setup (SS), hold (FF)    +10.6 ps, +4.7 ps           +10.6 ps, +4.7 ps
capture setup, hold           +3,452.4 ps, +4.7 ps        +3,419.1 ps, +4.7 ps
top mutants                   26 of 30, 16 of 20          26 of 30, 16 of 20
top cells after synthesis     21,314, 4,064 flops         21,234, 4,065 flops
cells swapped on the route    436                         51
SLVT share, partition, top    15.7%, 10.3%                15.7%, 9.5%
full load                     119.50 mW                   119.40 mW
idle / full load              8.3%                        8.2%
black-only / full load        24.1%                       24.0%
IR maps, VDD and VSS          1.257%, 0.680%              1.257%, 0.810%
scan flops, reg_clk chain     31,166, 84                  31,167, 85
stuck-at, top's own logic     97.04%                      97.60%
stuck-at, whole design        98.83%                      98.89%
full load after a mid-line    8,221 cycles for 8 lines    8,197 (RTL run outside the
table write                                               bench); ``full_load`` passes
============================  ==========================  ==========================

What failed or went unchecked
-----------------------------

- The stuck-at target of the top's own logic is missed (97.60% against 98%),
  so the test step fails, as in release 2.1, and the target stays in
  ``signoff/pending``.
- ``make signoff`` did not pass as a whole: besides the test step, the
  hand-off stopped on the register map and was run again alone after the
  generator was mended, and the top's sign-off first failed on the record
  and was run again with ``--record``.
- The build ran in the project's own checkout with an empty build folder,
  not in a fresh clone.
- The top's mutant survivors include ``u_port_core_reset.meta`` stuck at 1,
  which releases the port's copy of the core reset one ``reg_clk`` edge
  early. By reasoning, the clearing sweep hides that edge from the ports,
  since the core acknowledges nothing until the sweep ends, so no bench
  test sees it. This was not proven.
- The held-request test of ``reset_core`` passes unmended for drops 8 to 25,
  and covers only ``H[i]`` and ``ID``. ``full_load`` places its table write
  at one position in the line, and no test measures the five-cycle gap after
  a short line whose line held a table cycle.
- DRC covers a fifth of each level's windows, LVS traces metal to pins and
  extracts no device, and the SRAMs have typical views only, so power and IR
  figures are estimates.
