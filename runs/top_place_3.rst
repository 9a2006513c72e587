mnd_top, placement on the partition's clock-tree views
======================================================

`top_place_2 <top_place_2.rst>`_ placed the top on an abstract of the
partition written from its placement, without a clock tree. The partition's
own registers were then clocked 383.6 ps early in the top's timing, which made
the scan inputs into the partitions fail and the hold figure at their scan
outputs meaningless. This run places the top on views of the partition taken
from its clock-tree database, with the top RTL of commit 6faf297 (register
read select in two stages, table read-ahead control computed ahead).

Partition views
---------------

``make top-ink-views`` writes the views from a copy of the partition's
``4_cts.odb`` in ``build/mnd_top/ink_cts/``. Each corner is written in an
OpenROAD session of its own, from ``constraints/mnd_ink.sdc`` without its
``set_driving_cell`` lines. The tree is not routed yet, so its wires are
estimated as in the partition's clock-tree step, with clock wires on M5. The
views are selected on the make command line::

    make top-synth top-place top-check \
        MND_INK_LEF=$PWD/build/mnd_top/ink_cts/mnd_ink.lef \
        MND_INK_SLOW_LIB=$PWD/build/mnd_top/ink_cts/mnd_ink_slow.lib \
        MND_INK_FAST_LIB=$PWD/build/mnd_top/ink_cts/mnd_ink_fast.lib TOP_CORES=4

The clock tree paths in the views are these:

======  =================  =================
corner  min tree (ps)      max tree (ps)
======  =================  =================
SS      315.8 to 335.2     424.1 to 455.2
FF      183.9 to 186.9     259.4 to 269.7
======  =================  =================

A view from a clock-tree database reads about 40 ps more latency than the
routed block's, so hold at the partition's ports is judged again on the
routed views. The LEF is 187.11 by 132.30 um. Its ``cfg_coef`` and
``cfg_offset`` pins sit 11 to 20 um from the west end of the south edge, and
``cfg_k`` and ``cfg_h`` 154 to 160 um from it, where the placed abstract had
them all at the west end.

Synthesis and floorplan
-----------------------

Synthesis of the current RTL gave 21,283 cells and 2,692.1 um2 (4,037 flops,
30 clock gates, 12.8% SLVT), against 21,159 cells and 2,678 um2 before. The
floorplan rules are those of `top_place_2 <top_place_2.rst>`_: a 13.93 um west
lane, an 8.64 um gap between the rows, a die of 411.97 by 274.32 um and 43.2%
utilization.

Timing
------

The worst setup path at SS is now an input path into the table, 1.9 ps
short, and only two endpoints fail:

.. code-block:: text

    Startpoint: pix_valid (input port clocked by clk)
    Endpoint: u_table.head_word_q[8]$_SDFF_PN0_
     8    6.7  108.2  103.4  833.8 ^ _33636_/Y (AND3x1_ASAP7_75t_R)
    12   14.3   66.7   56.6  890.4 ^ place3063/Y (BUFx3_ASAP7_75t_L)
                                -1.9   slack (VIOLATED)

    placement clk setup: worst -1.9 ps, total -2.1 ps, 2 endpoints failing

The scan inputs into the partitions now see the partition's real clock tree
and pass with at least 268 ps:

.. code-block:: text

    u_ink0/scan_in[11] (mnd_ink)          848.2  580.1  268.1 (MET)

     970.0 ^ u_ink0/clk (mnd_ink)
    -315.8  654.2   macro clock tree delay
     228.3  882.5   library setup time

Hold at FF reads -42.6 ps at the top's ``scan_out`` ports, which each
partition's last chain drives through one buffer. With ideal clocks at the
top the view's clock tree is taken off the partition's clock-to-output arc,
so the output seems to change 50.8 ps before the edge. The figure is judged
once the top has a clock tree. The scan inputs of the partitions hold with
202 ps or more.

=====================================  ===============  ===============
                                       top_place_2      top_place_3
=====================================  ===============  ===============
partition view                         placed, no tree  clock tree
worst setup, clk (ps)                  -67.2            -1.9
total setup, clk (ps)                  -626             -2.1
worst scan input into a partition      -67.2            +268.1
worst hold, FF (ps)                    -330.1           -42.6
cell area (um2)                        2,697            2,699.8
trial global route overflow            24,177           24,631
worst setup with route parasitics      -293.1           -449.8
=====================================  ===============  ===============

As before, the figures leave out the flow-only path from ``scan_mode`` to
``reg_ack`` (-4,235.8 ps here), which sign-off holds constant.

Congestion
----------

The trial global route still overflows, by 24,631, in the same place as
before: over the west end of the gap between the rows, where the routes spill
onto the partitions. With global-route parasitics the detours take the worst
clk path to -449.8 ps (111 endpoints). The cause and the change of floorplan
that followed are in `top_place_4 <top_place_4.rst>`_.

.. image:: top_place_3.png
   :width: 100%

Not checked here: hold with a clock tree at the top, IR drop and scan at the
top (its flops are not yet scan flops).
