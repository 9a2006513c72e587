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

Third attempt, at e69e03f
-------------------------

One more ``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone at
e69e03f, whose design is that of the second attempt. Every stage of both
levels was built in that clone, from synthesis to the hand-off views, and
nothing else that routes ran beside its detailed routes. Its build and
checks ran from 18:40 to about 23:00 by the machine's clock.

The partition built to the same design once more. Its tree step printed the
same figures, its detailed route ended with no marker after six iterations
with the same counts (25,322, 5,295, 4,586, 138, 8, 0), and its sign-off
read the same figures as the second attempt:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 780 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mnd_ink: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top was built on it. Placement measured 53.3% utilization by the
specification's measure (6,369 um2 of cells and SRAMs over 11,957 um2) at
+4.7 ps of setup. The tree step inserted 937 hold buffers and ended at
+0.1 ps of setup and +5.2 ps of hold, and global routing ended with no
overflow at +20.58 ps. The detailed route took 57 minutes and ended with no
marker after eight iterations (12,491, 2,493, 2,078, 248, 27, 4, 4, 0), and
the swap to SL took the routed top from -16.2 ps to +22.5 ps of setup:

.. code-block:: text

    eco routed: setup -16.2, tns -328.2, hold 3.1, slew 3 pins
    eco round 1, 292 swapped: setup 22.5, tns 0.0, hold 3.1, slew 3 pins
    eco slew drivers, 3 swapped: setup 22.5, tns 0.0, hold 3.1, slew 0 pins

.. image:: signoff_2.png
   :width: 480

The top's sign-off fails on one clock pin:

.. code-block:: text

    FAIL  clocks       14 of 16 items passed, 396 s
          fail slew/func/TT: 65.769 ps (at most 60), u_broadcast_a.pix_rgb[61]$_DFF_P_/CLK; 1 of 4064 pins over
          fail slew/shift/TT: 65.769 ps (at most 60), u_broadcast_a.pix_rgb[61]$_DFF_P_/CLK; 1 of 4064 pins over
    PASS  mutants      2 of 2 items passed, 2035 s
    PASS  drc          3 of 3 items passed, 2594 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL mnd_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The pin's leaf buffer (``clkbuf_3_6__f_u_broadcast_a.pixel_clk``, a
BUFx12) drives nine registers of the broadcast bank spread over 85 um of the
west lane, and ``pix_rgb[61]`` sits 60 um south of it at the end of 107 um
of wire. The buffer's own output slew is 19 ps, so the slew comes from the
wire. In sta on the final database with the typical Liberty and the
flow's SPEF, the pin reads 65.8 ps as in sign-off, 64.6 ps with the buffer
swapped to SL and 63.4 ps with a BUFx16f, so a change of cell on the routed
database cannot reach 60 ps. The leaf must be split, or its registers placed
together, before routing, which the top's tree step does not do yet (the
partition's ``grt_clock_drivers.tcl`` does it only inside the partition).
``signoff_1``'s top placed this bank differently and passed.

