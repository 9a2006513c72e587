mnd_top, clock trunk and balance
================================

`top_cts_1 <top_cts_1.rst>`_ showed that the flow's geometric tree cannot
serve the top, whose sinks lie in the west lane, the gaps and the east lane
with the partitions between them. This run builds the designed trunk that it
proposed, on the placement of `top_place_7 <top_place_7.rst>`_, with the
partition's views from its clock-tree database.

What the flow does now
----------------------

- ``cts_prepare.tcl`` restores the gaps' rows with their taps, takes the SRAM
  clock pins off the tree, and sources ``clock_trunk.tcl``. That script puts
  a root in the west lane at the height of the gap and three buffers along
  the gap, and gives each region its own tap: the lane north and south of the
  gap, the gap west and east of the column gap, the east lane, and the west
  and east pairs of partition ``clk`` pins. The tree builder then grows trees
  below the taps and the clock gates only (``-clk_nets``).
- ``cts_balance.tcl``, in the repair after the tree, adds delay buffers in two
  passes. First every clock gate, every tap's tree of plain registers, every
  SRAM gate (40 ps early) and every partition pin (counted with the view's
  mean insertion delay of 362.7 ps) is brought to the latest group of its
  tap, then every tap to the latest tap. The SDC is read again afterwards, so
  that the port budgets count from the new mean arrival.

Results
-------

.. code-block:: text

    clock tap lane_south   491 sinks at (23.4, 86.1)
    clock tap west_pins      2 sinks at (132.0, 138.8)
    clock balance: partition insertion 362.7 ps, 533 delay buffers within taps, 166 between taps
    clock tap lane_south  1026.5 ps
    clock tap east_lane   1039.6 ps
    clock tap west_pins   1025.1 ps
    worst slack max -19.0
    tns max -218.5
    worst slack min -41.7

=================================  ==============  ==============
                                   top_cts_1 (2)   top_cts_2
=================================  ==============  ==============
largest legalisation move          90 um           56 um
tap means at SS (ps)               n/a             1,023 to 1,040
worst setup after repair, SS       n/a             -19.0 ps
hold endpoints before repair       2,258           2,763
worst hold after repair, FF        -391.9 ps (1)   -41.7 ps
hold buffers                       n/a             8,032
=================================  ==============  ==============

(1) where the repair was stopped.

The taps agree within 17 ps at SS, but the tree is long (about 1,030 ps)
because the latest groups set the target, and the balance is of group means
at SS only. At FF the groups drift apart: before repair the worst hold was
-119.8 ps, on an ingress register whose clock arrived 85 ps after the
register that ``at_mean_arrival`` took as the reference for the port's input
delay. Hold repair then added 8,032 BUFx2 buffers, most of them in the west
lane, and the flow's global route of this database met about 1,900 of
overflow in the lane where it meets the gap and was stopped there.

Sign-off's early run on this database (``signoff run --early`` on
``4_cts.odb``) passes lock, placement (the taps of the restored rows
included), exceptions and sdc, but fails ``constrained``: the register core's
read gate has a clone, ``clone_1_u_reg_core.u_read_gate.u_icg``, which drives
81 of the gate's registers and has nothing on its CLK pin, so those registers
have no clock and 176 endpoints are unconstrained. The clone is not in the
placed database and is already there when the tree builder reports the gate's
sinks (44 of the gate's 125), so it comes from the builder's own cloning of
clock gates with spread-out registers, not from timing repair: repair with
gate cloning switched off (``SKIP_GATE_CLONING``) left it in place. The clone's
CLK pin is left open when its gate hangs on one of the trunk's tap nets, and no
tree is grown below it.

.. code-block:: text

    fail clock/func: 81 register clock pins have no clock: u_reg_core.ink_rdata_q[0]$_DFF_P_/CLK, ...
    fail endpoints/func: 176 endpoints are unconstrained: clone_1_u_reg_core.u_read_gate.u_icg/ENA, ...

A trial with BUFx12 as the delay cell, in the hope that it scales between
corners like the tree's own buffers, was worse (-153.9 ps of hold before
repair) and was dropped.

Next step
---------

Balance each register, not each group's mean, and at both corners: the ports'
banks as groups of their own at the mean, the leaf nets of each gate cut
where the spread exceeds about 20 ps, and a target below the latest group by
making the deepest gated trees shallower (their gates placed among their
registers). The global route of the top follows once hold repair needs no
more than a few hundred buffers.

The clone above must go before the tree is judged again. Joining it to its
gate's clock and running the tree builder again on its net stopped the builder
with a crash, so `top_cts_3 <top_cts_3.rst>`_ splits the gates by region
before the tree instead.

Not run: global and detailed routing of the top, and everything after.
