// ============================================================================
// efg_line_buffer.sv : eight line-buffer macros and their read registers
// ============================================================================

module efg_line_buffer
  import efg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Issue decision, registered
  input  logic [7:0]        read_enable,
  input  logic [7:0][8:0]   read_address,

  // Granted write, registered
  input  logic [7:0]        write_enable,
  input  logic [8:0]        write_address,
  input  logic [63:0]       write_data,

  // Read registers, one for each macro
  output logic [7:0][63:0]  read_data
);

  logic [7:0]       macro_enable;
  logic [7:0][8:0]  macro_address;
  logic [7:0][63:0] macro_data;
  logic [7:0]       read_pending;

  // ==========================================================================
  // Macro inputs
  // ==========================================================================
  for (genvar m = 0; m < 8; m++) begin : g_input
    assign macro_enable[m]  = read_enable[m] || write_enable[m];
    assign macro_address[m] = write_enable[m] ? write_address : read_address[m];
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  efg_sram_512x64 bank_r0_c0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (macro_enable[0]),
    .write   (write_enable[0]),
    .addr    (macro_address[0]),
    .wdata   (write_data),
    .rdata   (macro_data[0])
  );

  efg_sram_512x64 bank_r0_c1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (macro_enable[1]),
    .write   (write_enable[1]),
    .addr    (macro_address[1]),
    .wdata   (write_data),
    .rdata   (macro_data[1])
  );

  efg_sram_512x64 bank_r1_c0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (macro_enable[2]),
    .write   (write_enable[2]),
    .addr    (macro_address[2]),
    .wdata   (write_data),
    .rdata   (macro_data[2])
  );

  efg_sram_512x64 bank_r1_c1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (macro_enable[3]),
    .write   (write_enable[3]),
    .addr    (macro_address[3]),
    .wdata   (write_data),
    .rdata   (macro_data[3])
  );

  efg_sram_512x64 bank_r2_c0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (macro_enable[4]),
    .write   (write_enable[4]),
    .addr    (macro_address[4]),
    .wdata   (write_data),
    .rdata   (macro_data[4])
  );

  efg_sram_512x64 bank_r2_c1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (macro_enable[5]),
    .write   (write_enable[5]),
    .addr    (macro_address[5]),
    .wdata   (write_data),
    .rdata   (macro_data[5])
  );

  efg_sram_512x64 bank_r3_c0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (macro_enable[6]),
    .write   (write_enable[6]),
    .addr    (macro_address[6]),
    .wdata   (write_data),
    .rdata   (macro_data[6])
  );

  efg_sram_512x64 bank_r3_c1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (macro_enable[7]),
    .write   (write_enable[7]),
    .addr    (macro_address[7]),
    .wdata   (write_data),
    .rdata   (macro_data[7])
  );

  // ==========================================================================
  // Read registers
  // ==========================================================================
  // Each read register takes the macro output directly, because only about
  // 1.2 ns remain after the access time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= read_enable;
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_read
    logic        read_clock;
    logic [63:0] read_register;

    efg_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_pending[m]),
      .test_enable (scan_en),
      .gclk        (read_clock)
    );

    always_ff @(posedge read_clock) begin
      read_register <= macro_data[m];
    end

    assign read_data[m] = read_register;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  a_one_operation : assert property (@(posedge clk) disable iff (!rst_n)
    !(|(read_enable & write_enable)));

endmodule
