// ============================================================================
// efg_issue_stop.sv : issue stop from the output FIFO count
// ============================================================================

module efg_issue_stop
  import efg_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [4:0] fifo_count,
  output logic       stop
);

  // Clock and reset are kept on the port list for the hysteresis revision.
  logic [4:0] free_entries;

  assign free_entries = 5'(FIFO_DEPTH) - fifo_count;
  assign stop = free_entries < 5'(STOP_FREE);

endmodule
