mnd_ink, rebuilt from a clean checkout
======================================

The partition was built again in a fresh clone of the repository, outside
``/work/main`` and with an empty environment apart from the tool paths, by
``make ink-gds ink-views INK_CORES=4``, and then signed off by the first step
of ``make signoff`` (``make step-ink SIGNOFF_CORES=6``). The build took every
stage from synthesis, so it is also the first run of the tree step through
``grt_clock_drivers.tcl`` from scratch since `ink_route_2 <ink_route_2.rst>`_
reused the tree database.

The result is the same design. The final netlist, the abstract LEF and the
three Liberty views are identical, byte for byte, to those of ink_route_2,
and ``strmcmp`` finds the two GDS files equal (they differ only in their
time stamps). The tree step printed the same figures:

.. code-block:: text

    worst slack max -4.5
    tns max -7.1
    worst slack min 11.9

Sign-off gives the verdict of ink_route_2, and its ``record`` check finds all
22 main figures within 2% of ``runs/signoff.csv``:

.. code-block:: text

    OPEN  mutants      1 of 2 items passed, 1270 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... power_mw=46.456 period_ns=1 setup_slack_ns=0.011466 hold_slack_ns=0.004437 ...
    SIGNOFF OPEN mnd_ink (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

``lock`` has nothing to compare in a clone outside the project's own folder,
so it reads not applicable there. The run took 21 minutes at six jobs.

Not run here: the top's part of ``make signoff``.
