mnd_top, clock gates split by region
====================================

`top_cts_2 <top_cts_2.rst>`_ left one register gate cloned by the tree
builder with its clock pin open, so 81 registers had no clock in sign-off's
early run. ``clock_trunk.tcl`` now splits each clock gate before the tree is
built: a copy for each region that holds some of its registers, placed beside
them, while the gate keeps its largest group. The builder then finds no gate
to clone. Everything else is as in top_cts_2.

.. code-block:: text

    cts: 13 clock gate copies
    cts: trunk of 4 buffers, 7 taps, 38 gated nets
    clock balance: partition insertion 362.7 ps, 947 delay buffers within taps, 144 between taps
    worst slack max -102.1
    tns max -2558.6
    worst slack min -90.0

Sign-off's early run on this database (``signoff run --early`` on
``4_cts.odb``) now passes lock, placement, constrained, exceptions and sdc, so
every register has a clock and every endpoint is constrained.

==============================  ==============  ==============
                                top_cts_2       top_cts_3
==============================  ==============  ==============
clock gates                     30 (+1 clone)   43
delay buffers                   699             1,091
tap means at SS (ps)            1,023 to 1,040  1,023 to 1,040
worst setup after repair, SS    -19.0 ps        -102.1 ps
total setup after repair        -218.5 ps       -2,558.6 ps
worst hold after repair, FF     -41.7 ps        -90.0 ps
hold buffers                    8,032           8,604
early run, constrained          fails           passes
==============================  ==============  ==============

The split is needed, but timing got worse. The copies add groups, and each is
brought to its tap's latest group with BUFx2 chains, which drift further at
FF. The largest legalisation move was 60 um. The causes named in top_cts_2
stand: the balance is of group means at SS only, and the target is set by the
deepest gated trees. The global route was not run on this database.

Not run: global and detailed routing of the top, and everything after.