Every other check of the top passes, levels among them, now that the
partition is signed off. Sign-off reads +22.46 ps of setup and +5.95 ps of
hold, 204.92 mW of full-load power (the partitions' own SRAM figures counted
twice, as the specification's Power section explains) and 1.58% (VDD) and
1.02% (VSS) of IR drop at full load against 2.0%. The mutants stand at 26 of
30 and 17 of 20 in control. DRC ran on 236 of the die's 1,176 windows. The
top's figures in ``runs/signoff.csv`` are those of this run.

The project's checks
~~~~~~~~~~~~~~~~~~~~

=====================  ======  ==============================================================
check                  result  figures
=====================  ======  ==============================================================
scan shift, partition  pass    12 chains, 6,775 flops, the longest 565
scan shift, top        pass    25 chains, 31,154 flops through both levels, the longest 1,297
four-state             pass    no control output unknown after reset, 36 register transfers
SLVT share             pass    ``mnd_ink`` 15.9%, ``mnd_top`` 8.1% (cap 25%)
power figures          pass    full load 118.44 mW, idle 16.23 mW, black-only 32.13 mW;
                               idle/full for standard cells 14.9% (at most 15%),
                               black-only/full 27.1% (at most 40%); scorer SRAMs
                               clocked only in reset, sweep and band-closing lines
IR maps                pass    at 1.25 times full load (232.04 mW): ``mnd_ink`` 0.279%
                               (VDD) and 0.254% (VSS), ``mnd_top`` 0.876% and 0.406%,
                               through both levels 1.154% and 0.660% against 3%
flat timing            fail    every path meets timing; the top's ingress bank lies
                               31.1 ps before the flat mean at FF, against 30 ps
=====================  ======  ==============================================================

The power figures and IR maps rest on the SRAMs' typical-only Liberty and
are estimates.

.. code-block:: text

      mode  corner  setup WNS          TNS   hold WNS          TNS  (ps)
      func  slow         17.7          0.0        8.8          0.0
      func  fast        198.1          0.0        1.9          0.0
      shift slow         85.8          0.0        8.8          0.0
      shift fast        405.2          0.0        1.9          0.0
    clk arrival, func/fast: mean 440.1 ps over 31,095 registers
      u_ink0               6779   398.6   436.4   471.1
      u_ink2               6779   412.9   450.8   485.4
      top ingress           468   409.0   413.8   420.2    -31.1   -19.9
    func/fast: top ingress bank 31.1 ps from the mean arrival (at most 30)

Flat timing now meets every path in both modes at both corners, which
``signoff_1`` did not. The miss is its own bound on the port banks. At SS the
ingress bank lies from -20.8 to -1.4 ps of the flat mean. At FF the top's
registers come 24.7 ps before the flat mean, against 13.9 ps at SS, and the
east partitions arrive 14.4 ps after the west ones, at FF only, which pulls
the mean later. In ``signoff_1``, with the flat script of that time, the bank reached
-27.9 ps at FF. Sign-off's
own port skew check at the top, which holds the bank to 50 ps of its own
mean, passes. The fix is in the top's tree, whose pin taps and ingress taps
must be balanced at the fast corner as well, and it needs a new build of
the top. The partition's Liberty views differ from the flat design by up to
101.6 ps at SS (``cfg_`` setup) and 60.9 ps at FF, much as before.

Worst paths
~~~~~~~~~~~

From sign-off's own timing of each level (slack in ps):

=======  =====  ======  =====  ======  ===========================================================
level    mode   corner  check  slack   path
=======  =====  ======  =====  ======  ===========================================================
mnd_ink  func   SS      setup  +11.5   ``cfg_coef[3]`` to ``line_coef_digits[7]``
mnd_ink  func   FF      hold   +4.4    ``pix_next[14]`` to ``fwd_next[14]``
mnd_ink  shift  SS      hold   +8.8    ``u_band/h_q[17]`` to ``u_band/u_cusum/statistic[72]`` (SI)
mnd_ink  shift  FF      hold   +4.4    ``pix_next[14]`` to ``fwd_next[14]``
mnd_top  func   SS      setup  +22.5   ``u_table.slot_read_q[0]`` to ``u_table.stage_lower_q[46]``
mnd_top  func   FF      hold   +5.9    ``pix_cov[43]`` to ``u_ingress.in_cov[43]``
mnd_top  shift  SS      setup  +85.8   ``rst_n`` to ``u_ingress.line_open``
mnd_top  shift  FF      hold   +6.4    ``u_reg_core.g_param[1].g_ink[1].coef_q[20]`` to
                                       ``u_reg_core.g_param[1].g_ink[0].h_q[23]`` (SI)
=======  =====  ======  =====  ======  ===========================================================

Before and after
~~~~~~~~~~~~~~~~

============================  ==========================  ==========================
figure                        ``signoff_1``               this attempt
============================  ==========================  ==========================
``mnd_ink`` verdict           SIGNOFF OPEN (mutants)      SIGNOFF PASS, 28 checks
``mnd_ink`` mutants           24 of 30, control passing   27 of 30, 19 of 20
``mnd_top`` verdict           SIGNOFF OPEN (levels)       SIGNOFF FAIL (clocks, one pin)
top detailed route            0 markers, 9 iterations     0 markers, 8 iterations
top setup, hold (sign-off)    +17.12 ps, +7.28 ps         +22.46 ps, +5.95 ps
cells swapped to SL           270                         295
top wire length               313,366 um                  312,549 um
flat timing, func at SS       -43.6 ps setup,             +17.7 ps setup,
                              -24.8 ps hold               +8.8 ps hold
flat ingress bank at FF       -27.9 ps                    -31.1 ps (fails 30 ps)
idle / full load              14.9%                       14.9%
black-only / full load        27.1%                       27.1%
IR maps, VDD and VSS          1.154%, 0.746%              1.154%, 0.660%
longest scan chain            1,296                       1,297
============================  ==========================  ==========================

Not checked or not passing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's clock slew at one pin and the flat port-bank bound fail, so the
design is not signed off. Both are in ``signoff/pending``, with the idle
margin (14.9% against the 13% aimed), the top's utilization (53.3% against
54%) and the locked cell counts. ``make signoff`` exits with an error for
the two failures, after it has written the hand-off. DRC covers a fifth of
the die's windows, LVS traces metal to pins and extracts no device, and the
SRAMs have typical timing only. The release run of both levels is recorded in
`release_1_0 <release_1_0.rst>`_.

