mnd_top, first clock trees
==========================

The top's clock tree was built three times on the placement of
`top_place_6 <top_place_6.rst>`_, with the flow's own tree builder and the
settings of the partition (BUFx12 buffers, clock wires estimated on M5, SRAM
clock pins taken off the tree and joined again afterwards). None of the three
trees is usable, and the top was not routed. This record keeps what was
learnt.

The target
----------

The partition's slow view gives a clock tree path of 308 to 417 ps from its
clk pin to its registers (``min_clock_tree_path`` and ``max_clock_tree_path``).
The tree builder balances the partitions by that insertion delay, so the top's
own registers should arrive about 350 ps after the partitions' clk pins.

Run 1: the stock tree
---------------------

The builder places its buffers on the straight lines between the sinks, and
90 of its 884 clock cells stood over the partitions or in the cut rows of the
gaps, where the top has no rows. The legaliser moved them up to 350 um, most
of them along the gap to the east lane:

.. code-block:: text

    350.174 clkbuf_4_6__f_u_reg_core.read_clk  (67.5, 132.8) to (416.9, 132.0)
    337.541 delaybuf_22_clk                    (78.7, 144.5) to (416.0, 144.7)

     2483.9 source latency u_reg_core.plain_rdata_q[6]$_SDFF_PP0_/CLK ^
     -862.0 target latency u_ink0/clk ^
     1582.0 setup skew

Run 2: rows back for the tree
-----------------------------

``cts_prepare.tcl`` now restores the rows of the gaps before the tree is
built, with a tap every 20 um, so that clock and repair buffers stand where
they are placed. The rows are cut only while the logic is placed. The worst
move fell to 90 um (a long-wire buffer of the clock net repair, placed over
u_ink1), and the latency at the registers came near the target. One branch
did not: the gate of stitching bank 0 hangs behind a long-wire buffer that the
legaliser moved 56 um from over u_ink0 into the gap, so the bank's clock pin
arrives at 1,363 ps against about 700 ps at its registers. Hold repair then
stopped at that SRAM's inputs:

.. code-block:: text

     1363.0 source latency u_table.u_banks.g_bank[0].u_sram.u_ram/clk ^
     -684.5 target latency u_table.g_slot[2].word_q[5]$_DFFE_PP_/CLK ^
      685.5 setup skew
    [INFO RSZ-0046] Found 2258 endpoints with hold violations.
       1740 |  ...  | -391.883 | -29792.336 | u_table.u_banks.g_bank[0].u_sram.u_ram/wd_in[2]

Run 3: without the clock net repair
-----------------------------------

A trial without ``-repair_clock_nets`` (not a flow run) removed the long-wire
buffers, but the tree is then unbalanced by region:

==================  =============  ==================
sinks               registers      mean arrival (ps)
==================  =============  ==================
partition clk pins  4              440 to 467
u_broadcast_a/b     609            946
u_map_queue         1,155          933
u_reg_core          580            905
u_merge (east)      35             671
SRAM gates          5              558 to 799
==================  =============  ==================

The partitions' registers arrive at about 800 ps, the west lane's about
150 ps later, and the east lane's about 130 ps earlier.

Diagnosis and next step
-----------------------

The top's sinks lie in three places far apart: the west lane, the east lane
and the four clk pins in the gaps, with the partitions in between, where the
top has no rows and only M7. The builder's tree is geometric, so its branch
points fall over the partitions, and each buffer that the legaliser moves
unbalances its branch. The tree needs a designed trunk: buffers placed by
script along the west lane and the gap, one tap for each region (the west
lane north and south, the gap by each pair of clk pins, the east lane),
delay matched to the partitions' insertion delay, and the builder run below
each tap (``clock_tree_synthesis -clk_nets``). That is the next run.

Not run: timing repair on a usable tree, global and detailed routing of the
top, and everything after.
