// Pixel ingress. Beats are taken into the ingress register at the pins along
// with the clamped positions that the read-ahead holds ready. pix_ready comes
// from a flop that is computed a cycle ahead from everything that can hold the
// stream back, and it falls at once with the core reset.
module mnd_ingress #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [119:0] pix_rgb,
  input  logic [127:0] pix_ref,
  input  logic [63:0]  pix_cov,
  input  logic         pix_line_start,
  input  logic         pix_line_end,
  input  logic         pix_band_close,

  input  logic         run,
  input  logic         offer_ok_next,
  input  logic         map_hold_next,
  input  logic [63:0]  offer_pos,
  input  logic [15:0]  offer_next,
  input  logic [9:0]   offer_beat,
  input  logic [11:0]  column_first,
  input  logic [11:0]  column_last,

  output logic         accept,
  output logic         ready_next,
  output logic         line_open,

  output logic         in_valid,
  output logic         in_line_start,
  output logic         in_line_end,
  output logic         in_band_close,
  output logic [119:0] in_rgb,
  output logic [127:0] in_ref,
  output logic [63:0]  in_cov,
  output logic [63:0]  in_pos,
  output logic [15:0]  in_next,
  output logic [3:0]   in_weighted
);

  logic       ready_q;
  logic       line_open_q;
  logic       band_q;
  logic [2:0] gap_q;
  logic [11:0] range_first_q;
  logic [11:0] range_last_q;
  logic       data_enable_q;

  assign pix_ready = ready_q && rst_n;
  assign accept = pix_valid && pix_ready;

  // Gap after a short line
  logic       short_end;
  logic [2:0] gap_d;

  assign short_end = accept && pix_line_end && offer_beat != 10'd1023;

  always_comb begin
    gap_d = gap_q;
    if (short_end) begin
      gap_d = 3'd4;
    end else if (gap_q != 3'd0) begin
      gap_d = gap_q - 3'd1;
    end
  end

  // Ready for the next cycle
  logic lane_wait;

  assign lane_wait = LANES == 2 && accept;
  assign ready_next = run && offer_ok_next && !map_hold_next && gap_d == 3'd0 && !lane_wait;

  // Column range, taken on a line's first beat
  logic        first_beat;
  logic [11:0] first_col;
  logic [11:0] last_col;
  logic [3:0]  weighted;

  assign first_beat = offer_beat == 10'd0;
  assign first_col = first_beat ? column_first : range_first_q;
  assign last_col = first_beat ? column_last : range_last_q;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [11:0] column;
      column = {offer_beat, 2'(p)};
      weighted[p] = column >= first_col && column <= last_col;
    end
  end

  // Stream state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      line_open_q <= 1'b0;
      band_q <= 1'b0;
      gap_q <= '0;
      range_first_q <= '0;
      range_last_q <= '0;
      data_enable_q <= 1'b1;
    end else begin
      ready_q <= ready_next;
      data_enable_q <= ready_next;
      gap_q <= gap_d;
      if (accept) begin
        line_open_q <= !pix_line_end;
        if (pix_line_start) begin
          band_q <= pix_band_close;
        end
      end

      // The range follows the registers while a first beat is offered and
      // stops at its acceptance, since pix_ready falls or the beat moves on.
      // This keeps pix_valid off the 24 range flops.
      if (ready_q && first_beat) begin
        range_first_q <= column_first;
        range_last_q <= column_last;
      end
    end
  end

  assign line_open = line_open_q;

  // Ingress register: markers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_line_start <= 1'b0;
      in_line_end <= 1'b0;
      in_band_close <= 1'b0;
    end else begin
      in_valid <= accept;
      in_line_start <= accept && pix_line_start;
      in_line_end <= accept && pix_line_end;
      in_band_close <= accept && (pix_line_start ? pix_band_close : band_q);
    end
  end

  // Ingress register: data
  logic pixel_clk;
  logic density_clk;
  logic position_clk;
  logic beat_enable;

  // The data is clocked only on an accepted beat, which is all that the
  // broadcast register takes. These gates take pix_valid straight from its
  // pin, because no flop can know a beat a cycle ahead, and the 400 ps input
  // budget leaves the enable most of the cycle.
  assign beat_enable = data_enable_q && pix_valid;

  mnd_clock_gate u_pixel_gate (
    .clk        (clk),
    .enable     (beat_enable),
    .test_enable(scan_en),
    .gated_clk  (pixel_clk)
  );

  mnd_clock_gate u_density_gate (
    .clk        (clk),
    .enable     (beat_enable),
    .test_enable(scan_en),
    .gated_clk  (density_clk)
  );

  mnd_clock_gate u_position_gate (
    .clk        (clk),
    .enable     (beat_enable),
    .test_enable(scan_en),
    .gated_clk  (position_clk)
  );

  always_ff @(posedge pixel_clk) begin
    in_rgb <= pix_rgb;
  end

  always_ff @(posedge density_clk) begin
    in_ref <= pix_ref;
    in_cov <= pix_cov;
  end

  always_ff @(posedge position_clk) begin
    in_pos <= offer_pos;
    in_next <= offer_next;
    in_weighted <= weighted;
  end

endmodule