Fourth attempt, at 8a6c660
--------------------------

This attempt takes two changes into the top. The tree step splits a clock
gate's registers where they lie more than 30 um apart, and builds its delay
chains from the SLVT BUFx2, as trialled in `top_clock_1 <top_clock_1.rst>`_
for the third attempt's wide leaf and its ingress bank at FF. The ingress
register's data gates now open only on an accepted beat. That is an RTL
change, and its reason is the idle window's instance powers of the third
attempt (``make power-figures``, ``idle/instances.tsv``): the ingress
register's 396 data flops were clocked on every idle cycle, because their
gates opened whenever a beat could be taken, and they and their gates' trees
were the largest part of the top's idle power.

===============================================  ==================
top cells in the third attempt's idle window     power (mW)
===============================================  ==================
ingress data registers (396 flops)               0.50
trees below the three ingress data gates         0.42
the top's other registers, 568 clocked           0.61
delay chains (271 BUFx2)                         0.41
leaf buffers of the ungated lane tree            0.38
===============================================  ==================

Since the top's tree change adds delay buffers, its power could have taken
idle over 15%, and the ingress change gives it room.

A fresh clone was taken at 938a69d, and ``make signoff SIGNOFF_ARGS=--record``
started there. While the partition built, the clone was brought forward to
11d7ff2 (the ingress change), which touches no file of the partition. Two
faults then stopped the top, and each time ``make signoff`` started again in
the same clone. The partition was up to date at each start and was not built
again, and its sign-off ran again at each start with the same verdict. The
top's stages have no content stamps and were all built again.

- The top's floorplan stopped because the bumps moved. The ingress change
  adds 40 cells to the top's synthesis, the west lane widens by one site and
  the die by 0.054 um, and every bump moves 0.027 um east. The bumps were
  written again (31e9196).
- The top's tree step stopped in ``cts_repair.tcl`` with ``invalid command
  name "NULL"``. With the gates split, the east lane's tap had a single sink,
  which the tree builder leaves unbuffered, and the balance found no head for
  it. Such a sink is now headed by its tap (8a6c660).

The partition built to the same design as in the third attempt. Its detailed
route ended with no marker after six iterations with the same counts
(25,322, 5,295, 4,586, 138, 8, 0), its sign-off read +11.5 ps of setup and
+4.4 ps of hold, and ``signoff run --release`` gave SIGNOFF PASS with 29
checks, record included.

The top's tree step made 14 gate copies, where the third attempt made 11,
and 352 delay buffers (218 within taps and 134 between them). Global routing
ended with no overflow at +22.22 ps of setup. The detailed route took 52
minutes and ended with no marker after seven iterations (11,917, 2,264,
1,699, 69, 11, 11, 0), and the swap to SL brought setup from -10.7 to
+13.0 ps:

.. code-block:: text

    eco routed: setup -10.7, tns -12.5, hold -6.4, slew 12 pins
    eco round 1, 23 swapped: setup 13.0, tns 0.0, hold -6.4, slew 12 pins
    eco slew drivers, 10 swapped: setup 13.0, tns 0.0, hold -6.4, slew 0 pins
    eco: 33 cells swapped to SL

