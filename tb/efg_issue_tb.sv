// ============================================================================
// efg_issue_tb.sv : issue controller bench against the model trace
// ============================================================================

`timescale 1ns/1ps

module efg_issue_tb;

  import efg_pkg::*;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int  MAX_CYCLES  = 16000;
  localparam int  RESET_EDGES = 4;
  localparam real DRIVE_DELAY = 1.0;

  // ==========================================================================
  // Case file lines
  // ==========================================================================
  typedef struct packed {
    logic         valid;
    logic [4:0]   row;
    logic [10:0]  start;
    logic [3:0]   k;
    logic [6:0]   anchor;
    logic [4:0]   first_row;
    logic         granted;
    logic [1:0]   write_row_bank;
    logic         write_column_bank;
    logic [8:0]   write_address;
    logic [7:0]   enables;
    logic [1:0]   spare;
    logic [7:0][8:0] addresses;
  } trace_t;

  typedef struct packed {
    logic [1:0]   spare;
    coord_block_t queue_head;
    logic         queue_head_valid;
    logic         band_active;
    logic         band_start;
    logic [4:0]   base_slot;
    logic [5:0]   resident_rows;
    logic [4:0]   fifo_count;
    logic         write_pending;
    logic         write_forced;
    logic [1:0]   write_row_bank;
    logic         write_column_bank;
  } issue_in_t;

  typedef struct packed {
    logic [6:0]              spare;
    logic                    present;
    logic [31:0]             cycle;
    lane_desc_t [LANES-1:0]  lane_desc;
    logic [LANES-1:0]        word_member;
    logic [LANES-1:0]        issued;
    logic [1:0]              window_rotate;
    logic                    window_swap;
    logic                    word_band_end;
    logic                    word_row_end;
    logic                    word_push;
    logic                    band_end;
    logic                    queue_pop;
    trace_t                  trace;
  } issue_out_t;

  logic [$bits(issue_in_t)-1:0]  stimulus [MAX_CYCLES];
  logic [$bits(issue_out_t)-1:0] expected [MAX_CYCLES];

  // ==========================================================================
  // Unit under test
  // ==========================================================================
  logic                   clk   = 1'b0;
  logic                   rst_n = 1'b0;
  issue_in_t              drive = '0;

  logic                   band_end;
  logic                   queue_pop;
  logic                   write_grant;
  logic [7:0]             read_enable;
  logic [7:0][8:0]        read_address;
  logic [LANES-1:0]       issued;
  logic [LANES-1:0]       word_member;
  logic                   word_push;
  logic                   word_row_end;
  logic                   word_band_end;
  lane_desc_t [LANES-1:0] lane_desc;
  logic [1:0]             window_rotate;
  logic                   window_swap;

  efg_issue dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .band_active       (drive.band_active),
    .band_start        (drive.band_start),
    .base_slot         (drive.base_slot),
    .resident_rows     (drive.resident_rows),
    .band_end          (band_end),
    .queue_head        (drive.queue_head),
    .queue_head_valid  (drive.queue_head_valid),
    .queue_pop         (queue_pop),
    .fifo_count        (drive.fifo_count),
    .write_pending     (drive.write_pending),
    .write_forced      (drive.write_forced),
    .write_row_bank    (drive.write_row_bank),
    .write_column_bank (drive.write_column_bank),
    .write_grant       (write_grant),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .issued            (issued),
    .word_member       (word_member),
    .word_push         (word_push),
    .word_row_end      (word_row_end),
    .word_band_end     (word_band_end),
    .lane_desc         (lane_desc),
    .window_rotate     (window_rotate),
    .window_swap       (window_swap)
  );

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================
  real period = 8.695;
  real high   = 4.348;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 8.695;
    high = $floor(period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period - high);
      clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  end

  initial begin
    #1;
    #(period * (MAX_CYCLES + 100));
    $display("BENCH FAIL watchdog expired");
    $finish;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  string case_name = "workload";
  int    cycles    = 0;
  bit    failed    = 1'b0;

  // Only the first mismatch is reported, because later ones follow from it.
  function automatic void fail(input issue_out_t line, input string field, input logic [63:0] got,
                               input logic [63:0] want);
    if (!failed)
      $display("BENCH FAIL case %s cycle %0d field %s got 0x%0h expected 0x%0h (row %0d start %0d k %0d)",
               case_name, line.cycle, field, got, want, line.trace.row, line.trace.start, line.trace.k);
    failed = 1'b1;
  endfunction

  // Decision outputs, seen before the edge that ends the cycle
  function automatic void check_decision(input issue_out_t line);
    if (write_grant !== line.trace.granted)
      fail(line, "write_grant", 64'(write_grant), 64'(line.trace.granted));
    if (band_end !== line.band_end)
      fail(line, "band_end", 64'(band_end), 64'(line.band_end));
    if (queue_pop !== line.queue_pop)
      fail(line, "queue_pop", 64'(queue_pop), 64'(line.queue_pop));
  endfunction

  // Registers loaded at the edge that ends the decision cycle
  function automatic void check_registers(input issue_out_t line);
    if ($countones(issued) != int'(line.trace.k))
      fail(line, "k", 64'($countones(issued)), 64'(line.trace.k));
    if (issued !== line.issued)
      fail(line, "issued", 64'(issued), 64'(line.issued));
    if ((word_member & issued) !== (line.word_member & line.issued))
      fail(line, "word_member", 64'(word_member & issued), 64'(line.word_member & line.issued));
    if (word_push !== line.word_push)
      fail(line, "word_push", 64'(word_push), 64'(line.word_push));
    if (word_row_end !== line.word_row_end)
      fail(line, "word_row_end", 64'(word_row_end), 64'(line.word_row_end));
    if (word_band_end !== line.word_band_end)
      fail(line, "word_band_end", 64'(word_band_end), 64'(line.word_band_end));
    if (read_enable !== line.trace.enables)
      fail(line, "read_enable", 64'(read_enable), 64'(line.trace.enables));

    for (int m = 0; m < 8; m++) begin
      if (read_enable[m] && read_address[m] !== line.trace.addresses[m])
        fail(line, $sformatf("read_address[%0d]", m), 64'(read_address[m]), 64'(line.trace.addresses[m]));
    end

    // Anchor and first row reach the lanes only through the rotation and swap
    if (line.trace.k != 0) begin
      if (window_swap !== line.window_swap)
        fail(line, "window_swap (anchor)", 64'(window_swap), 64'(line.window_swap));
      if (window_rotate !== line.window_rotate)
        fail(line, "window_rotate (first row)", 64'(window_rotate), 64'(line.window_rotate));
    end

    for (int p = 0; p < LANES; p++) begin
      if (issued[p] && lane_desc[p] !== line.lane_desc[p])
        fail(line, $sformatf("lane_desc[%0d]", p), 64'(lane_desc[p]), 64'(line.lane_desc[p]));
    end
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string      folder;
    issue_out_t line;

    void'($value$plusargs("case=%s", case_name));
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < MAX_CYCLES; i++) begin
      stimulus[i] = '0;
      expected[i] = '0;
    end
    $readmemh({folder, "issue_in.hex"}, stimulus);
    $readmemh({folder, "issue_out.hex"}, expected);
    line = issue_out_t'(expected[0]);
    while (cycles < MAX_CYCLES && line.present) begin
      cycles++;
      line = (cycles < MAX_CYCLES) ? issue_out_t'(expected[cycles]) : '0;
    end
    if (cycles == 0) begin
      $display("BENCH FAIL no cycles in %sissue_out.hex", folder);
      $finish;
    end

    // Reset
    repeat (RESET_EDGES) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;

    // Cycles of the case, one line each
    for (int i = 0; i <= cycles; i++) begin
      drive = (i < cycles) ? issue_in_t'(stimulus[i]) : '0;
      @(negedge clk);
      if (i < cycles)
        check_decision(issue_out_t'(expected[i]));
      if (i > 0)
        check_registers(issue_out_t'(expected[i - 1]));
      if (failed)
        break;
      @(posedge clk);
      #(DRIVE_DELAY);
    end

    if (!failed) begin
      line = issue_out_t'(expected[cycles - 1]);
      $display("case %s, %0d cycles compared up to cycle %0d", case_name, cycles, line.cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
