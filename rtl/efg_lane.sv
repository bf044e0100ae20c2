// ============================================================================
// efg_lane.sv : bilinear weighting and threshold of one lane
// ============================================================================

module efg_lane
  import efg_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,

  input  logic         pixels_valid,
  input  lane_pixels_t pixels,

  output logic         state
);

  logic signed [4:0]  step_top;
  logic signed [4:0]  step_bottom;
  logic signed [9:0]  top;
  logic signed [9:0]  bottom;
  logic signed [10:0] step_value;
  logic signed [14:0] weighted;
  logic [11:0] value;
  logic [11:0] threshold;
  logic        stage_clock;

  // ==========================================================================
  // Bilinear products and sum
  // ==========================================================================
  // Written as a step from the first pixel, so each direction needs one product
  assign step_top    = $signed({1'b0, pixels.p10}) - $signed({1'b0, pixels.p00});
  assign step_bottom = $signed({1'b0, pixels.p11}) - $signed({1'b0, pixels.p01});
  assign top         = $signed({2'b00, pixels.p00, 4'd0}) + step_top * $signed({1'b0, pixels.fx});
  assign bottom      = $signed({2'b00, pixels.p01, 4'd0}) + step_bottom * $signed({1'b0, pixels.fx});
  assign step_value  = 11'(bottom) - 11'(top);
  assign weighted    = $signed({1'b0, top, 4'd0}) + step_value * $signed({1'b0, pixels.fy});

  efg_clock_gate u_gate (
    .clk         (clk),
    .enable      (pixels_valid),
    .test_enable (scan_en),
    .gclk        (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    value     <= weighted[11:0];
    threshold <= pixels.thr;
  end

  // ==========================================================================
  // Threshold
  // ==========================================================================
  assign state = value >= threshold;

endmodule
