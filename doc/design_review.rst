Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had only the requirements and the plan, and again later from the
plan alone. Each row is a fault that the review showed with a concrete case,
except the T rows, which a testbench run found, and the D rows, which came
from the stuck-at test of release 2.1. The fix is in
:doc:`specification` and the cover names a testbench run (``+test=NAME``) or a
flow run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - cover
   * - O1
     - At two columns a nozzle the write-back of group 4 and the read of group
       8 land on accumulator SRAM 0 in the same cycle, every four cycles.
     - serious
     - Reads take priority; a write that meets a read waits in a write queue
       of four groups per macro, which reads search.
     - ``full_load``, ``random``
   * - O2
     - A group with no coverage on a band's first line keeps the previous
       band's sums and is scored twice.
     - serious
     - Clear on score: a closing line writes zero for every nozzle it scores,
       and a sweep clears every SRAM after each core reset.
     - ``edges``, ``reset_core``
   * - O3
     - A black-only job after a colour job gates the cyan partition, so the
       cyan alarm is lost from the map, or a blank closing line scores nothing.
     - serious
     - Coverage gates only the lane and scatter data registers. A closing line
       scores every nozzle it reaches, whatever the coverage.
     - ``edges``
   * - O4
     - Nozzle 2047's upper share wraps to nozzle 0.
     - serious
     - The scatter drops any share above nozzle 2047; positions are unsigned.
     - ``edges``, ``random``
   * - O5
     - With ``LANES`` below 4 the ``pix_ready`` rule was wrong.
     - minor
     - ``pix_ready`` is low for 4/``LANES`` - 1 cycles after each beat, and the
       lane stage rebuilds the beat. ``LANES`` is 4, see Sizing.
     - ``full_load`` (``line_cycles``)
   * - L1
     - Clock gates stay shut during reset, so window tags and the beat count
       survive a core reset in mid-line.
     - serious
     - Every enable flop resets to 1, so every gate is open in reset.
     - ``reset_core``, four-state run
   * - L2
     - The table word lives only on the SRAM output, which a register access,
       a stall or a reset replaces or makes unknown.
     - serious
     - Holding registers keep the words read ahead and are reloaded from word 0 after a
       reset.
     - ``stalls``, ``regs``, ``reset_core``
   * - L3
     - A table rewrite during lines makes positions fall, and columns beyond
       the row pile onto the edge nozzles.
     - serious
     - The ingress clamps each position to the previous one plus at most one
       nozzle, and weights only the programmed column range.
     - ``random``, ``regs``
   * - L4
     - At full load a parameter write waits for a gap that never comes, or
       applies in mid-line.
     - serious
     - Shadow set, acknowledged at once; each line takes one set when its first
       beat enters the partition.
     - ``regs``
   * - L5
     - In a long band the weight saturates while the residual keeps growing,
       which raises a false alarm.
     - serious
     - A nozzle whose residual or weight is at its limit takes no more
       contributions in the band.
     - ``edges``
   * - L6
     - At one nozzle a column each macro is busy every cycle, and a stall
       moves reads onto write cycles.
     - minor
     - As O1, with the queue sized for the waiting writes.
     - ``stalls``
   * - L7
     - Back-to-back short closing lines read a statistic before the previous
       line writes it back.
     - minor
     - The scorer has the accumulator's window and bypass.
     - ``short_lines``
   * - L8
     - A core reset while ``reg_ack`` is high clears read data under the
       acknowledge and acknowledges an aborted access.
     - minor
     - Read data is captured in ``reg_clk`` flops, ``reg_ack`` falls at once
       with either reset, and a pending access is performed after the sweep
       unless the host saw it acknowledged before the reset.
     - ``reset_core``, ``reset_both``
   * - B1
     - All partition pins on one central channel needed about 510 tracks
       against 440.
     - serious
     - Partitions pass the stream and alarms along each row through their
       east edges; gaps carry only clock, reset, ``cfg_`` and scan.
     - top global route and its congestion map
   * - B2
     - The kit's Liberty charges every SRAM clock edge, 57 mW for 21 macros,
       which alone breaks the black-only ratio.
     - serious
     - Each SRAM wrapper gates the macro's clock with the access.
     - the three power figures
   * - B3
     - The IR split gave the top 1.8% where it needs about 2.2%.
     - serious
     - 0.4% inside a partition and 2.0% at the top, with wide M8 and M9
       straps.
     - signoff's ``ir`` at both levels and the IR maps
       (``runs/signoff_1.rst``)
   * - B4
     - Port banks balanced to each other sat 85 ps from the partitions' clock.
     - serious
     - The top's tree is built to the partitions' insertion delay.
     - signoff's ``clocks``, flat timing
   * - B5
     - The floorplan widths summed to more than the die, and the partition
       height was not a whole number of row pairs.
     - minor
     - Outlines are computed from synthesis, heights in row pairs.
     - ``scripts/check_floorplan.py``
   * - B6
     - The top's utilization came to about 40% against 54%.
     - serious
     - The map joins the SRAM column and the east strip shrinks to a lane.
     - ``scripts/check_floorplan.py``
   * - R1
     - With ``z = R - kW`` a dead nozzle (reference 200, paper seen) gives
       ``R = -192,000`` and never raises an alarm.
     - serious
     - ``z = -R - kW``, with the residual kept as density minus reference.
     - ``edges`` (dead nozzle, expectation from the physical case)
   * - R2
     - At power-up the holding register keeps a garbage word 0, and the host
       loads the table afterwards, so the first line starts at a random nozzle.
     - serious
     - A table write while no line is open reloads the holding registers.
     - ``regs``, every run (tables are loaded after reset)
   * - R3
     - Back-to-back 16-beat lines at one nozzle a column need 18 accesses of a
       macro in 16 cycles, and a one-group write register overflows.
     - serious
     - Four-group write queues, and four idle cycles after each line shorter
       than 1,024 beats.
     - ``short_lines``
   * - R4
     - A closing line's last beat can complete five nozzles, but the status
       carried four.
     - serious
     - The scorer, partition ports, merge and ``sts_`` carry five nozzles.
     - ``edges``
   * - R5
     - A closing line that ends inside a map word or group erased nozzles it
       did not reach.
     - serious
     - Scoring and clearing are per nozzle reached; the map updater rewrites
       only the carried nozzles' bits.
     - ``edges``
   * - B7
     - The top's trial global route overflowed in the gap between the rows:
       each partition's 76-bit ``cfg_`` bus, the map path, clock and reset
       cross there, and the top has no horizontal layer over the partitions.
       At an 8.64 um gap, 511 nets met 368 usable tracks.
     - serious
     - A gap of 11.88 um whose rows are cut while the logic is placed,
       except by the west partitions' scorer-setting pins, no rows in the
       column gap or where the gap meets the west lane, and a 21.49 um west
       lane bring the trial overflow from 24,631 to 23, with the partition's
       ports as they are. The rows come back for the clock tree, and the
       global route after it has no overflow.
     - ``runs/top_place_4.rst``, ``runs/top_place_6.rst``,
       ``runs/signoff_1.rst``
   * - T1
     - A 1,024-beat ordinary line followed at once by a closing line, both at
       one nozzle a column near the boundary and with coverage on every third
       column. The even window bank holds six groups in flight and two writes
       that four reads in a row hold back, and the next group is allocated
       into the full bank, which corrupts band sums in every ink. The bound of
       six entries and two writes did not hold at full-length line boundaries.
     - serious
     - Four idle cycles after a 1,024-beat line too, unless its last eight
       and first eight beats each advance at most 16 nozzles and the table is
       unchanged. The corrected bound is seven entries at any allocation.
     - ``window``, ``full_load`` (``line_cycles``)
   * - P1
     - In the idle window of the clean build's power figures each partition's
       standard cells draw 2.58 mW, and the design's idle power is 14.9% of
       full load against the 15% limit. About 400 flops of each band unit
       (window tags, owners and states, read registers, valid pipeline,
       status register, sweep counter) stood on the ungated tree and were
       clocked every idle cycle.
     - serious
     - Three control gates in the band unit, enabled a cycle ahead from the
       arriving ``pix_valid``, the stage 2 valid, the valid pipeline,
       pending write-backs and the sweep. The first partition built with
       them missed sign-off on its pass registers (port skew 55 ps against
       50, hold -13.6 ps at FF, clock slew 98 ps at TT). Six trials to global
       route mended the pass registers' tree, the gates' first levels, the
       SRAM gates and the clk port, and the flow's input budgets were taken
       20 ps earlier for hold. In the seventh clean build both levels pass
       sign-off with the gates, and idle is 8.3% of full load (14.0%
       without them). At the top the ingress data gates open only on an
       accepted beat.
     - ``signoff_2`` (the first and the seventh attempts), ``idle_gates_2``
       to ``idle_gates_8``, the power figures of each clean build, and
       ``reset_core``'s reset after the gates have shut.
   * - D1
     - Release 2.0 went to hand-off with full scan and a shift flush, but with
       no fault list, pattern set or coverage figure. The first stuck-at run
       on the placed partition, with the SRAMs as black boxes and one capture,
       reached 85.1% test coverage: the band banks' write multiplexers
       (63,479 faults) load only an SRAM, so no single capture sees them.
     - serious
     - The project's own ATPG (``atpg/``, ``make atpg``) with patterns that
       write a word, read the same address and capture it through the SRAM
       behavioural model, flops that a fault stops credited to the chain
       test when it is seen with either power-up value, and random
       three-pulse patterns through the synchronisers. The final partition
       reaches 99.05% test coverage and the whole design 98.83%; the top's
       own logic is at 97.01% (pending). The arrays are not tested by scan,
       and :doc:`integration` says so.
     - ``runs/atpg_1.rst``, ``runs/atpg_2.rst``, ``make atpg``
   * - D2
     - The integration notes said that capture at the shift rate is covered
       by the functional timing at 1 GHz, but no run had timed the capture
       mode, in which ``scan_mode`` is high, ``scan_en`` low and the core
       reset comes straight from ``rst_n``.
     - minor
     - A ``capture`` mode of the flat timing run (``scan_mode`` high,
       ``scan_en`` low, both clocks at 10 ns, the tester's port timing, at SS
       and FF) meets setup by 3,452 ps and hold by 4.7 ps. The crossings are
       not timed, since a capture pulses one clock. The sentence now covers
       only the paths inside each clock, and the notes name the reset paths
       and the tester's port timing as timed in capture alone.
     - ``runs/capture_1.rst``, ``make flat-timing``
