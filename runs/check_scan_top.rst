mnd_top, scan shift through the top's chains
============================================

``make scan-shift`` now takes either level's database and reads the level
from its top module. For ``mnd_top`` it writes the top's netlist and the
partition's from ``build/mnd_ink/results/asap7/mnd_ink/base/6_final.odb``
(``SCAN_PARTITION``), and Icarus shifts every chain with the four partitions
in place. ``clk`` and ``reg_clk`` both come from the bench's clock, and
``scan_en``, ``scan_mode``, ``rst_n`` and ``reg_rst_n`` are held high. The
method is that of `check_scan_shift <check_scan_shift.rst>`_.

The run was on the top's tree database (``4_cts.odb`` of
`top_cts_4 <top_cts_4.rst>`_), whose chains are those of the placement:

=================================  ============  ==========
chains                             flops each    polarity
=================================  ============  ==========
0 and 16                           1,297         inverted
2, 7, 11, 14, 19 and 23            1,293         inverted
the other 14 on ``clk``            1,295         inverted
24 (``reg_clk``)                   84            true
=================================  ============  ==========

The chains hold 31,154 flops, which is every scan flop of the netlists (4,054
in the top and 6,775 in each partition). Chain 0, for example, is 159 top
flops, 565 in ``u_ink0``, 565 in ``u_ink2`` and 8 top flops. The shift took
1,553 cycles and 189 s, with 3.6 GB of memory, and the script printed
``scan-shift: PASS``.

To see it fail, the ``scan_in[7]`` pin of ``u_ink2`` was tied to a new
undriven wire in a copy of the top's netlist:

.. code-block:: text

          7      -  pattern never arrived (256 of the last 256 bits unknown)
      total  29861  of 31,154 scan flops
      longest 1297 flops, at most 1500
    scan-shift: FAIL chain 7 is broken or longer than 1500 flops

A missing design or partition file, a top database given as the partition,
a file with no module, a database that OpenROAD can't read, ``openroad``
missing from the path and a time-out of 5 s each failed too.

Not checked: the final database of the top, which ``make signoff`` runs. The
``reg_clk`` chain is much shorter than the others, within the limit.
