// ============================================================================
// scan_shift_tb.v : scan shift through all eight chains
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  // ==========================================================================
  // Shift clock and ports
  // ==========================================================================
  localparam real PERIOD     = 40.0;
  localparam real STOP_NS    = 200.0;
  localparam      MAX_REPORT = 10;

  reg        clock   = 1'b0;
  reg  [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  efg dut (
    .core_clk    (clock),
    .core_rst_n  (1'b1),
    .apb_pclk    (clock),
    .apb_presetn (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h000),
    .apb_pwdata  (32'h0000_0000),
    .apb_pstrb   (4'h0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .bm_tdata    (32'h0000_0000),
    .bm_tvalid   (1'b0),
    .bm_tready   (),
    .bm_tlast    (1'b0),
    .bm_tuser    (1'b0),
    .step_strobe (1'b0),
    .step_index  (16'h0000),
    .mf_valid    (),
    .mf_ready    (1'b0),
    .mf_states   (),
    .mf_row_end  (),
    .mf_band_end (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Chain lengths, flop outputs by position and lockup latches
  `include "scan_chains.vh"

  // ==========================================================================
  // Chain model
  // ==========================================================================
  // Bit p of model holds the value shifted in p shifts ago, which flop p of
  // the chain must hold. known marks the bits shifted in so far.
  reg [MAX_LENGTH-1:0] model [0:CHAIN_COUNT-1];
  reg [MAX_LENGTH-1:0] known [0:CHAIN_COUNT-1];
  reg [MAX_LENGTH-1:0] mask  [0:CHAIN_COUNT-1];

  integer out_compared [0:CHAIN_COUNT-1];
  integer out_wrong    [0:CHAIN_COUNT-1];
  integer out_unknown  [0:CHAIN_COUNT-1];
  integer flop_wrong   [0:CHAIN_COUNT-1];
  integer snap_wrong   [0:CHAIN_COUNT-1];
  integer latch_wrong  [0:CHAIN_COUNT-1];
  integer reported;
  integer seed;
  integer shifts;
  integer chain;
  integer position;
  reg [MAX_LENGTH-1:0] state;
  reg [MAX_LENGTH-1:0] wrong;
  reg                  expected;

  // ==========================================================================
  // Checks
  // ==========================================================================
  task check_flops(input snapshot);
    begin
      for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
        state = chain_state(chain);
        wrong = (state ^ model[chain]) & known[chain] & mask[chain];
        if (wrong !== {MAX_LENGTH{1'b0}} || snapshot) begin
          for (position = 0; position < chain_length(chain); position = position + 1) begin
            if (known[chain][position] && state[position] !== model[chain][position]) begin
              if (snapshot)
                snap_wrong[chain] = snap_wrong[chain] + 1;
              else
                flop_wrong[chain] = flop_wrong[chain] + 1;
              if (reported < MAX_REPORT) begin
                $display("after %0d shifts chain %0d position %0d (%0s): Q %b, expected %b",
                         shifts, chain, position, flop_name(chain, position),
                         state[position], model[chain][position]);
                reported = reported + 1;
              end
            end
          end
        end
      end
    end
  endtask

  // A lockup latch is open while the clock is low and then shows the flop
  // ahead of it.
  task check_latches;
    integer latch;
    begin
      for (latch = 0; latch < LATCH_COUNT; latch = latch + 1) begin
        chain    = latch_chain(latch);
        position = latch_after(latch);
        if (known[chain][position] && latch_q[latch] !== model[chain][position]) begin
          latch_wrong[chain] = latch_wrong[chain] + 1;
          if (reported < MAX_REPORT) begin
            $display("after %0d shifts lockup latch %0d of chain %0d: Q %b, expected %b",
                     shifts, latch, chain, latch_q[latch], model[chain][position]);
            reported = reported + 1;
          end
        end
      end
    end
  endtask

  // scan_out follows the last flop. X counts as wrong once the chain is full.
  task check_outputs;
    begin
      for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
        position = chain_length(chain) - 1;
        if (known[chain][position]) begin
          expected = model[chain][position];
          out_compared[chain] = out_compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1)
              out_wrong[chain] = out_wrong[chain] + 1;
            else
              out_unknown[chain] = out_unknown[chain] + 1;
            if (reported < MAX_REPORT) begin
              $display("after %0d shifts scan_out[%0d] %b, expected %b",
                       shifts, chain, scan_out[chain], expected);
              reported = reported + 1;
            end
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Inputs change in the middle of the low phase and everything is checked
  // just before the next rising edge. The clock stops once for a snapshot of
  // every flop after exactly MAX_LENGTH shifts, then shifts a second pattern
  // out through scan_out.
  integer failed;
  integer total;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    reported = 0;
    shifts   = 0;
    for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
      model[chain]        = {MAX_LENGTH{1'bx}};
      known[chain]        = {MAX_LENGTH{1'b0}};
      mask[chain]         = {MAX_LENGTH{1'b1}} >> (MAX_LENGTH - chain_length(chain));
      out_compared[chain] = 0;
      out_wrong[chain]    = 0;
      out_unknown[chain]  = 0;
      flop_wrong[chain]   = 0;
      snap_wrong[chain]   = 0;
      latch_wrong[chain]  = 0;
    end

    while (shifts <= 2 * MAX_LENGTH) begin
      #(PERIOD / 4);
      scan_in = $random(seed);
      #(PERIOD / 4);
      check_flops(1'b0);
      check_latches;
      check_outputs;
      if (shifts == MAX_LENGTH) begin
        #(STOP_NS);
        check_flops(1'b1);
        $display("snapshot after %0d shifts: %0d flops read", shifts, FLOP_COUNT);
      end
      if (shifts < 2 * MAX_LENGTH) begin
        for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
          model[chain] = {model[chain][MAX_LENGTH-2:0], scan_in[chain]};
          known[chain] = {known[chain][MAX_LENGTH-2:0], 1'b1};
        end
        clock = 1'b1;
        #(PERIOD / 2);
        clock = 1'b0;
      end
      shifts = shifts + 1;
    end

    // Summary
    failed = 0;
    total  = 0;
    for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
      total = out_wrong[chain] + out_unknown[chain] + flop_wrong[chain] + snap_wrong[chain]
            + latch_wrong[chain];
      if (total != 0 || out_compared[chain] == 0)
        failed = failed + 1;
      $display("chain %0d  %4d flops  %0d latch  scan_out %4d compared %4d wrong %4d X  flops %5d wrong in shift %4d in snapshot  %0s",
               chain, chain_length(chain), chain_latches(chain), out_compared[chain],
               out_wrong[chain], out_unknown[chain], flop_wrong[chain] + latch_wrong[chain],
               snap_wrong[chain], (total == 0 && out_compared[chain] != 0) ? "pass" : "FAIL");
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #((2 * MAX_LENGTH + 4) * PERIOD + STOP_NS + 1000.0);
    $display("SCAN FAIL time-out");
    $finish;
  end

endmodule
