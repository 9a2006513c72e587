Scorer SRAM check and the full-load figure
==========================================

The specification asks that the scorer SRAMs be enabled only on band-closing
lines. ``make power-figures`` now runs the ``full_load`` and ``black_only``
benches a second time on the final netlists, whole, with the clock, select
and line markers written to a small dump
(``build/checks/power/full_scorer.vcd`` and ``black_scorer.vcd``), and
``scripts/scorer_srams.py`` reads them. Both the script and the power figures
were run on the databases of ``signoff_1``, from a copy of that run's checkout,
with 3 cores.

Good run
--------

::

    full_scorer.vcd: 4 lines, 1 band-closing, 258,482 cycles; scorer SRAM clock edges 279 to 279 in reset
      and sweep, 512 to 512 on band-closing lines, the last 13 cycles after a line's last beat; accesses elsewhere 0
    black_scorer.vcd: 7 lines, 2 band-closing, 269,652 cycles; scorer SRAM clock edges 279 to 279 in reset
      and sweep, 1024 to 1024 on band-closing lines, the last 13 cycles after a line's last beat; accesses elsewhere 0
    scorer-srams: PASS
    power-figures: PASS

The power figures came out as in ``signoff_1`` (118.46 mW at full load, idle
cells 14.9%, black only 27.1%), and ``make ir-maps`` on them printed
``full load 185.65 mW, 232.06 mW for the maps`` with 1.154% (VDD) and 0.746%
(VSS) through both levels, as before.

Bad inputs
----------

Each bad input was made from the good dumps and given to
``make scorer-srams SCORER_DUMPS=...``. First, one clock pulse and one cycle
of select on the ``g_bank[1]`` statistic SRAM of ``u_ink2`` at 227,600 ns, in
line 1 of ``full_load``::

    u_ink2/u_band/g_bank[1].u_bank/u_statistic_port/u_sram/u_ram clocked at 227600.000 ns (cycle 227601, line 1, not band-closing)
    u_ink2/u_band/g_bank[1].u_bank/u_statistic_port/u_sram/u_ram selected at 227601.000 ns (cycle 227602, line 1, not band-closing)
    scorer-srams: FAIL 1 of 2 runs access a scorer SRAM outside band-closing lines

Then ``black_scorer.vcd`` without the clock of the ``g_bank[1]`` statistic
SRAM of ``u_ink3``, and a dump that does not exist::

    scorer-srams: FAIL black_scorer.vcd: 1 signals missing, such as mnd_top/u_ink3/u_band/g_bank[1].u_bank/u_statistic_port/u_sram/u_ram/clk
    scorer-srams: FAIL build/checks/power/missing.vcd does not exist

Last, ``ir-maps`` was given the idle run's power table in place of the
full-load one::

    ir-maps: FAIL 0 of the 16 partition SRAMs clocked in the window of build/checks/power/idle/instances.tsv, so it is not a band-closing line

That input first passed, because ``ir-maps`` read the band-closing test from
the full-load figure whatever table it was given. It now reads the figure of
the table given, and fails as shown.

Notes
-----

The harness first wrote the dump's times from ``$realtime * 1000.0``, which
Verilator 5.046 evaluates from whole nanoseconds, so every falling edge at
the half nanosecond was written 0.5 ns late. The verdict does not depend on it,
since every signal that the check samples changes on the rising edge, but the
harness now reads ``$realtime`` into a variable first. The dumps above are from
the harness before that change.

Sign-off's own power check was not run again. The comparison with its figures
(46.46 mW for ``mnd_ink``, 204.9 mW for ``mnd_top``) was made from its
``report.json`` and ``power/instances.tsv`` of ``signoff_1``, and the
specification's Power section gives the breakdown.
