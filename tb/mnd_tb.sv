// Self-checking testbench of mnd_top; each run plays tests/cases/<test>/
module mnd_tb;

  localparam int LATENCY = 14;
  localparam int SWEEP_CYCLES = 256;
  localparam int SWEEP_ALLOWANCE = 400;
  localparam int MAP_SETTLE_CYCLES = 64;
  localparam int ACK_LIMIT = 16;
  localparam int WAIT_LIMIT = 200000;
  localparam realtime REG_PERIOD = 10.0;
  localparam realtime HOST_HOLD = 0.1;
  localparam realtime WATCHDOG_NS = 1.0e6;

  localparam int PROGRAM_DEPTH = 16384;
  localparam int LINE_DEPTH = 4096;
  localparam int BEAT_DEPTH = 16384;
  localparam int STATUS_DEPTH = 16384;
  localparam int MAP_DEPTH = 8192;
  localparam int CANDIDATE_DEPTH = 1024;

  // program opcodes, as written by tests/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_LINE = 8'h01;
  localparam logic [7:0] OP_WAIT_BEAT = 8'h02;
  localparam logic [7:0] OP_WAIT_LINES = 8'h03;
  localparam logic [7:0] OP_WRITE = 8'h04;
  localparam logic [7:0] OP_READ = 8'h05;
  localparam logic [7:0] OP_READ_ANY = 8'h06;
  localparam logic [7:0] OP_IDLE = 8'h07;
  localparam logic [7:0] OP_DRAIN = 8'h08;
  localparam logic [7:0] OP_CHECK_MAP = 8'h09;
  localparam logic [7:0] OP_EXPECT_BIT = 8'h0A;
  localparam logic [7:0] OP_RESET = 8'h0B;
  localparam logic [7:0] OP_RESET_ACCESS = 8'h0C;
  localparam logic [7:0] OP_CONFIG = 8'h0D;
  localparam logic [7:0] OP_FIGURE = 8'h0E;
  localparam logic [7:0] OP_HELD_RESET = 8'h0F;

  localparam int CORE = 1;
  localparam int REGISTER = 2;

  localparam int CONFIG_STALLS = 1;
  localparam int CONFIG_JUNK = 2;
  localparam int CONFIG_CLOSE_JUNK = 3;
  localparam int CONFIG_MEASURE = 4;
  localparam int CONFIG_SEED = 5;
  localparam int CONFIG_ALLOWANCE = 6;
  localparam int CONFIG_PAUSE = 7;

  localparam logic [15:0] ADDR_MAP = 16'h2000;

  // clocks
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts 3.337 ns in, so its edges never meet a clk edge.
  initial begin
    #3.337;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // design
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [119:0] pix_rgb = '0;
  logic [127:0] pix_ref = '0;
  logic [63:0] pix_cov = '0;
  logic pix_line_start = 1'b0;
  logic pix_line_end = 1'b0;
  logic pix_band_close = 1'b0;
  logic sts_valid;
  logic [10:0] sts_nozzle;
  logic [2:0] sts_count;
  logic [19:0] sts_alarm;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [24:0] scan_out;

  mnd_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_rgb       (pix_rgb),
    .pix_ref       (pix_ref),
    .pix_cov       (pix_cov),
    .pix_line_start(pix_line_start),
    .pix_line_end  (pix_line_end),
    .pix_band_close(pix_band_close),
    .sts_valid     (sts_valid),
    .sts_nozzle    (sts_nozzle),
    .sts_count     (sts_count),
    .sts_alarm     (sts_alarm),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (25'd0),
    .scan_out      (scan_out)
  );

  // case data
  string test_name;
  logic [159:0] program_mem [PROGRAM_DEPTH];
  logic [63:0] line_mem [LINE_DEPTH];
  logic [311:0] beat_mem [BEAT_DEPTH];
  logic [63:0] status_mem [STATUS_DEPTH];
  logic [31:0] map_mem [MAP_DEPTH];
  logic [31:0] candidate_mem [CANDIDATE_DEPTH];

  task automatic load_case();
    string folder;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= given");
    folder = {"tests/cases/", test_name, "/"};
    foreach (line_finished[line])
      line_finished[line] = 1'b0;
    program_mem[0] = '0;
    $readmemh({folder, "program.hex"}, program_mem);
    $readmemh({folder, "lines.hex"}, line_mem);
    $readmemh({folder, "beats.hex"}, beat_mem);
    $readmemh({folder, "status.hex"}, status_mem);
    $readmemh({folder, "maps.hex"}, map_mem);
    $readmemh({folder, "candidates.hex"}, candidate_mem);
    // Every generated program opens by seeding the bench.
    if (program_mem[0][159:152] !== OP_CONFIG || program_mem[0][151:128] !== CONFIG_SEED)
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

  function automatic int line_base(int line);
    return int'(line_mem[line][63:40]);
  endfunction

  // failure and random numbers
  task automatic fail(input string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $finish;
  endtask

  logic [31:0] stream_random = 32'h1234_5678;
  logic [31:0] host_random = 32'h8765_4321;

  function automatic logic [31:0] stream_next();
    stream_random ^= stream_random << 13;
    stream_random ^= stream_random >> 17;
    stream_random ^= stream_random << 5;
    return stream_random;
  endfunction

  function automatic logic [31:0] host_next();
    host_random ^= host_random << 13;
    host_random ^= host_random >> 17;
    host_random ^= host_random << 5;
    return host_random;
  endfunction

  function automatic logic stream_bit();
    logic [31:0] value;
    value = stream_next();
    return value[0];
  endfunction

  // settings from the program
  int stall_permille = 0;
  bit junk = 1'b0;
  bit close_junk = 1'b0;
  bit measure = 1'b0;
  int measure_allowance = 0;
  int measure_pause = 0;
  bit checks_on = 1'b0;

  // cycle count and reset history
  longint cycle = 0;
  longint core_release_cycle = -1000000;
  realtime core_release_time = -1.0e9;
  realtime core_fall_time = -1.0e9;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge rst_n) begin
    core_release_cycle = cycle;
    core_release_time = $realtime;
  end

  always @(negedge rst_n) begin
    core_fall_time = $realtime;
  end

  // stream

  typedef struct packed {
    longint accept;
    int line;
    int beat;
    logic [10:0] nozzle;
    logic [2:0] count;
    logic [19:0] alarm;
  } expected_t;

  int line_queue[$];
  expected_t expected_queue[$];
  int current_line = -1;
  int beat_index = 0;
  int gap_left = 0;
  int stall_left = 0;
  bit offering = 1'b0;
  int status_pointer = 0;
  bit line_finished [LINE_DEPTH];
  longint previous_start = -1;
  int previous_beats = 0;
  int line_cycles = 0;
  int max_latency = 0;
  int statuses_checked = 0;
  int beats_accepted = 0;
  int reads_checked = 0;

  task automatic drive_beat(int line, int beat);
    logic [311:0] data;
    data = beat_mem[line_base(line) + beat];
    pix_rgb <= data[119:0];
    pix_ref <= data[247:120];
    pix_cov <= data[311:248];
    pix_line_start <= (beat == 0);
    pix_line_end <= (beat == line_beats(line) - 1);
    if (beat == 0)
      pix_band_close <= line_close(line);
    else if (close_junk)
      pix_band_close <= stream_bit();
    else
      pix_band_close <= 1'b0;
  endtask

  task automatic drive_junk();
    if (junk) begin
      pix_rgb <= {stream_next(), stream_next(), stream_next(),
                  stream_next()};
      pix_ref <= {stream_next(), stream_next(), stream_next(),
                  stream_next()};
      pix_cov <= {stream_next(), stream_next()};
      pix_line_start <= stream_bit();
      pix_line_end <= stream_bit();
      pix_band_close <= stream_bit();
    end
  endtask

  task automatic push_status(int line, int beat);
    expected_t entry;
    while (int'(status_mem[status_pointer][63:48]) < line)
      status_pointer++;
    if (int'(status_mem[status_pointer][63:48]) == line && int'(status_mem[status_pointer][47:38]) == beat) begin
      entry.accept = cycle;
      entry.line = line;
      entry.beat = beat;
      entry.nozzle = status_mem[status_pointer][37:27];
      entry.count = status_mem[status_pointer][26:24];
      entry.alarm = status_mem[status_pointer][23:4];
      expected_queue.push_back(entry);
      status_pointer++;
    end
  endtask

  task automatic accept_beat();
    if (cycle < core_release_cycle + SWEEP_CYCLES)
      fail($sformatf("beat accepted %0d cycles after rst_n rose, inside the clearing sweep",
                     cycle - core_release_cycle));
    if (beat_index == 0) begin
      if (measure && previous_start >= 0) begin
        line_cycles = int'(cycle - previous_start);
        if (line_cycles < previous_beats + measure_pause || line_cycles > previous_beats + measure_pause + measure_allowance)
          fail($sformatf("line %0d started %0d cycles after the one before, whose %0d beats were back to back, expected %0d%s",
                         current_line, line_cycles, previous_beats, previous_beats + measure_pause,
                         measure_allowance > 0 ? $sformatf(" to %0d", previous_beats + measure_pause + measure_allowance) : ""));
        measure_allowance = 0;
        measure_pause = 0;
      end
      previous_start = cycle;
      previous_beats = line_beats(current_line);
    end
    push_status(current_line, beat_index);
    beats_accepted++;
    beat_index++;
    if (beat_index == line_beats(current_line)) begin
      line_finished[current_line] = 1'b1;
      current_line = -1;
    end
  endtask

  always @(posedge clk) begin : stream
    if (!rst_n) begin
      if (current_line >= 0)
        line_finished[current_line] = 1'b1;
      current_line = -1;
      line_queue.delete();
      offering = 1'b0;
      drive_junk();
    end else begin
      if (offering && pix_ready) begin
        offering = 1'b0;
        accept_beat();
        if (current_line >= 0 && stream_next() % 1000 < stall_permille)
          stall_left = 1 + int'(stream_next() % 3);
      end
      if (current_line < 0 && line_queue.size() > 0) begin
        current_line = line_queue.pop_front();
        beat_index = 0;
        gap_left = line_gap(current_line);
        stall_left = 0;
      end
      if (current_line >= 0 && !offering) begin
        if (gap_left > 0)
          gap_left--;
        else if (stall_left > 0)
          stall_left--;
        else begin
          offering = 1'b1;
          drive_beat(current_line, beat_index);
        end
      end
      if (!offering)
        drive_junk();
    end
    pix_valid <= offering;
  end

  // status

  always @(posedge clk) begin : status_check
    expected_t entry;
    int latency;
    if (!rst_n) begin
      expected_queue.delete();
    end else if (checks_on) begin
      if (sts_valid === 1'b1) begin
        if (expected_queue.size() == 0)
          fail($sformatf("unexpected status: nozzle %0d count %0d alarms %05h", sts_nozzle, sts_count, sts_alarm));
        entry = expected_queue.pop_front();
        latency = int'(cycle - entry.accept);
        if (latency > max_latency)
          max_latency = latency;
        if (latency != LATENCY)
          fail($sformatf("status of line %0d beat %0d after %0d cycles, expected %0d",
                         entry.line, entry.beat, latency, LATENCY));
        if (sts_nozzle !== entry.nozzle || sts_count !== entry.count || sts_alarm !== entry.alarm)
          fail($sformatf("status of line %0d beat %0d: expected nozzle %0d count %0d alarms %05h, got %0d %0d %05h",
                         entry.line, entry.beat, entry.nozzle, entry.count, entry.alarm,
                         sts_nozzle, sts_count, sts_alarm));
        statuses_checked++;
      end else begin
        if (sts_valid !== 1'b0 || sts_nozzle !== '0 || sts_count !== '0 || sts_alarm !== '0)
          fail($sformatf("idle status outputs not zero: valid %b nozzle %0h count %0h alarms %05h",
                         sts_valid, sts_nozzle, sts_count, sts_alarm));
        if (expected_queue.size() > 0 && cycle > expected_queue[0].accept + LATENCY)
          fail($sformatf("no status for line %0d beat %0d (expected nozzle %0d count %0d alarms %05h)",
                         expected_queue[0].line, expected_queue[0].beat, expected_queue[0].nozzle,
                         expected_queue[0].count, expected_queue[0].alarm));
      end
    end
  end

  // ready and acknowledge in reset

  always @(posedge clk) begin
    if (checks_on && !rst_n && pix_ready !== 1'b0)
      fail("pix_ready high while rst_n is low");
  end

  always @(posedge reg_clk) begin
    if (checks_on && (!rst_n || !reg_rst_n) && reg_ack !== 1'b0)
      fail($sformatf("reg_ack high while %s is low", !rst_n ? "rst_n" : "reg_rst_n"));
    if (checks_on && rst_n && reg_ack === 1'b1 && $realtime - core_release_time < SWEEP_CYCLES * period_ns)
      fail("reg_ack high during the clearing sweep");
  end

  // register port

  logic previous_ack = 1'b0;
  logic [31:0] held_rdata;
  int request_cycles = 0;
  int release_cycles = 0;
  bit ack_forbidden = 1'b0;

  // The core may hold an access through its reset and the sweep after it.
  function automatic bit core_busy();
    return !rst_n || ($realtime - core_release_time < SWEEP_ALLOWANCE * period_ns);
  endfunction

  always @(posedge reg_clk) begin : port_check
    if (!reg_rst_n || !checks_on) begin
      request_cycles = 0;
      release_cycles = 0;
    end else begin
      if (reg_ack === 1'b1 && previous_ack !== 1'b1) begin
        if (reg_req !== 1'b1)
          fail("reg_ack rose without a request");
        held_rdata = reg_rdata;
        if (reg_write === 1'b1 && reg_rdata !== '0)
          fail($sformatf("reg_rdata %08h after a write, expected 0", reg_rdata));
      end else if (reg_ack === 1'b1 && reg_rdata !== held_rdata) begin
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", held_rdata, reg_rdata));
      end
      if (ack_forbidden && reg_ack === 1'b1)
        fail("reg_ack high after a core reset that met an acknowledged request, before the next request");
      if (reg_req === 1'b1 && reg_ack !== 1'b1 && !core_busy() && !ack_forbidden)
        request_cycles++;
      else
        request_cycles = 0;
      if (request_cycles > ACK_LIMIT)
        fail($sformatf("no reg_ack within %0d reg_clk cycles of a request", ACK_LIMIT));
      if (reg_req !== 1'b1 && reg_ack === 1'b1)
        release_cycles++;
      else
        release_cycles = 0;
      if (release_cycles > ACK_LIMIT)
        fail($sformatf("reg_ack still high %0d reg_clk cycles after the request fell", ACK_LIMIT));
    end
    previous_ack = reg_ack;
  end

  task automatic host_idle();
    reg_req <= 1'b0;
    if (junk) begin
      reg_write <= host_next() > 32'h8000_0000;
      reg_addr <= 16'(host_next());
      reg_wdata <= host_next();
    end
  endtask

  // One four-phase transfer. A register reset drops the request and ends it
  // early, so aborted tells whether the acknowledge was ever seen. The host
  // drives a little after each edge because Verilator commits a suspended
  // task's nonblocking writes before the always blocks of that edge run.
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit aborted, output realtime ack_time);
    int cycles;
    aborted = 1'b0;
    ack_time = 1.0e12;
    rdata = '0;
    @(posedge reg_clk);
    while (!reg_rst_n)
      @(posedge reg_clk);
    #(HOST_HOLD);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= write ? data : host_next();
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        aborted = 1'b1;
        host_idle();
        return;
      end
      if (reg_ack === 1'b1)
        break;
      cycles++;
      if (cycles > WAIT_LIMIT / 10)
        fail($sformatf("no reg_ack for the %s of %04h", write ? "write" : "read", address));
    end
    ack_time = $realtime;
    rdata = reg_rdata;
    #(HOST_HOLD);
    host_idle();
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n || reg_ack === 1'b0)
        break;
      cycles++;
      if (cycles > WAIT_LIMIT / 10)
        fail($sformatf("reg_ack stays high after the %s of %04h", write ? "write" : "read", address));
    end
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit aborted;
    realtime ack_time;
    transfer(1'b1, address, data, rdata, aborted, ack_time);
    if (aborted)
      fail($sformatf("write of %04h cut short by a register reset", address));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] rdata);
    bit aborted;
    realtime ack_time;
    transfer(1'b0, address, '0, rdata, aborted, ack_time);
    if (aborted)
      fail($sformatf("read of %04h cut short by a register reset", address));
  endtask

  task automatic compare_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] rdata;
    register_read(address, rdata);
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("read of %04h: expected %08h, got %08h (mask %08h)", address, expected, rdata, mask));
    reads_checked++;
  endtask

  // resets

  realtime random_phase;

  // Resets fall at a random point of the cycle. The phase is a whole number of
  // 10 ps plus 2 ps, so it never lands on a reg_clk edge (7 ps past 10 ps).
  task automatic apply_reset(int kind, int core_cycles, int register_cycles);
    if (kind & REGISTER)
      random_phase = (1 + host_next() % 998) / 100.0 + 0.002;
    else
      random_phase = (1 + host_next() % 98) / 100.0 * period_ns + 0.002;
    #(random_phase);
    if (kind & CORE)
      rst_n = 1'b0;
    if (kind & REGISTER)
      reg_rst_n = 1'b0;
    fork
      begin
        if (kind & CORE) begin
          #(core_cycles * period_ns);
          rst_n = 1'b1;
        end
      end
      begin
        if (kind & REGISTER) begin
          #(register_cycles * REG_PERIOD);
          reg_rst_n = 1'b1;
        end
      end
    join
  endtask

  // A transfer with a reset at a chosen core cycle after its request rises.
  // Which value the bench then expects depends only on whether the host saw
  // the acknowledge before the core reset fell.
  task automatic reset_access(input logic [159:0] op);
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] early_value;
    logic [31:0] late_value;
    logic [31:0] rdata;
    logic [31:0] expected;
    int kind;
    bit write;
    int offset;
    bit aborted;
    realtime ack_time;
    address = op[143:128];
    data = op[127:96];
    kind = int'(op[95:92]);
    write = op[88];
    offset = int'(op[79:64]);
    early_value = op[63:32];
    late_value = op[31:0];
    core_fall_time = 1.0e12;
    fork
      transfer(write, address, data, rdata, aborted, ack_time);
      begin
        @(posedge reg_req);
        repeat (offset) @(posedge clk);
        apply_reset(kind, 16, 4);
      end
    join
    if (aborted) begin
      transfer(write, address, data, rdata, aborted, ack_time);
      if (aborted)
        fail($sformatf("repeated transfer of %04h cut short", address));
    end
    expected = ((kind & CORE) != 0 && ack_time < core_fall_time) ? early_value : late_value;
    if (write)
      register_read(address, rdata);
    if (rdata !== expected)
      fail($sformatf("%s of %04h around a reset at offset %0d: expected %08h, got %08h",
                     write ? "write" : "read", address, offset, expected, rdata));
  endtask

  // The host keeps an acknowledged request up through a core reset and drops
  // it some reg_clk cycles after rst_n rises, then starts the next transfer in
  // the cycle after. The held request must not be performed again, and the
  // port must not acknowledge anything until the next request rises.
  task automatic held_reset(input logic [159:0] op);
    logic [15:0] address;
    logic [15:0] next_address;
    logic [31:0] value;
    logic [31:0] next_value;
    logic [31:0] rdata;
    bit write;
    bit next_write;
    int hold;
    int drop;
    int cycles;
    bit aborted;
    realtime ack_time;
    address = op[143:128];
    write = op[144];
    hold = int'(op[149:148]);
    value = op[127:96];
    next_address = op[79:64];
    next_write = op[80];
    drop = int'(op[95:88]);
    next_value = op[63:32];

    // first transfer, held past its acknowledge
    @(posedge reg_clk);
    #(HOST_HOLD);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= write ? value : host_next();
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
      if (cycles > WAIT_LIMIT / 10)
        fail($sformatf("no reg_ack for the held %s of %04h", write ? "write" : "read", address));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    if (rdata !== (write ? 32'd0 : value))
      fail($sformatf("held %s of %04h: expected %08h, got %08h", write ? "write" : "read", address,
                     write ? 32'd0 : value, rdata));
    repeat (hold) @(posedge reg_clk);

    // core reset under the held request
    fork
      apply_reset(CORE, 16, 4);
      begin
        @(negedge rst_n);
        ack_forbidden = 1'b1;
      end
    join
    repeat (drop) @(posedge reg_clk);
    #(HOST_HOLD);
    host_idle();

    // next transfer at once
    fork
      transfer(next_write, next_address, next_value, rdata, aborted, ack_time);
      begin
        @(posedge reg_req);
        ack_forbidden = 1'b0;
      end
    join
    if (aborted)
      fail($sformatf("transfer of %04h after a held request cut short", next_address));
    if (rdata !== (next_write ? 32'd0 : next_value))
      fail($sformatf("%s of %04h after the held %s of %04h, dropped %0d reg_clk cycles after rst_n rose: %s",
                     next_write ? "write" : "read", next_address, write ? "write" : "read", address, drop,
                     $sformatf("expected %08h, got %08h", next_write ? 32'd0 : next_value, rdata)));
  endtask

  // program

  int latest_line = -1;
  logic [31:0] map_read [256];

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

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
    wait_cycles(MAP_SETTLE_CYCLES);
  endtask

  task automatic check_map(int snapshot);
    logic [31:0] rdata;
    for (int word = 0; word < 256; word++) begin
      register_read(ADDR_MAP + 16'(word), rdata);
      map_read[word] = rdata;
      if (rdata !== map_mem[256 * snapshot + word])
        fail($sformatf("MAP[%0d] (nozzles %0d to %0d): expected %08h, got %08h",
                       word, 8 * word, 8 * word + 7, map_mem[256 * snapshot + word], rdata));
      reads_checked++;
    end
  endtask

  task automatic figure(int index);
    case (index)
      0: $display("FIGURE line_cycles %0d", line_cycles);
      1: $display("FIGURE status_latency %0d", max_latency);
      2: $display("FIGURE power_from_ns %0d", $rtoi($realtime));
      3: $display("FIGURE power_to_ns %0d", $rtoi($realtime));
      4: $display("FIGURE idle_from_ns %0d", $rtoi($realtime));
      5: $display("FIGURE idle_to_ns %0d", $rtoi($realtime));
      6: $display("FIGURE black_from_ns %0d", $rtoi($realtime));
      7: $display("FIGURE black_to_ns %0d", $rtoi($realtime));
      default: fail($sformatf("unknown figure %0d", index));
    endcase
  endtask

  task automatic run_program();
    logic [159:0] op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] rdata;
    bit found;
    for (int pc = 0; pc < PROGRAM_DEPTH; pc++) begin
      op = program_mem[pc];
      a = op[151:128];
      b = op[127:96];
      c = op[95:64];
      case (op[159:152])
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
        OP_WRITE:
          register_write(a[15:0], b);
        OP_READ:
          compare_read(a[15:0], b, c);
        OP_READ_ANY: begin
          register_read(a[15:0], rdata);
          found = 1'b0;
          for (int index = 0; index < int'(c); index++)
            if (candidate_mem[int'(b) + index] === rdata)
              found = 1'b1;
          if (!found)
            fail($sformatf("read of %04h during map updates gave %08h, none of its %0d possible values",
                           a[15:0], rdata, c));
        end
        OP_IDLE:
          wait_cycles(int'(a));
        OP_DRAIN:
          drain();
        OP_CHECK_MAP:
          check_map(int'(a));
        OP_EXPECT_BIT:
          if (map_read[a[10:3]][4 * a[2:0] + b[1:0]] !== c[0])
            fail($sformatf("nozzle %0d ink %0d: its stimulus calls for alarm %0d, the map holds %0d",
                           a[10:0], b[1:0], c[0], map_read[a[10:3]][4 * a[2:0] + b[1:0]]));
        OP_RESET:
          apply_reset(int'(a), int'(b), int'(c));
        OP_RESET_ACCESS:
          reset_access(op);
        OP_HELD_RESET:
          held_reset(op);
        OP_CONFIG:
          case (int'(a))
            CONFIG_STALLS: stall_permille = int'(b);
            CONFIG_JUNK: junk = b[0];
            CONFIG_CLOSE_JUNK: close_junk = b[0];
            CONFIG_MEASURE: begin
              measure = b[0];
              previous_start = -1;
            end
            CONFIG_ALLOWANCE: measure_allowance = int'(b);
            CONFIG_PAUSE: measure_pause = int'(b);
            CONFIG_SEED: begin
              stream_random = 32'h9E37_79B9 ^ b;
              host_random = 32'h7F4A_7C15 ^ (b << 7);
            end
            default: fail($sformatf("unknown setting %0d", a));
          endcase
        OP_FIGURE:
          figure(int'(a));
        default:
          fail($sformatf("unknown op %02h at %0d", op[159:152], pc));
      endcase
    end
    fail("program has no end");
  endtask

  initial begin
    load_case();

    // power-up reset, both domains, held past both minimum lengths
    #0.71;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(20 * period_ns);
    rst_n = 1'b1;
    #(5 * REG_PERIOD);
    reg_rst_n = 1'b1;
    checks_on = 1'b1;

    run_program();
    drain();
    $display("%s: %0d beats, %0d status cycles and %0d register reads checked",
             test_name, beats_accepted, statuses_checked, reads_checked);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
  end

endmodule
