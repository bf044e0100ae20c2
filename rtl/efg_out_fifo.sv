// ============================================================================
// efg_out_fifo.sv : sixteen-word output FIFO with registered outputs
// ============================================================================

module efg_out_fifo
  import efg_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [LANES-1:0] push_states,
  input  logic             push_row_end,
  input  logic             push_band_end,
  output logic [4:0]       count,

  output logic             mf_valid,
  input  logic             mf_ready,
  output logic [LANES-1:0] mf_states,
  output logic             mf_row_end,
  output logic             mf_band_end
);

  localparam int STORE = FIFO_DEPTH - 1;
  localparam int WIDTH = LANES + 2;

  logic [WIDTH-1:0] entry [STORE];
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [3:0]       stored;
  logic             pop;
  logic             output_load;
  logic [WIDTH-1:0] head;

  // ==========================================================================
  // Storage
  // ==========================================================================
  for (genvar e = 0; e < STORE; e++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] word;

    efg_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 4'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= {push_band_end, push_row_end, push_states};
    end

    assign entry[e] = word;
  end

  assign head = entry[read_pointer];

  // ==========================================================================
  // Pointers and count
  // ==========================================================================
  assign pop         = mf_valid && mf_ready;
  assign output_load = (!mf_valid || mf_ready) && stored != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      stored        <= 4'd0;
      count         <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 4'(STORE - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (output_load) begin
        read_pointer <= (read_pointer == 4'(STORE - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      stored <= stored + 4'(push) - 4'(output_load);
      count  <= count + 5'(push) - 5'(pop);
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mf_valid <= 1'b0;
    end else if (!mf_valid || mf_ready) begin
      mf_valid <= stored != 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {mf_band_end, mf_row_end, mf_states} <= '0;
    end else if (output_load) begin
      {mf_band_end, mf_row_end, mf_states} <= head;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  a_count_limit : assert property (@(posedge clk) disable iff (!rst_n)
    count <= 5'(FIFO_DEPTH));

  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(push && stored == 4'(STORE) && !output_load));

endmodule
