// ============================================================================
// efg_sync.sv : two-flop level synchronizer
// ============================================================================

module efg_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  // The input can be the other domain's reset, sampled here as data
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      q           <= RESET_VALUE;
    end else begin
      first_stage <= d;
      q           <= first_stage;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
