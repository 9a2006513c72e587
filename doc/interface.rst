Palisade-MND interface
======================

This is what an integrator and a testbench see of ``mnd_top``: its ports, its
register map, and the outcome wherever a register access and the stream meet
on one resource. The arithmetic behind the status is in :doc:`specification`.

Top ports
---------

All stream and status ports are on ``clk``, the register port on ``reg_clk``.

=====================  ====  =====  ==========================================================
port                   dir   width  meaning
=====================  ====  =====  ==========================================================
``clk``                in    1      core clock, 1.0 GHz
``rst_n``              in    1      core reset, active low, asserted asynchronously
``pix_valid``          in    1      a beat of four columns is offered
``pix_ready``          out   1      the beat is accepted in a cycle where both are high
``pix_rgb``            in    120    column ``p``, channel ``c`` (R, G, B) at bits ``30p+10c``
``pix_ref``            in    128    reference density, ink ``i``, column ``p`` at bits ``32i+8p``
``pix_cov``            in    64     print coverage, ink ``i``, column ``p`` at bits ``16i+4p``
``pix_line_start``     in    1      first beat of a line
``pix_line_end``       in    1      last beat of a line
``pix_band_close``     in    1      on the first beat: this line closes the band
``sts_valid``          out   1      a status cycle
``sts_nozzle``         out   11     first nozzle of the cycle
``sts_count``          out   3      nozzles in the cycle, 1 to 5
``sts_alarm``          out   20     slot ``s`` (nozzle ``sts_nozzle+s``), ink ``i`` at bit ``4s+i``
``reg_clk``            in    1      register port clock, 100 MHz, asynchronous to ``clk``
``reg_rst_n``          in    1      register port reset, active low, asserted asynchronously
``reg_req``            in    1      four-phase request
``reg_write``          in    1      1 for a write
``reg_addr``           in    16     word address
``reg_wdata``          in    32     write data
``reg_ack``            out   1      four-phase acknowledge
``reg_rdata``          out   32     read data, valid and held while ``reg_ack`` is high
``scan_en``            in    1      scan shift enable
``scan_mode``          in    1      test mode: the core reset comes from ``rst_n`` directly
``scan_in``            in    25     chains 0 to 23 on ``clk``, chain 24 on ``reg_clk``
``scan_out``           out   25     chain outputs
=====================  ====  =====  ==========================================================

``sts_alarm`` bits above the count are 0, and ``sts_nozzle``, ``sts_count`` and
``sts_alarm`` are 0 when ``sts_valid`` is low.

Pixel stream
~~~~~~~~~~~~

A beat is accepted at the rising edge of ``clk`` that ends a cycle in which
``pix_valid`` and ``pix_ready`` are both high. The data and markers must be
stable while ``pix_valid`` is high and the beat is not yet accepted.
``pix_ready`` is low:

* while the core is in reset, during the clearing sweep after it and while the
  table holding registers are loaded (about 260 cycles after ``rst_n`` rises);
* for one cycle for each register access to the stitching table, and for a few
  cycles to reload the holding registers after a table write while no line is
  open;
* for four cycles after the last beat of a line shorter than 1,024 beats, and
  five if a table write arrived during that line;
* for four cycles after the last beat of a 1,024-beat line, unless both ends
  of the line advance slowly enough for the next line to follow at once (the
  rule is under Band accumulator in :doc:`specification`);
* while the map update queue holds 16 or more entries (the entry leaving in
  the same cycle is not subtracted);
* with ``LANES`` = 2, in the cycle after each accepted beat.

At full load (1,024-beat lines back to back at two columns a nozzle),
``pix_ready`` stays high and a line takes 1,024 cycles.

Status stream
~~~~~~~~~~~~~

The status stream has no ready. A status cycle leaves ``sts_*`` exactly 14
cycles after the cycle in which the beat that completes its nozzles was
accepted. Within a closing line the nozzles arrive in increasing order, each
exactly once.

Register port
-------------

A transfer is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
keeps them stable until ``reg_ack`` rises. The block performs the access in the
core and raises ``reg_ack``; for a read ``reg_rdata`` is valid from that edge
and held while ``reg_ack`` is high. The host then drops ``reg_req``, the block
drops ``reg_ack``, and the host may start the next transfer once ``reg_ack``
is low. ``reg_rdata`` is 0 after a write. Once the core is out of reset and
its clearing sweep, ``reg_ack`` rises at most 16 ``reg_clk`` cycles after
``reg_req``, whatever the stream is doing; about 8 is usual.

Register map
------------

Addresses are word addresses. An address that is not listed reads 0 and
ignores writes; it is still acknowledged.

