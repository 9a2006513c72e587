mnd_ink with the band unit's control gates, eighth trial: pass path hold and idle power
=======================================================================================

The seventh trial (`idle_gates_7 <idle_gates_7.rst>`_) routed the gated
partition with no marker and passed sign-off's clock checks, but its slack
missed hold by 9.0 ps at FF on the pass path from ``pix_next[2]`` to
``fwd_next[2]``. This trial traces that path, measures the idle power that
the gated partition gives, and builds the partition again from its tree
step with hold margin on its inputs. It ran in the seventh trial's clone.

The pass path
-------------

The path is an input port, two buffers and the ``fwd_next`` register behind
the pass gate. Its budget counts from the register nearest the mean clock
arrival. Timed alone at FF, the routed database reads the same -9.0 ps as
sign-off, and the global route database, timed the same way, +22.2 ps:

.. code-block:: text

    at FF, ps                                  global route   routed
    reference register (early clock)               226.3       214.4
    input589/Y, place7731/Y, wire to D         20.9, 37.2,   16.1, 24.2,
                                                    20.1        10.2
    fwd_next[2]/CLK (late clock)                   275.0       264.2
    slack                                          +22.2        -9.0

Two causes add up to the 31 ps. The reference moved: at global route the
register nearest the mean was one of ``u_band/u_accumulate``'s, and on the
routed database it is ``fwd_rgb[11]``, 12 ps earlier at FF. And the global
route estimate read the path's two wires 28 ps slower than the routed
parasitics. The flow's hold repair, which works on that estimate with a
15 ps margin, therefore saw no miss. The fwd registers hang on the pass
gate's own tree and take the clock 50 ps after the reference at FF, so the
short input paths into them have the least room.

Slowing the path's cells on the routed database was tried in a session:
the six cells of the two missing paths went from L to R, which left
``fwd_next[2]`` at -1.5 ps. A swap alone is not enough here.

Fix tried
---------

``constraints/mnd_ink.sdc`` takes every input budget 20 ps earlier for hold
in mode ``flow`` only, as the top's SDC does for its data inputs
(`top_clock_3 <top_clock_3.rst>`_). The synthesised netlist was the same,
so the flow ran again from the tree step with four cores. The tree step's
hold repair inserted 9,195 buffers (the current partition's clean build
inserted 9,553) and ended at +12.1 ps of hold in the flow's terms. Global
route had no overflow (542,616 um); its repair added 654 hold buffers to
reach the 15 ps margin and left setup at -0.9 ps at SS.

.. image:: idle_gates_8.png
   :width: 480

Idle power with the gated partition
-----------------------------------

The power figures (``scripts/power_figures.py``) were run on the seventh
trial's routed partition, before this trial's rebuild, with the top of the
fifth attempt of `signoff_2 <signoff_2.rst>`_ in place of its own, whose
views it was not built on. The script gives no verdict for a top that is
not the final one, so these figures are estimates for the choice, not
sign-off figures:

.. code-block:: text

    figure    total*     cells     SRAM*  u_ink0*  u_ink1*  u_ink2*  u_ink3*     top*  (mW)
    full      118.62     90.80     27.83    26.28    26.38    24.70    25.90    15.36
    idle       10.19      7.48      2.71     1.82     1.82     1.82     1.82     2.92
    black      28.39     23.58      4.80     4.37     4.41     3.64     9.24     6.73
    idle / full, standard cells: 8.2% (at most 15%)
    black-only / full*: 23.9% (at most 40%)
    scorer-srams: PASS

Against the fifth attempt's 13.9% (12.63 of 90.85 mW), each partition's
idle power falls from 3.10 to 1.82 mW while full load stays within 0.1%.
The gated partition would therefore meet the 13% aimed for with about five
points to spare, once it passes sign-off.

Detailed route and sign-off timing
----------------------------------

The rebuilt partition then went through detailed route, the final stage and
its views. The detailed route ended with no marker after six iterations
(24,821, 4,939, 4,199, 201, 2, 0). The final stage swapped 47 cells to SLVT
and read +6.0 ps of setup and -2.6 ps of hold in the flow's terms, which
take the input budgets 20 ps earlier than sign-off. Sign-off ran ``slack``
and ``clocks`` only (``signoff run signoff/mnd_ink.toml --only slack,clocks``):

.. code-block:: text

    PASS  slack        36 of 36 items passed, 225 s
    PASS  clocks       10 of 10 items passed, 429 s
    figures: period_ns=1 setup_slack_ns=0.01056 hold_slack_ns=0.004654

The gated partition therefore meets sign-off's timing and clock checks, with
+10.6 ps of setup at SS and +4.7 ps of hold at FF, against +11.5 and +4.4 ps
for the current partition.

The power figures were run again on this rebuilt partition with the top of
the sixth attempt of `signoff_2 <signoff_2.rst>`_, again a top not built on
its views and so without a verdict:

.. code-block:: text

    figure    total*     cells     SRAM*  u_ink0*  u_ink1*  u_ink2*  u_ink3*     top*  (mW)
    full      119.50     91.67     27.83    26.46    26.56    24.87    26.08    15.54
    idle       10.31      7.60      2.71     1.82     1.82     1.82     1.82     3.03
    black      28.79     23.99      4.80     4.43     4.48     3.70     9.31     6.86
    idle / full, standard cells: 8.3% (at most 15%)
    black-only / full*: 24.1% (at most 40%)
    scorer-srams: PASS

The sixth attempt's own build reads 14.0% with the current partition, so
the gated partition takes about 5.7 points off idle.

Not run
-------

The rest of the partition's sign-off (mutants, bench, DRC, LVS and the
others), a top built on its views and a clean build were not run. The
trial's RTL and scripts are those of d16c628 with the SDC change above, and
the main line keeps the partition of ``signoff_2``.
