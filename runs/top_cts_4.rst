mnd_top, shared delay chains
============================

`top_cts_3 <top_cts_3.rst>`_ balanced the tree at SS but left 2,843 hold
endpoints and -102.1 ps of setup after repair. The reason shows in the hold
paths. Every group had a chain of 20 to 30 BUFx2 of its own, so two
registers in one tap shared only the trunk and the tap. With a latency of
about 1,030 ps, on-chip variation (5% early and late) then charged about
75 ps on every path between groups, and the input ports, whose budget counts
from one register's clock, got no credit for the common part of the tree.

.. code-block:: text

    clock tap lane_south  1030.5 ps
    922.0 ^ u_reg_core.done_rdata[30]$_SDFFE_PN0P_/CLK  (reference of the input delay)
   1161.2 ^ u_table.offer_pos_q[67]$_DFF_P_/CLK
    -90.0   slack (VIOLATED)   pix_line_end -> u_table.offer_pos_q[67], hold at SS

What changed
------------

The tree before any balance was measured at both corners (mean arrival of
each group, the partitions counted with their views' insertion delay):

==========================  ==============  ==============
sinks                       SS (ps)         FF (ps)
==========================  ==============  ==============
west partitions' registers  673             398
east partitions' registers  785             475
lane_south groups           337 to 470      191 to 280
lane_north groups           288 to 403      165 to 256
gap and east lane           403 to 444      240 to 278
==========================  ==============  ==============

The partitions set the target, and each group's chain made up most of the
difference on its own. ``cts_balance.tcl`` now puts the difference where the
registers share it:

- The pin taps drive the partitions' clk pins directly, without a tree of
  their own, which takes 40 ps off the partitions' clock.
- Within a tap, each group is brought to the tap's latest group with a chain
  in front of its gate or plain tree (typically 2 to 8 buffers).
- Then each tap is brought to the latest tap with one chain in front of the
  tap, which all its registers share.
- Each chain's length is chosen for both corners at once, from the measured
  delay of one buffer (17.5 ps at SS, 9.7 ps at FF).
- Hold repair runs after setup repair and may use the kit's HB2xp67 hold
  buffers, which the platform keeps from the other steps.

Results
-------

.. code-block:: text

    clock balance: partition insertion 363.0 ps slow, 218.0 ps fast, 219 delay buffers within taps, 93 between taps
    clock tap clock_tap_lane_south     756.4 ps slow   428.7 ps fast, 3306 sinks
    clock tap clock_tap_lane_north     756.0 ps slow   424.6 ps fast, 487 sinks
    clock tap clock_tap_gap_west       750.5 ps slow   432.8 ps fast, 152 sinks
    clock tap clock_tap_west_pins      755.2 ps slow   441.5 ps fast, 2 sinks
    clock tap clock_tap_east_pins      742.4 ps slow   448.1 ps fast, 2 sinks
    worst slack max -144.9
    worst slack min -88.7
    [INFO RSZ-0094] Found 95 endpoints with setup violations.
    [INFO RSZ-0046] Found 1830 endpoints with hold violations.
    worst slack max -0.5
    worst slack min 3.8

==============================  ==============  ==============
                                top_cts_3       top_cts_4
==============================  ==============  ==============
delay buffers                   1,091           312
tap means at SS (ps)            1,023 to 1,040  742 to 756
tap means at FF (ps)            n/a             425 to 448
setup endpoints before repair   191             95
hold endpoints before repair    2,843           1,830
worst setup after repair, SS    -102.1 ps       -0.5 ps
worst hold after repair         -90.0 ps        +3.8 ps
hold buffers                    8,604           2,307 (1)
largest legalisation move       60.1 um         20.8 um
==============================  ==============  ==============

(1) HB2xp67 cells named ``hold*`` in the database. The repair's own line
says 1,393.

The flow's figures are at both corners with placement parasitics and a hold
margin of 10 ps. The chains are of one cell, whose delay scales by 0.55 from
SS to FF, while the partitions' tree scales by 0.60, so the lanes' registers
arrive 15 to 20 ps ahead of the partitions' at FF. Hold repair covers that at
the partitions' inputs.

Most of the remaining hold repair is at the input ports (about 400 ``pix_*``
inputs at -54 to -89 ps before repair), where the budget counts from one
register's clock and the tree's common part earns no credit. That is the
cost of a 750 ps latency, which the partitions' own insertion delay sets.

Not run here: the routed timing and everything after, which are in the next
record.
