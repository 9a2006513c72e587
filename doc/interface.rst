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
``pix_ready`` is high except:

* while the core is in reset, during the clearing sweep after it and while the
  table holding registers are loaded (about 260 cycles after ``rst_n`` rises);
* for one cycle for each table access of the register port (a ``TABLE_HI``
  write or a table read), and for six more cycles to reload the holding
  registers after a ``TABLE_HI`` write while no line is open, seven in all;
* for four cycles after the last beat of a line shorter than 1,024 beats,
  five if the table cycle of a ``TABLE_HI`` write fell between the line's
  first and last beats, and four or five if it fell while one of the last
  six beats of a 1,024-beat line just before it was on offer;
* for four cycles after the last beat of a 1,024-beat line, unless both ends
  of the line advance slowly enough for the next line to follow at once and
  no ``TABLE_HI`` write came since the read-ahead took the line's first words
  (the rule is under Band accumulator in :doc:`specification`);
* while the map update queue holds 16 or more entries, which lines of at least
  8 beats never cause (see Merge and map update in :doc:`specification`).

At full load (1,024-beat lines back to back at two columns a nozzle),
``pix_ready`` stays high and a line takes 1,024 cycles.

The testbench checks in every run that no beat is accepted in reset or during
the sweep, and the ``full_load`` run checks that its lines follow each other
at once (its ``line_cycles`` figure). After a ``TABLE_HI`` write of its own
value in mid-line, the same run checks that the line takes at most its table
cycle and the four-cycle pause longer and that the lines after it follow at
once. The ``window`` run ends with four pairs of 1,024-beat lines, each pair
after table writes. The second line of a pair must start exactly four cycles
later than back to back where the first line's first or last eight beats
advance 17 nozzles, and back to back where neither advances more than 16. In
the pair with the 17-nozzle tail, the seventeenth nozzle is reached only at
the first column of beat 1,023. The other cycles in which ``pix_ready`` is
low are not counted by any run. The ``stalls``, ``short_lines``, ``window``
and ``regs`` runs keep offering beats through them and check every status
that results.

Status stream
~~~~~~~~~~~~~

The status stream has no ready. A status cycle leaves ``sts_*`` exactly 14
cycles after the cycle in which the beat that completes its nozzles was
accepted. Within a closing line the nozzles arrive in increasing order, each
exactly once. Every run checks each status cycle against the reference model,
its latency and the zero outputs between status cycles.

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
``reg_req``, whatever the stream is doing; about 8 is usual. ``reg_ack`` falls
at most 16 ``reg_clk`` cycles after ``reg_req`` falls.

Register map
------------

Addresses are word addresses. ``i`` is the ink (0 cyan, 1 magenta, 2 yellow,
3 black), ``w`` the table word (0 to 1,023) and ``m`` the map word (0 to
255). Bits outside a register's range read 0 and ignore writes. An address
that is not listed reads 0 and ignores writes, and it is still acknowledged.
A write to a read-only register is acknowledged and has no effect.

==============  ================  ======  ======  ==========  ============================================  ============================================
address         name              bits    access  reset       fields                                        side effect
==============  ================  ======  ======  ==========  ============================================  ============================================
0x0000          ``ID``            31:0    RO      0x4D4E4401  design and revision                           none
0x0001          ``STATUS``        1:0     RO      0x00000000  0 ``reload``: no beat is ready in the table   none
                                                              holding registers, 1 ``line``: a line is
                                                              open at the ingress
0x0002          ``COLUMNS``       27:16,  RW      0x0FFF0000  11:0 first weighted column, 27:16 last        taken by the ingress on each line's first
                                  11:0                        weighted column                               beat
0x0100          ``COEF[0]``       23:0    RW      0x000000C0  7:0 ``cr``, 15:8 ``cg``, 23:16 ``cb``, each   written to the shadow set and taken by the
                                                              signed                                        partition on the next line's first beat
0x0110          ``COEF[1]``       23:0    RW      0x0000C000  as ``COEF[0]``                                as ``COEF[0]``
0x0120          ``COEF[2]``       23:0    RW      0x00C00000  as ``COEF[0]``                                as ``COEF[0]``
0x0130          ``COEF[3]``       23:0    RW      0x00EBEBEB  as ``COEF[0]``                                as ``COEF[0]``
0x0101 + 16i    ``OFFSET[i]``     19:0    RW      0x0000FF00  19:0 ``off``, signed                          as ``COEF[0]``
0x0102 + 16i    ``K[i]``          7:0     RW      0x00000010  7:0 ``k``                                     as ``COEF[0]``
0x0103 + 16i    ``H[i]``          23:0    RW      0x00010000  23:0 ``h``                                    as ``COEF[0]``
0x1000 + 2w     ``TABLE_LO[w]``   31:0    RW      not reset   15:0 column ``4w``, 31:16 column ``4w+1``     a write loads the staging register only, a
                                                                                                            read reads word ``w`` of the SRAM
