Release 2.0
===========

Release 2.0 is the design of commit fb0889c, built from a fresh clone by one
``make signoff`` (run ``signoff_2``, seventh attempt) and then judged by
``signoff run --release`` at both levels in the same clone. It is the first
release that is signed off. The release runs were made at c704670. Between
the two commits no file that builds the design changed (``rtl``,
``constraints``, ``flow``, ``scripts``, ``designs``, the ``signoff``
configurations and the Makefile). The partition's bench gained an idle reset
in ``reset_core``, and ``runs/signoff.csv`` took the figures that the build's
``--record`` wrote, so the release runs judged the same databases with that
bench and against those figures.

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
levels at the partition.

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 807 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mnd_ink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 1549 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mnd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's steps
-------------------

Every step of ``make signoff`` passed (`signoff_2 <signoff_2.rst>`_, seventh
attempt):

=====================  ======  ==========================================================
step                   result  figures
=====================  ======  ==========================================================
flat timing            pass    +10.6 ps setup at SS, +4.7 ps hold at FF, every port bank
                               within 30 ps of the flat mean at both corners
power figures          pass    full load 119.50 mW, idle 8.3% of full load's standard
                               cells, black-only 24.1%, scorer SRAM check passing
IR maps                pass    1.257% (VDD) and 0.680% (VSS) through both levels at 1.25
                               times full load
scan shift             pass    ``mnd_ink`` 12 chains, ``mnd_top`` 25 chains and 31,166 flops
SLVT share             pass    ``mnd_ink`` 15.7%, ``mnd_top`` 10.3%
four-state             pass    no control output unknown after reset
hand-off               done    34 files, below
=====================  ======  ==========================================================

Power and IR figures rest on the SRAMs' typical-only views and are
estimates.

Hand-off
--------

``make handoff`` ran last in ``make signoff`` and wrote 34 files into
``build/handoff`` with a manifest of each file's size, SHA-256, make target
and stage log, in the same set as release 1.0 (GDS, abstract LEF, Liberty at
three corners, final netlist, SPEF at three corners and the SDC of func and
shift for each level, with the power figures, IR maps and register map at the
top). The manifest names commit fb0889c with the tree changed, since the
run's ``--record`` had rewritten ``runs/signoff.csv``.

Open items, and what was not checked
------------------------------------

- The top's utilization is 53.2% against the 54% that the plan started from,
  and the locked cell counts are twice the requirements' estimates. Both are
  in ``signoff/pending``.
- Two control mutants of the partition survive. Neither changes an output
  at the ports (`signoff_2 <signoff_2.rst>`_, seventh attempt).
- DRC covers a fifth of each level's windows. LVS traces metal to pins and
  extracts no device, and the flow's own ``make lvs`` cannot run as
  installed. The SRAMs have typical views only.