.. image:: signoff_2_4.png
   :width: 480

The top's sign-off fails on one hold path, by 1.0 ps:

.. code-block:: text

    FAIL  slack        43 of 45 items passed, 112 s
          fail hold/func/FF: -0.001045 ns (at least 0), scan_in[1] to u_table.g_slot[2].word_q[46]$_DFFE_PP_/SI; 1 of 9981 endpoints miss
          fail hold/shift/FF: -0.001045 ns (at least 0), scan_in[1] to u_table.g_slot[2].word_q[46]$_DFFE_PP_/SI; 1 of 9977 endpoints miss
    FAIL  clocks       16 of 18 items passed, 403 s
          fail pending/slew/func/TT: nothing fails under the pending row mnd_top:clocks:slew/func/TT: remove the row
          fail pending/slew/shift/TT: nothing fails under the pending row mnd_top:clocks:slew/shift/TT: remove the row
    PASS  mutants      2 of 2 items passed, 1885 s
    PASS  drc          3 of 3 items passed, 2367 s
    SIGNOFF FAIL mnd_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The clock pin of the third attempt is mended. Every clock pin of the top now
meets 60 ps at TT, and clocks fails only because the two pending rows of that
pin were still listed, which sign-off asks to remove. They are removed.

The hold miss is a scan input. ``scan_in[1]`` reaches the SI pin of a table
register through two HB2xp67 hold buffers and the input buffer, and its
budget counts from the top's mean clock arrival (404 ps at FF in the flow's
timing), while this register's leaf comes 80 ps later. Hold repair works on the
estimated wires of global routing with a 10 ps margin, and on the routed
wires this path came out short. The flow's own figure on the routed database was -6.4 ps, and the SL swap of the
ECO stage acts on setup and slew only. The ECO stage now has a third round
that swaps the logic cells of paths under 3 ps of hold to their R twins, where
the paths through them keep 100 ps of setup. On this database it swaps 12
cells and takes the flow's hold figure to -2.6 ps, with setup unchanged
(``eco hold, 12 swapped to R: setup 13.0, tns 0.0, hold -2.6, slew 0 pins``).
Sign-off, which read 5.4 ps more than the flow on this path, has not been run
on the result.

Every other check of the top passes: +13.0 ps of setup, 204.08 mW of power
(the SRAMs counted twice, as before), IR drop of 1.58% (VDD) and 1.03% (VSS)
at full load against 2.0%, and the mutants at 26 of 30 and 16 of 20 in
control, with the same survivors as the bench run before the build.

The project's checks
~~~~~~~~~~~~~~~~~~~~

=====================  ======  ==============================================================
check                  result  figures
=====================  ======  ==============================================================
scan shift, partition  pass    12 chains, the longest 565
scan shift, top        pass    31,154 flops through both levels, the longest chain 1,297
four-state             pass    no control output unknown after reset, 36 register transfers
SLVT share             pass    ``mnd_ink`` 15.9%, ``mnd_top`` 8.6% (cap 25%)
power figures          pass    full load 118.68 mW, idle 15.34 mW, black-only 31.71 mW;
                               idle/full for standard cells 13.9% (at most 15%),
                               black-only/full 26.7% (at most 40%); scorer SRAMs
                               clocked only in reset, sweep and band-closing lines
IR maps                pass    at 1.25 times full load: ``mnd_ink`` 0.279% (VDD) and
                               0.254% (VSS), ``mnd_top`` 0.870% and 0.409%,
                               through both levels 1.149% and 0.663% against 3%
flat timing            fail    every path meets timing; the top's ingress bank lies
                               30.7 ps before the flat mean at SS, against 30 ps
=====================  ======  ==============================================================

The power figures and IR maps rest on the SRAMs' typical-only Liberty and
are estimates. Idle power fell by 0.90 mW, all of it in the top's own cells
(3.84 to 2.94 mW with its SRAMs), as the instance powers had predicted.