0x1001 + 2w     ``TABLE_HI[w]``   31:0    RW      not reset   15:0 column ``4w+2``, 31:16 column ``4w+3``   a write stores the staging register and the
                                                                                                            data as word ``w``, a read reads word ``w``,
                                                                                                            and either takes one table cycle
0x2000 + m      ``MAP[m]``        31:0    RO      0x00000000  nozzle ``8m+j``, ink ``i`` at bit ``4j+i``    a read takes the map SRAM ahead of the map
                                                                                                            updater
==============  ================  ======  ======  ==========  ============================================  ============================================

The reset coefficients are ``cr`` = -64 for cyan, ``cg`` = -64 for magenta,
``cb`` = -64 for yellow and -21 in all three channels for black, all others 0.
Each gives a density of about 255 less a quarter of the absorbed channel.
``ID`` holds 0x4D4E44 (``MND`` in ASCII) over the revision 0x01. Every
register but the table is set to its reset value by ``rst_n``, and ``MAP`` is
cleared by the sweep after it. ``reg_rst_n`` resets no register.

``STATUS.reload`` is high while the read-ahead has no beat ready to offer:
during the reload after a core reset, for six cycles after the table cycle of
a ``TABLE_HI`` write while no line is open, and for four cycles after the last
beat of a line shorter than 1,024 beats (five where ``pix_ready`` is low for
five, see `Pixel stream`_). A host never reads it during the clearing sweep
itself, because accesses wait for the sweep to end.

Table access
~~~~~~~~~~~~

The macros have no write mask, so a write of ``TABLE_LO`` goes to a staging
register and a write of ``TABLE_HI`` writes the whole word: the staging
register as columns ``4w`` and ``4w+1`` and the written data as ``4w+2`` and
``4w+3``. The staging register keeps the last ``TABLE_LO`` written, whatever
its address, and it cannot be read. A read of either half reads the word from
the SRAM, so a ``TABLE_LO`` write shows in a read only once a ``TABLE_HI``
write has stored it. A ``TABLE_HI`` write and a read of either half each take
one table cycle, granted one core cycle ahead, and ``pix_ready`` is low in
that cycle. A ``TABLE_LO`` write does not touch the SRAM and costs the stream
nothing.

The table is not cleared by either reset. After power-up it holds unknown
data, so every word that the lines reach must be written before they are
offered.

Where requests meet
-------------------

The register port carries one transfer at a time, so two register accesses
never meet. The table below gives the outcome wherever an access meets the
stream, the updater or a reset. The last column names the testbench runs
(``+test=`` of the top bench) that exercise the rule. Every run also checks
the port's own rules throughout: ``reg_ack`` within 16 ``reg_clk`` cycles of
a request outside reset and the sweep, ``reg_rdata`` held while ``reg_ack`` is
high and 0 after a write, and ``reg_ack`` and ``pix_ready`` low while a reset
behind them is asserted.

==============================  ================================================================  ==============================
resource and requests           outcome                                                           runs
==============================  ================================================================  ==============================
table word, write while no      The holding registers are reloaded from word 0 before             random, stalls, regs
line is open                    ``pix_ready`` rises again, so the next line uses the new table
                                from its first beat.

table word, write during a      Words already read ahead keep their old value for the beat that   random (the outcome for the
line                            uses them, and a word that the read-ahead has not reached yet     open lines is not observed)
                                takes the new value. Which beats of the open line see the new
                                word depends on the port's timing, so the order is free for that
                                line. The read-ahead holds the words of up to six beats beyond
                                the beat on offer in the write's table cycle (between its
                                request and acknowledge), and after a 1,024-beat line it runs on
                                into the next line's first words, so the first six beats of the
                                next line can also see the old words. Every later line uses the
                                new table.

table SRAM, register access     The register access takes the SRAM cycle and the read-ahead       regs (table reads in mid-
against the read-ahead          waits one cycle. ``pix_ready`` is low in that cycle, and the      line); the cycle of
                                held words are never disturbed.                                   ``pix_ready`` is not counted
                                                                                                  by any run

``TABLE_LO`` staging register,  The last ``TABLE_LO`` write wins, whatever its word, and the      idle
writes to different words       next ``TABLE_HI`` write stores it.

