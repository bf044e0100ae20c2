// ============================================================================
// stop_threshold_tb.v : stop cone driven from the count register outputs
// ============================================================================

`timescale 1ns/10ps

module stop_threshold_tb;

  // ==========================================================================
  // Clock, stimulus and cone
  // ==========================================================================
  localparam MAX_CYCLES = 8192;

  reg        clock     = 1'b0;
  reg        reset_n   = 1'b0;
  reg  [4:0] count     = 5'd0;
  reg        scan_data = 1'b0;
  wire       stop;
  wire       stopped;

  // Bit 5 of each word asserts reset for the cycle, bits 4:0 hold the count.
  reg  [5:0] stimulus [0:MAX_CYCLES-1];
  integer    cycles;
  integer    cycle;

  stop_cone cone (
    .cone_count       (count),
    .cone_clock       (clock),
    .cone_reset_n     (reset_n),
    .cone_scan_enable (1'b0),
    .cone_scan_data   (scan_data),
    .cone_stop        (stop),
    .cone_stopped     (stopped)
  );

  // ==========================================================================
  // Cycles
  // ==========================================================================
  // The count and reset change 1 ns after the rising edge, as a register's
  // output would, and stop is recorded 1 ns before the next one. scan_data
  // toggles so that a flop taking SCD would not hold the right value.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("STOP ERROR: +cycles missing or above %0d", MAX_CYCLES);
      $finish;
    end
    $readmemh("stimulus.hex", stimulus);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      reset_n   = !stimulus[cycle][5];
      count     = stimulus[cycle][4:0];
      scan_data = !scan_data;
      #4 clock = 1'b0;
      #4 $display("CYCLE %0d %0d %b %b", cycle, count, stop, stopped);
      #1 clock = 1'b1;
      #1;
    end
    $display("STOP DONE %0d", cycles);
    $finish;
  end

endmodule
