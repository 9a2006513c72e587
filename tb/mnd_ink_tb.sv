// Self-checking testbench of mnd_ink alone; each run plays tests/cases/ink_<test>/
module mnd_ink_tb;

  localparam int LATENCY = 10;
  localparam int SWEEP_CYCLES = 260;
  localparam int WAIT_LIMIT = 200000;
  localparam int DRAIN_CYCLES = 16;
  localparam int POWER_UP_RESET_CYCLES = 20;
  localparam realtime WATCHDOG_NS = 1.0e6;

  localparam int PROGRAM_DEPTH = 8192;
  localparam int LINE_DEPTH = 4096;
  localparam int SET_DEPTH = 4096;
  localparam int BEAT_DEPTH = 32768;
  localparam int STATUS_DEPTH = 32768;

  // program opcodes, as written by tests/gen_ink_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_LINE = 8'h01;
  localparam logic [7:0] OP_WAIT_BEAT = 8'h02;
  localparam logic [7:0] OP_WAIT_LINES = 8'h03;
  localparam logic [7:0] OP_IDLE = 8'h04;
  localparam logic [7:0] OP_DRAIN = 8'h05;
  localparam logic [7:0] OP_RESET = 8'h06;
  localparam logic [7:0] OP_CONFIG = 8'h07;
  localparam logic [7:0] OP_FIGURE = 8'h08;

  localparam int CONFIG_STALLS = 1;
  localparam int CONFIG_JUNK = 2;
  localparam int CONFIG_FWD_EN = 3;
  localparam int CONFIG_NBR = 4;
  localparam int CONFIG_SEED = 5;

  // clock
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // design
  logic rst_n = 1'b1;
  logic pix_valid = 1'b0;
  logic pix_line_start = 1'b0;
  logic pix_line_end = 1'b0;
  logic pix_band_close = 1'b0;
  logic [119:0] pix_rgb = '0;
  logic [63:0] pix_ref = '0;
  logic [31:0] pix_cov = '0;
  logic [63:0] pix_pos = '0;
  logic [15:0] pix_next = '0;
  logic [3:0] pix_weighted = '0;
  logic fwd_en = 1'b0;
  logic fwd_valid;
  logic fwd_line_start;
  logic fwd_line_end;
  logic fwd_band_close;
  logic [119:0] fwd_rgb;
  logic [31:0] fwd_ref;
  logic [15:0] fwd_cov;
  logic [63:0] fwd_pos;
  logic [15:0] fwd_next;
  logic [3:0] fwd_weighted;
  logic [4:0] nbr_alarm = '0;
  logic sts_valid;
  logic [10:0] sts_nozzle;
  logic [2:0] sts_count;
  logic [4:0] sts_alarm;
  logic [4:0] sts_nbr;
  logic [23:0] cfg_coef = '0;
  logic [19:0] cfg_offset = '0;
  logic [7:0] cfg_k = '0;
  logic [23:0] cfg_h = '0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  mnd_ink dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_valid     (pix_valid),
    .pix_line_start(pix_line_start),
    .pix_line_end  (pix_line_end),
    .pix_band_close(pix_band_close),
    .pix_rgb       (pix_rgb),
    .pix_ref       (pix_ref),
    .pix_cov       (pix_cov),
    .pix_pos       (pix_pos),
    .pix_next      (pix_next),
    .pix_weighted  (pix_weighted),
    .fwd_en        (fwd_en),
    .fwd_valid     (fwd_valid),
    .fwd_line_start(fwd_line_start),
    .fwd_line_end  (fwd_line_end),
    .fwd_band_close(fwd_band_close),
    .fwd_rgb       (fwd_rgb),
    .fwd_ref       (fwd_ref),
    .fwd_cov       (fwd_cov),
    .fwd_pos       (fwd_pos),
    .fwd_next      (fwd_next),
    .fwd_weighted  (fwd_weighted),
    .nbr_alarm     (nbr_alarm),
    .sts_valid     (sts_valid),
    .sts_nozzle    (sts_nozzle),
    .sts_count     (sts_count),
    .sts_alarm     (sts_alarm),
    .sts_nbr       (sts_nbr),
    .cfg_coef      (cfg_coef),
    .cfg_offset    (cfg_offset),
    .cfg_k         (cfg_k),
    .cfg_h         (cfg_h),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // case data
  string test_name;
  logic [127:0] program_mem [PROGRAM_DEPTH];
  logic [79:0] line_mem [LINE_DEPTH];
  logic [75:0] set_mem [SET_DEPTH];
  logic [299:0] beat_mem [BEAT_DEPTH];
  logic [47:0] status_mem [STATUS_DEPTH];

  task automatic load_case();
    string folder;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= given");
    folder = {"tests/cases/ink_", test_name, "/"};
    program_mem[0] = '0;
    $readmemh({folder, "program.hex"}, program_mem);
    $readmemh({folder, "lines.hex"}, line_mem);
    $readmemh({folder, "sets.hex"}, set_mem);
    $readmemh({folder, "beats.hex"}, beat_mem);
    $readmemh({folder, "status.hex"}, status_mem);
    // Every generated program opens by seeding the bench.
    if (program_mem[0][127:120] !== OP_CONFIG || program_mem[0][119:96] !== CONFIG_SEED)
      fail($sformatf("no case data in %s", folder));
  endtask

  function automatic int line_beats(int line);
    return int'(line_mem[line][15:0]);
  endfunction

  function automatic bit line_close(int line);
    return line_mem[line][16];
  endfunction

  function automatic int line_gap(int line);
    return int'(line_mem[line][39:24]);
  endfunction

  function automatic int line_set(int line);
    return int'(line_mem[line][55:40]);
  endfunction

  function automatic int line_base(int line);
    return int'(line_mem[line][79:56]);
  endfunction

  // failure and random numbers
  task automatic fail(input string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $finish;
  endtask

  logic [31:0] stream_random = 32'h1234_5678;

  function automatic logic [31:0] stream_next();
    stream_random ^= stream_random << 13;
    stream_random ^= stream_random >> 17;
    stream_random ^= stream_random << 5;
    return stream_random;
  endfunction

  // settings from the program
  int stall_permille = 0;
  bit junk = 1'b0;
  bit nbr_random = 1'b0;
  bit checks_on = 1'b0;

  // expected status
  typedef struct packed {
    longint due;
    int line;
    int beat;
    logic [10:0] nozzle;
    logic [2:0] count;
    logic [4:0] alarm;
  } expected_t;

  expected_t expected_queue[$];
  int status_pointer = 0;

  task automatic push_status(int line, int beat, longint due);
    expected_t entry;
    while (int'(status_mem[status_pointer][47:32]) < line)
      status_pointer++;
    if (int'(status_mem[status_pointer][47:32]) == line && int'(status_mem[status_pointer][31:22]) == beat) begin
      entry.due = due;
      entry.line = line;
      entry.beat = beat;
      entry.nozzle = status_mem[status_pointer][21:11];
      entry.count = status_mem[status_pointer][10:8];
      entry.alarm = status_mem[status_pointer][4:0];
      expected_queue.push_back(entry);
      status_pointer++;
    end
  endtask

  // stream and reset state
  longint cycle = 0;
  longint release_cycle = 0;
  int reset_left = 0;
  int reset_delay = 0;
  bit reset_requested = 1'b0;
  bit reset_stream_low = 1'b0;

  int line_queue[$];
  bit line_finished [LINE_DEPTH];
  int latest_line = -1;
  int current_line = -1;
  int beat_index = 0;
  int gap_left = 0;
  int stall_left = 0;

  int beats_offered = 0;
  int statuses_checked = 0;
  int nbr_checked = 0;
  int fwd_checked = 0;
  int resets_applied = 0;
  int resets_stream_low = 0;
  int beats_at_release = 0;

  // inputs of the last two cycles
  logic rst_n_1 = 1'b1;
  logic rst_n_2 = 1'b1;
  logic fwd_en_1;
  logic [4:0] nbr_alarm_1;
  logic pix_valid_1;
  logic pix_line_start_1;
  logic pix_line_end_1;
  logic pix_band_close_1;
  logic [119:0] pix_rgb_1;
  logic [63:0] pix_ref_1;
  logic [31:0] pix_cov_1;
  logic [63:0] pix_pos_1;
  logic [15:0] pix_next_1;
  logic [3:0] pix_weighted_1;
  logic [299:0] fwd_1;

  function automatic logic [299:0] fwd_word();
    return {fwd_valid, fwd_line_start, fwd_line_end, fwd_band_close, fwd_rgb, fwd_ref, fwd_cov, fwd_pos,
            fwd_next, fwd_weighted};
  endfunction

  // checks on the outputs of the cycle that ends at this edge
  task automatic check_outputs();
    expected_t entry;

    // The partition registers rst_n once more, so its output registers are
    // cleared at the edge after each cycle in which rst_n was sampled low.
    if (!rst_n_2) begin
      if (sts_valid !== 1'b0 || sts_nozzle !== '0 || sts_count !== '0 || sts_alarm !== '0 || sts_nbr !== '0)
        fail($sformatf("sts_ outputs not cleared in reset: valid %b nozzle %0d count %0d alarms %05b nbr %05b",
                       sts_valid, sts_nozzle, sts_count, sts_alarm, sts_nbr));
      if (fwd_valid !== 1'b0)
        fail("fwd_valid high in reset");
      return;
    end

    // status stream
    if (sts_valid === 1'b1) begin
      if (expected_queue.size() == 0 || expected_queue[0].due != cycle)
        fail($sformatf("unexpected status: nozzle %0d count %0d alarms %05b", sts_nozzle, sts_count, sts_alarm));
      entry = expected_queue.pop_front();
      if (sts_nozzle !== entry.nozzle || sts_count !== entry.count || sts_alarm !== entry.alarm)
        fail($sformatf("status of line %0d beat %0d: expected nozzle %0d count %0d alarms %05b, got %0d %0d %05b",
                       entry.line, entry.beat, entry.nozzle, entry.count, entry.alarm,
                       sts_nozzle, sts_count, sts_alarm));
      statuses_checked++;
    end else begin
      if (sts_valid !== 1'b0 || sts_nozzle !== '0 || sts_count !== '0 || sts_alarm !== '0)
        fail($sformatf("idle status outputs not zero: valid %b nozzle %0h count %0h alarms %05b",
                       sts_valid, sts_nozzle, sts_count, sts_alarm));
      if (expected_queue.size() > 0 && expected_queue[0].due <= cycle)
        fail($sformatf("no status for line %0d beat %0d (expected nozzle %0d count %0d alarms %05b)",
                       expected_queue[0].line, expected_queue[0].beat, expected_queue[0].nozzle,
                       expected_queue[0].count, expected_queue[0].alarm));
    end

    // west neighbour's alarms
    if (sts_nbr !== nbr_alarm_1)
      fail($sformatf("sts_nbr %05b, expected nbr_alarm of the cycle before, %05b", sts_nbr, nbr_alarm_1));
    nbr_checked++;

    // pass register
    if (fwd_en_1) begin
      if (fwd_valid !== pix_valid_1)
        fail($sformatf("fwd_valid %b, expected pix_valid of the cycle before, %b", fwd_valid, pix_valid_1));
      if (pix_valid_1) begin
        if (fwd_line_start !== pix_line_start_1 || fwd_line_end !== pix_line_end_1
            || fwd_band_close !== pix_band_close_1)
          fail($sformatf("fwd_ markers %b%b%b, passed beat had %b%b%b", fwd_line_start, fwd_line_end,
                         fwd_band_close, pix_line_start_1, pix_line_end_1, pix_band_close_1));
        if (fwd_rgb !== pix_rgb_1 || fwd_ref !== pix_ref_1[63:32] || fwd_cov !== pix_cov_1[31:16]
            || fwd_pos !== pix_pos_1 || fwd_next !== pix_next_1 || fwd_weighted !== pix_weighted_1)
          fail("fwd_ data differ from the passed beat");
        fwd_checked++;
      end else if (fwd_line_start !== 1'b0 || fwd_line_end !== 1'b0 || fwd_band_close !== 1'b0) begin
        fail("fwd_ markers high without fwd_valid");
      end
    end else if (fwd_word() !== fwd_1) begin
      fail("fwd_ outputs changed with fwd_en low");
    end
  endtask

  // Drives a line's beat and, on its first beat, the line's parameter set.
  task automatic drive_beat(int line, int beat);
    logic [299:0] data;
    logic [75:0] parameters;
    data = beat_mem[line_base(line) + beat];
    pix_valid <= 1'b1;
    pix_rgb <= data[119:0];
    pix_ref <= data[183:120];
    pix_cov <= data[215:184];
    pix_pos <= data[279:216];
    pix_next <= (junk && beat == line_beats(line) - 1) ? 16'(stream_next()) : data[295:280];
    pix_weighted <= data[299:296];
    pix_line_start <= (beat == 0);
    pix_line_end <= (beat == line_beats(line) - 1);
    pix_band_close <= line_close(line);
    if (beat == 0) begin
      parameters = set_mem[line_set(line)];
      cfg_coef <= parameters[75:52];
      cfg_offset <= parameters[51:32];
      cfg_k <= parameters[31:24];
      cfg_h <= parameters[23:0];
    end else begin
      drive_cfg_junk();
    end
  endtask

  task automatic drive_cfg_junk();
    if (junk) begin
      cfg_coef <= 24'(stream_next());
      cfg_offset <= 20'(stream_next());
      cfg_k <= 8'(stream_next());
      cfg_h <= 24'(stream_next());
    end
  endtask

  // Idle cycle: markers low, data random unless the run keeps them still.
  // In reset, from its second cycle on, pix_valid and the markers are random
  // too, unless the program holds them low for that reset.
  task automatic drive_idle(bit any_valid);
    logic [31:0] value;
    value = stream_next();
    pix_valid <= any_valid && junk && value[0];
    pix_line_start <= any_valid && junk && value[1];
    pix_line_end <= any_valid && junk && value[2];
    pix_band_close <= any_valid && junk && value[3];
    if (junk) begin
      pix_rgb <= {stream_next(), stream_next(), stream_next(), stream_next()};
      pix_ref <= {stream_next(), stream_next()};
      pix_cov <= stream_next();
      pix_pos <= {stream_next(), stream_next()};
      pix_next <= 16'(stream_next());
      pix_weighted <= 4'(stream_next());
      scan_in <= 12'(stream_next());
    end
    drive_cfg_junk();
  endtask

  task automatic abort_lines();
    if (current_line >= 0)
      line_finished[current_line] = 1'b1;
    foreach (line_queue[index])
      line_finished[line_queue[index]] = 1'b1;
    current_line = -1;
    line_queue.delete();
  endtask

  always @(posedge clk) begin : bench
    logic next_rst_n;
    longint next_cycle;

    // Outputs are judged once the power-up reset has reached them.
    if (!rst_n_2)
      checks_on = 1'b1;
    if (checks_on)
      check_outputs();

    rst_n_2 = rst_n_1;
    rst_n_1 = rst_n;
    fwd_en_1 = fwd_en;
    nbr_alarm_1 = nbr_alarm;
    pix_valid_1 = pix_valid;
    pix_line_start_1 = pix_line_start;
    pix_line_end_1 = pix_line_end;
    pix_band_close_1 = pix_band_close;
    pix_rgb_1 = pix_rgb;
    pix_ref_1 = pix_ref;
    pix_cov_1 = pix_cov;
    pix_pos_1 = pix_pos;
    pix_next_1 = pix_next;
    pix_weighted_1 = pix_weighted;
    fwd_1 = fwd_word();

    // reset
    next_cycle = cycle + 1;
    next_rst_n = rst_n;
    if (reset_requested && reset_delay > 0) begin
      reset_delay--;
    end else if (reset_requested) begin
      reset_requested = 1'b0;
      next_rst_n = 1'b0;
      resets_applied++;
      if (reset_stream_low)
        resets_stream_low++;
      // Statuses already in the output stages leave before the reset reaches them.
      while (expected_queue.size() > 0 && expected_queue[$].due >= next_cycle + 2)
        void'(expected_queue.pop_back());
    end else if (reset_left > 0) begin
      reset_left--;
      next_rst_n = reset_left > 0 ? 1'b0 : 1'b1;
      if (reset_left == 0)
        release_cycle = next_cycle;
    end
    rst_n <= next_rst_n;

    // stream
    if (!next_rst_n) begin
      abort_lines();
      drive_idle(!rst_n && !reset_stream_low);
    end else if (next_cycle < release_cycle + SWEEP_CYCLES) begin
      drive_idle(1'b0);
    end else begin
      if (current_line < 0 && line_queue.size() > 0) begin
        current_line = line_queue.pop_front();
        beat_index = 0;
        gap_left = line_gap(current_line);
        stall_left = 0;
      end
      if (current_line >= 0 && gap_left > 0) begin
        gap_left--;
        drive_idle(1'b0);
      end else if (current_line >= 0 && stall_left > 0) begin
        stall_left--;
        drive_idle(1'b0);
      end else if (current_line >= 0) begin
        drive_beat(current_line, beat_index);
        push_status(current_line, beat_index, next_cycle + LATENCY);
        if (next_cycle == release_cycle + SWEEP_CYCLES)
          beats_at_release++;
        beats_offered++;
        beat_index++;
        if (beat_index == line_beats(current_line)) begin
          line_finished[current_line] = 1'b1;
          current_line = -1;
        end else if (stream_next() % 1000 < stall_permille) begin
          stall_left = 1 + int'(stream_next() % 3);
        end
      end else begin
        drive_idle(1'b0);
      end
    end

    nbr_alarm <= nbr_random ? 5'(stream_next()) : 5'd0;
    cycle = next_cycle;
  end

  // program

  task automatic wait_beat(int beat);
    int cycles = 0;
    while (!(line_finished[latest_line] || (current_line == latest_line && beat_index > beat))) begin
      @(posedge clk);
      cycles++;
      if (cycles > WAIT_LIMIT)
        fail($sformatf("line %0d never reached beat %0d", latest_line, beat));
    end
  endtask

  task automatic wait_lines();
    int cycles = 0;
    while (current_line >= 0 || line_queue.size() > 0) begin
      @(posedge clk);
      cycles++;
      if (cycles > WAIT_LIMIT)
        fail($sformatf("line %0d still open at beat %0d", current_line, beat_index));
    end
  endtask

  task automatic drain();
    int cycles = 0;
    wait_lines();
    while (expected_queue.size() > 0) begin
      @(posedge clk);
      cycles++;
      if (cycles > WAIT_LIMIT)
        fail("status stream never drained");
    end
    repeat (DRAIN_CYCLES) @(posedge clk);
  endtask

  task automatic reset(int cycles, int delay, bit stream_low);
    int waited = 0;
    reset_left = cycles;
    reset_delay = delay;
    reset_stream_low = stream_low;
    reset_requested = 1'b1;
    @(posedge clk);
    while (reset_requested || reset_left > 0) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail("reset never ended");
    end
  endtask

  task automatic configure(int key, logic [31:0] value);
    case (key)
      CONFIG_STALLS: stall_permille = int'(value);
      CONFIG_JUNK: junk = value[0];
      CONFIG_FWD_EN: fwd_en = value[0];
      CONFIG_NBR: nbr_random = value[0];
      CONFIG_SEED: stream_random = 32'h9E37_79B9 ^ value;
      default: fail($sformatf("unknown setting %0d", key));
    endcase
  endtask

  task automatic figure(int index);
    case (index)
      0: $display("FIGURE power_from_ns %0d", $rtoi($realtime));
      1: $display("FIGURE power_to_ns %0d", $rtoi($realtime));
      default: fail($sformatf("unknown figure %0d", index));
    endcase
  endtask

  // fwd_en is static, so the settings that open a program apply before the
  // power-up reset.
  int first_op = 0;

  task automatic run_settings();
    while (program_mem[first_op][127:120] == OP_CONFIG) begin
      configure(int'(program_mem[first_op][119:96]), program_mem[first_op][95:64]);
      first_op++;
    end
  endtask

  task automatic run_program();
    logic [127:0] op;
    logic [23:0] a;
    logic [31:0] b;
    for (int pc = first_op; pc < PROGRAM_DEPTH; pc++) begin
      op = program_mem[pc];
      a = op[119:96];
      b = op[95:64];
      case (op[127:120])
        OP_END:
          return;
        OP_LINE: begin
          latest_line = int'(a);
          line_queue.push_back(latest_line);
        end
        OP_WAIT_BEAT:
          wait_beat(int'(a));
        OP_WAIT_LINES:
          wait_lines();
        OP_IDLE:
          repeat (int'(a)) @(posedge clk);
        OP_DRAIN:
          drain();
        OP_RESET:
          reset(int'(a), int'(b), op[32]);
        OP_CONFIG:
          configure(int'(a), b);
        OP_FIGURE:
          figure(int'(a));
        default:
          fail($sformatf("unknown op %02h at %0d", op[127:120], pc));
      endcase
    end
    fail("program has no end");
  endtask

  initial begin
    load_case();
    run_settings();

    // power-up reset
    reset_left = POWER_UP_RESET_CYCLES;
    reset_requested = 1'b1;
    @(posedge clk);
    while (reset_requested || reset_left > 0)
      @(posedge clk);

    run_program();
    drain();
    $display("%s: %0d beats offered, %0d status cycles, %0d passed beats and %0d neighbour alarms checked",
             test_name, beats_offered, statuses_checked, fwd_checked, nbr_checked);
    $display("%s: %0d resets, %0d followed by a beat in the first cycle allowed, %0d with the stream held low",
             test_name, resets_applied, beats_at_release, resets_stream_low);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
  end

endmodule
