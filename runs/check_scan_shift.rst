mnd_ink, scan shift through the placed chains
=============================================

The flow swaps every DFFHQN for an SDFH after the floorplan and stitches the
chains after global placement, so the first netlist with chains is the placed
one. ``make scan-shift`` runs ``scripts/scan_shift.py`` on
``build/mnd_ink/results/asap7/mnd_ink/base/3_place.odb``. OpenROAD writes the
netlist without tap cells into ``build/checks/scan/``, Yosys writes a model of
every cell from the kit's typical Liberty (``read_liberty``), and the clock
gates come from our own ``tb/cells_icg.v``, because ``read_liberty`` leaves
out cells described by a statetable. Icarus then shifts the chains at the
10 ns shift period with ``scan_en`` and ``rst_n`` high and every other input
low. We chose Icarus over Verilator because it is four-state and shows an
unknown bit at ``scan_out`` as it is.

Each chain gets its own sequence of runs of 1 to 16 equal bits, which keeps
the logic behind the flops quiet and makes two swapped chains show as well.
The flops start unknown. The testbench stops once every chain has given 256
known bits, or after 1,756 cycles. A chain of ``n`` flops passes when, from
cycle ``n`` on, its output equals its input ``n`` cycles earlier, inverted
when ``n`` is odd, because each SDFH has only QN. It fails when no such ``n``
up to 1,500 exists, when the polarity is wrong, or when an unknown bit
follows the fill. The lengths must also add up to the netlist's scan flops.

Results
-------

=====  ==================  ==========  ======================
chain  flops, simulated    polarity    flops, stitch log
=====  ==================  ==========  ======================
0-10   562 each            true        562 each
11     561                 inverted    561
all    6,743                           6,743
=====  ==================  ==========  ======================

The netlist holds 6,743 scan flops, so every one of them is on a chain. The
run took 818 shift cycles and 30 s, of which the simulation was 22 s.

To see the check fail, we cut one chain. In a copy of the
netlist the SI pin of ``u_band/g_bank[0].u_bank/g_entry[7].sum[25]$_DFF_P_``
was left unconnected, and the script was run on that netlist
(``build/checks/scan_cut/mnd_ink_cut.v``). The floating pin loads an unknown
value at every edge, so chain 5 carries only unknown bits past that flop:

.. code-block:: text

      chain  flops  output
          4    562  true
          5      -  pattern never arrived (256 of the last 256 bits unknown)
          6    562  true
      total   6181  of 6,743 scan flops
    scan-shift: FAIL chain 5 is broken or longer than 1500 flops

That run went to the full 1,756 cycles and took 54 s. A missing database and
a file that is not a database also failed, the second with OpenROAD's own
error in ``write_netlist.log``.

Not checked
-----------

The top's chains are run in `check_scan_top <check_scan_top.rst>`_. The
simulation has no delays, so it shows connection and order only. Shift timing
and hold belong to the shift mode of sign-off, and capture is not simulated.

Final database
--------------

On the routed partition (``6_final.odb`` of `ink_route_1 <ink_route_1.rst>`_)
the SRAM clock gates are ICGx4, so the gate models now cover ICGx1 to ICGx5 in
all three flavours. ``make scan-shift SCAN_DESIGN=.../6_final.odb`` then
shifts through 12 chains of 564 to 565 flops, 6,775 in all, and passes in
41 s.
