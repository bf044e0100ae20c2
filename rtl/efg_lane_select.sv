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

  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 64 / GROUPS;

  logic [LANES-1:0]       issued_access;
  logic [LANES-1:0]       issued_select;
  lane_desc_t [LANES-1:0] desc_access;
  lane_desc_t [LANES-1:0] desc_select;
  logic [1:0]             rotate_access;
  logic                   swap_access;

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
    swap_access   <= window_swap;
  end

  // ==========================================================================
  // Row rotation
  // ==========================================================================
  // The macro of each window row and half is decoded one cycle early into a
  // one-hot select, and each 16-bit group gets its own copy to keep the
  // select fanout low. The copies are kept apart in synthesis.
  logic [2:0][127:0] window_row;

  for (genvar i = 0; i < 3; i++) begin : g_row
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [1:0] bank;
      logic [7:0] macro_next;

      assign bank       = rotate_access + 2'(i);
      assign macro_next = 8'b0000_0001 << {bank, 1'(h) ^ swap_access};

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        (* keep *) logic [7:0] macro_select;
        logic [GROUP_BITS-1:0] bits;

        always_ff @(posedge clk) begin
          macro_select <= macro_next;
        end

        // Balanced OR trees, written as reductions
        for (genvar b = 0; b < GROUP_BITS; b++) begin : g_bit
          logic [7:0] candidates;

          for (genvar m = 0; m < 8; m++) begin : g_macro
            assign candidates[m] = macro_select[m] && read_data[m][GROUP_BITS * g + b];
          end

          assign bits[b] = |candidates;
        end

        assign window_row[i][64 * h + GROUP_BITS * g +: GROUP_BITS] = bits;
      end
    end
  end

  // ==========================================================================
  // Neighborhood select
  // ==========================================================================
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [31:0]     first_next;
    logic [31:0]     second_next;
    logic [4:0]      second_position;
    logic [31:0]     first_pick;
    logic [31:0]     second_pick;
    logic [2:0]      top_pick;
    logic [2:0]      bottom_pick;
    logic [2:0][3:0] first_pixel;
    logic [2:0][3:0] second_pixel;
    lane_pixels_t    pixels;
    lane_pixels_t    pixels_register;
    logic            lane_clock;

    // One-hot column and row picks, registered with the descriptor
    assign second_position = (desc_access[l].x_inc && desc_access[l].x_pos != 5'd31) ?
                             desc_access[l].x_pos + 5'd1 : desc_access[l].x_pos;
    assign first_next      = 32'd1 << desc_access[l].x_pos;
    assign second_next     = 32'd1 << second_position;

    always_ff @(posedge clk) begin
      first_pick  <= first_next;
      second_pick <= second_next;
      top_pick    <= 3'b001 << desc_access[l].y0_row;
      bottom_pick <= 3'b001 << desc_access[l].y1_row;
    end

    // Pixels at the lane's column in each window row
    for (genvar i = 0; i < 3; i++) begin : g_row
      for (genvar b = 0; b < 4; b++) begin : g_bit
        logic [31:0] column_bits;

        for (genvar p = 0; p < 32; p++) begin : g_column
          assign column_bits[p] = window_row[i][4 * p + b];
        end

        assign first_pixel[i][b]  = |(first_pick & column_bits);
        assign second_pixel[i][b] = |(second_pick & column_bits);
      end
    end

    always_comb begin
      pixels.p00 = '0;
      pixels.p10 = '0;
      pixels.p01 = '0;
      pixels.p11 = '0;
      for (int i = 0; i < 3; i++) begin
        pixels.p00 = pixels.p00 | ({4{top_pick[i]}} & first_pixel[i]);
        pixels.p10 = pixels.p10 | ({4{top_pick[i]}} & second_pixel[i]);
        pixels.p01 = pixels.p01 | ({4{bottom_pick[i]}} & first_pixel[i]);
        pixels.p11 = pixels.p11 | ({4{bottom_pick[i]}} & second_pixel[i]);
      end
    end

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
