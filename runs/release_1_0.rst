Release 1.0
===========

Release 1.0 is the design of commit e69e03f, built from a fresh clone by one
``make signoff`` (run ``signoff_2``, third attempt) and then judged by
``signoff run --release`` at both levels in the same clone. The release runs
were made at c823411, whose changes since e69e03f are run records and the
review table only. Every file that builds or tests the design (``rtl``,
``tb``, ``tests``, ``constraints``, ``flow``, ``scripts``, ``designs``,
``signoff`` configurations and the Makefile) is the same at both commits.
The release is not signed off: the top fails one clock pin's slew, and the
project's flat timing misses its bound on the ingress bank's clock.

Verdicts
--------

==========  ==================================  ==================================
level       ``make signoff`` (``--record``)     ``signoff run --release``
==========  ==================================  ==================================
mnd_ink     SIGNOFF PASS, 28 checks pass        SIGNOFF PASS, 29 checks pass,
                                                record among them (16 figures)
mnd_top     SIGNOFF FAIL, 28 checks pass,       SIGNOFF FAIL, 29 checks pass,
            clocks fails                        clocks fails, record passes
                                                (23 figures)
==========  ==================================  ==================================

Lock, frozen, antenna, rebuilt and faults are not applicable at either
level, and levels at the partition. The top's one failing check:

.. code-block:: text

    FAIL  clocks       14 of 16 items passed, 421 s
          fail slew/func/TT: 65.769 ps (at most 60), u_broadcast_a.pix_rgb[61]$_DFF_P_/CLK; 1 of 4064 pins over
          fail slew/shift/TT: 65.769 ps (at most 60), u_broadcast_a.pix_rgb[61]$_DFF_P_/CLK; 1 of 4064 pins over
    SIGNOFF FAIL mnd_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

The slew comes from a leaf net of 85 um in the west lane, which no change of
cell on the routed database can bring under the limit (see `signoff_2
<signoff_2.rst>`_). Both failing items are now listed in ``signoff/pending``.

The project's steps
-------------------

=====================  ======  ==========================================================
step                   result  figures
=====================  ======  ==========================================================
flat timing            fail    every path met in func and shift at SS and FF (+17.7 ps
                               setup at SS, +1.9 ps hold at FF); the ingress bank 31.1 ps
                               before the flat mean at FF, against 30 ps
power figures          pass    full load 118.44 mW, idle 14.9% of full load's standard
                               cells, black-only 27.1%, scorer SRAM check passing
IR maps                pass    1.154% (VDD) and 0.660% (VSS) through both levels at 1.25
                               times full load
scan shift             pass    ``mnd_ink`` 12 chains, ``mnd_top`` 25 chains and 31,154 flops
SLVT share             pass    ``mnd_ink`` 15.9%, ``mnd_top`` 8.1%
four-state             pass    no control output unknown after reset
hand-off               done    34 files, below
=====================  ======  ==========================================================

Power and IR figures rest on the SRAMs' typical-only views and are
estimates.

Hand-off
--------

``make handoff`` ran last in ``make signoff`` and wrote 34 files into
``build/handoff`` with a manifest of each file's size, SHA-256, make target
and stage log. The manifest names commit c823411 with ``runs/signoff.csv``
changed, which is the file that the run's ``--record`` wrote and that was
then committed.

=========  =============================================================================
level      files
=========  =============================================================================
mnd_ink    GDS (106 MB), abstract LEF, Liberty at slow, typical and fast, final netlist,
           SPEF at the three corners, SDC of func and shift, VDD and VSS drop maps with
           per-node tables
mnd_top    GDS with the partition merged (155 MB), abstract LEF, Liberty at three
           corners, final netlist, SPEF at three corners, SDC of func and shift, the
           three power figures with their ratios, the IR maps and the drop through
           both levels, the register map as CSV
=========  =============================================================================

Not signed off, and not checked
-------------------------------

- The top's clock slew at one register (above).
- The flat timing bound on the ingress bank at FF (above).
- Idle power is within its 15% limit but not at the 13% aimed for margin.
  Clock gates in the band unit bring it to 9.1%, but with them the
  partition's clock tree stays over the slew limit at global route after
  three trials (`idle_gates_2 <idle_gates_2.rst>`_ to `idle_gates_4
  <idle_gates_4.rst>`_).
- The top's utilization is 53.3% against the 54% that the plan started from,
  and the locked cell counts are twice the requirements' estimates. Both are
  in ``signoff/pending``.
- DRC covers 236 of the top's 1,176 windows and 54 of the partition's 266.
  LVS traces metal to pins and extracts no device, and the flow's own
  ``make lvs`` cannot run as installed. The SRAMs have typical views only.