==============  =================  ====  ===============================================  ============
address         name               acc   fields                                           reset
==============  =================  ====  ===============================================  ============
0x0000          ``ID``             RO    ``0x4D4E4401``
0x0001          ``STATUS``         RO    bit 0 ``sweep``: clearing sweep or table reload
                                         running; bit 1 ``line``: a line is open at the
                                         ingress
0x0002          ``COLUMNS``        RW    11:0 first weighted column, 27:16 last           0x0FFF0000
                                         weighted column
0x0100 + 16i    ``COEF[i]``        RW    7:0 ``cr``, 15:8 ``cg``, 23:16 ``cb``, signed    see below
0x0101 + 16i    ``OFFSET[i]``      RW    19:0 ``off``, signed                             0x0FF00
0x0102 + 16i    ``K[i]``           RW    7:0 ``k``                                        0x10
0x0103 + 16i    ``H[i]``           RW    23:0 ``h``                                       0x010000
0x1000 + 2w     ``TABLE_LO[w]``    RW    15:0 column ``4w``, 31:16 column ``4w+1``        not reset
0x1001 + 2w     ``TABLE_HI[w]``    RW    15:0 column ``4w+2``, 31:16 column ``4w+3``      not reset
0x2000 + w      ``MAP[w]``         RO    nozzle ``8w+j``, ink ``i`` at bit ``4j+i``       0
==============  =================  ====  ===============================================  ============

``i`` is the ink (0 cyan, 1 magenta, 2 yellow, 3 black) and ``w`` runs from 0
to 1,023 for the table and 0 to 255 for the map. The reset coefficients are
``cr`` = -64 for cyan, ``cg`` = -64 for magenta, ``cb`` = -64 for yellow and
-21 in all three channels for black, all others 0; each gives a density of
about 255 minus a quarter of the absorbed channel. Unused bits read 0.

Table access
~~~~~~~~~~~~

The macros have no write mask, so a write of ``TABLE_LO`` goes to a staging
register and a write of ``TABLE_HI`` writes the whole word: the staging register
as columns ``4w`` and ``4w+1`` and the written data as ``4w+2`` and ``4w+3``.
The staging register keeps the last ``TABLE_LO`` written, whatever its address.
A read of either half reads the word from the SRAM. Each table access takes
one core cycle in which ``pix_ready`` is low.

Where requests meet
-------------------

=================================  ===========================================================
resource and requests              outcome
=================================  ===========================================================
table word, write while no line    The holding registers are reloaded before ``pix_ready``
is open                            rises, so the next line uses the new table from beat 0.
table word, write during a line    Words already held keep their value; a word that the line
                                   has not yet read takes the new value. Which beats of the
                                   open line see the new word depends on the register port's
                                   timing, so the order is free for that line.
table word, read during a line     The read costs one cycle of ``pix_ready`` and never
                                   disturbs the held words.
map word, register read against    Reads take priority over the map updater. The read returns
status update                      the word as stored; an update still in the queue may land
                                   before or after it, so the order is free. The map is
                                   complete 64 cycles after a closing line's last status.
parameter write against a line     The write goes to the shadow set and is acknowledged at
                                   once. A line uses the shadow set as it stood when its
                                   first beat entered the partition, three or four cycles
                                   after the beat was accepted. A write whose acknowledge
                                   rose before the line's first beat was offered applies to
                                   that line; one that is still open then applies to that
                                   line or the next, and one whose request rises eight or
                                   more cycles after the first beat was accepted applies to
                                   the next line.
``COLUMNS`` write against a line   Taken on the first beat of each line at the ingress, with
                                   the same rule as a parameter.
register access against ``rst_n``  ``reg_ack`` stays low while the core is in reset and during
                                   the clearing sweep. A pending request is performed once
                                   the sweep ends; a write performed before the reset keeps
                                   its effect only for the table (all other registers reset).
register access against            The ``reg_clk`` side returns to idle with ``reg_ack`` low. An
``reg_rst_n``                      access whose request had reached the core may or may not be
                                   performed; the stream runs on. A new access may start in
                                   the first ``reg_clk`` cycle after ``reg_rst_n`` rises.
=================================  ===========================================================

Resets
------

``rst_n`` must stay low for at least 16 ``clk`` cycles and ``reg_rst_n`` for at
least 4 ``reg_clk`` cycles; each may be asserted at any time, alone or with the
other. ``pix_ready`` falls as soon as ``rst_n`` falls, and ``reg_ack`` as soon
as either reset falls, so no beat and no transfer is taken while the logic
behind the port is in reset.

A core reset alone clears the stream, the partitions, the parameters, the
column range and the map, and leaves the register port's ``reg_clk`` side and
the stitching table alone. The ``TABLE_LO`` staging register is not reset
either, so a table write that the reset interrupts and that is performed again
afterwards writes the same word. A register reset alone leaves the stream
running.