map word, register read         The read takes the map SRAM first. It returns the word as         regs (map reads during a
against a status update         stored, and an update still in the queue may land before or       closing line), every run (map
                                after it, so the order is free. The map holds every status 64     compared after the stream
                                cycles after a closing line's last status has left ``sts_*``.     drains)

parameters of ink i, write      The write goes to the shadow set and is acknowledged at once. A   regs (writes in mid-line reach
against a line                  line uses the shadow set as it stood when its first beat entered  the next line), every run
                                the partition, three or four cycles after the beat was accepted.  (writes between lines); the
                                A line sees every write acknowledged before its first beat was    free case is not exercised
                                offered, and no write whose request rose eight or more cycles
                                after that beat was accepted. Whether it sees any other write is
                                free, and the writes that it sees are a prefix of those made.

``COLUMNS``, write against a    Taken by the ingress on the first beat of each line, with the     regs (a write in mid-line
line                            same rule as a parameter.                                         reaches the next line), random
                                                                                                  (writes between lines); the
                                                                                                  free case is not exercised

any register, access against    ``reg_ack`` falls as soon as ``rst_n`` falls and stays low        reset_core (a reset in every
``rst_n``                       through the reset and the clearing sweep. A request that was not  third cycle of a transfer, and
                                acknowledged before ``rst_n`` fell is performed once the sweep    a request held past its
                                ends if the host still holds it. One that was acknowledged is     acknowledge through the reset
                                not performed again, and ``reg_ack`` stays low until the next     and dropped in each cycle
                                request. A request counts as acknowledged once ``reg_ack`` was    around the sweep's end),
                                high at a ``reg_clk`` edge. A write that was performed before     reset_both
                                the reset keeps its effect only in the table and the
                                ``TABLE_LO`` staging register, since every other register is
                                reset. A read performed again after the reset returns the value
                                after the reset.

any register, access against    ``reg_ack`` falls as soon as ``reg_rst_n`` falls and the          reset_reg (a reset in every
``reg_rst_n``                   ``reg_clk`` side returns to idle. The host drops ``reg_req``      second cycle of a transfer),
                                with the reset and may start the transfer again after it. An      reset_both
                                access whose request had reached the core may or may not be
                                performed, and the stream runs on.

stream, against ``rst_n``       ``pix_ready`` falls as soon as ``rst_n`` falls. Beats, status     reset_core, reset_both (resets
                                cycles and map updates in flight are lost (a status cycle         in mid-line)
                                already on ``sts_*`` when ``rst_n`` falls ends as usual), and
                                the first status after the reset belongs to a line offered after
                                it.
==============================  ================================================================  ==============================

Resets
------

Each reset may be asserted at any time, alone or with the other. The host is
reset with the port: ``reg_req`` is low while ``reg_rst_n`` is low.

==============  ======================  ===================================================
reset           minimum length          clears
==============  ======================  ===================================================
``rst_n``       16 ``clk`` cycles       the stream, the partitions, every register but the
                                        table, the core side of the handshake, then the map
                                        (clearing sweep)
``reg_rst_n``   4 ``reg_clk`` cycles    the ``reg_clk`` side of the handshake
==============  ======================  ===================================================

Sixteen ``clk`` cycles cover the two synchroniser flops, the partitions' reset
register, the clock-gate enable flops and one cycle of every stage. Four
``reg_clk`` cycles cover the port's synchroniser and let the core see the
request fall. ``pix_ready`` falls as soon as ``rst_n`` falls, and ``reg_ack``
as soon as either reset falls, so no beat and no transfer is taken while the
logic behind the port is in reset.

After ``rst_n`` rises the core clears the band-sum, statistic and map SRAMs
(256 cycles) and reloads the table holding registers. ``pix_ready`` rises
after both, about 260 cycles after ``rst_n``. A transfer may start at any
time, and one that starts in the first ``reg_clk`` cycle after ``rst_n`` rises
is performed when the sweep ends. After ``reg_rst_n`` rises a transfer may
start in the first ``reg_clk`` cycle, and it is acknowledged as usual. A
register reset alone leaves the stream running.

==============================================================  ===========================================
rule                                                            runs
==============================================================  ===========================================
each reset at its minimum length, alone, in mid-line            reset_core, reset_reg
both resets together at their minimum lengths                   reset_both
a reset in each cycle of a transfer, from a random phase        reset_core, reset_reg, reset_both
an access in the first cycle after ``rst_n`` rises              reset_core, reset_both
an access in the first cycle after ``reg_rst_n`` rises          reset_reg
no beat accepted during the sweep, ``reg_ack`` low during it    every run (checked by the bench throughout)
==============================================================  ===========================================
