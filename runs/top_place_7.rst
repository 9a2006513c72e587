mnd_top placed on the RTL with the read-ahead pause
===================================================

The read-ahead now holds the stream for four cycles after a full-length line
unless both its ends are quiet (``doc/specification.rst``, Band accumulator).
That added 27 flops to the top. The top was synthesised and placed again with
the flow of `top_place_6 <top_place_6.rst>`_ and nothing else changed.

==============================  ===========  ===========
                                top_place_6  top_place_7
==============================  ===========  ===========
flops                           4,037        4,064
cell area (um2)                 3,035.8      3,040.2
worst setup at placement        +5.7 ps      +5.7 ps
failing endpoints               0            0
worst setup, route RC           -84.7 ps     -120.0 ps
worst hold, FF, ideal           -45.0 ps     -45.6 ps
trial global route overflow 23  0
SLVT share                      7.4%         7.3%
==============================  ===========  ===========

.. code-block:: text

    placement clk setup: worst 5.7 ps, total 0.0 ps, 0 endpoints failing
    Total          2038668        525633           25.78%             0 /  0 /  0
    global route clk setup: worst -120.0 ps, total -8790.4 ps, 170 endpoints failing

The worst paths on route parasitics are again the register core's write
decode to the shadow parameters of u_ink1 (``addr_q[14]`` to
``g_param[1].g_ink[1].offset_q``), which the repair after the clock tree and
after global routing sees on the same wires. Over the west column the gap's
busiest line carries 250 nets on 502 usable tracks.

.. image:: top_place_7.png
   :width: 100%

Not checked here: the clock tree and everything after it.
