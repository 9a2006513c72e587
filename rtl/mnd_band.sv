// Band accumulator and CUSUM scorer of one ink
//
// A beat's slots cover at most two consecutive groups of four nozzles, one
// even and one odd, so the window is split by group parity into two banks,
// each with its band-sum and statistic SRAMs. The beat looks up or claims its
// groups at stage 3, adds its slot sums at edge 9 and, on a band-closing line,
// scores the nozzles it completes at edges 10 and 11, clears their sums and
// gives the status. The beat that completes a group releases it at stage 12.
module mnd_band (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          in_valid_next,
  input  logic          in_valid,
  input  logic          in_line_start,
  input  logic          in_line_end,
  input  logic          in_band_close,
  input  logic [63:0]   in_pos,
  input  logic [15:0]   in_next,
  input  logic [3:0]    in_live,
  input  logic [74:0]   slot_r,
  input  logic [29:0]   slot_w,
  input  logic [7:0]    line_k,
  input  logic [23:0]   line_h,
  output logic          out_valid,
  output logic [10:0]   out_nozzle,
  output logic [2:0]    out_count,
  output logic [4:0]    out_alarm
);

  localparam int ENTRIES = 8;

  typedef struct packed {
    logic [10:0] first;
    logic [2:0]  count;
    logic        closing;
    logic        start;
    logic        line;
    logic [1:0]  update;
    logic [1:0]  retire;
    logic [5:0]  index;
    logic [7:0]  clear;
  } beat_t;

  // Selects the result slot t of an older beat y for slot s of beat x where
  // y scored the same nozzle, at bit 5s+t.
  function automatic logic [24:0] statistic_forward(input beat_t x, input beat_t y, input logic y_valid);
    logic [2:0] position;
    logic [7:0] scored;
    logic [1:0] same_entry;
    scored = y_valid ? y.clear : 8'h00;
    same_entry[0] = y.index[2:0] == x.index[2:0];
    same_entry[1] = y.index[5:3] == x.index[5:3];
    statistic_forward = '0;
    for (int s = 0; s < 5; s++) begin
      position = x.first[2:0] + 3'(s);
      for (int t = 0; t < 5; t++)
        if (scored[position] & same_entry[position[2]] & (position == y.first[2:0] + 3'(t)))
          statistic_forward[5*s+t] = 1'b1;
    end
  endfunction

  // control gates
  logic         control_next;
  logic         control_enable;
  logic         control_clk;
  logic [1:0]   bank_busy;

  // stage 3 decode
  logic [10:0]  nozzle [4];
  logic [4:0]   fraction [4];
  logic [10:0]  first;
  logic [8:0]   group_a;
  logic         a_odd;
  logic         top_group;
  logic [10:0]  next_first;
  logic [3:0]   in_b;
  logic [3:0]   upper_b;
  logic         live_a;
  logic         live_b;
  logic         reach_b;
  logic         need_a;
  logic         need_b;
  logic         retire_a;
  logic         retire_b;
  logic [2:0]   reach_last;
  logic [2:0]   count;
  logic         line;
  logic         line_q;
  logic [7:0]   clear;
  logic [1:0]   look_valid;
  logic [15:0]  look_tag;
  logic [1:0]   look_need;
  logic [5:0]   look_index;
  logic [1:0]   look_owned;
  beat_t        beat_3;

  // pipeline
  logic [12:4]  valid;
  beat_t        beat_4;
  beat_t        beat_5;
  beat_t        beat_6;
  beat_t        beat_7;
  beat_t        beat_8;
  beat_t        beat_9;
  beat_t        beat_10;
  beat_t        beat_11;
  beat_t        beat_12;
  logic         front_enable;
  logic         back_enable;
  logic         front_clk;
  logic         back_clk;

  // forwarding selects
  logic [7:0]   clear_8;
  logic [1:0]   newer_fetch;
  logic [1:0]   newer_add;
  logic [7:0]   fetch_from_sum;
  logic [7:0]   fetch_from_window;
  logic [7:0]   add_from_sum;
  logic [7:0]   add_from_fetch;
  logic [39:0]  slot_select;
  logic [39:0]  statistic_slot_select;
  logic [39:0]  scorer_slot_select;
  logic [24:0]  statistic_fetch_select;
  logic [24:0]  statistic_add_select;

  // window traffic
  logic [255:0] window_sums;
  logic [199:0] window_statistics;
  logic [255:0] sums;
  logic [1:0]   changed;
  logic [59:0]  weights;
  logic [255:0] sum_update_block;
  logic [199:0] statistic_update_block;
  logic [4:0]   alarm;
  logic [124:0] statistic;
  logic [7:0]   k_q;
  logic [23:0]  h_q;
  logic         status;
  logic [8:0]   sweep_count;
  logic         sweep;

  for (genvar p = 0; p < 4; p++) begin : g_column
    assign nozzle[p] = in_pos[16*p+5 +: 11];
    assign fraction[p] = in_pos[16*p +: 5];
    assign in_b[p] = nozzle[p][2] != first[2];
    assign upper_b[p] = ~in_b[p] & (&nozzle[p][1:0]) & (|fraction[p]) & ~top_group;
  end

  assign first = nozzle[0];
  assign group_a = first[10:2];
  assign a_odd = group_a[0];
  assign top_group = &group_a;
  assign next_first = in_next[15:5];

  // groups the beat needs: a live column's nozzle, or its upper share
  assign live_a = |(in_live & ~in_b);
  assign live_b = |(in_live & (in_b | upper_b));
  assign reach_b = ~top_group & ((nozzle[3][2] != first[2]) | (&nozzle[3][1:0]));
  assign need_a = in_band_close | live_a;
  assign need_b = in_band_close ? reach_b : live_b;

  // completion
  assign reach_last = (nozzle[3] == 11'd2047) ? 3'd7 : nozzle[3][2:0] + 3'd1;
  assign count = in_line_end ? (reach_last - first[2:0] + 3'd1) : (next_first[2:0] - first[2:0]);
  assign retire_a = in_line_end | (next_first[2] != first[2]);
  assign retire_b = in_line_end & ~top_group;

  for (genvar q = 0; q < 8; q++) begin : g_clear
    assign clear[q] = in_band_close & ((3'(q) - first[2:0]) < count);
  end

  // line parity tells an entry's current owner from the line before
  assign line = in_line_start ? ~line_q : line_q;

  always_ff @(posedge control_clk) begin
    if (!rst_n)
      line_q <= 1'b0;
    else if (in_valid)
      line_q <= line;
  end

  // bank 0 holds the even group of the beat, bank 1 the odd one
  assign look_valid[0] = in_valid & ~(a_odd & top_group);
  assign look_valid[1] = in_valid;
  assign look_tag[7:0] = group_a[8:1] + {7'b0000000, a_odd};
  assign look_tag[15:8] = group_a[8:1];
  assign look_need[0] = a_odd ? need_b : need_a;
  assign look_need[1] = a_odd ? need_a : need_b;

  always_comb begin
    beat_3.first = first;
    beat_3.count = count;
    beat_3.closing = in_band_close;
    beat_3.start = in_line_start;
    beat_3.line = line;
    beat_3.update = look_need;
    beat_3.retire[0] = look_owned[0] & (a_odd ? retire_b : retire_a);
    beat_3.retire[1] = look_owned[1] & (a_odd ? retire_a : retire_b);
    beat_3.index = look_index;
    beat_3.clear = clear;
  end

  // The window control, the valid pipeline, the status register and the sweep
  // only change while a beat is in flight, a write-back or statistic load is
  // pending, or the sweep runs. Their gates open a cycle ahead of a beat at
  // stage 3 from the stage 2 valid. A reset that starts while they are shut
  // reaches their registers one cycle late.
  assign control_next = in_valid_next | in_valid | (|valid) | sweep | (|bank_busy);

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

  // stage registers
  always_ff @(posedge control_clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[11:4], in_valid};
  end

  always_ff @(posedge control_clk)
    beat_4 <= beat_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_enable <= 1'b1;
      back_enable <= 1'b1;
    end else begin
      front_enable <= in_valid | valid[4] | valid[5] | valid[6];
      back_enable <= valid[7] | valid[8] | valid[9] | valid[10];
    end
  end

  mnd_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  mnd_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_enable),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  // The two beats ahead of a beat have not written their sums to the window
  // when it fetches, so their copies are taken from the sum register.
  assign clear_8 = beat_8.clear;

  for (genvar b = 0; b < 2; b++) begin : g_newer
    assign newer_fetch[b] = valid[8] & beat_8.update[b] & (beat_8.index[3*b +: 3] == beat_6.index[3*b +: 3]);
    assign newer_add[b] = valid[8] & beat_8.update[b] & (beat_8.index[3*b +: 3] == beat_7.index[3*b +: 3]);
  end

  always_ff @(posedge front_clk) begin
    beat_5 <= beat_4;
    beat_6 <= beat_5;
    beat_7 <= beat_6;
    beat_8 <= beat_7;
    for (int q = 0; q < 8; q++) begin
      fetch_from_sum[q] <= newer_fetch[q/4] & ~clear_8[q];
      fetch_from_window[q] <= ~newer_fetch[q/4];
      add_from_sum[q] <= newer_add[q/4] & ~clear_8[q];
      add_from_fetch[q] <= ~newer_add[q/4];
      for (int s = 0; s < 5; s++)
        slot_select[5*q+s] <= 3'(q) == beat_7.first[2:0] + 3'(s);
    end
  end

  always_ff @(posedge back_clk) begin
    beat_9 <= beat_8;
    beat_10 <= beat_9;
    beat_11 <= beat_10;
    beat_12 <= beat_11;
    scorer_slot_select <= slot_select;
    statistic_fetch_select <= statistic_forward(beat_8, beat_10, valid[10]);
    statistic_add_select <= statistic_forward(beat_9, beat_10, valid[10]);
    for (int q = 0; q < 8; q++)
      for (int s = 0; s < 5; s++)
        statistic_slot_select[5*q+s] <= 3'(q) == beat_10.first[2:0] + 3'(s);
    if (valid[8] & beat_8.start)
      k_q <= line_k;
    if (valid[9] & beat_9.start)
      h_q <= line_h;
  end

  // window banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar j = 0; j < 4; j++) begin : g_nozzle
      assign sum_update_block[128*b + 32*j +: 32] = beat_9.clear[4*b+j] ? 32'h00000000 : sums[128*b + 32*j +: 32];
      always_comb begin
        statistic_update_block[100*b + 25*j +: 25] = '0;
        for (int s = 0; s < 5; s++)
          statistic_update_block[100*b + 25*j +: 25] = statistic_update_block[100*b + 25*j +: 25] | (statistic[25*s +: 25] & {25{statistic_slot_select[5*(4*b+j)+s]}});
      end
    end

    mnd_band_bank #(.ENTRIES(ENTRIES)) u_bank (
      .clk                         (clk),
      .rst_n                       (rst_n),
      .scan_en                     (scan_en),
      .control_next                (control_next),
      .busy                        (bank_busy[b]),
      .sweep                       (sweep),
      .sweep_address               (sweep_count[7:0]),
      .look_valid                  (look_valid[b]),
      .look_tag                    (look_tag[8*b +: 8]),
      .look_need                   (look_need[b]),
      .look_closing                (in_band_close),
      .look_line                   (line),
      .look_index                  (look_index[3*b +: 3]),
      .look_owned                  (look_owned[b]),
      .sum_index                   (beat_7.index[3*b +: 3]),
      .sum_block                   (window_sums[128*b +: 128]),
      .sum_update_next             (valid[8] & beat_8.update[b]),
      .sum_update_next_index       (beat_8.index[3*b +: 3]),
      .sum_update                  (valid[9] & beat_9.update[b]),
      .sum_update_index            (beat_9.index[3*b +: 3]),
      .sum_update_dirty            (beat_9.closing | changed[b]),
      .sum_update_block            (sum_update_block[128*b +: 128]),
      .statistic_index             (beat_9.index[3*b +: 3]),
      .statistic_block             (window_statistics[100*b +: 100]),
      .statistic_update_next       (valid[10] & (|beat_10.clear[4*b +: 4])),
      .statistic_update_next_index (beat_10.index[3*b +: 3]),
      .statistic_update_mask       (beat_11.clear[4*b +: 4]),
      .statistic_update_block      (statistic_update_block[100*b +: 100]),
      .retire_next                 (valid[11] & beat_11.retire[b]),
      .retire_next_index           (beat_11.index[3*b +: 3]),
      .retire_next_line            (beat_11.line),
      .retire                      (valid[12] & beat_12.retire[b]),
      .retire_index                (beat_12.index[3*b +: 3]),
      .retire_line                 (beat_12.line)
    );
  end

  // band sum add
  mnd_band_accumulate u_accumulate (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fetch_next        ({2{valid[6]}} & beat_6.update),
    .sum_next          ({2{valid[7]}} & beat_7.update),
    .weight_next       (valid[7] & beat_7.closing & (beat_7.count != 3'd0)),
    .window            (window_sums),
    .fetch_from_sum    (fetch_from_sum),
    .fetch_from_window (fetch_from_window),
    .add_from_sum      (add_from_sum),
    .add_from_fetch    (add_from_fetch),
    .slot_select       (slot_select),
    .slot_r            (slot_r),
    .slot_w            (slot_w),
    .sums              (sums),
    .changed           (changed),
    .weights           (weights)
  );

  // scorer
  mnd_cusum u_cusum (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fetch_next      (valid[8] & beat_8.closing & (beat_8.count != 3'd0)),
    .store_next      (valid[9] & beat_9.closing & (beat_9.count != 3'd0)),
    .position_select (scorer_slot_select),
    .sums            (sums),
    .weights         (weights),
    .k               (k_q),
    .window          (window_statistics),
    .fetch_select    (statistic_fetch_select),
    .add_select      (statistic_add_select),
    .h               (h_q),
    .alarm           (alarm),
    .statistic       (statistic)
  );

  // status
  assign status = valid[10] & beat_10.closing & (beat_10.count != 3'd0);

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_nozzle <= '0;
      out_count <= '0;
      out_alarm <= '0;
    end else begin
      out_valid <= status;
      out_nozzle <= status ? beat_10.first : 11'd0;
      out_count <= status ? beat_10.count : 3'd0;
      for (int s = 0; s < 5; s++)
        out_alarm[s] <= status & (3'(s) < beat_10.count) & alarm[s];
    end
  end

  // clearing sweep after reset
  assign sweep = ~sweep_count[8];

  always_ff @(posedge control_clk) begin
    if (!rst_n)
      sweep_count <= '0;
    else if (sweep)
      sweep_count <= sweep_count + 9'd1;
  end

endmodule
