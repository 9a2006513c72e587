// Table read-ahead. The table is addressed by the beat count, so words are read
// ahead into a queue of five and turned into clamped positions two stages
// before a beat is offered: the order stage compares a beat's table entries
// among themselves, and the offer stage applies the previous beat's next
// position. A register access takes one SRAM cycle, granted a cycle ahead so
// that the ingress can hold pix_ready low in that cycle.
module mnd_table_ahead (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        accept,
  input  logic        line_end,
  input  logic        line_open,
  input  logic        reload,
  input  logic        ready_next,

  input  logic        table_req,
  input  logic        table_write,
  input  logic [9:0]  table_word,
  input  logic [63:0] table_wdata,
  output logic        table_done,
  output logic [63:0] table_rdata,

  output logic [63:0] offer_pos,
  output logic [15:0] offer_next,
  output logic [9:0]  offer_beat,
  output logic        offer_ok_next,
  output logic        reloading
);

  logic        grant_q;
  logic        granted_q;
  logic        fill_on_q;

  logic        ctrl_fill_q;
  logic        ctrl_reg_q;
  logic        ctrl_write_q;
  logic [3:0]  ctrl_bank_q;
  logic [1:0]  ctrl_bank_index_q;
  logic [7:0]  ctrl_addr_q;
  logic        data_fill_q;
  logic        data_reg_q;
  logic [1:0]  data_bank_q;
  logic [63:0] sram_rdata;

  logic [63:0] slot_q [5];
  logic [2:0]  slot_write_q;
  logic [2:0]  slot_read_q;
  logic [2:0]  slot_count_q;
  logic [9:0]  head_word_q;
  logic [9:0]  read_word_q;

  logic                 stage_valid_q;
  logic                 stage_first_q;
  logic [9:0]           stage_beat_q;
  logic [79:0]          stage_pos_q;
  logic [4:0][4:0][4:0] stage_lower_q;
  logic [4:0][4:0][4:0] stage_higher_q;

  logic        offer_valid_q;
  logic [9:0]  offer_beat_q;
  logic [79:0] offer_pos_q;

  logic        home_valid_q;
  logic        fresh_q;
  logic [79:0] home_pos_q;

  logic        table_done_q;
  logic [63:0] table_rdata_q;

  logic        slot_enable_q;

  // Register access grant
  logic grant_d;

  assign grant_d = table_req && !granted_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
      granted_q <= 1'b0;
    end else begin
      grant_q <= grant_d;
      granted_q <= table_req && (granted_q || grant_d);
    end
  end

  // Next control state, once for each outcome of the offered beat: none
  // taken, a beat taken, and a line's last beat taken. pix_valid and
  // pix_line_end then only select among the three, which keeps them a few
  // gates from every register here. Each wide register group has its own
  // clock gate, so that the acceptance reaches it through one enable pin.
  typedef struct packed {
    logic       fill_on;
    logic [9:0] read_word;
    logic       ctrl_fill;
    logic [3:0] ctrl_bank;
    logic [9:0] ctrl_word;
    logic       data_fill;
    logic [2:0] slot_write;
    logic [2:0] slot_read;
    logic [2:0] slot_count;
    logic [9:0] head_word;
    logic       stage_valid;
    logic       offer_valid;
    logic       home_valid;
    logic       fresh;
    logic       stage_load;
    logic       offer_load;
    logic       home_load;
  } control_t;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return slot == 3'd4 ? 3'd0 : slot + 3'd1;
  endfunction

  logic       write_idle;
  logic [2:0] total;

  assign write_idle = grant_q && table_write && !line_open;
  assign total = slot_count_q + 3'(ctrl_fill_q) + 3'(data_fill_q);

  for (genvar outcome = 0; outcome < 3; outcome++) begin : g_outcome
    logic       short_end;
    logic       flush_full;
    logic       flush_short;
    logic       flush;
    logic       offer_take;
    logic       stage_take;
    logic       capture;
    logic       fill_on;
    logic       fill_read;
    logic [9:0] start_word;
    logic [9:0] read_from;
    logic [9:0] ctrl_word;
    control_t   next;

    // Reloads
    assign short_end = outcome == 2 && offer_beat_q != 10'd1023;
    assign flush_full = reload || write_idle || (short_end && !home_valid_q);
    assign flush_short = short_end && home_valid_q;
    assign flush = flush_full || flush_short;

    // Stage movement
    assign offer_take = !flush && stage_valid_q && (!offer_valid_q || outcome != 0);
    assign stage_take = !flush && slot_count_q >= 3'd2 && (!stage_valid_q || offer_take);
    assign capture = data_fill_q && !flush;

    // Read-ahead decision. It leaves out this cycle's beat, which keeps the
    // pix_valid pin off the SRAM controls. The fifth slot holds the word that
    // can arrive early because of it.
    assign fill_on = fill_on_q || flush;
    assign fill_read = fill_on && !grant_q && (flush || total < 3'd5);
    assign start_word = flush_short ? 10'd1 : 10'd0;
    assign read_from = flush ? start_word : read_word_q;
    assign ctrl_word = grant_q ? table_word : read_from;

    always_comb begin
      next.fill_on = fill_on;
      next.read_word = read_from + 10'(fill_read);
      next.ctrl_fill = fill_read;
      next.ctrl_bank = fill_read || grant_q ? 4'b0001 << ctrl_word[9:8] : 4'b0000;
      next.ctrl_word = ctrl_word;
      next.data_fill = ctrl_fill_q && !flush;

      // Word queue
      if (flush) begin
        next.slot_write = '0;
        next.slot_read = '0;
        next.slot_count = '0;
        next.head_word = start_word;
      end else begin
        next.slot_write = capture ? next_slot(slot_write_q) : slot_write_q;
        next.slot_read = stage_take ? next_slot(slot_read_q) : slot_read_q;
        next.slot_count = slot_count_q + 3'(capture) - 3'(stage_take);
        next.head_word = head_word_q + 10'(stage_take);
      end

      // Valid flags
      next.stage_valid = stage_valid_q;
      if (flush) begin
        next.stage_valid = 1'b0;
      end else if (stage_take) begin
        next.stage_valid = 1'b1;
      end else if (offer_take) begin
        next.stage_valid = 1'b0;
      end

      next.offer_valid = offer_valid_q;
      if (flush_short) begin
        next.offer_valid = 1'b1;
      end else if (flush_full) begin
        next.offer_valid = 1'b0;
      end else if (offer_take) begin
        next.offer_valid = 1'b1;
      end else if (outcome != 0) begin
        next.offer_valid = 1'b0;
      end

      // Home position of the line. fresh_q tells that word 0 was last read
      // after the last table write. A reload sets it, and so does the read of
      // word 0 at the end of a 1,024-beat line, so the home position is valid
      // again from the first line whose first words were read after the write.
      next.home_valid = home_valid_q;
      next.fresh = fresh_q;
      if (flush_full) begin
        next.home_valid = 1'b0;
        next.fresh = 1'b1;
      end else if (grant_q && table_write) begin
        next.home_valid = 1'b0;
        next.fresh = 1'b0;
      end else begin
        if (offer_take && stage_first_q && fresh_q) begin
          next.home_valid = 1'b1;
        end
        if (!flush && fill_read && read_word_q == 10'd0) begin
          next.fresh = 1'b1;
        end
      end

      // Group clock enables
      next.stage_load = stage_take;
      next.offer_load = flush_short || offer_take;
      next.home_load = offer_take && stage_first_q && fresh_q;
    end
  end

  control_t control_d;

  always_comb begin
    if (!accept) begin
      control_d = g_outcome[0].next;
    end else if (line_end) begin
      control_d = g_outcome[2].next;
    end else begin
      control_d = g_outcome[1].next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_on_q <= 1'b0;
      read_word_q <= '0;
      ctrl_fill_q <= 1'b0;
      ctrl_reg_q <= 1'b0;
      ctrl_write_q <= 1'b0;
      ctrl_bank_q <= '0;
      data_fill_q <= 1'b0;
      data_reg_q <= 1'b0;
      slot_write_q <= '0;
      slot_read_q <= '0;
      slot_count_q <= '0;
      head_word_q <= '0;
      stage_valid_q <= 1'b0;
      offer_valid_q <= 1'b0;
      home_valid_q <= 1'b0;
      fresh_q <= 1'b0;
    end else begin
      fill_on_q <= control_d.fill_on;
      read_word_q <= control_d.read_word;
      ctrl_fill_q <= control_d.ctrl_fill;
      ctrl_reg_q <= grant_q;
      ctrl_write_q <= grant_q && table_write;
      ctrl_bank_q <= control_d.ctrl_bank;
      data_fill_q <= control_d.data_fill;
      data_reg_q <= ctrl_reg_q && !ctrl_write_q;
      slot_write_q <= control_d.slot_write;
      slot_read_q <= control_d.slot_read;
      slot_count_q <= control_d.slot_count;
      head_word_q <= control_d.head_word;
      stage_valid_q <= control_d.stage_valid;
      offer_valid_q <= control_d.offer_valid;
      home_valid_q <= control_d.home_valid;
      fresh_q <= control_d.fresh;
    end
  end

  always_ff @(posedge clk) begin
    ctrl_addr_q <= control_d.ctrl_word[7:0];
    ctrl_bank_index_q <= control_d.ctrl_word[9:8];
    data_bank_q <= ctrl_bank_index_q;
  end

  mnd_table_banks u_banks (
    .clk        (clk),
    .scan_en    (scan_en),
    .bank_enable(ctrl_bank_q),
    .write      (ctrl_write_q),
    .addr       (ctrl_addr_q),
    .wdata      (table_wdata),
    .data_bank  (data_bank_q),
    .rdata      (sram_rdata)
  );

  // Register read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_done_q <= 1'b0;
      table_rdata_q <= '0;
    end else begin
      table_done_q <= (ctrl_reg_q && ctrl_write_q) || data_reg_q;
      if (data_reg_q) begin
        table_rdata_q <= sram_rdata;
      end
    end
  end

  assign table_done = table_done_q;
  assign table_rdata = table_rdata_q;

  // Five slots of 64 bits, behind two gates
  logic [1:0] slot_clk;

  for (genvar g = 0; g < 2; g++) begin : g_slot_gate
    mnd_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_enable_q),
      .test_enable(scan_en),
      .gated_clk  (slot_clk[g])
    );
  end

  for (genvar i = 0; i < 5; i++) begin : g_slot
    logic [63:0] word_q;

    // A word that arrives with a reload lands in a slot that the reload
    // empties, so the slots leave out the flush and stay off pix_valid.
    always_ff @(posedge slot_clk[i / 3]) begin
      if (data_fill_q && slot_write_q == i) begin
        word_q <= sram_rdata;
      end
    end

    assign slot_q[i] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_enable_q <= 1'b1;
    end else begin
      slot_enable_q <= ctrl_fill_q;
    end
  end

  // Order stage
  logic [79:0]          head_pos;
  logic [2:0]           slot_after;
  logic [4:0][4:0][4:0] head_lower;
  logic [4:0][4:0][4:0] head_higher;

  assign slot_after = next_slot(slot_read_q);
  assign head_pos = {slot_q[slot_after][15:0], slot_q[slot_read_q]};

  mnd_table_order u_order (
    .table_pos(head_pos),
    .lower    (head_lower),
    .higher   (head_higher)
  );

  logic stage_clk;

  mnd_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (control_d.stage_load),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_first_q <= head_word_q == 10'd0;
    stage_beat_q <= head_word_q;
    stage_pos_q <= head_pos;
    stage_lower_q <= head_lower;
    stage_higher_q <= head_higher;
  end

  // Offer stage
  logic [79:0] clamped;

  mnd_table_clamp u_clamp (
    .first    (stage_first_q),
    .anchor   (offer_pos_q[79:64]),
    .table_pos(stage_pos_q),
    .lower    (stage_lower_q),
    .higher   (stage_higher_q),
    .position (clamped)
  );

  logic offer_clk;
  logic home_clk;
  logic offer_home;

  mnd_clock_gate u_offer_gate (
    .clk        (clk),
    .enable     (control_d.offer_load),
    .test_enable(scan_en),
    .gated_clk  (offer_clk)
  );

  mnd_clock_gate u_home_gate (
    .clk        (clk),
    .enable     (control_d.home_load),
    .test_enable(scan_en),
    .gated_clk  (home_clk)
  );

  // The offer takes the home position on a short line's last beat. The select
  // leaves out pix_valid: the gate opens without an acceptance only to fill
  // an empty offer, and pix_ready is low while the offer is empty.
  assign offer_home = offer_valid_q && home_valid_q && line_end && offer_beat_q != 10'd1023;

  always_ff @(posedge offer_clk) begin
    if (offer_home) begin
      offer_pos_q <= home_pos_q;
      offer_beat_q <= '0;
    end else begin
      offer_pos_q <= clamped;
      offer_beat_q <= stage_beat_q;
    end
  end

  always_ff @(posedge home_clk) begin
    home_pos_q <= clamped;
  end

  // Pause after a full-length line. The next line follows at once and its
  // first groups meet this line's last ones in the band windows, so the offer
  // is held for four cycles unless both ends advance at most 16 nozzles in
  // eight beats. This line's first beats stand for the next line's only while
  // the home position is valid, since every table write clears it.
  localparam logic [10:0] QUIET_SPAN = 11'd16;

  logic [10:0] head_nozzle_q;
  logic [10:0] tail_nozzle_q;
  logic [10:0] head_span;
  logic [10:0] tail_span;
  logic        head_quiet_q;
  logic        tail_quiet_q;
  logic        quiet;
  logic        pause_start;
  logic [2:0]  pause_q;
  logic [2:0]  pause_d;

  // First nozzles of beats 0 and 1016
  always_ff @(posedge clk) begin
    if (offer_beat_q == 10'd0) begin
      head_nozzle_q <= offer_pos_q[15:5];
    end
    if (offer_beat_q == 10'd1016) begin
      tail_nozzle_q <= offer_pos_q[15:5];
    end
  end

  // Advance over the first and the last eight beats. The last beat's first
  // nozzle is taken from beat 1022's next position, so that the flag is
  // settled before the last beat can be accepted.
  assign head_span = offer_pos_q[15:5] - head_nozzle_q;
  assign tail_span = offer_pos_q[79:69] - tail_nozzle_q;

  assign quiet = head_quiet_q && tail_quiet_q && home_valid_q;
  assign pause_start = accept && line_end && offer_beat_q == 10'd1023 && !quiet;

  always_comb begin
    pause_d = pause_q;
    if (pause_start) begin
      pause_d = 3'd4;
    end else if (pause_q != 3'd0) begin
      pause_d = pause_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_quiet_q <= 1'b0;
      tail_quiet_q <= 1'b0;
      pause_q <= '0;
    end else begin
      if (offer_beat_q == 10'd7) begin
        head_quiet_q <= (head_span <= QUIET_SPAN);
      end
      if (offer_beat_q == 10'd1022) begin
        tail_quiet_q <= (tail_span <= QUIET_SPAN);
      end
      pause_q <= pause_d;
    end
  end

  // Ready for the next cycle
  assign offer_ok_next = control_d.offer_valid && control_d.stage_valid && !grant_d && pause_d == 3'd0;
  assign offer_pos = offer_pos_q[63:0];
  assign offer_next = offer_pos_q[79:64];
  assign offer_beat = offer_beat_q;
  assign reloading = !(offer_valid_q && stage_valid_q);

endmodule
