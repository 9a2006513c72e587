Release 2.1
===========

Release 2.1 adds the stuck-at test to the design of release 2.0: the
patterns of both levels in STIL, their chain descriptions, protocol and
coverage in the hand-off, and the capture mode of the flat timing. No file
that builds the design changed since release 2.0 (``rtl``, the constraints
that the flow reads, ``flow``, the ``signoff`` configurations), so the
databases are those of release 2.0 built again.

The build is one ``make signoff`` in a fresh clone, taken at 91015d1 and
brought forward, in three steps, to 07f984c before the project's steps began. The commits in
between change the ATPG engine, its scripts and tests, the flat timing script
and the documents, and no file that the build reads. The test step failed at
once on a scripting error in ``scripts/atpg.py`` (a local name that hid a
function, ``UnboundLocalError``). It was mended at 335b408, the clone was
brought forward to it, and ``make step-atpg`` and the hand-off were run again
in the clone. Every other step is that of the ``make signoff`` run.
``signoff run --release`` was run at both levels in the same clone at
07f984c and 335b408, with its own output folders, on the databases that the
build left.

Verdicts
--------

==========  ==================================  ==================================
level       ``make signoff`` (``--record``)     ``signoff run --release``
==========  ==================================  ==================================
mnd_ink     SIGNOFF PASS, 28 checks pass        SIGNOFF PASS, 29 checks pass,
                                                record among them (16 figures)
mnd_top     SIGNOFF PASS, 29 checks pass        SIGNOFF PASS, 30 checks pass,
                                                record among them (23 figures)
==========  ==================================  ==================================

Frozen, antenna, rebuilt and faults are not applicable at either level, and
levels at the partition. The figures that ``--record`` wrote equal those of
release 2.0, so ``runs/signoff.csv`` did not change.

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 1469 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mnd_ink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 2742 s
    PASS  mutants      2 of 2 items passed, 2743 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mnd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's steps
-------------------

=====================  ======  ==========================================================
step                   result  figures
=====================  ======  ==========================================================
flat timing            pass    func: +10.6 ps setup at SS, +4.7 ps hold at FF; capture:
                               +3,452.4 ps setup at SS, +4.7 ps hold at FF; every port
                               bank within 30 ps of the flat mean
power figures          pass    full load 119.50 mW, idle 8.3% of full load's standard
                               cells, black-only 24.1%, scorer SRAM check passing
IR maps                pass    1.257% (VDD) and 0.680% (VSS) through both levels at 1.25
                               times full load
scan shift             pass    ``mnd_ink`` 12 chains and 6,778 flops, ``mnd_top`` 25
                               chains and 31,166 flops
SLVT share             pass    ``mnd_ink`` 15.7%, ``mnd_top`` 10.3%
four-state             pass    no control output unknown after reset
stuck-at test          fail    the top's own logic at 97.04% against 98% (pending), every
                               other figure and check of the step passing; 4,849 s
hand-off               done    42 files, the test files of both levels among them
=====================  ======  ==========================================================

Power and IR figures rest on the SRAMs' typical-only views and are
estimates. Every figure above equals that of release 2.0, and the
partition's and the top's ATPG models equal those of the clean build of
``atpg_1``, byte for byte.

Stuck-at coverage
-----------------

``make atpg`` at eight threads and seed 1 on the final netlists, the top with
its four partitions flattened in:

=============================  ===========  =========  =========  =======  =======  ========  ==========
logic                          faults       FC %       TC %       AU       AB       patterns  test time
=============================  ===========  =========  =========  =======  =======  ========  ==========
``mnd_ink`` alone              473,208      97.61      99.05      1,284    3,159    2,675     15.16 ms
``mnd_top`` whole design       2,070,262    97.20      98.83      10,697   13,096   9,972     129.40 ms
``u_ink0`` to ``u_ink3``       473,208      97.04 to   98.95 to
                               each         97.58      99.06
``mnd_top`` own logic          177,430      95.95      97.04      4,709    480
=============================  ===========  =========  =========  =======  =======  ========  ==========

Pattern counts include the chain test. The top's set has 3,398 patterns of
three pulses, six of them the random patterns through the synchronisers, and
24 captured on ``reg_clk``. No test from the SAT solver went unconfirmed by
simulation, and no untestable claim was contradicted. The engine took 523 s
for the partition and 3,263 s for the top, 529 s of it in the chain test.

The serial simulation of each level's STIL on its final netlist (Verilator,
the kit's cell models, random initial state) ran the chain test, the first
64 patterns and 64 more drawn with seed 1450, and matched every strobe:
788,046 over 73,615 cycles for the partition, 3,581,129 over 168,649 cycles
for the top. At each level all 20 detected faults planted by seed failed and
all 5 redundant ones passed. ``make atpg`` took 4,849 s in all at eight
threads, beside the other steps, against the hour it is meant to take: 523 s
and 3,263 s of pattern generation, the top's STIL in 31 s, and the top's
serial simulation in 964 s, most of it in its two Verilator builds.

Hand-off
--------

``make handoff`` wrote 42 files into ``build/handoff`` with its manifest,
naming commit 335b408 with a clean tree: the 34 files of release 2.0, and for
each level the chain description, the STIL patterns (41 MB for the
partition, 668 MB for the top) and the coverage report, with the coverage
summary and the protocol at the top.

Open items, and what was not checked
------------------------------------

- The top's own logic misses the 98% stuck-at target after three attempts
  (``runs/atpg_1.rst``, ``runs/atpg_2.rst``), and the test step fails on it.
  It stands in ``signoff/pending``, and release 2.1 is not signed off on it.
- The top's utilization and the locked cell counts stay in
  ``signoff/pending``, as in release 2.0.
- The SRAM arrays are not tested by scan, and their address and enable
  logic stays aborted. The chip must test the arrays by other means.
- The serial simulation covers 129 patterns of each level, not the whole
  set.
- DRC covers a fifth of each level's windows. LVS traces metal to pins and
  extracts no device, and the flow's own ``make lvs`` cannot run as
  installed. The SRAMs have typical views only.