.. code-block:: text

      mode  corner  setup WNS          TNS   hold WNS          TNS  (ps)
      func  slow         12.6          0.0        8.8          0.0
      func  fast        200.2          0.0        0.1          0.0
      shift slow         62.1          0.0        8.8          0.0
      shift fast        412.2          0.0        0.1          0.0
      model slow          7.4          0.0       16.8          0.0
      model fast        161.4          0.0      -13.6        -71.7
      top ingress           468   750.7   777.3   806.4    -30.7   +25.0   (func/slow)
      top ingress           468   430.9   447.2   467.9    -25.8   +11.3   (func/fast)
    func/slow: top ingress bank 30.7 ps from the mean arrival (at most 30)

At FF the bank is now within the bound (-25.8 to +11.3 ps, against -31.1 to
-19.9 ps in the third attempt), so the SLVT chains did what they were for.
At SS it now spreads over 55.7 ps, from 30.7 ps early to 25.0 ps late, and
that spread has not been traced. The session that times the top against the
partition's Liberty views (``model``) reads -13.6 ps of hold at FF on the
same scan input path and on a few ingress data inputs. The flat script
reports that figure but does not judge it, and it read +2.8 ps in the third
attempt.

Before and after
~~~~~~~~~~~~~~~~

============================  ==========================  ==========================
figure                        third attempt               fourth attempt
============================  ==========================  ==========================
``mnd_ink`` verdict           SIGNOFF PASS, 28 checks     SIGNOFF PASS, 28 checks
``mnd_top`` verdict           SIGNOFF FAIL (clocks)       SIGNOFF FAIL (slack, hold)
top cells after synthesis     21,274                      21,314
top clock pin slew, TT        65.8 ps (one pin over)      every pin within 60 ps
top delay buffers             271                         352
top detailed route            0 markers, 8 iterations     0 markers, 7 iterations
top setup, hold (sign-off)    +22.46 ps, +5.95 ps         +13.0 ps, -1.0 ps
cells swapped on the route    295 to SL                   33 to SL
flat ingress bank, FF         -31.1 to -19.9 ps           -25.8 to +11.3 ps
flat ingress bank, SS         -20.8 to -1.4 ps            -30.7 to +25.0 ps
idle / full load              14.9%                       13.9%
black-only / full load        27.1%                       26.7%
IR maps, VDD and VSS          1.154%, 0.660%              1.149%, 0.663%
top mutants                   26 of 30, 17 of 20          26 of 30, 16 of 20
============================  ==========================  ==========================

Not passing
~~~~~~~~~~~

The top misses hold by 1.0 ps on one scan input path, and flat timing
misses its own bank bound at SS by 0.7 ps, so the design is not signed off.
Both are in ``signoff/pending`` with the idle margin (13.9% against the 13%
aimed), the top's utilization (53.2%) and the locked cell counts. The hold
round of the ECO stage was run on this build's routed database only. The
top's release run was started and stopped once its sign-off had failed, so
release 1.0 stays the last release. DRC covers part of the die's windows,
LVS traces metal to pins and extracts no device, and the SRAMs have typical
timing only.

Fifth attempt, at 65e206b
-------------------------

This attempt adds one change to the fourth: the ECO stage's hold round, which
swaps the logic cells of paths under 3 ps of hold to their R twins where the
paths through them keep 100 ps of setup (46b8e7a). A fresh clone was taken at
65e206b and ``make signoff SIGNOFF_ARGS=--record`` started there.

The partition's detailed route was killed once by the kernel for lack of
memory, while a trial partition routed beside it. ``make signoff`` then
started again in the same clone, and the partition went on from its detailed
route. Its netlist, LEF and Liberty views came out identical to the fourth
attempt's, byte for byte, with the same route counts (25,322, 5,295, 4,586,
138, 8, 0), and it is SIGNOFF PASS with 28 checks, +11.5 ps of setup and
+4.4 ps of hold.

The top also built to the fourth attempt's design up to its route, with the
same route counts, and the hold round then swapped 12 cells:

.. code-block:: text

    eco routed: setup -10.7, tns -12.5, hold -6.4, slew 12 pins
    eco round 1, 23 swapped: setup 13.0, tns 0.0, hold -6.4, slew 12 pins
    eco slew drivers, 10 swapped: setup 13.0, tns 0.0, hold -6.4, slew 0 pins
    eco hold, 12 swapped to R: setup 13.0, tns 0.0, hold -2.6, slew 0 pins
    eco: 45 cells swapped

