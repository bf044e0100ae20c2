// ============================================================================
// reset_xcheck_tb.v : four-state reset check of the netlist
// ============================================================================

`timescale 1ns/10ps

module reset_xcheck_tb;

  // ==========================================================================
  // Timing and register map
  // ==========================================================================
  localparam real   CORE_PERIOD   = 8.695;
  localparam real   APB_PERIOD    = 20.0;
  localparam real   APB_OFFSET    = 3.3;
  localparam real   DRIVE_DELAY   = 1.0;
  localparam real   BEFORE_RESET  = 60.0;
  localparam real   RESET_NS      = 100.0;
  localparam        RELEASE_EDGES = 3;
  localparam        IDLE_CYCLES   = 600;
  localparam        AFTER_CYCLES  = 100;
  localparam        APB_TIMEOUT   = 32;
  localparam        MAX_REPORT    = 10;

  localparam [11:0] ADDR_ID       = 12'h000;
  localparam [11:0] ADDR_STATUS   = 12'h004;
  localparam [31:0] ID_VALUE      = 32'h0EF6_0008;
  localparam [31:0] STATUS_VALUE  = 32'h0000_0000;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  reg         core_clk    = 1'b0;
  reg         core_rst_n  = 1'b1;
  reg         apb_pclk    = 1'b0;
  reg         apb_presetn = 1'b1;
  reg         apb_psel    = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite  = 1'b0;
  reg  [11:0] apb_paddr   = 12'h000;
  reg         mf_ready    = 1'b0;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        bm_tready;
  wire        mf_valid;
  wire [7:0]  mf_states;
  wire        mf_row_end;
  wire        mf_band_end;
  wire [7:0]  scan_out;

  efg dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (32'h0000_0000),
    .apb_pstrb   (4'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .bm_tdata    (32'h0000_0000),
    .bm_tvalid   (1'b0),
    .bm_tready   (bm_tready),
    .bm_tlast    (1'b0),
    .bm_tuser    (1'b0),
    .step_strobe (1'b0),
    .step_index  (16'h0000),
    .mf_valid    (mf_valid),
    .mf_ready    (mf_ready),
    .mf_states   (mf_states),
    .mf_row_end  (mf_row_end),
    .mf_band_end (mf_band_end),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(APB_OFFSET);
    forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  // Every control output is sampled at each falling edge of either clock.
  localparam OUTPUTS = 8;

  reg     checking = 1'b0;
  integer samples  = 0;
  integer unknown [0:OUTPUTS-1];
  reg [7:0] unknown_bits [0:OUTPUTS-1];
  integer reported = 0;
  integer failures = 0;
  integer index;

  function [8*12-1:0] output_name(input integer number);
    case (number)
      0: output_name = "bm_tready";
      1: output_name = "mf_valid";
      2: output_name = "mf_row_end";
      3: output_name = "mf_band_end";
      4: output_name = "mf_states";
      5: output_name = "apb_pready";
      6: output_name = "apb_pslverr";
      default: output_name = "scan_out";
    endcase
  endfunction

  function [7:0] output_value(input integer number);
    case (number)
      0: output_value = {7'b0, bm_tready};
      1: output_value = {7'b0, mf_valid};
      2: output_value = {7'b0, mf_row_end};
      3: output_value = {7'b0, mf_band_end};
      4: output_value = mf_states;
      5: output_value = {7'b0, apb_pready};
      6: output_value = {7'b0, apb_pslverr};
      default: output_value = scan_out;
    endcase
  endfunction

  function integer output_width(input integer number);
    output_width = (number == 4 || number == 7) ? 8 : 1;
  endfunction

  task sample_outputs;
    reg [7:0] value;
    integer   bit_index;
    begin
      if (checking) begin
        samples = samples + 1;
        for (index = 0; index < OUTPUTS; index = index + 1) begin
          value = output_value(index);
          if (^value === 1'bx) begin
            unknown[index] = unknown[index] + 1;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
              if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
                unknown_bits[index][bit_index] = 1'b1;
            if (reported < MAX_REPORT) begin
              $display("%0.3f ns: %0s is %b", $realtime, output_name(index), value);
              reported = reported + 1;
            end
          end
        end
      end
    end
  endtask

  always @(negedge core_clk) sample_outputs;
  always @(negedge apb_pclk) sample_outputs;

  // ==========================================================================
  // APB read
  // ==========================================================================
  reg [31:0] read_data;
  reg        read_error;
  reg        read_done;

  task apb_read(input [11:0] address);
    integer waits;
    begin
      @(posedge apb_pclk);
      #(DRIVE_DELAY);
      apb_psel    = 1'b1;
      apb_pwrite  = 1'b0;
      apb_paddr   = address;
      @(posedge apb_pclk);
      #(DRIVE_DELAY);
      apb_penable = 1'b1;
      read_done   = 1'b0;
      waits       = 0;
      while (!read_done && waits < APB_TIMEOUT) begin
        @(posedge apb_pclk);
        if (apb_pready === 1'b1) begin
          read_done  = 1'b1;
          read_data  = apb_prdata;
          read_error = apb_pslverr;
        end
        waits = waits + 1;
      end
      #(DRIVE_DELAY);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      if (!read_done) begin
        read_data  = 32'hxxxx_xxxx;
        read_error = 1'bx;
      end
    end
  endtask

  task check_read(input [8*24-1:0] label, input [11:0] address, input [31:0] expected);
    begin
      apb_read(address);
      if (read_done && read_data === expected && read_error === 1'b0)
        $display("%0s: 0x%08h, PSLVERR %b", label, read_data, read_error);
      else begin
        $display("%0s: 0x%08h, PSLVERR %b, %0s, expected 0x%08h without PSLVERR", label,
                 read_data, read_error, read_done ? "ready" : "no PREADY", expected);
        failures = failures + 1;
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Both clocks run from time 0 with every flop at X. Both resets are then
  // asserted together for their minimum length and released together.
  reg     early_read;
  integer released;
  real    release_time;

  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      unknown[index]      = 0;
      unknown_bits[index] = 8'h00;
    end
    early_read = $test$plusargs("id_before_reset");

    if (early_read)
      check_read("ID before reset", ADDR_ID, ID_VALUE);
    else
      #(BEFORE_RESET);

    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    #(RESET_NS);
    core_rst_n   = 1'b1;
    apb_presetn  = 1'b1;
    release_time = $realtime;

    // Outputs are checked from the third apb_pclk edge after release, past
    // the two synchronizer edges of either domain.
    for (released = 0; released < RELEASE_EDGES; released = released + 1)
      @(posedge apb_pclk);
    checking = 1'b1;
    $display("%0.3f ns: resets released at %0.3f ns, outputs checked from here",
             $realtime, release_time);

    // mf_ready low first, so that an unknown mf_valid is held, then high
    repeat (IDLE_CYCLES / 2) @(posedge core_clk);
    #(DRIVE_DELAY);
    mf_ready = 1'b1;
    repeat (IDLE_CYCLES / 2) @(posedge core_clk);
    if (!early_read)
      check_read("ID", ADDR_ID, ID_VALUE);
    check_read("STATUS", ADDR_STATUS, STATUS_VALUE);
    repeat (AFTER_CYCLES) @(posedge core_clk);

    // Summary
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (output_width(index) == 8)
        $display("%-12s %6d samples %6d unknown  bits %b  %0s", output_name(index), samples,
                 unknown[index], unknown_bits[index], unknown[index] == 0 ? "pass" : "FAIL");
      else
        $display("%-12s %6d samples %6d unknown  bits %b         %0s", output_name(index), samples,
                 unknown[index], unknown_bits[index][0], unknown[index] == 0 ? "pass" : "FAIL");
      if (unknown[index] != 0)
        failures = failures + 1;
    end
    if (failures == 0 && samples > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(BEFORE_RESET + RESET_NS + (IDLE_CYCLES + AFTER_CYCLES) * CORE_PERIOD
      + 3 * APB_TIMEOUT * APB_PERIOD + 2000.0);
    $display("XCHECK FAIL time-out");
    $finish;
  end

endmodule
