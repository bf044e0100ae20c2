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
  // Trace cases
  // ==========================================================================
  task automatic run_trace();
    string      folder;
    issue_out_t line;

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
  endtask

  // ==========================================================================
  // Starved coordinate queue
  // ==========================================================================
  localparam int BAND_BLOCKS    = BAND_ROWS * WORDS;
  localparam int BAND_MIRRORS   = BAND_ROWS * MIRRORS;
  localparam int BLOCK_DELAY    = 3;
  localparam int STARVE_CYCLES  = 12000;
  localparam int RESUME_CYCLES  = 2;
  localparam int HOLD_CYCLES    = 4;
  localparam int FIXED_PAUSES   = 8;

  // Pauses of the coordinate supply: before the band's second block, before
  // and after a row end, mid-row, and before the band's last block
  localparam int PAUSE_BLOCK  [FIXED_PAUSES] = '{1, 57, 239, 240, 700, 1203, 2881, 5759};
  localparam int PAUSE_LENGTH [FIXED_PAUSES] = '{12, 3, 7, 9, 20, 6, 15, 10};

  int          starve_cycle = 0;
  logic [31:0] starve_random = 32'h2545_F491;

  function automatic logic [31:0] starve_next();
    starve_random ^= starve_random << 13;
    starve_random ^= starve_random >> 17;
    starve_random ^= starve_random << 5;
    return starve_random;
  endfunction

  function automatic void starve_fail(input string message);
    if (!failed)
      $display("BENCH FAIL case starve cycle %0d: %s", starve_cycle, message);
    failed = 1'b1;
  endfunction

  // A few lanes sit one row lower, so a window or a short residency carries
  // the rest of their group
  function automatic logic [4:0] starve_row(input int row, input int column);
    return ((column * 7 + row * 3) % 19 == 5) ? 5'd1 : 5'd0;
  endfunction

  // Lane tags: the threshold names the tile, and fx and fy the column modulo
  // 256, so every issued lane shows which mirror it carries
  function automatic coord_block_t starve_block(input int block);
    coord_block_t result;
    int           row;
    int           column;
    row    = block / WORDS;
    result = '0;
    for (int p = 0; p < LANES; p++) begin
      column = LANES * (block % WORDS) + p;
      result.lane[p].x0 = 11'(column);
      result.lane[p].fx = 4'(column);
      result.lane[p].y0 = starve_row(row, column);
      result.lane[p].fy = 4'(column >> 4);
    end
    result.thr_current = 12'(TILES_PER_ROW * row + LANES * (block % WORDS) / TILE_WIDTH);
    result.thr_next    = result.thr_current + 12'd1;
    return result;
  endfunction

  // Issued lanes must be the next mirrors in order, from the slot of the
  // next mirror on, never past a row end
  function automatic void starve_check_issue(inout int next_mirror, input bit band_end_seen);
    int         count;
    int         mirror;
    int         row;
    int         column;
    int         slot;
    lane_desc_t desc;
    bit         push;
    bit         row_end;
    count = $countones(issued);
    push  = 1'b0;
    if (count != 0) begin
      if (next_mirror + count > BAND_MIRRORS)
        starve_fail($sformatf("%0d lanes issued after mirror %0d of %0d", count, next_mirror, BAND_MIRRORS));
      if (next_mirror % MIRRORS + count > MIRRORS)
        starve_fail($sformatf("issue of %0d lanes from mirror %0d crosses a row end", count, next_mirror));
      for (int i = 0; i < count; i++) begin
        mirror = next_mirror + i;
        row    = mirror / MIRRORS;
        column = mirror % MIRRORS;
        slot   = mirror % LANES;
        desc   = lane_desc[slot];
        if (!issued[slot]) begin
          starve_fail($sformatf("issued 0x%02h does not start at slot %0d (mirror %0d)", issued, next_mirror % LANES,
                                next_mirror));
        end else if (desc.thr != 12'(TILES_PER_ROW * row + column / TILE_WIDTH) || desc.fx != 4'(column) ||
                     desc.fy != 4'(column >> 4) || desc.x_pos[3:0] != 4'(column) || !desc.x_inc) begin
          starve_fail($sformatf("slot %0d carries thr %0d fx %0d fy %0d, expected row %0d column %0d", slot,
                                desc.thr, desc.fx, desc.fy, row, column));
        end
        if (word_member[slot] !== (mirror / LANES == next_mirror / LANES))
          starve_fail($sformatf("word_member[%0d] is %b for mirror %0d", slot, word_member[slot], mirror));
        if (slot == LANES - 1)
          push = 1'b1;
      end
      next_mirror += count;
    end
    row_end = push && next_mirror % MIRRORS == 0;
    if (word_push !== push)
      starve_fail($sformatf("word_push %b, expected %b", word_push, push));
    if (word_row_end !== row_end)
      starve_fail($sformatf("word_row_end %b, expected %b", word_row_end, row_end));
    if (word_band_end !== (row_end && next_mirror == BAND_MIRRORS))
      starve_fail($sformatf("word_band_end %b at mirror %0d", word_band_end, next_mirror));
    if (band_end_seen != (count != 0 && next_mirror == BAND_MIRRORS))
      starve_fail($sformatf("band_end %b for an issue that ends at mirror %0d", band_end_seen, next_mirror));
  endfunction

  task automatic run_starve();
    int   produced;
    int   popped;
    int   next_mirror;
    int   pause;
    int   pause_left;
    int   hold_left;
    int   resume_left;
    int   band_start_cycle;
    int   starved_cycles;
    int   tail_issues;
    int   resumes;
    int   pause_count;
    int   mirror_before;
    int   after_end;
    bit   band_on;
    bit   band_done;
    bit   pop_seen;
    bit   end_seen;
    bit   head_valid;
    bit   head_was_valid;
    bit   issue_seen;
    logic [31:0] coin;

    // The controller asserts that the queue never runs dry after the first
    // load, which the displacement unit guarantees in the block. This case
    // starves it on purpose, so the assertion is switched off.
    $assertoff(0, dut.a_no_starve);

    produced         = 0;
    popped           = 0;
    next_mirror      = 0;
    pause            = 0;
    pause_left       = 0;
    hold_left        = HOLD_CYCLES;
    resume_left      = 0;
    band_start_cycle = 8;
    starved_cycles   = 0;
    tail_issues      = 0;
    resumes          = 0;
    pause_count      = 0;
    after_end        = 0;
    band_on          = 1'b0;
    band_done        = 1'b0;
    end_seen         = 1'b0;
    head_was_valid   = 1'b0;

    repeat (RESET_EDGES) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;

    for (starve_cycle = 0; starve_cycle < STARVE_CYCLES && !failed; starve_cycle++) begin
      // inputs of this cycle
      coin       = starve_next();
      head_valid = band_on && produced > popped;
      drive                  = '0;
      drive.band_start       = starve_cycle == band_start_cycle;
      drive.band_active      = band_on;
      drive.queue_head_valid = head_valid;
      drive.queue_head       = head_valid ? starve_block(popped) : '0;
      drive.resident_rows    = (hold_left > 0 || coin[2:0] != 3'd0) ? 6'd32 : 6'd2;

      // registered outputs of the last edge, then this cycle's decision
      @(negedge clk);
      mirror_before = next_mirror;
      starve_check_issue(next_mirror, end_seen);
      issue_seen = next_mirror != mirror_before;
      if (end_seen)
        band_done = 1'b1;
      if (issue_seen && !head_was_valid && mirror_before % LANES != 0)
        tail_issues++;
      if (resume_left > 0) begin
        resume_left = issue_seen ? 0 : resume_left - 1;
        if (!issue_seen && resume_left == 0)
          starve_fail($sformatf("no issue within %0d cycles after the queue head returned", RESUME_CYCLES));
      end
      if (band_on && !head_was_valid && !issue_seen && next_mirror > 0 && next_mirror < BAND_MIRRORS)
        starved_cycles++;
      if (head_valid && !head_was_valid && band_on) begin
        resumes++;
        resume_left = RESUME_CYCLES;
      end
      head_was_valid = head_valid;

      pop_seen = queue_pop === 1'b1;
      end_seen = band_end === 1'b1;
      if (pop_seen && !head_valid)
        starve_fail("queue_pop with no block at the queue head");
      if (end_seen && !band_on)
        starve_fail("band_end with no band active");
      if (band_done && band_end !== 1'b0)
        starve_fail("band_end after the band had ended");
      @(posedge clk);

      // band, queue and supply at the edge
      if (drive.band_start)
        band_on = 1'b1;
      if (end_seen)
        band_on = 1'b0;
      if (pop_seen)
        popped++;
      if (pause_left > 0) begin
        pause_left--;
      end else if (pause < FIXED_PAUSES && produced == PAUSE_BLOCK[pause]) begin
        pause_left = PAUSE_LENGTH[pause] - 1;
        pause++;
        pause_count++;
      end else if (produced >= COORD_QUEUE && produced < BAND_BLOCKS && coin[31:25] == 7'd0) begin
        pause_left = 4 + int'(coin[24:21]);
        pause_count++;
      end else if (band_on && starve_cycle >= band_start_cycle + BLOCK_DELAY && produced < BAND_BLOCKS &&
                   produced - popped < COORD_QUEUE) begin
        produced++;
      end

      // full residency from a pause until the supply has been back a while
      if (pause_left > 0 || (band_on && produced == popped))
        hold_left = HOLD_CYCLES;
      else if (hold_left > 0)
        hold_left--;
      #(DRIVE_DELAY);

      // a few idle cycles after the end, in which nothing may issue
      if (band_done)
        after_end++;
      if (after_end > HOLD_CYCLES)
        break;
    end

    if (!band_done)
      starve_fail($sformatf("band did not end: %0d of %0d mirrors issued, %0d of %0d blocks popped", next_mirror,
                            BAND_MIRRORS, popped, BAND_BLOCKS));
    if (next_mirror != BAND_MIRRORS || popped != BAND_BLOCKS || produced != BAND_BLOCKS)
      starve_fail($sformatf("%0d of %0d mirrors issued, %0d of %0d blocks popped", next_mirror, BAND_MIRRORS,
                            popped, BAND_BLOCKS));
    if (starved_cycles < 50 || tail_issues == 0 || resumes < FIXED_PAUSES)
      starve_fail($sformatf("case too weak: %0d starved cycles, %0d carried tails, %0d resumptions",
                            starved_cycles, tail_issues, resumes));
    if (!failed) begin
      $display("case starve, %0d cycles, %0d pauses, %0d starved cycles, %0d carried tails, %0d resumptions",
               starve_cycle, pause_count, starved_cycles, tail_issues, resumes);
      $display("BENCH PASS");
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    void'($value$plusargs("case=%s", case_name));
    if (case_name == "starve")
      run_starve();
    else
      run_trace();
    $finish;
  end

endmodule
