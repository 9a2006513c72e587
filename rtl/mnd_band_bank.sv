// Window entries of one group parity, with its band-sum and statistic SRAMs
//
// An entry holds one group: four band sums and four statistics, the group's
// SRAM address as its tag, and its state. A beat at stage 3 finds its group
// among the entries in use or takes a free entry and reads the group, and the
// line that last claimed an entry releases it at stage 12. A released entry
// that differs from its SRAM is written back in the first cycle without a
// read, and a beat that finds its group still waiting claims it again with no
// read.
module mnd_band_bank #(
  parameter int ENTRIES = 8
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // control gate: a beat, write-back or statistic load in flight next cycle
  input  logic           control_next,
  output logic           busy,

  input  logic           sweep,
  input  logic [7:0]     sweep_address,

  // lookup at stage 3
  input  logic           look_valid,
  input  logic [7:0]     look_tag,
  input  logic           look_need,
  input  logic           look_closing,
  input  logic           look_line,
  output logic [2:0]     look_index,
  output logic           look_owned,

  // band sums for the accumulator at stage 7
  input  logic [2:0]     sum_index,
  output logic [127:0]   sum_block,

  // band sum update at edge 10, announced a cycle ahead
  input  logic           sum_update_next,
  input  logic [2:0]     sum_update_next_index,
  input  logic           sum_update,
  input  logic [2:0]     sum_update_index,
  input  logic           sum_update_dirty,
  input  logic [127:0]   sum_update_block,

  // statistics for the scorer at stage 9
  input  logic [2:0]     statistic_index,
  output logic [99:0]    statistic_block,

  // statistic update at edge 12, announced a cycle ahead
  input  logic           statistic_update_next,
  input  logic [2:0]     statistic_update_next_index,
  input  logic [3:0]     statistic_update_mask,
  input  logic [99:0]    statistic_update_block,

  // release at stage 12, announced a cycle ahead
  input  logic           retire_next,
  input  logic [2:0]     retire_next_index,
  input  logic           retire_next_line,
  input  logic           retire,
  input  logic [2:0]     retire_index,
  input  logic           retire_line
);

  logic [ENTRIES-1:0]     active;
  logic [ENTRIES-1:0]     owner;
  logic [ENTRIES-1:0]     statistic_present;
  logic [ENTRIES-1:0]     sum_dirty;
  logic [ENTRIES-1:0]     statistic_dirty;
  logic [7:0]             tag [ENTRIES];
  logic [ENTRIES*8-1:0]   tags;
  logic [ENTRIES*128-1:0] sum_words;
  logic [ENTRIES*128-1:0] statistic_words;
  logic [ENTRIES*100-1:0] statistic_entries;

  logic [ENTRIES-1:0]     in_use;
  logic [ENTRIES-1:0]     match;
  logic [ENTRIES-1:0]     free_first;
  logic [ENTRIES-1:0]     chosen;
  logic [ENTRIES-1:0]     claimed;
  logic [ENTRIES-1:0]     allocated;
  logic [ENTRIES-1:0]     retired;
  logic [ENTRIES-1:0]     retiring;
  logic [ENTRIES-1:0]     sum_ready;
  logic [ENTRIES-1:0]     statistic_ready;
  logic [ENTRIES-1:0]     sum_marked;
  logic [ENTRIES-1:0]     statistic_marked;
  logic [ENTRIES-1:0]     sum_written;
  logic [ENTRIES-1:0]     statistic_written;
  logic                   hit;
  logic                   claim;
  logic                   allocate;
  logic                   statistic_fetch;

  logic                   control_enable;
  logic                   control_clk;
  logic                   sum_read;
  logic                   statistic_read;
  logic [7:0]             read_address;
  logic [ENTRIES-1:0]     read_slot;
  logic [ENTRIES-1:0]     sum_capture;
  logic [ENTRIES-1:0]     statistic_capture;
  logic [ENTRIES-1:0]     statistic_loading;
  logic [127:0]           sum_read_data;
  logic [127:0]           statistic_read_data;

  // control gate
  always_ff @(posedge clk) begin
    if (!rst_n)
      control_enable <= 1'b1;
    else
      control_enable <= control_next;
  end

  mnd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  assign busy = |sum_dirty | |statistic_dirty | |statistic_loading;

  // lookup
  assign in_use = active | sum_dirty | statistic_dirty;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    assign match[e] = in_use[e] & (tag[e] == look_tag);
  end

  assign hit = |match;
  assign free_first = ~in_use & (in_use + 1'b1);
  assign chosen = hit ? match : free_first;
  assign claim = look_valid & look_need;
  assign allocate = claim & ~hit;
  assign claimed = claim ? chosen : '0;
  assign allocated = allocate ? chosen : '0;
  assign statistic_fetch = claim & look_closing & ~(|(match & statistic_present));

  always_comb begin
    look_index = '0;
    for (int e = 0; e < ENTRIES; e++)
      if (chosen[e])
        look_index = 3'(e);
  end

  // the line owns the entry if it claims it now or claimed it earlier
  assign look_owned = claim | (look_valid & (|(match & active & ~(owner ^ {ENTRIES{look_line}}))));

  // entry state
  for (genvar e = 0; e < ENTRIES; e++) begin : g_event
    assign retired[e] = retire & (retire_index == 3'(e)) & (owner[e] == retire_line);
    assign retiring[e] = retire_next & (retire_next_index == 3'(e)) & (owner[e] == retire_next_line);
    assign sum_marked[e] = sum_update & sum_update_dirty & (sum_update_index == 3'(e));
    assign statistic_marked[e] = statistic_loading[e] & (|statistic_update_mask);
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      active <= '0;
      sum_dirty <= '0;
      statistic_dirty <= '0;
    end else begin
      active <= (active & ~retired) | claimed;
      sum_dirty <= (sum_dirty | sum_marked) & ~sum_written;
      statistic_dirty <= (statistic_dirty | statistic_marked) & ~statistic_written;
    end
  end

  always_ff @(posedge control_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (claimed[e])
        owner[e] <= look_line;
      if (allocated[e])
        tag[e] <= look_tag;
      if (allocated[e])
        statistic_present[e] <= look_closing;
      else if (claimed[e] & look_closing)
        statistic_present[e] <= 1'b1;
    end
  end

  // reads for stage 3, issued in the next cycle and captured in the one after
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      sum_read <= 1'b0;
      statistic_read <= 1'b0;
      sum_capture <= '0;
      statistic_capture <= '0;
      statistic_loading <= '0;
    end else begin
      sum_read <= allocate;
      statistic_read <= statistic_fetch;
      sum_capture <= sum_read ? read_slot : '0;
      statistic_capture <= statistic_read ? read_slot : '0;
      for (int e = 0; e < ENTRIES; e++)
        statistic_loading[e] <= statistic_update_next & (statistic_update_next_index == 3'(e));
    end
  end

  always_ff @(posedge control_clk) begin
    read_address <= look_tag;
    read_slot <= chosen;
  end

  // entry data, each part behind its own gate
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         sum_enable;
    logic         statistic_enable;
    logic         sum_clk;
    logic         statistic_clk;
    logic [127:0] sum;
    logic [99:0]  statistic;
    logic [3:0]   statistic_load;

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        sum_enable <= 1'b1;
        statistic_enable <= 1'b1;
      end else begin
        sum_enable <= (sum_read & read_slot[e]) | (sum_update_next & (sum_update_next_index == 3'(e)));
        statistic_enable <= (statistic_read & read_slot[e]) | (statistic_update_next & (statistic_update_next_index == 3'(e)));
      end
    end

    mnd_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_enable),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    mnd_clock_gate u_statistic_gate (
      .clk         (clk),
      .enable      (statistic_enable),
      .test_enable (scan_en),
      .gated_clk   (statistic_clk)
    );

    always_ff @(posedge sum_clk) begin
      if (sum_capture[e])
        sum <= sum_read_data;
      else
        sum <= sum_update_block;
    end

    assign statistic_load = statistic_loading[e] ? statistic_update_mask : 4'b0000;

    always_ff @(posedge statistic_clk) begin
      for (int j = 0; j < 4; j++) begin
        if (statistic_capture[e])
          statistic[25*j +: 25] <= statistic_read_data[32*j +: 25];
        else if (statistic_load[j])
          statistic[25*j +: 25] <= statistic_update_block[25*j +: 25];
      end
    end

    assign tags[8*e +: 8] = tag[e];
    assign sum_words[128*e +: 128] = sum;
    assign statistic_entries[100*e +: 100] = statistic;

    for (genvar j = 0; j < 4; j++) begin : g_word
      assign statistic_words[128*e + 32*j +: 32] = {7'b0000000, statistic[25*j +: 25]};
    end
  end

  // read ports for the accumulator and scorer
  always_comb begin
    sum_block = '0;
    statistic_block = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (sum_index == 3'(e))
        sum_block = sum_words[128*e +: 128];
      if (statistic_index == 3'(e))
        statistic_block = statistic_entries[100*e +: 100];
    end
  end

  // An entry may be written back from the cycle in which it is released,
  // when its statistic has just landed, so the choice is made a cycle ahead.
  assign sum_ready = sum_dirty & (~active | retired | retiring);
  assign statistic_ready = (statistic_dirty | statistic_marked) & (~active | retired | retiring);

  // SRAMs
  mnd_band_port #(.ENTRIES(ENTRIES)) u_sum_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sweep         (sweep),
    .sweep_address (sweep_address),
    .read          (sum_read),
    .read_address  (read_address),
    .pending       (sum_ready),
    .tags          (tags),
    .words         (sum_words),
    .written       (sum_written),
    .read_data     (sum_read_data)
  );

  mnd_band_port #(.ENTRIES(ENTRIES)) u_statistic_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sweep         (sweep),
    .sweep_address (sweep_address),
    .read          (statistic_read),
    .read_address  (read_address),
    .pending       (statistic_ready),
    .tags          (tags),
    .words         (statistic_words),
    .written       (statistic_written),
    .read_data     (statistic_read_data)
  );

endmodule
