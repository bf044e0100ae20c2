// ============================================================================
// efg_tile_store.sv : two tile-set SRAMs and read register
// ============================================================================

module efg_tile_store (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic        rd_set,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic        wr_set,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data
);

  logic        set0_read;
  logic        set1_read;
  logic        set0_write;
  logic        set1_write;
  logic        set0_enable;
  logic        set1_enable;
  logic [8:0]  set0_addr;
  logic [8:0]  set1_addr;
  logic [63:0] set0_rdata;
  logic [63:0] set1_rdata;
  logic        read_landing;
  logic        read_landing_set;
  logic        read_clock;

  // Set select
  assign set0_read   = rd_en & ~rd_set;
  assign set1_read   = rd_en & rd_set;
  assign set0_write  = wr_en & ~wr_set;
  assign set1_write  = wr_en & wr_set;
  assign set0_enable = set0_read | set0_write;
  assign set1_enable = set1_read | set1_write;
  assign set0_addr   = set0_write ? wr_addr : rd_addr;
  assign set1_addr   = set1_write ? wr_addr : rd_addr;

  // Macros
  efg_sram_512x64 set0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (set0_enable),
    .write   (set0_write),
    .addr    (set0_addr),
    .wdata   (wr_data),
    .rdata   (set0_rdata)
  );

  efg_sram_512x64 set1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (set1_enable),
    .write   (set1_write),
    .addr    (set1_addr),
    .wdata   (wr_data),
    .rdata   (set1_rdata)
  );

  // Read register
  always_ff @(posedge clk) begin
    read_landing     <= rd_en;
    read_landing_set <= rd_set;
  end

  efg_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_landing),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock) begin
    rd_data <= read_landing_set ? set1_rdata : set0_rdata;
  end

  // Read and write on one set in one cycle
  a_set_apart : assert property (@(posedge clk) !(rd_en && wr_en && (rd_set == wr_set)));

endmodule