.. image:: signoff_2_4.png
   :width: 480

The picture drawn again from this attempt's final database is identical to
the fourth attempt's, byte for byte, so the record keeps the one file.

The top's sign-off within ``make signoff`` passed every check but one, and
that one failed only because two pending rows no longer had a miss under
them:

.. code-block:: text

    FAIL  slack        45 of 47 items passed, 84 s
          fail pending/hold/func/FF: nothing fails under the pending row mnd_top:slack:hold/func/FF: remove the row
          fail pending/hold/shift/FF: nothing fails under the pending row mnd_top:slack:hold/shift/FF: remove the row

The rows were removed (44bf3e5), and ``signoff run signoff/mnd_top.toml
--record`` ran again on the same databases, from a clone at that commit whose
``build`` folder was the fifth attempt's:

.. code-block:: text

    PASS  slack        45 of 45 items passed, 496 s
    PASS  clocks       16 of 16 items passed, 661 s
    PASS  mutants      2 of 2 items passed, 3065 s
    PASS  drc          3 of 3 items passed, 3374 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... setup_slack_ns=0.012997 hold_slack_ns=0.002782 ...
    SIGNOFF PASS mnd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The hold round thus mends the scan input path of the fourth attempt, and
sign-off's worst hold at the top is now +2.8 ps. Both levels are SIGNOFF
PASS from one clean build. Every other figure of the top is as in the fourth
attempt: +13.0 ps of setup, IR drop of 1.58% (VDD) and 1.03% (VSS) at full
load against 2.0%, and the mutants at 26 of 30 and 16 of 20 in control.

The project's checks
~~~~~~~~~~~~~~~~~~~~

=====================  ======  ==============================================================
check                  result  figures
=====================  ======  ==============================================================
scan shift, partition  pass    12 chains, 6,775 flops, the longest 565
scan shift, top        pass    31,154 flops through both levels, the longest chain 1,297
four-state             pass    no control output unknown after reset, 36 register transfers
SLVT share             pass    ``mnd_ink`` 15.9%, ``mnd_top`` 8.6% (cap 25%)
power figures          pass    full load 118.68 mW, idle 15.34 mW, black-only 31.71 mW;
                               idle/full for standard cells 13.9% (at most 15%),
                               black-only/full 26.7% (at most 40%); scorer SRAMs
                               clocked only in reset, sweep and band-closing lines
IR maps                pass    at 1.25 times full load (232.34 mW): ``mnd_ink`` 0.279%
                               (VDD) and 0.254% (VSS), ``mnd_top`` 0.871% and 0.409%,
                               through both levels 1.150% and 0.663% against 3%
flat timing            fail    every path meets timing; the top's ingress bank lies
                               30.7 ps before the flat mean at SS, against 30 ps
=====================  ======  ==============================================================

The R swaps moved none of the power figures at the printed precision, and
the VDD map by 0.001 point. Flat timing reads as in the fourth attempt,
because the top's tree is the same. The model session (the top against the
partition's views) now reads -9.8 ps of hold at FF, against -13.6 ps before,
and the flat script prints that figure without judging it.

.. code-block:: text

      mode  corner  setup WNS          TNS   hold WNS          TNS  (ps)
      func  slow         12.6          0.0        8.8          0.0
      func  fast        200.2          0.0        0.1          0.0
      shift slow         62.1          0.0        8.8          0.0
      shift fast        412.2          0.0        0.1          0.0
      model fast        161.4          0.0       -9.8        -47.2
      top ingress           468   750.7   777.3   806.4    -30.7   +25.0   (func/slow)
    func/slow: top ingress bank 30.7 ps from the mean arrival (at most 30)

The bank's spread at SS is traced in `top_clock_2 <top_clock_2.rst>`_. Its
routed trial brings every bank within the bound at both corners, but moves
flat hold at FF to -11.7 ps, so it is not in this build.

Before and after
~~~~~~~~~~~~~~~~

