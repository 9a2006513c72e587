Flat timing, power figures and IR maps on the placed top
=========================================================

The three scripts (``make flat-timing``, ``make power-figures``,
``make ir-maps``) need the top's final netlist and SPEF, which do not exist
yet, and each of them stops on that. To see them work end to end, they were
run once on the routed ``mnd_ink`` (its ``6_final.v`` and SPEF, read into all
four places) and on a copy of the top's placed netlist from before its scan
insertion, with a SPEF estimated from placement. The scripts refuse such a SPEF
unless told that the top is estimated, and then they always fail. None of the
figures below is a measurement of the design; they show what the scripts
read and what is left to do.

Flat timing
-----------

With no clock tree at the top, the partitions' registers see the clock 2.5 to
3.1 ns after the pin, and the run fails with -2,534 ps of setup and -2,415 ps
of hold at SS in ``func``. The ingress bank sits up to 1,949 ps from the mean
arrival and the egress bank about 520 ps. In ``shift``, OpenSTA passes no edge
through a clock gate whose SE is held at 1, so the script moves the shift
constant from the ``scan_en`` port to the scan flops' SE pins in its own
session.

Power
-----

Activity comes from a zero-delay gate-level simulation in Verilator of both
levels' netlists over the windows that the bench prints (full load, idle,
black only), and power from sta at TT. Every one of 1,014,598 pins had
activity.

==========  ===========  ==========  ===========
workload    total (mW)   cells (mW)  SRAMs (mW)
==========  ===========  ==========  ===========
full load   125.9        98.1        27.8
idle        23.8         21.1        2.7
black only  40.4         35.6        4.8
==========  ===========  ==========  ===========

Idle standard-cell power came to 21.5% of full load against 15%, and black
only to 32.0% against 40%. The top's clock reached the partitions' first
buffers with a 3.0 ns slew, which inflates the idle figure. SRAM figures rest
on the macros' typical view and are estimates.

IR drop
-------

At 1.25 times these full-load powers, the partition's drop from its M6 pins
read 0.84% on VDD and 1.04% on VSS against 0.5%. The peaks sit at the
partition's two clock buffers that take the 3 ns edge. Away from them the
worst drop was 0.60% and 0.76%. The same script on sign-off's own power table
of the partition read 0.26% and 0.25%. The top's map was not drawn.

Each script was also seen to fail on a bad input: a missing final netlist, an
estimated SPEF, a bench run without the idle window, pins without activity,
and a power table from an unfinished run.
