make signoff from a clean checkout, second round
================================================

This round follows `signoff_1 <signoff_1.rst>`_ with the changes since then:
the outline goals in the limits, a bench of the partition alone as its main
bench, the scorer SRAM check, ``scan_en`` and ``scan_mode`` bounded by the
shift period in the top's flow mode, each east scan segment ending beside its
``scan_out`` pin, the utilization measure of the top, and the flat timing
reference. Each ``make signoff`` ran in a fresh clone beside the project's
folder, so that the lock check compares, with ``SIGNOFF_ARGS=--record`` at
eight threads.

First attempt, with control gates in the band unit
--------------------------------------------------

The clone was taken at 690e753, which adds three clock gates to the band
unit for idle power (design review P1). While the partition routed, the
clone was brought forward to 19669be, whose changes touch the checks, the
partition's bench and the documents only. The partition was built from
synthesis:

==========================  ==================  ==================
partition                   signoff_1           first attempt
==========================  ==================  ==================
cells after synthesis       57,926              58,237
clock gates                 55                  58
delay buffers in the tree   439                 141
clock drivers moved, twins  47, 20              72, 6
detailed route              0 markers           0 markers, 5 iterations
die                         187.1 x 132.3 um    187.0 x 132.8 um
==========================  ==================  ==================

The top's floorplan then stopped because the bumps had moved with the
partition's outline, so ``signoff/mnd_top.bumps.toml`` was written again
(7421605) and ``make signoff`` started once more in the same clone, with the
partition up to date. The partition's sign-off failed on its pass registers,
which ``signoff_1``'s partition had passed:

.. code-block:: text

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 2 pins over; worst fwd_rgb[4]$_DFF_P_/D 0.3314 ns (at most 0.32)
    FAIL  slack        32 of 36 items passed
          fail hold/func/FF: -0.013598 ns (at least 0), pix_next[2] to fwd_next[2]$_DFF_P_/D; 12 of 14108 endpoints miss
    FAIL  clocks       5 of 10 items passed
          fail port_skew/func/SS/clk: 0.055394 ns (at most 0.05), fwd_weighted[0]$_DFF_P_/CLK at 0.4527, mean 0.3973
          fail slew/func/TT: 98.453 ps (at most 60), fwd_valid$_DFF_P_/CLK; 15 of 6778 pins over
    SIGNOFF FAIL mnd_ink (not signed off): 25 passed; failed: slack, clocks, electrical

The mutants, the bench, equivalence, DRC, LVS, routing and IR passed. The
cause is in the pass registers' tree below ``u_gate_pass``. With a new
netlist the tree builder left ``fwd_valid`` and other pass registers on a
mid-level buffer (``clkbuf_2_0__f_clk_pass``) with a long wire, where
``signoff_1``'s tree gave them a leaf buffer of their own
(``clkbuf_leaf_31_clk_pass``). ``grt_clock_drivers.tcl`` mends only leaf
buffers, so it did not move that one. The pass group also arrived about
14 ps later than before (port skew 41.9 ps in ``signoff_1``), which is what
turned the pass path's hold of +4.4 ps at FF into a miss.

The top was built on this partition to its views, and the run was then
stopped before the checks, to leave the machine to the second attempt. Its detailed route ended
with no marker after ten iterations (51 minutes), and the swap to SL took it
from -48.5 ps to +14.6 ps of setup with 541 cells, at +5.5 ps of hold. The
top's placement measured 53.2% utilization by the specification's measure.

The project's power figures were then run alone on these databases. The
gates did what they were for: idle standard-cell power fell to 9.1% of full
load, against 14.9% in ``signoff_1``, and every partition draws 1.77 mW idle
instead of 3.10 mW. The scorer SRAM check passed on both workloads.

.. code-block:: text

      figure    total*     cells     SRAM*  u_ink0*  u_ink1*  u_ink2*  u_ink3*     top*  (mW)
      full      118.18     90.36     27.83    26.14    26.24    24.66    25.87    15.27  21 SRAMs clocked
      idle       10.93      8.22      2.71     1.77     1.77     1.77     1.77     3.84  0 SRAMs clocked
      black      28.64     23.84      4.80     4.29     4.34     3.60     9.20     7.22  6 SRAMs clocked
      idle / full, standard cells: 9.1% (at most 15%)
      black-only / full*: 24.2% (at most 40%)

The gates were taken out again (e7d7f1c) and the bumps written back for the
old outline (1006dbf), since the partition's RTL is then that of
``signoff_1`` and builds to the same database. Mending the pass tree (a leaf
buffer for every register on a mixed net, and less lag on the port gates)
and then bringing the gates back is the next step. It was not tried in this
round.

Second attempt, at 1006dbf
--------------------------

A fresh clone was taken at 1006dbf, with the band unit's RTL as in
``signoff_1``. Its first ``make signoff`` lost the partition's detailed
route at the third iteration, when the router (23.5 GB) and the first
attempt's top route ran at once and the machine ran out of memory
(``Command terminated by signal 9``). The first attempt was stopped, and
``make signoff`` started again in the same clone, where the partition's
stages up to global routing were up to date. The detailed route then ended
with no marker after six iterations (25,322, 5,295, 4,586, 138, 8, 0).

The partition builds to the same design as in ``signoff_1``: its tree step
prints the same figures (-4.5 ps, -7.1 ps, +11.9 ps, 439 delay buffers), and
its abstract LEF and its slow, typical and fast Liberty are identical, byte
for byte, to those of ``signoff_1``'s clean build. Only the GDS differs, in
its time stamps.

The partition's sign-off ran beside the top's build and signs it off, with
its own bench as the main bench:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 146 s
    PASS  clocks       10 of 10 items passed, 392 s
    PASS  drc          3 of 3 items passed, 727 s
    PASS  mutants      2 of 2 items passed, 785 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=24755 ... power_mw=46.455 period_ns=1 setup_slack_ns=0.011466 hold_slack_ns=0.004437 ...
    SIGNOFF PASS mnd_ink: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the partition passes, lock and the new outline goal among
them. The record check is not applicable in a run that writes the figures.
The partition's figures changed where its bench changed: the power window
is now that of its own full-load run (3,353 to 4,376 ns), and the line time,
latency, idle and black-only windows are no longer produced at this level.
``runs/signoff.csv`` holds the figures of this run.

The top was then built in the same clone on this partition. Its placement
measured 53.3% utilization and +4.7 ps of setup, its scan stitch made 25
chains with at most 167 top flops each, and its global route ended with no
overflow at +20.58 ps of setup. These are the figures of a trial build of
the top on ``signoff_1``'s identical partition views. The top's detailed
route, sign-off and the project's checks had not finished when this record
was written, and are not recorded here.