============================  ==========================  ==========================
figure                        fourth attempt              fifth attempt
============================  ==========================  ==========================
``mnd_ink`` verdict           SIGNOFF PASS, 28 checks     SIGNOFF PASS, 28 checks
``mnd_top`` verdict           SIGNOFF FAIL (slack, hold)  SIGNOFF PASS, 29 checks
top hold, sign-off (FF)       -1.0 ps                     +2.8 ps
top setup, sign-off (SS)      +13.0 ps                    +13.0 ps
cells swapped on the route    33 to SL                    33 to SL, 12 to R
flat ingress bank, SS         -30.7 to +25.0 ps           -30.7 to +25.0 ps
idle / full load              13.9%                       13.9%
IR maps, VDD and VSS          1.149%, 0.663%              1.150%, 0.663%
============================  ==========================  ==========================

Not passing
~~~~~~~~~~~

Flat timing misses its own bank bound at SS by 0.7 ps, so the design is not
signed off. That miss is in ``signoff/pending`` with the idle margin (13.9%
against the 13% aimed), the top's utilization (53.2%) and the locked cell
counts. The release runs were not made on this build, so release 1.0 stays
the last release. DRC covers part of the die's windows, LVS traces metal to
pins and extracts no device, and the SRAMs have typical timing only.

Sixth attempt, at bc7dcb4
-------------------------

