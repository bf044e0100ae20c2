// ============================================================================
// efg_lane_select.sv : window row rotation and 2x2 select per lane
// ============================================================================

module efg_lane_select
  import efg_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Issue decision, registered
  input  logic [LANES-1:0]         issued,
  input  lane_desc_t [LANES-1:0]   lane_desc,
  input  logic [1:0]               window_rotate,
  input  logic                     window_swap,

  // Read registers
  input  logic [7:0][63:0]         read_data,

  // Neighborhood per lane, registered
  output logic [LANES-1:0]         lane_valid,
  output lane_pixels_t [LANES-1:0] lane_pixels
);

  logic [LANES-1:0]       issued_access;
  logic [LANES-1:0]       issued_select;
  lane_desc_t [LANES-1:0] desc_access;
  lane_desc_t [LANES-1:0] desc_select;
  logic [1:0]             rotate_access;
  logic [1:0]             rotate_select;
  logic                   swap_access;
  logic                   swap_select;

  // ==========================================================================
  // Descriptor pipeline to the select cycle
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_access <= '0;
      issued_select <= '0;
      lane_valid    <= '0;
    end else begin
      issued_access <= issued;
      issued_select <= issued_access;
      lane_valid    <= issued_select;
    end
  end

  always_ff @(posedge clk) begin
    desc_access   <= lane_desc;
    desc_select   <= desc_access;
    rotate_access <= window_rotate;
    rotate_select <= rotate_access;
    swap_access   <= window_swap;
    swap_select   <= swap_access;
  end

  // ==========================================================================
  // Row rotation
  // ==========================================================================
  logic [2:0][127:0] window_row;

  for (genvar i = 0; i < 3; i++) begin : g_row
    logic [1:0] bank;

    assign bank = rotate_select + 2'(i);
    assign window_row[i] = swap_select ? {read_data[2 * bank], read_data[2 * bank + 1]}
                                       : {read_data[2 * bank + 1], read_data[2 * bank]};
  end

  // ==========================================================================
  // Neighborhood select
  // ==========================================================================
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [2:0][7:0] pair;
    logic [7:0]      pair_top;
    logic [7:0]      pair_bottom;
    lane_pixels_t    pixels;
    lane_pixels_t    pixels_register;
    logic            lane_clock;

    // Pixel pair at the lane's column in each window row
    for (genvar i = 0; i < 3; i++) begin : g_pair
      logic [131:0] row_extended;

      assign row_extended = {window_row[i][127:124], window_row[i]};
      assign pair[i]      = row_extended[4 * desc_select[l].x_pos +: 8];
    end

    assign pair_top    = pair[desc_select[l].y0_row];
    assign pair_bottom = pair[desc_select[l].y1_row];

    assign pixels.p00 = pair_top[3:0];
    assign pixels.p10 = desc_select[l].x_inc ? pair_top[7:4] : pair_top[3:0];
    assign pixels.p01 = pair_bottom[3:0];
    assign pixels.p11 = desc_select[l].x_inc ? pair_bottom[7:4] : pair_bottom[3:0];
    assign pixels.fx  = desc_select[l].fx;
    assign pixels.fy  = desc_select[l].fy;
    assign pixels.thr = desc_select[l].thr;

    efg_clock_gate u_gate (
      .clk         (clk),
      .enable      (issued_select[l]),
      .test_enable (scan_en),
      .gclk        (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      pixels_register <= pixels;
    end

    assign lane_pixels[l] = pixels_register;
  end

endmodule
