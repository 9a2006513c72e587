// Ink partition. Each beat from the broadcast register is taken into the input
// register, turned into a weighted residual per column by the pixel lanes and
// spread onto nozzle slots by the scatter, which feeds the band accumulator and
// scorer. The beat is also passed on unchanged to the east partition, with the
// next ink's reference and coverage moved into the low half, and the scorer's
// status leaves through the output register together with the west alarms.
module mnd_ink #(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pix_valid,
  input  logic          pix_line_start,
  input  logic          pix_line_end,
  input  logic          pix_band_close,
  input  logic [119:0]  pix_rgb,
  input  logic [63:0]   pix_ref,
  input  logic [31:0]   pix_cov,
  input  logic [63:0]   pix_pos,
  input  logic [15:0]   pix_next,
  input  logic [3:0]    pix_weighted,
  input  logic          fwd_en,
  output logic          fwd_valid,
  output logic          fwd_line_start,
  output logic          fwd_line_end,
  output logic          fwd_band_close,
  output logic [119:0]  fwd_rgb,
  output logic [31:0]   fwd_ref,
  output logic [15:0]   fwd_cov,
  output logic [63:0]   fwd_pos,
  output logic [15:0]   fwd_next,
  output logic [3:0]    fwd_weighted,
  input  logic [4:0]    nbr_alarm,
  output logic          sts_valid,
  output logic [10:0]   sts_nozzle,
  output logic [2:0]    sts_count,
  output logic [4:0]    sts_alarm,
  output logic [4:0]    sts_nbr,
  input  logic [23:0]   cfg_coef,
  input  logic [19:0]   cfg_offset,
  input  logic [7:0]    cfg_k,
  input  logic [23:0]   cfg_h,
  input  logic          scan_en,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out
);

  // With two lanes the second half of a beat would leave the lanes one cycle
  // after the scatter needs it, so only four lanes are built.
  if (LANES != 4) begin : g_lanes_check
    $fatal(1, "mnd_ink: LANES must be 4");
  end

  // Chains are stitched in the layout
  assign scan_out = 12'd0;

  // Partition reset
  logic reset_n;
  logic resetting;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  assign resetting = !reset_n;

  // Coverage within the column range
  logic [15:0] pix_coverage;
  logic [3:0]  pix_live;
  logic        pix_live_beat;

  for (genvar column = 0; column < 4; column++) begin : g_column
    assign pix_coverage[4*column +: 4] = pix_weighted[column] ? pix_cov[4*column +: 4] : 4'd0;
    assign pix_live[column]            = |pix_coverage[4*column +: 4];
  end

  assign pix_live_beat = pix_valid && |pix_live;

  // Stage 3 clock gates. The beat arrives together with its valid, so these
  // enables come from the ports, which the top drives from its broadcast
  // register.
  logic clk_input;
  logic clk_pixel;
  logic clk_line;
  logic clk_pass;

  mnd_clock_gate u_gate_input (
    .clk        (clk),
    .enable     (pix_valid || resetting),
    .test_enable(scan_en),
    .gated_clk  (clk_input)
  );

  mnd_clock_gate u_gate_pixel (
    .clk        (clk),
    .enable     (pix_live_beat || resetting),
    .test_enable(scan_en),
    .gated_clk  (clk_pixel)
  );

  mnd_clock_gate u_gate_line (
    .clk        (clk),
    .enable     ((pix_valid && pix_line_start) || resetting),
    .test_enable(scan_en),
    .gated_clk  (clk_line)
  );

  mnd_clock_gate u_gate_pass (
    .clk        (clk),
    .enable     ((fwd_en && (pix_valid || fwd_valid)) || resetting),
    .test_enable(scan_en),
    .gated_clk  (clk_pass)
  );

  // Input register
  logic         in_valid;
  logic         in_line_start;
  logic         in_line_end;
  logic         in_band_close;
  logic [63:0]  in_pos;
  logic [15:0]  in_next;
  logic [15:0]  in_coverage;
  logic [3:0]   in_live;
  logic [119:0] in_rgb;
  logic [31:0]  in_ref;

  always_ff @(posedge clk) begin
    if (resetting) begin
      in_valid      <= 1'b0;
      in_line_start <= 1'b0;
      in_line_end   <= 1'b0;
      in_band_close <= 1'b0;
    end else begin
      in_valid      <= pix_valid;
      in_line_start <= pix_line_start;
      in_line_end   <= pix_line_end;
      in_band_close <= pix_band_close;
    end
  end

  always_ff @(posedge clk_input) begin
    in_pos      <= pix_pos;
    in_next     <= pix_next;
    in_coverage <= pix_coverage;
  end

  for (genvar column = 0; column < 4; column++) begin : g_live
    assign in_live[column] = |in_coverage[4*column +: 4];
  end

  always_ff @(posedge clk_pixel) begin
    in_rgb <= pix_rgb;
    in_ref <= pix_ref[31:0];
  end

  // Radix-4 Booth digits of the coefficients. Digit d of channel c sits at
  // bits 12c+3d+2:12c+3d as {negative, double, single}.
  logic [35:0] cfg_coef_digits;

  for (genvar channel = 0; channel < 3; channel++) begin : g_recode
    for (genvar digit = 0; digit < 4; digit++) begin : g_digit
      logic [2:0] window;

      if (digit == 0) begin : g_first
        assign window = {cfg_coef[8*channel +: 2], 1'b0};
      end else begin : g_next
        assign window = cfg_coef[8*channel + 2*digit - 1 +: 3];
      end

      assign cfg_coef_digits[12*channel + 3*digit + 2] = window[2];
      assign cfg_coef_digits[12*channel + 3*digit + 1] = window == 3'b011 || window == 3'b100;
      assign cfg_coef_digits[12*channel + 3*digit]     = window[1] ^ window[0];
    end
  end

  // Line set
  logic [35:0] line_coef_digits;
  logic [19:0] line_offset;
  logic [7:0]  line_k;
  logic [23:0] line_h;

  always_ff @(posedge clk_line) begin
    line_coef_digits <= cfg_coef_digits;
    line_offset      <= cfg_offset;
    line_k           <= cfg_k;
    line_h           <= cfg_h;
  end

  // Pass register
  always_ff @(posedge clk_pass) begin
    if (resetting)
      fwd_valid <= 1'b0;
    else
      fwd_valid <= pix_valid;
    fwd_line_start <= pix_line_start;
    fwd_line_end   <= pix_line_end;
    fwd_band_close <= pix_band_close;
    fwd_rgb        <= pix_rgb;
    fwd_ref        <= pix_ref[63:32];
    fwd_cov        <= pix_cov[31:16];
    fwd_pos        <= pix_pos;
    fwd_next       <= pix_next;
    fwd_weighted   <= pix_weighted;
  end

  // Lane and scatter enables, one stage ahead of the registers they open
  logic product_enable;
  logic density_enable;
  logic weighted_enable;
  logic share_enable;
  logic slot_enable;
  logic slot_live;

  always_ff @(posedge clk) begin
    if (resetting) begin
      product_enable  <= 1'b1;
      density_enable  <= 1'b1;
      weighted_enable <= 1'b1;
      share_enable    <= 1'b1;
      slot_enable     <= 1'b1;
      slot_live       <= 1'b0;
    end else begin
      product_enable  <= pix_live_beat;
      density_enable  <= product_enable;
      weighted_enable <= density_enable;
      share_enable    <= weighted_enable;
      slot_enable     <= share_enable;
      slot_live       <= slot_enable;
    end
  end

  // Lane and scatter clock gates
  logic clk_product;
  logic clk_density;
  logic clk_weighted;
  logic clk_share;
  logic clk_slot;

  mnd_clock_gate u_gate_product (
    .clk        (clk),
    .enable     (product_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_product)
  );

  mnd_clock_gate u_gate_density (
    .clk        (clk),
    .enable     (density_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_density)
  );

  mnd_clock_gate u_gate_weighted (
    .clk        (clk),
    .enable     (weighted_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_weighted)
  );

  mnd_clock_gate u_gate_share (
    .clk        (clk),
    .enable     (share_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_share)
  );

  mnd_clock_gate u_gate_slot (
    .clk        (clk),
    .enable     (slot_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_slot)
  );

  // The lanes add the offset a stage after the products, so each beat
  // carries its own copy past the line set.
  logic [19:0] product_offset;

  always_ff @(posedge clk_product)
    product_offset <= line_offset;

  // Pixel lanes
  logic [15:0] weight;
  logic [51:0] weighted_residual;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mnd_lane u_lane (
      .clk_product      (clk_product),
      .clk_density      (clk_density),
      .clk_weighted     (clk_weighted),
      .rgb              (in_rgb[30*lane +: 30]),
      .reference        (in_ref[8*lane +: 8]),
      .coverage         (in_coverage[4*lane +: 4]),
      .coef_digits      (line_coef_digits),
      .offset           (product_offset),
      .weight           (weight[4*lane +: 4]),
      .weighted_residual(weighted_residual[13*lane +: 13])
    );
  end

  // Scatter
  logic [74:0] slot_residual;
  logic [29:0] slot_weight;

  mnd_scatter u_scatter (
    .clk_product      (clk_product),
    .clk_density      (clk_density),
    .clk_weighted     (clk_weighted),
    .clk_share        (clk_share),
    .clk_slot         (clk_slot),
    .position         (in_pos),
    .weight           (weight),
    .weighted_residual(weighted_residual),
    .slot_live        (slot_live),
    .slot_residual    (slot_residual),
    .slot_weight      (slot_weight)
  );

  // Band accumulator and scorer
  logic        band_valid;
  logic [10:0] band_nozzle;
  logic [2:0]  band_count;
  logic [4:0]  band_alarm;

  mnd_band u_band (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .in_valid_next(pix_valid),
    .in_valid     (in_valid),
    .in_line_start(in_line_start),
    .in_line_end  (in_line_end),
    .in_band_close(in_band_close),
    .in_pos       (in_pos),
    .in_next      (in_next),
    .in_live      (in_live),
    .slot_r       (slot_residual),
    .slot_w       (slot_weight),
    .line_k       (line_k),
    .line_h       (line_h),
    .out_valid    (band_valid),
    .out_nozzle   (band_nozzle),
    .out_count    (band_count),
    .out_alarm    (band_alarm)
  );

  // Output register
  always_ff @(posedge clk) begin
    if (resetting) begin
      sts_valid  <= 1'b0;
      sts_nozzle <= 11'd0;
      sts_count  <= 3'd0;
      sts_alarm  <= 5'd0;
      sts_nbr    <= 5'd0;
    end else begin
      sts_valid  <= band_valid;
      sts_nozzle <= band_nozzle;
      sts_count  <= band_count;
      sts_alarm  <= band_alarm;
      sts_nbr    <= nbr_alarm;
    end
  end

endmodule