This attempt takes the top's clock tree of `top_clock_2 <top_clock_2.rst>`_
(trunk repeated every 40 um, delay chains measured once legal, the
partition's mean register latency as target) and the flow's hold margins and
repeated lane feeds of `top_clock_3 <top_clock_3.rst>`_. A fresh clone was
taken at 0a12199 and ``make signoff SIGNOFF_ARGS=--record`` started there.
While the partition built, the trials of ``top_clock_3`` changed two files
that the top alone reads, ``constraints/mnd_top.sdc`` and
``flow/mnd_top/clock_trunk.tcl``; the clone was brought to bc7dcb4 by a
fast-forward pull before its top's first stage ran. No partition stage reads
either file, so every stage of both levels ran on the files of bc7dcb4.

The partition came out identical to the fifth attempt's, byte for byte
(netlist, LEF and the three Liberty views), with the same route counts, and
is SIGNOFF PASS with 28 checks, +11.5 ps of setup and +4.4 ps of hold. Its
views step now also writes the mean register clock latency of each corner:
370.1 ps at SS, 218.7 ps at FF and 274.1 ps at TT.

The top's placement is the fifth attempt's, byte for byte, and its tree step
and global route are those of the fourth trial of ``top_clock_3``, byte for
byte. The detailed route ended with no marker after seven iterations
(12,552, 2,272, 1,756, 85, 11, 11, 0), and the ECO stage swapped 535 cells:

.. code-block:: text

    eco routed: setup -28.1, tns -1386.2, hold 1.9, slew 0 pins
    eco round 1, 534 swapped: setup 10.1, tns 0.0, hold -4.1, slew 0 pins
    eco round 2, 0 swapped: setup 10.1, tns 0.0, hold -4.1, slew 0 pins
    eco slew drivers, 0 swapped: setup 10.1, tns 0.0, hold -4.1, slew 0 pins
    eco hold, 1 swapped to R: setup 10.1, tns 0.0, hold 1.9, slew 0 pins
    eco: 535 cells swapped

.. image:: signoff_2_6.png
   :width: 480

The top's sign-off passed every check within ``make signoff``:

.. code-block:: text

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed (1.58% VDD, 1.03% VSS at full load, at most 2%)
    PASS  mutants      2 of 2 items passed (26 of 30, 16 of 20 in control)
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    figures: ... setup_slack_ns=0.009542 hold_slack_ns=0.003471 ... power_mw=204.19 ...
    SIGNOFF PASS mnd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks
~~~~~~~~~~~~~~~~~~~~

=====================  ======  ==============================================================
check                  result  figures
=====================  ======  ==============================================================
scan shift, partition  pass    12 chains, the longest 565 flops
scan shift, top        pass    through both levels, the longest chain 1,297 flops
four-state             pass    no control output unknown after reset, 36 register transfers
SLVT share             pass    ``mnd_ink`` 15.9%, ``mnd_top`` 10.6% (cap 25%)
power figures          pass    full load 118.86 mW, idle 15.45 mW, black-only 31.84 mW;
                               idle/full for standard cells 14.0% (12.74 of 91.03 mW, at
                               most 15%), black-only/full 26.8% (at most 40%); scorer
                               SRAMs clocked only in reset, sweep and band-closing lines
IR maps                pass    at 1.25 times full load (232.56 mW): ``mnd_ink`` 0.279%
                               (VDD) and 0.254% (VSS), ``mnd_top`` 0.871% and 0.409%,
                               through both levels 1.150% and 0.663% against 3%
flat timing            fail    every bank within 30 ps of the flat mean at both corners;
                               setup met by 14.3 ps at SS; hold missed by 1.4 ps at FF on
                               three scan inputs of ``u_merge``
=====================  ======  ==============================================================

.. code-block:: text

      mode  corner  setup WNS          TNS   hold WNS          TNS  (ps)
      func  slow         14.3          0.0        8.8          0.0
      func  fast        181.2          0.0       -1.4         -2.1
      shift slow         61.0          0.0        8.8          0.0
      shift fast        395.5          0.0       -1.4         -2.1
      model slow          4.3          0.0       14.8          0.0
      model fast        198.5          0.0        3.5          0.0
    bank, flat mean     SS               FF
    ingress             -10.1 to +9.1    -2.8 to +14.0 ps
    egress               -0.7 to +6.7   +16.5 to +20.8 ps

The bank bound of the earlier attempts is met at both corners, and flat
setup gains 1.7 ps. Flat hold misses at FF on three endpoints, all scan
inputs of ``u_merge`` fed by ``u_ink3``'s ``scan_out``:

.. code-block:: text

    u_merge.sts_alarm[7]/SI     -1.45   from u_ink3 fwd_pos[35] through scan_out_buffer_6
    u_merge.sts_nozzle[5]/SI    -0.62
    u_merge.sts_valid/SI        -0.08

The first path is the partition's last chain register, its ``scan_out``
buffer and the top's wire to the ``u_merge`` register. The top has no cell
on it, so the ECO stage's swaps cannot slow it, and the flow's repair reads it
through the partition's view, whose clock-to-``scan_out`` arc the flow now
takes 10% off for hold. At FF the egress registers take the clock 16.5 to
20.8 ps after the flat mean, and the flat run's clock reconvergence credit on
this path is 30.9 ps. The session that times the same top against the
partition's views (``model``) reads +3.5 ps of hold at worst, and sign-off's
own timing of the top +3.5 ps. The 5% taken off the views in the flow was
thus a few ps short for these three paths. A routed trial with 15% taken
off the views mended them, but missed on input paths instead
(`top_clock_3`_, last section); a hold buffer on the top's side of each
partition's ``scan_out`` was not tried.

Before and after
~~~~~~~~~~~~~~~~

============================  ==========================  ==========================
figure                        fifth attempt               sixth attempt
============================  ==========================  ==========================
``mnd_ink`` verdict           SIGNOFF PASS, 28 checks     SIGNOFF PASS, 28 checks
``mnd_top`` verdict           SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks
top setup, sign-off (SS)      +13.0 ps                    +9.5 ps
top hold, sign-off (FF)       +2.8 ps                     +3.5 ps
cells swapped on the route    33 to SL, 12 to R           534 to SL, 1 to R
top SLVT share                8.6%                        10.6%
flat ingress bank, SS         -30.7 to +25.0 ps           -10.1 to +9.1 ps
flat setup (SS), hold (FF)    +12.6 ps, +0.1 ps           +14.3 ps, -1.4 ps
idle / full load              13.9%                       14.0%
IR maps, VDD and VSS          1.150%, 0.663%              1.150%, 0.663%
top power, sign-off           204.08 mW                   204.19 mW
============================  ==========================  ==========================

Not passing
~~~~~~~~~~~

Flat timing misses hold by 1.4 ps at FF on three scan paths from a
partition's ``scan_out``, so the design is not signed off. That miss, the
idle margin (14.0% against the 13% aimed), the top's utilization (53.2%) and
the locked cell counts are in ``signoff/pending``. The release runs were not
made on this build, so release 1.0 stays the last release. DRC covers part of
the die's windows, LVS traces metal to pins and extracts no device, and the
SRAMs have typical timing only.
