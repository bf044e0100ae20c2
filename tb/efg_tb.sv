// ============================================================================
// efg_tb.sv : self-checking top-level testbench of efg
// ============================================================================

`timescale 1ns/1ps

module efg_tb;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================
  localparam int          LANES          = 8;
  localparam int          WORDS          = 240;
  localparam int          BAND_ROWS      = 24;
  localparam int          BAND_WORDS     = WORDS * BAND_ROWS;
  localparam int          TILES          = 180;
  localparam int          TILE_WORDS     = 2 * TILES;
  localparam int          ROW_BEATS      = 256;
  localparam int          MAX_BEATS      = 128 * ROW_BEATS;
  localparam int          MAX_EXPECT     = 24576;
  localparam int          MAX_STROBES    = 32;
  localparam int          APB_TIMEOUT    = 200;
  localparam int          BAND_TIMEOUT   = 40000;
  localparam int          MAX_MESSAGES   = 30;
  localparam real         APB_HALF       = 10.0;
  localparam real         DRIVE_DELAY    = 1.0;
  localparam real         RESET_NS       = 100.0;
  localparam real         WATCHDOG_NS    = 6.0e6;
  localparam logic [31:0] ID_VALUE       = 32'h0EF6_0008;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_TILE_ADDR = 12'h008;
  localparam logic [11:0] ADDR_TILE_LO   = 12'h00C;
  localparam logic [11:0] ADDR_TILE_HI   = 12'h010;
  localparam logic [11:0] ADDR_COMMIT    = 12'h014;
  localparam logic [11:0] ADDR_ROWS_DONE = 12'h018;

  localparam int          BAND_ACTIVE    = 0;
  localparam int          STROBE_HELD    = 1;
  localparam int          ACTIVE_SET     = 2;
  localparam int          COMMIT_PENDING = 3;
  localparam int          CLAMP_X        = 4;
  localparam int          CLAMP_Y        = 5;

  localparam int          CHECK_NONE     = 0;
  localparam int          CHECK_CASE     = 1;
  localparam int          CHECK_MODEL    = 2;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic        core_clk     = 1'b0;
  logic        core_rst_n   = 1'b0;
  logic        apb_pclk     = 1'b0;
  logic        apb_presetn  = 1'b0;
  logic        apb_psel     = 1'b0;
  logic        apb_penable  = 1'b0;
  logic        apb_pwrite   = 1'b0;
  logic [11:0] apb_paddr    = '0;
  logic [31:0] apb_pwdata   = '0;
  logic [3:0]  apb_pstrb    = 4'hF;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic [31:0] bm_tdata     = '0;
  logic        bm_tvalid    = 1'b0;
  wire         bm_tready;
  logic        bm_tlast     = 1'b0;
  logic        bm_tuser     = 1'b0;
  logic        step_strobe  = 1'b0;
  logic [15:0] step_index   = '0;
  wire         mf_valid;
  logic        mf_ready     = 1'b1;
  wire  [11:0] mf_states;
  wire         mf_row_end;
  wire         mf_band_end;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [7:0]  scan_in      = '0;
  wire  [7:0]  scan_out;

  efg dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .bm_tdata    (bm_tdata),
    .bm_tvalid   (bm_tvalid),
    .bm_tready   (bm_tready),
    .bm_tlast    (bm_tlast),
    .bm_tuser    (bm_tuser),
    .step_strobe (step_strobe),
    .step_index  (step_index),
    .mf_valid    (mf_valid),
    .mf_ready    (mf_ready),
    .mf_states   (mf_states[LANES-1:0]),
    .mf_row_end  (mf_row_end),
    .mf_band_end (mf_band_end),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Case words keep twelve state bits, and those above LANES are 0
  assign mf_states[11:LANES] = '0;

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string       test_name       = "";
  string       case_name       = "";
  int          errors          = 0;
  int unsigned seed            = 1;
  logic [31:0] rng_state       = 32'h1234_5678;

  real         core_period     = 8.695;
  real         core_high       = 4.348;
  real         core_rise_at    = 0.0;
  longint      core_edges      = 0;
  longint      origin          = 0;
  bit          reset_checks    = 1'b0;
  bit          quiet_check     = 1'b0;
  bit          payload_clear   = 1'b1;

  // case files
  logic [31:0] stim         [0:31];
  logic [63:0] tiles        [0:TILE_WORDS-1];
  logic [63:0] own_tiles    [0:TILE_WORDS-1];
  logic [63:0] model_tiles  [0:TILE_WORDS-1];
  logic [63:0] set_words    [0:TILE_WORDS-1];
  logic [31:0] bitmap       [0:MAX_BEATS-1];
  logic [63:0] expect_words [0:MAX_EXPECT-1];
  int          expect_count = 0;

  // bitmap stream
  bit          stream_on       = 1'b0;
  bit          stream_random   = 1'b0;
  bit          stream_user     = 1'b0;
  int          stream_next     = 0;
  int          stream_total    = 0;
  int          stream_restart  = 0;
  bit          beat_taken      = 1'b0;
  int          bitmap_first    = 0;
  int          limit_base      = 0;

  // ready pattern
  bit          ready_on        = 1'b0;
  int          ready_mode      = 0;
  longint      ready_a         = 0;
  longint      ready_b         = 0;
  logic [15:0] ready_lfsr      = 16'h0001;

  // strobes
  longint      strobe_cycle [0:MAX_STROBES-1];
  logic [15:0] strobe_index [0:MAX_STROBES-1];
  int          strobe_count    = 0;

  // output checking
  bit          monitor_on      = 1'b0;
  int          check_mode      = CHECK_NONE;
  bit          check_cycles    = 1'b1;
  int          words_seen      = 0;
  int          data_errors     = 0;
  int          cycle_errors    = 0;
  int          band_word       = 0;
  int          bands_done      = 0;
  int          band_bases[$];
  longint      band_first      = 0;
  longint      band_span  [0:15];
  longint      first_valid     = -1;
  bit          out_waiting     = 1'b0;
  logic [13:0] out_waiting_word = '0;

  // refill sweep
  bit          capture_on      = 1'b0;
  logic [13:0] captured     [0:BAND_WORDS-1];
  logic [63:0] refill_tiles [0:1][0:TILE_WORDS-1];

  // APB master
  real         apb_aligned_at  = -1.0;
  bit          apb_abort       = 1'b0;
  bit          apb_done        = 1'b0;
  bit          apb_running     = 1'b0;
  bit          apb_stop        = 1'b0;
  int          apb_waits       = -1;

  // ==========================================================================
  // Messages and verdict
  // ==========================================================================
  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    if (errors > MAX_MESSAGES)
      $display("%0d further errors not shown", errors - MAX_MESSAGES);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  function automatic logic [31:0] next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period - core_high);
      core_clk = 1'b1;
      core_edges++;
      core_rise_at = $realtime;
      #(core_high);
      core_clk = 1'b0;
    end
  end

  // Started off the core grid so that the two clocks drift against each other
  initial begin
    #3.3;
    forever begin
      apb_pclk = 1'b1;
      #(APB_HALF);
      apb_pclk = 1'b0;
      #(APB_HALF);
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_bench();
  end

  // ==========================================================================
  // Core-side sampling
  // ==========================================================================
  // Outputs are registered, so values at the falling edge are those that the
  // next rising edge sees. Inputs change one DRIVE_DELAY after a rising edge.
  always @(negedge core_clk) begin
    longint cycle;
    cycle = core_edges + 1 - origin;

    beat_taken = bm_tvalid && bm_tready === 1'b1;
    if (beat_taken && bm_tuser) begin
      bitmap_first = stream_next;
      limit_base   = 0;
    end
    if (beat_taken)
      stream_next++;

    // Rows from base + 32 on wait in the input register, one beat at most.
    // The highest index strobed since the bitmap start or core reset bounds
    // the base from above.
    if (!core_rst_n) begin
      bitmap_first = 0;
      limit_base   = 0;
    end else if (step_strobe && int'(step_index) > limit_base) begin
      limit_base = int'(step_index);
    end
    if (reset_checks && core_rst_n && stream_next - bitmap_first > (limit_base + 32) * ROW_BEATS + 1)
      fail($sformatf("beat %0d of the bitmap taken while no strobe had moved the base above %0d", stream_next -
                     bitmap_first - 1, limit_base));

    if (reset_checks && !core_rst_n) begin
      if (mf_valid !== 1'b0)
        fail("mf_valid not low during core reset");
      if (bm_tready !== 1'b0)
        fail("bm_tready not low during core reset");
    end

    // Payload keeps its reset value of 0 until the first word after a reset
    if (!core_rst_n)
      payload_clear = 1'b1;
    else if (mf_valid === 1'b1)
      payload_clear = 1'b0;
    if (reset_checks && payload_clear && {mf_band_end, mf_row_end, mf_states} !== '0) begin
      if (core_rst_n)
        fail($sformatf("mf_ payload %h after core reset, before the first word, expected 0",
                       {mf_band_end, mf_row_end, mf_states}));
      else
        fail($sformatf("mf_ payload %h during core reset, expected 0", {mf_band_end, mf_row_end, mf_states}));
    end
    if (quiet_check && core_rst_n && mf_valid !== 1'b0)
      fail("mf_valid high while no band was started");

    if (monitor_on && core_rst_n) begin
      if ($isunknown(mf_valid))
        fail("mf_valid unknown");
      if (out_waiting && (mf_valid !== 1'b1 || {mf_band_end, mf_row_end, mf_states} !== out_waiting_word))
        fail($sformatf("word %0d changed or withdrawn before it was taken (cycle %0d)", words_seen, cycle));
      if (mf_valid === 1'b1 && first_valid < 0)
        first_valid = cycle;
      if (mf_valid === 1'b1 && mf_ready)
        take_word(cycle);
      out_waiting = mf_valid === 1'b1 && !mf_ready;
      out_waiting_word = {mf_band_end, mf_row_end, mf_states};
    end else begin
      out_waiting = 1'b0;
    end
  end

  // ==========================================================================
  // APB-side sampling
  // ==========================================================================
  // The APB outputs hold their reset value of 0 while apb_presetn is low
  // (interface document, sections 2.1 and 3.2).
  always @(negedge apb_pclk) begin
    if (reset_checks && !apb_presetn) begin
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready %b during APB reset, expected 0", apb_pready));
      if (apb_pslverr !== 1'b0)
        fail($sformatf("apb_pslverr %b during APB reset, expected 0", apb_pslverr));
      if (apb_prdata !== 32'h0)
        fail($sformatf("apb_prdata 0x%08h during APB reset, expected 0", apb_prdata));
    end
  end

  // ==========================================================================
  // Output word check
  // ==========================================================================
  function automatic logic [3:0] pixel(input int x, input int y);
    logic [31:0] beat;
    beat = bitmap[y * ROW_BEATS + x / 8];
    return beat[4 * (x % 8) +: 4];
  endfunction

  // Mirror state from the specification formulas, on model_tiles and bitmap
  function automatic logic mirror_state(input int r, input int c, input int base);
    int          t;
    int          u;
    int          v;
    logic [63:0] x_word;
    logic [63:0] y_word;
    longint      xs;
    longint      ys;
    longint      xq;
    longint      yq;
    int          x0;
    int          x1;
    int          y0;
    int          y1;
    int          fx;
    int          fy;
    int          value;
    t = 60 * (r / 8) + c / 32;
    u = c % 32;
    v = r % 8;
    x_word = model_tiles[2 * t];
    y_word = model_tiles[2 * t + 1];
    xs = longint'($signed(x_word[63:48])) * 256 + longint'($signed(x_word[47:32])) * u
       + longint'($signed(x_word[31:16])) * v;
    ys = longint'($signed(y_word[63:48])) * 256 + longint'($signed(y_word[47:32])) * u
       + longint'($signed(y_word[31:16])) * v;
    xq = xs >>> 8;
    yq = ys >>> 8;
    if (xq < 0) xq = 0;
    if (xq > 2047 * 16) xq = 2047 * 16;
    if (yq < 0) yq = 0;
    if (yq > 31 * 16) yq = 31 * 16;
    x0 = int'(xq >> 4);
    fx = int'(xq % 16);
    y0 = int'(yq >> 4);
    fy = int'(yq % 16);
    x1 = (x0 == 2047) ? x0 : x0 + 1;
    y1 = (y0 == 31) ? y0 : y0 + 1;
    value = pixel(x0, base + y0) * (16 - fx) * (16 - fy) + pixel(x1, base + y0) * fx * (16 - fy)
          + pixel(x0, base + y1) * (16 - fx) * fy + pixel(x1, base + y1) * fx * fy;
    return value >= int'(x_word[11:0]);
  endfunction

  function automatic logic [13:0] model_word(input int base, input int index);
    int          r;
    int          j;
    logic [11:0] states;
    r = index / WORDS;
    j = index % WORDS;
    states = '0;
    for (int i = 0; i < LANES; i++)
      states[i] = mirror_state(r, LANES * j + i, base);
    return {index == BAND_WORDS - 1, j == WORDS - 1, states};
  endfunction

  function automatic void take_word(input longint cycle);
    logic [13:0] seen;
    logic [13:0] wanted;
    bit          known;
    seen = {mf_band_end, mf_row_end, mf_states};
    wanted = seen;
    known = 1'b0;
    if (band_word == 0)
      band_first = cycle;

    if (check_mode == CHECK_CASE) begin
      if (words_seen >= expect_count) begin
        fail($sformatf("unexpected word %0d taken at cycle %0d: %h", words_seen, cycle, seen));
      end else begin
        wanted = expect_words[words_seen][13:0];
        known = 1'b1;
        if (check_cycles && cycle != longint'(expect_words[words_seen][63:32])) begin
          cycle_errors++;
          fail($sformatf("word %0d taken at cycle %0d, expected at cycle %0d",
                         words_seen, cycle, expect_words[words_seen][63:32]));
        end
      end
    end else if (check_mode == CHECK_MODEL) begin
      if (band_bases.size() == 0) begin
        fail($sformatf("word taken at cycle %0d with no band outstanding: %h", cycle, seen));
      end else begin
        wanted = model_word(band_bases[0], band_word);
        known = 1'b1;
      end
    end
    if (known && seen !== wanted) begin
      data_errors++;
      fail($sformatf("word %0d (band %0d, row %0d, word %0d) at cycle %0d: got %h, expected %h",
                     words_seen, bands_done, band_word / WORDS, band_word % WORDS, cycle, seen, wanted));
    end

    if (capture_on && band_word < BAND_WORDS)
      captured[band_word] = seen;

    words_seen++;
    band_word++;
    if (wanted[13]) begin
      if (bands_done < 16)
        band_span[bands_done] = cycle - band_first + 1;
      bands_done++;
      band_word = 0;
      if (check_mode == CHECK_MODEL && band_bases.size() != 0)
        void'(band_bases.pop_front());
    end
  endfunction

  // ==========================================================================
  // Core-side drivers
  // ==========================================================================
  always @(posedge core_clk) begin
    #(DRIVE_DELAY);
    drive_core_inputs();
  end

  function automatic void drive_core_inputs();
    longint cycle;
    bit     keep;
    logic [31:0] coin;
    cycle = core_edges + 1 - origin;
    coin = next_random();

    // bitmap beat
    keep = bm_tvalid && !beat_taken;
    if (stream_on && stream_next < stream_total) begin
      if (keep || !stream_random || coin[3]) begin
        bm_tvalid = 1'b1;
        bm_tdata  = bitmap[stream_next];
        bm_tlast  = stream_next % ROW_BEATS == ROW_BEATS - 1;
        bm_tuser  = (stream_user && stream_next == 0) || (stream_restart != 0 && stream_next == stream_restart);
      end else begin
        bm_tvalid = 1'b0;
      end
    end else begin
      bm_tvalid = 1'b0;
      bm_tlast  = 1'b0;
      bm_tuser  = 1'b0;
    end

    // output ready
    if (!ready_on || cycle < 0) begin
      mf_ready = 1'b1;
    end else if (ready_mode == 1) begin
      mf_ready = !(cycle >= ready_a && cycle < ready_b);
    end else if (ready_mode == 2) begin
      mf_ready = ready_lfsr[0] || cycle >= ready_b;
      ready_lfsr = (ready_lfsr >> 1) ^ (ready_lfsr[0] ? 16'hB400 : 16'h0000);
    end else begin
      mf_ready = 1'b1;
    end

    // step strobe
    step_strobe = 1'b0;
    for (int k = 0; k < strobe_count; k++) begin
      if (strobe_cycle[k] == cycle) begin
        step_strobe = 1'b1;
        step_index  = strobe_index[k];
      end
    end
  endfunction

  // A strobe two edges ahead is never one that the driver has already set up
  task automatic strobe_soon(input int base);
    if (strobe_count >= MAX_STROBES) begin
      fail("strobe table full");
    end else begin
      strobe_cycle[strobe_count] = core_edges + 2 - origin;
      strobe_index[strobe_count] = 16'(base);
      strobe_count++;
      band_bases.push_back(base);
    end
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_words(input int count, input string what);
    int waited;
    waited = 0;
    while (words_seen < count && waited < BAND_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (words_seen < count)
      fail($sformatf("%s: %0d of %0d words after %0d cycles", what, words_seen, count, waited));
  endtask

  task automatic wait_bands(input int count, input string what);
    int waited;
    waited = 0;
    while (bands_done < count && waited < BAND_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (bands_done < count)
      fail($sformatf("%s: band %0d not complete after %0d cycles (%0d words)", what, count, waited, words_seen));
  endtask

  task automatic wait_stream(input string what);
    int waited;
    waited = 0;
    while (stream_next < stream_total && waited < BAND_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (stream_next < stream_total)
      fail($sformatf("%s: %0d of %0d beats accepted", what, stream_next, stream_total));
  endtask

  task automatic clear_outputs();
    words_seen  = 0;
    band_word   = 0;
    bands_done  = 0;
    first_valid = -1;
    band_bases.delete();
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  // Starts at once when called in the time step where the last access ended,
  // so that accesses can run back to back.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waits;
    rdata  = 'x;
    slverr = 1'bx;
    if ($realtime != apb_aligned_at) begin
      @(posedge apb_pclk);
      #(DRIVE_DELAY);
    end
    if (apb_abort)
      return;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    apb_pstrb   = 4'hF;
    @(posedge apb_pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    waits = 0;
    @(negedge apb_pclk);
    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT && !apb_abort) begin
      waits++;
      @(negedge apb_pclk);
    end
    rdata     = apb_prdata;
    slverr    = apb_pslverr;
    apb_waits = waits;
    if (apb_abort) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      slverr      = 1'bx;
    end else begin
      if (waits >= APB_TIMEOUT)
        fail($sformatf("APB %s of 0x%03h got no pready", write ? "write" : "read", addr));
      @(posedge apb_pclk);
      #(DRIVE_DELAY);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_aligned_at = $realtime;
    end
  endtask

  task automatic apb_idle(input int cycles);
    if ($realtime != apb_aligned_at && cycles > 0) begin
      @(posedge apb_pclk);
      #(DRIVE_DELAY);
      cycles--;
    end
    repeat (cycles) begin
      @(posedge apb_pclk);
      #(DRIVE_DELAY);
    end
    apb_aligned_at = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit error_expected,
                           input string what);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b1, addr, data, rdata, slverr);
    if (slverr !== error_expected)
      fail($sformatf("%s: write of 0x%03h ended with pslverr %b, expected %b", what, addr, slverr, error_expected));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit error_expected,
                          input string what);
    logic slverr;
    apb_access(1'b0, addr, 32'h0, data, slverr);
    if (slverr !== error_expected)
      fail($sformatf("%s: read of 0x%03h ended with pslverr %b, expected %b", what, addr, slverr, error_expected));
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    apb_read(addr, data, 1'b0, what);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h under mask 0x%08h", what, data, addr,
                     expected, mask));
  endtask

  task automatic load_set();
    apb_write(ADDR_TILE_ADDR, 32'd0, 1'b0, "TILE_ADDR");
    for (int w = 0; w < TILE_WORDS; w++) begin
      apb_write(ADDR_TILE_LO, set_words[w][31:0], 1'b0, "TILE_LO");
      apb_write(ADDR_TILE_HI, set_words[w][63:32], 1'b0, $sformatf("TILE_HI of word %0d", w));
    end
  endtask

  task automatic commit_set();
    apb_write(ADDR_COMMIT, 32'd1, 1'b0, "COMMIT");
  endtask

  // ==========================================================================
  // Set-up
  // ==========================================================================
  task automatic power_up();
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    #(2.0 * RESET_NS);
    reset_checks = 1'b1;
    #(0.5);
    core_rst_n   = 1'b1;
    apb_presetn  = 1'b1;
    check_release();
    core_wait(20);
  endtask

  // Both outputs are registered, so their values just after the release are
  // those that the first edge after it sees.
  task automatic check_release();
    #(0.01);
    if (mf_valid !== 1'b0)
      fail("mf_valid high in the first cycle after core reset release");
    if (bm_tready !== 1'b0)
      fail("bm_tready high in the first cycle after core reset release");
    if ({mf_band_end, mf_row_end, mf_states} !== '0)
      fail($sformatf("mf_ payload %h in the first cycle after core reset release, expected 0",
                     {mf_band_end, mf_row_end, mf_states}));
  endtask

  // The case and bench cycle numbers agree from here on
  task automatic start_cycle_count();
    @(posedge core_clk);
    #(DRIVE_DELAY / 2.0);
    origin = core_edges + 1;
  endtask

  // Own tile set: no clamps, slopes of both signs and sub-pixel offsets
  task automatic make_own_tiles();
    logic [15:0] x0;
    logic [15:0] ax;
    logic [15:0] bx;
    logic [11:0] thr;
    logic [15:0] y0;
    logic [15:0] ay;
    logic [15:0] by;
    for (int t = 0; t < TILES; t++) begin
      x0  = 16'((32 * (t % 60) + 40) * 16 + (t * 5) % 16);
      ax  = 16'(4096 + (t * 37) % 64 - 32);
      bx  = 16'((t * 11) % 128 - 64);
      thr = 12'(1200 + (t * 97) % 1400);
      y0  = 16'((8 * (t / 60) + 3) * 16 + (t * 3) % 16);
      ay  = 16'((t * 13) % 64 - 32);
      by  = 16'(4096 + (t * 7) % 32 - 16);
      own_tiles[2 * t]     = {x0, ax, bx, 4'h0, thr};
      own_tiles[2 * t + 1] = {y0, ay, by, 16'h0000};
    end
    for (int w = 0; w < TILE_WORDS; w++) begin
      model_tiles[w] = own_tiles[w];
      set_words[w]   = own_tiles[w];
    end
  endtask

  task automatic make_own_bitmap(input int rows);
    for (int b = 0; b < rows * ROW_BEATS; b++)
      bitmap[b] = next_random();
  endtask

  task automatic start_stream(input int rows, input bit user);
    stream_next    = 0;
    stream_total   = rows * ROW_BEATS;
    stream_user    = user;
    stream_restart = 0;
    stream_on      = 1'b1;
  endtask

  // ==========================================================================
  // Model cases
  // ==========================================================================
  task automatic run_case(input string name);
    string  folder;
    int     file;
    int     rows;
    int     strobes;
    longint end_cycle;
    logic [31:0] status;

    folder = {"tests/cases/", name, "/"};
    file = $fopen({folder, "stim.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s not found", folder));
      return;
    end
    $fclose(file);
    for (int i = 0; i < 32; i++)
      stim[i] = '0;
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "tiles.hex"}, tiles);
    rows         = int'(stim[0]);
    strobes      = int'(stim[1]);
    end_cycle    = longint'(stim[13]);
    expect_count = int'(stim[14]);
    if (rows * ROW_BEATS > MAX_BEATS || expect_count > MAX_EXPECT || strobes > 4) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      return;
    end
    if (rows > 0)
      $readmemh({folder, "bitmap.hex"}, bitmap, 0, rows * ROW_BEATS - 1);
    if (expect_count > 0)
      $readmemh({folder, "expect.hex"}, expect_words, 0, expect_count - 1);
    $display("case %s: %0d rows, %0d strobes, ready mode %0d, %0d words by cycle %0d", name, rows, strobes,
             stim[10], expect_count, end_cycle);

    // tile set and commit
    power_up();
    quiet_check = 1'b1;
    for (int w = 0; w < TILE_WORDS; w++)
      set_words[w] = tiles[w];
    load_set();
    commit_set();
    core_wait(120);

    // stimulus from cycle 0
    for (int k = 0; k < strobes; k++) begin
      strobe_cycle[k] = longint'(stim[2 + 2 * k]);
      strobe_index[k] = stim[3 + 2 * k][15:0];
    end
    ready_mode = int'(stim[10]);
    ready_a    = longint'(stim[11]);
    ready_b    = longint'(stim[12]);
    ready_lfsr = stim[11][15:0];
    check_mode   = CHECK_CASE;
    check_cycles = 1'b1;
    data_errors  = 0;
    cycle_errors = 0;
    clear_outputs();
    start_cycle_count();
    strobe_count   = strobes;
    stream_next    = 0;
    stream_total   = rows * ROW_BEATS;
    stream_user    = 1'b1;
    stream_restart = int'(stim[15]);
    stream_on      = 1'b1;
    ready_on       = 1'b1;
    quiet_check    = 1'b0;
    monitor_on     = 1'b1;

    while (core_edges - origin < end_cycle)
      @(posedge core_clk);
    monitor_on = 1'b0;
    $display("%0d words taken, %0d with wrong contents, %0d at a wrong cycle", words_seen, data_errors, cycle_errors);
    if (words_seen != expect_count)
      fail($sformatf("%0d of %0d expected words taken by cycle %0d", words_seen, expect_count, end_cycle));
    if (stream_next != stream_total)
      fail($sformatf("%0d of %0d beats accepted by cycle %0d", stream_next, stream_total, end_cycle));
    stream_on    = 1'b0;
    ready_on     = 1'b0;
    strobe_count = 0;

    // figures from the outputs
    if (bands_done > 0) begin
      if (name == "workload")
        $display("FIGURE row_overhead_pct %0.2f", 100.0 * (real'(band_span[0]) / real'(BAND_WORDS) - 1.0));
      if (name == "conflict_free")
        $display("FIGURE conflict_free_extra_cycles %0d", band_span[0] - BAND_WORDS);
    end
    if (name == "latency") begin
      if (strobes == 0 || first_valid < 0)
        fail("no strobe or no output for the latency figure");
      else
        $display("FIGURE first_state_cycles %0d", first_valid - 1 - longint'(stim[2]));
    end

    // sticky clamp bits and their clear
    if (name == "clamp") begin
      apb_read(ADDR_STATUS, status, 1'b0, "STATUS after the clamp case");
      if (status[CLAMP_X] !== 1'b1 || status[CLAMP_Y] !== 1'b1)
        fail($sformatf("STATUS 0x%02h: CLAMP_X and CLAMP_Y not both set", status[7:0]));
      apb_write(ADDR_STATUS, 32'h0, 1'b0, "STATUS write of zero");
      apb_check(ADDR_STATUS, 32'h30, 32'h30, "STATUS after writing zero");
      apb_write(ADDR_STATUS, 32'h10, 1'b0, "STATUS clear of CLAMP_X");
      apb_check(ADDR_STATUS, 32'h20, 32'h30, "STATUS after clearing CLAMP_X");
      apb_write(ADDR_STATUS, 32'h20, 1'b0, "STATUS clear of CLAMP_Y");
      apb_check(ADDR_STATUS, 32'h00, 32'h30, "STATUS after clearing CLAMP_Y");
    end

    // rows past a base row of 65,504
    if (name == "high_base") begin
      apb_check(ADDR_ROWS_DONE, 32'(rows), 32'hFFFF, "ROWS_DONE after the strobe at base row 65,504");
      apb_check(ADDR_STATUS, 32'(1 << BAND_ACTIVE), 32'(1 << BAND_ACTIVE), "STATUS while the band waits");
    end
  endtask

  // ==========================================================================
  // Own band set-up: tiles into set 1, commit, bitmap rows from row 0
  // ==========================================================================
  task automatic own_prepare(input int rows);
    make_own_tiles();
    make_own_bitmap(rows);
    power_up();
    quiet_check = 1'b1;
    load_set();
    commit_set();
    core_wait(120);
    quiet_check  = 1'b0;
    check_mode   = CHECK_MODEL;
    check_cycles = 1'b0;
    clear_outputs();
    start_cycle_count();
    monitor_on = 1'b1;
  endtask

  // ==========================================================================
  // Register access and commit against late tile writes
  // ==========================================================================
  task automatic run_apb();
    logic [31:0] data;
    logic [63:0] x_word;
    logic [63:0] y_word;
    logic [63:0] bad_word;
    int          active;

    make_own_tiles();
    make_own_bitmap(32);
    power_up();
    quiet_check = 1'b1;

    // reset values and plain registers
    apb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_check(ADDR_STATUS, 32'h0, 32'hFF, "STATUS after reset");
    apb_check(ADDR_ROWS_DONE, 32'h0, 32'hFFFF, "ROWS_DONE after reset");
    apb_check(ADDR_TILE_ADDR, 32'h0, 32'h1FF, "TILE_ADDR after reset");
    apb_write(ADDR_TILE_ADDR, 32'h155, 1'b0, "TILE_ADDR");
    apb_check(ADDR_TILE_ADDR, 32'h155, 32'h1FF, "TILE_ADDR read back");
    apb_write(ADDR_TILE_ADDR, 32'h0AA, 1'b0, "TILE_ADDR");
    apb_check(ADDR_TILE_ADDR, 32'h0AA, 32'h1FF, "TILE_ADDR read back");
    apb_write(ADDR_TILE_LO, 32'hA5C3_0F96, 1'b0, "TILE_LO");
    apb_check(ADDR_TILE_LO, 32'hA5C3_0F96, 32'hFFFF_FFFF, "TILE_LO read back");
    apb_write(ADDR_TILE_LO, 32'h5A3C_F069, 1'b0, "TILE_LO");
    apb_check(ADDR_TILE_LO, 32'h5A3C_F069, 32'hFFFF_FFFF, "TILE_LO read back");
    apb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID again");

    // addresses outside the set and the map
    apb_write(ADDR_TILE_ADDR, 32'd360, 1'b0, "TILE_ADDR 360");
    apb_write(ADDR_TILE_HI, 32'h1234_5678, 1'b1, "TILE_HI at 360");
    apb_write(ADDR_TILE_ADDR, 32'd511, 1'b0, "TILE_ADDR 511");
    apb_write(ADDR_TILE_HI, 32'h1234_5678, 1'b1, "TILE_HI at 511");
    apb_read(12'h01C, data, 1'b1, "unmapped 0x01C");
    apb_write(12'h01C, 32'h1, 1'b1, "unmapped 0x01C");
    apb_read(12'h100, data, 1'b1, "unmapped 0x100");
    apb_write(12'h800, 32'h1, 1'b1, "unmapped 0x800");
    apb_read(12'hFFC, data, 1'b1, "unmapped 0xFFC");
    apb_check(ADDR_STATUS, 32'h0, 32'hFF, "STATUS after refused writes");

    // set 1 complete, then the commit sequence on tile 0
    load_set();
    apb_check(ADDR_TILE_ADDR, 32'd360, 32'h1FF, "TILE_ADDR after a full set");
    apb_check(ADDR_STATUS, 32'h0, 32'hFF, "STATUS before the first commit");
    check_mode   = CHECK_MODEL;
    check_cycles = 1'b0;
    clear_outputs();
    start_cycle_count();
    quiet_check = 1'b0;
    monitor_on  = 1'b1;
    start_stream(32, 1'b1);
    active = 0;

    for (int gap = 0; gap < 5; gap++) begin
      // tile 0 versions: the good one is written last before the commit
      x_word = own_tiles[0];
      y_word = own_tiles[1];
      x_word[63:48] = x_word[63:48] + 16'(24 * gap + 8);
      x_word[11:0]  = 12'(1500 + 150 * gap);
      y_word[63:48] = y_word[63:48] + 16'(40 * gap + 12);
      bad_word      = {y_word[63:48] + 16'd200, y_word[47:0]};

      apb_write(ADDR_TILE_ADDR, 32'd1, 1'b0, "TILE_ADDR 1");
      apb_write(ADDR_TILE_LO, y_word[31:0], 1'b0, "TILE_LO of tile 0 Y");
      apb_write(ADDR_TILE_HI, y_word[63:32], 1'b0, "TILE_HI of tile 0 Y");
      apb_write(ADDR_TILE_ADDR, 32'd0, 1'b0, "TILE_ADDR 0");
      apb_write(ADDR_TILE_LO, x_word[31:0], 1'b0, "TILE_LO of tile 0 X");
      apb_write(ADDR_TILE_HI, x_word[63:32], 1'b0, "TILE_HI of tile 0 X before the commit");
      apb_idle(gap);
      commit_set();
      apb_idle(gap);
      apb_write(ADDR_TILE_HI, bad_word[63:32], 1'b1, $sformatf("TILE_HI %0d cycles after COMMIT", gap));
      apb_check(ADDR_STATUS, 32'(1 << COMMIT_PENDING) | 32'(active << ACTIVE_SET), 32'h0F,
                "STATUS with a commit pending");

      model_tiles[0] = x_word;
      model_tiles[1] = y_word;
      strobe_soon(0);
      wait_words(gap * BAND_WORDS + 1, "first word of the band");
      apb_check(ADDR_STATUS, 32'(1 << BAND_ACTIVE) | 32'((1 - active) << ACTIVE_SET), 32'h0F,
                "STATUS during the band");

      // the other set is open now; the first pass fills it
      if (gap == 0) begin
        for (int w = 0; w < TILE_WORDS; w++)
          set_words[w] = own_tiles[w];
        load_set();
      end

      wait_bands(gap + 1, "band after the commit");
      active = 1 - active;
      core_wait(4);
      apb_check(ADDR_STATUS, 32'(active << ACTIVE_SET), 32'hFF, "STATUS after the band");
    end
    wait_stream("bitmap of the commit bands");
    apb_check(ADDR_ROWS_DONE, 32'd32, 32'hFFFF, "ROWS_DONE after 32 rows");
    monitor_on = 1'b0;
  endtask

  // ==========================================================================
  // Strobe inside the refill after a commit
  // ==========================================================================
  localparam int    REFILL_OFFSETS  = 18;
  localparam int    IDLE_LATENCY    = 12;
  localparam int    REFILL_READY    = 6;
  localparam real   PHASE_LOW_NS    = 2.8;
  localparam real   PHASE_HIGH_NS   = 5.0;

  // Second tile set: every tile moved, retilted and given another threshold
  task automatic make_refill_tiles();
    logic [63:0] x_word;
    logic [63:0] y_word;
    for (int t = 0; t < TILES; t++) begin
      x_word = own_tiles[2 * t];
      y_word = own_tiles[2 * t + 1];
      x_word[63:48] = x_word[63:48] + 16'(37 * 16 + 5);
      x_word[47:32] = x_word[47:32] - 16'(40 + (t * 3) % 16);
      x_word[11:0]  = 12'(3000 - (t * 211) % 1600);
      y_word[63:48] = y_word[63:48] + 16'(2 * 16 + 8);
      y_word[47:32] = 16'(-$signed(y_word[47:32]));
      refill_tiles[0][2 * t]     = own_tiles[2 * t];
      refill_tiles[0][2 * t + 1] = own_tiles[2 * t + 1];
      refill_tiles[1][2 * t]     = x_word;
      refill_tiles[1][2 * t + 1] = y_word;
    end
  endtask

  // Words of the last band that differ from the given tile data
  task automatic band_mismatches(input int data, output int count, output int first);
    logic [13:0] wanted;
    for (int w = 0; w < TILE_WORDS; w++)
      model_tiles[w] = refill_tiles[data][w];
    count = 0;
    first = -1;
    for (int index = 0; index < BAND_WORDS; index++) begin
      wanted = model_word(0, index);
      if (captured[index] !== wanted) begin
        if (first < 0)
          first = index;
        count++;
      end
    end
  endtask

  // One band at base 0 from a strobe at the given edge. Returns the tile data
  // it used (-1 for neither or a mix) and the edges from strobe to first word.
  task automatic refill_band(input longint strobe_edge, input int old_data, input int new_data,
                             output int used, output longint latency);
    int old_count;
    int old_first;
    int new_count;
    int new_first;
    wait_bands(1, $sformatf("band from the strobe at edge %0d", strobe_edge));
    core_wait(20);
    if (words_seen != BAND_WORDS)
      fail($sformatf("%0d words in the band from the strobe at edge %0d", words_seen, strobe_edge));
    latency = first_valid - 1 - strobe_edge;

    band_mismatches(old_data, old_count, old_first);
    band_mismatches(new_data, new_count, new_first);
    if (old_data == new_data) begin
      used = (old_count == 0) ? old_data : -1;
      if (old_count != 0)
        fail($sformatf("band from the strobe at edge %0d: %0d words differ from the set (first %0d)",
                       strobe_edge, old_count, old_first));
    end else if (old_count == 0 && new_count == 0) begin
      used = -1;
      fail("the two tile sets give the same band");
    end else if (old_count == 0) begin
      used = old_data;
    end else if (new_count == 0) begin
      used = new_data;
    end else begin
      used = -1;
      fail($sformatf("band from edge %0d mixes sets: %0d words off the old (first %0d), %0d off the new (first %0d)",
                     strobe_edge, old_count, old_first, new_count, new_first));
    end
    clear_outputs();
  endtask

  // Waits for an APB edge with the next core edge PHASE_LOW_NS to
  // PHASE_HIGH_NS later. The commit then crosses at the same core edge
  // counted from that one in every trial, because no edge of either clock
  // moves across another over the first three APB cycles.
  task automatic align_apb_phase();
    real lead;
    int  tries;
    tries = 0;
    do begin
      @(posedge apb_pclk);
      lead = core_rise_at + core_period - $realtime;
      tries++;
    end while (!(lead > PHASE_LOW_NS && lead < PHASE_HIGH_NS) && tries < 100);
    if (tries >= 100)
      fail("no APB edge found at the wanted phase to core_clk");
    #(DRIVE_DELAY);
    apb_aligned_at = $realtime;
  endtask

  task automatic run_refill();
    longint reference;
    longint strobe_edge;
    longint commit_end;
    longint latency;
    longint follow_latency;
    longint expected;
    int     used;
    int     active;
    int     content [0:1];
    int     trial_new     [0:REFILL_OFFSETS];
    longint trial_latency [0:REFILL_OFFSETS];
    longint trial_end     [0:REFILL_OFFSETS];
    int     refill_offset;
    longint longest;
    string  edge_name;

    make_own_tiles();
    make_refill_tiles();
    make_own_bitmap(32);
    power_up();

    // data 0 committed into set 1, rows 0 to 31 resident before any strobe
    quiet_check = 1'b1;
    load_set();
    commit_set();
    core_wait(120);
    quiet_check  = 1'b0;
    check_mode   = CHECK_NONE;
    capture_on   = 1'b1;
    clear_outputs();
    start_cycle_count();
    monitor_on = 1'b1;
    start_stream(32, 1'b1);
    wait_stream("bitmap of the refill bands");
    core_wait(20);

    // first band takes data 0
    strobe_edge = core_edges + 2 - origin;
    strobe_soon(0);
    refill_band(strobe_edge, 0, 0, used, latency);
    if (latency != IDLE_LATENCY)
      fail($sformatf("first band: %0d cycles from strobe to first word, expected %0d", latency, IDLE_LATENCY));
    active     = 1;
    content[1] = 0;

    // data 1 into the open set
    for (int w = 0; w < TILE_WORDS; w++)
      set_words[w] = refill_tiles[1][w];
    load_set();
    content[0] = 1;

    // strobe at 1 to REFILL_OFFSETS core edges after the COMMIT access is set up
    for (int offset = 1; offset <= REFILL_OFFSETS; offset++) begin
      strobe_count = 0;
      align_apb_phase();
      reference   = core_edges + 1 - origin;
      strobe_edge = reference + offset;
      strobe_cycle[0] = strobe_edge;
      strobe_index[0] = 16'd0;
      strobe_count    = 1;
      commit_set();
      commit_end = core_edges + 1 - origin;
      refill_band(strobe_edge, content[active], content[1 - active], used, latency);
      trial_new[offset]     = (used == content[1 - active]) ? 1 : (used == content[active]) ? 0 : -1;
      trial_latency[offset] = latency;
      trial_end[offset]     = commit_end - reference;

      if (used == content[active]) begin
        // the commit waits for this band's end, and the next band takes it
        apb_check(ADDR_STATUS, 32'(1 << COMMIT_PENDING) | 32'(active << ACTIVE_SET), 32'h0F,
                  $sformatf("STATUS after the band at offset %0d, old set", offset));
        strobe_edge = core_edges + 2 - origin;
        strobe_soon(0);
        refill_band(strobe_edge, content[active], content[1 - active], used, follow_latency);
        if (used != content[1 - active])
          fail($sformatf("band after the one at offset %0d did not take the committed set", offset));
        if (follow_latency != IDLE_LATENCY)
          fail($sformatf("band after the one at offset %0d: %0d cycles from strobe to first word, expected %0d",
                         offset, follow_latency, IDLE_LATENCY));
      end
      active = 1 - active;
      apb_check(ADDR_STATUS, 32'(active << ACTIVE_SET), 32'h0F,
                $sformatf("STATUS after the committed set became active (offset %0d)", offset));
    end
    monitor_on = 1'b0;
    capture_on = 1'b0;

    // The refill starts at edge R, the first strobe edge whose band takes the
    // committed set. Earlier strobes keep the old set and start at once, and
    // later ones start their band at edge R + 6 at the earliest.
    refill_offset = -1;
    for (int offset = 1; offset <= REFILL_OFFSETS; offset++) begin
      if (trial_new[offset] == 1 && refill_offset < 0)
        refill_offset = offset;
    end
    if (refill_offset < 0) begin
      fail("no band of the sweep took the committed set");
    end else if (refill_offset == 1) begin
      fail("the first strobe of the sweep already met the refill, so no strobe came before it");
    end else if (refill_offset + REFILL_READY > REFILL_OFFSETS) begin
      fail($sformatf("the sweep ends inside the refill that starts %0d edges after the COMMIT set-up",
                     refill_offset));
    end else begin
      longest = 0;
      for (int offset = 1; offset <= REFILL_OFFSETS; offset++) begin
        expected = (offset < refill_offset) ? IDLE_LATENCY :
                   IDLE_LATENCY + ((refill_offset + REFILL_READY - 1 - offset > 0) ?
                                   refill_offset + REFILL_READY - 1 - offset : 0);
        edge_name = (offset < refill_offset) ? $sformatf("R-%0d", refill_offset - offset) :
                                               $sformatf("R+%0d", offset - refill_offset);
        $display("strobe at %s: %s set, %0d cycles to the first word (expected %0d)", edge_name,
                 trial_new[offset] == 1 ? "committed" : trial_new[offset] == 0 ? "old" : "no",
                 trial_latency[offset], expected);
        if (trial_new[offset] != ((offset >= refill_offset) ? 1 : 0))
          fail($sformatf("strobe at edge %s took the %s set", edge_name,
                         trial_new[offset] == 1 ? "committed" : "old"));
        if (trial_latency[offset] != expected)
          fail($sformatf("strobe at edge %s: %0d cycles to the first word, expected %0d", edge_name,
                         trial_latency[offset], expected));
        if (refill_offset >= trial_end[offset])
          fail($sformatf("refill starts %0d edges after the COMMIT set-up, after the access ended at %0d",
                         refill_offset, trial_end[offset]));
        if (trial_latency[offset] > longest)
          longest = trial_latency[offset];
      end
      $display("FIGURE refill_first_state_cycles %0d", longest);
    end
  endtask

  // ==========================================================================
  // Core reset in mid-traffic
  // ==========================================================================
  task automatic run_reset_core();
    logic [31:0] data;
    int          band_words_before;
    int          waited;

    own_prepare(64);

    // band at row 0 while rows 0 to 31 arrive; set 0 filled meanwhile
    start_stream(64, 1'b1);
    strobe_soon(0);
    wait_words(1, "first word at row 0");
    load_set();
    commit_set();
    wait_bands(1, "band at row 0");

    // row 32 waits in the input register until a band start moves the base
    waited = 0;
    while (stream_next <= 32 * ROW_BEATS && waited < BAND_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    core_wait(300);
    if (stream_next != 32 * ROW_BEATS + 1 || bm_tready !== 1'b0)
      fail($sformatf("%0d beats taken with the base at row 0 and bm_tready %b, expected %0d and 0", stream_next,
                     bm_tready, 32 * ROW_BEATS + 1));

    // band at row 32 with rows 32 to 63 streaming and a random ready
    ready_lfsr = 16'hACE1;
    ready_b    = 64'h7FFF_FFFF_FFFF;
    ready_mode = 2;
    ready_on   = 1'b1;
    strobe_soon(32);
    wait_words(BAND_WORDS + 700, "words of the band at row 32");

    // Held row end on mf_, so the reset has a payload of 1 to clear
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (!(mf_valid === 1'b1 && mf_row_end === 1'b1 && !mf_ready) && waited < BAND_TIMEOUT);
    if (waited >= BAND_TIMEOUT)
      fail("no row end word held on mf_ before the core reset");
    band_words_before = band_word;
    if (stream_next >= stream_total)
      fail("bitmap stream finished before the core reset");

    // reset for exactly the minimum length
    @(posedge core_clk);
    #(2.0);
    core_rst_n = 1'b0;
    stream_on  = 1'b0;
    ready_on   = 1'b0;
    band_bases.delete();
    band_word = 0;
    apb_done  = 1'b0;
    $display("core reset at word %0d of the band at row 32, a row end held on mf_", band_words_before);
    fork
      begin
        apb_read(ADDR_STATUS, data, 1'b1, "STATUS during core reset");
        apb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during core reset");
        apb_done = 1'b1;
      end
    join_none
    #(RESET_NS);

    // Beat offered from the first cycle after release. The synchronizer holds
    // the core two more edges, so a strobe at the first edge must be ignored
    // and one at the third edge, the first after release, must start a band.
    core_rst_n     = 1'b1;
    stream_next    = 0;
    stream_total   = 32 * ROW_BEATS;
    stream_user    = 1'b0;
    stream_restart = 0;
    stream_on      = 1'b1;
    bm_tvalid      = 1'b1;
    bm_tdata       = bitmap[0];
    bm_tuser       = 1'b0;
    bm_tlast       = 1'b0;
    step_strobe    = 1'b1;
    step_index     = 16'd7;
    strobe_cycle[strobe_count] = core_edges + 3 - origin;
    strobe_index[strobe_count] = 16'd0;
    strobe_count++;
    band_bases.push_back(0);
    words_seen = 0;
    bands_done = 0;
    check_release();
    for (int edge_number = 2; edge_number <= 3; edge_number++) begin
      @(posedge core_clk);
      #(0.01);
      if (bm_tready !== 1'b0)
        fail($sformatf("bm_tready high at edge %0d after core reset release", edge_number));
    end
    wait_bands(1, "band after core reset");
    wait_stream("bitmap after core reset");
    wait (apb_done);
    core_wait(4);
    apb_check(ADDR_STATUS, 32'h0, 32'hFF, "STATUS after core reset and a band");
    apb_check(ADDR_ROWS_DONE, 32'd32, 32'hFFFF, "ROWS_DONE after core reset");
    core_wait(20);
    if (words_seen != BAND_WORDS)
      fail($sformatf("%0d words after core reset, expected %0d", words_seen, BAND_WORDS));

    // Core reset in test mode. The port reaches every flop directly, so a
    // strobe at the first edge after release must start the band, and
    // bm_tready must be high after that edge.
    @(posedge core_clk);
    #(2.0);
    core_rst_n = 1'b0;
    test_mode  = 1'b1;
    stream_on  = 1'b0;
    band_bases.delete();
    band_word = 0;
    #(RESET_NS);
    core_rst_n     = 1'b1;
    stream_next    = 0;
    stream_total   = 32 * ROW_BEATS;
    stream_on      = 1'b1;
    bm_tvalid      = 1'b1;
    bm_tdata       = bitmap[0];
    bm_tuser       = 1'b0;
    bm_tlast       = 1'b0;
    step_strobe    = 1'b1;
    step_index     = 16'd0;
    band_bases.push_back(0);
    words_seen = 0;
    bands_done = 0;
    check_release();
    @(posedge core_clk);
    #(0.01);
    if (bm_tready !== 1'b1)
      fail("bm_tready low after the first edge after core reset release in test mode");
    wait_bands(1, "band after core reset in test mode");
    wait_stream("bitmap after core reset in test mode");
    core_wait(20);
    if (words_seen != BAND_WORDS)
      fail($sformatf("%0d words after core reset in test mode, expected %0d", words_seen, BAND_WORDS));

    // APB reset in test mode: a write set up at the first APB edge after
    // release must take effect
    @(posedge apb_pclk);
    #(DRIVE_DELAY);
    apb_presetn = 1'b0;
    #(RESET_NS);
    apb_presetn    = 1'b1;
    apb_aligned_at = $realtime;
    apb_write(ADDR_TILE_ADDR, 32'h15A, 1'b0, "TILE_ADDR first after APB reset in test mode");
    apb_check(ADDR_TILE_ADDR, 32'h15A, 32'h1FF, "TILE_ADDR after APB reset in test mode");
    apb_check(ADDR_STATUS, 32'h0, 32'hFF, "STATUS after both resets in test mode");
    monitor_on = 1'b0;
  endtask

  // ==========================================================================
  // APB reset at each step of a TILE_HI transfer
  // ==========================================================================
  task automatic run_reset_apb();
    logic        sampled;
    bit          done;
    logic [31:0] value;

    own_prepare(32);
    start_stream(32, 1'b1);
    strobe_soon(0);
    wait_words(1, "first word at row 0");

    for (int n = 0; n <= 6; n++) begin
      value = next_random();
      apb_write(ADDR_TILE_ADDR, 32'(20 + n), 1'b0, "TILE_ADDR");
      apb_write(ADDR_TILE_LO, value, 1'b0, "TILE_LO");

      // TILE_HI set-up, then n edges of its access phase
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b1;
      apb_paddr   = ADDR_TILE_HI;
      apb_pwdata  = ~value;
      @(posedge apb_pclk);
      #(DRIVE_DELAY);
      apb_penable = 1'b1;
      done = 1'b0;
      for (int m = 0; m < n; m++) begin
        @(negedge apb_pclk);
        sampled = apb_pready;
        @(posedge apb_pclk);
        #(DRIVE_DELAY);
        if (sampled === 1'b1 && !done) begin
          done = 1'b1;
          apb_psel    = 1'b0;
          apb_penable = 1'b0;
        end
      end

      // reset for exactly the minimum length
      #(4.0);
      apb_presetn = 1'b0;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      #(RESET_NS);
      apb_presetn = 1'b1;

      // First access in the first cycle after the synchronizer's two edges,
      // so that its set-up phase is sampled at the release edge. There a
      // local access ends with no wait state, and a core-side access after
      // 7 or 8 (interface document, section 7.1), because the APB side
      // sees the core's reset level only two edges after the release. Odd
      // trials start with a STATUS read, even ones with TILE_ADDR.
      @(posedge apb_pclk);
      @(posedge apb_pclk);
      #(DRIVE_DELAY);
      apb_aligned_at = $realtime;
      if (n % 2 == 1) begin
        apb_check(ADDR_STATUS, 32'(1 << ACTIVE_SET), 32'h0C, $sformatf("STATUS first after APB reset %0d", n));
        if (apb_waits != 7 && apb_waits != 8)
          fail($sformatf("STATUS read set up at the release of APB reset %0d took %0d wait states, expected 7 or 8",
                         n, apb_waits));
      end
      apb_check(ADDR_TILE_ADDR, 32'h0, 32'h1FF, $sformatf("TILE_ADDR after APB reset %0d", n));
      if (n % 2 == 0 && apb_waits != 0)
        fail($sformatf("TILE_ADDR read set up at the release of APB reset %0d took %0d wait states, expected 0",
                       n, apb_waits));
      apb_check(ADDR_TILE_LO, 32'h0, 32'hFFFF_FFFF, "TILE_LO after APB reset");
      apb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after APB reset");
      apb_write(ADDR_TILE_ADDR, 32'(100 + n), 1'b0, "TILE_ADDR after APB reset");
      apb_write(ADDR_TILE_LO, value, 1'b0, "TILE_LO after APB reset");
      apb_write(ADDR_TILE_HI, ~value, 1'b0, "TILE_HI after APB reset");
      apb_check(ADDR_TILE_ADDR, 32'(101 + n), 32'h1FF, "TILE_ADDR after a TILE_HI");
      apb_check(ADDR_STATUS, 32'(1 << ACTIVE_SET), 32'h0C, "STATUS after APB reset");
    end

    if (bands_done != 0)
      fail("band ended before the APB resets were done");
    wait_bands(1, "band across APB resets");
    wait_stream("bitmap across APB resets");
    core_wait(4);
    apb_check(ADDR_STATUS, 32'(1 << ACTIVE_SET), 32'hFF, "STATUS after the band");
    core_wait(20);
    if (words_seen != BAND_WORDS)
      fail($sformatf("%0d words, expected %0d", words_seen, BAND_WORDS));
    monitor_on = 1'b0;
  endtask

  // ==========================================================================
  // Both resets from a random state
  // ==========================================================================
  task automatic run_reset_both();
    int          traffic;
    logic [31:0] data;
    logic        slverr;

    make_own_tiles();
    make_own_bitmap(40);
    power_up();

    // random traffic on every port
    traffic        = 400 + random_below(2000);
    stream_random  = 1'b1;
    start_stream(40, 1'b1);
    ready_lfsr     = 16'(next_random() | 1);
    ready_b        = 64'h7FFF_FFFF_FFFF;
    ready_mode     = 2;
    ready_on       = 1'b1;
    for (int k = 0; k < 3; k++) begin
      strobe_cycle[k] = core_edges + 2 + random_below(traffic);
      strobe_index[k] = 16'(random_below(9));
    end
    strobe_count = 3;
    apb_running  = 1'b1;
    apb_stop     = 1'b0;
    fork
      begin
        while (!apb_stop) begin
          case (random_below(6))
            0: apb_access(1'b1, ADDR_TILE_ADDR, 32'(random_below(400)), data, slverr);
            1: apb_access(1'b1, ADDR_TILE_LO, next_random(), data, slverr);
            2: apb_access(1'b1, ADDR_TILE_HI, next_random(), data, slverr);
            3: apb_access(1'b0, ADDR_STATUS, 32'h0, data, slverr);
            4: apb_access(1'b1, ADDR_COMMIT, 32'h1, data, slverr);
            default: apb_access(1'b0, ADDR_ROWS_DONE, 32'h0, data, slverr);
          endcase
        end
        apb_running = 1'b0;
      end
    join_none
    core_wait(traffic);

    // both resets together, off both clock grids
    #(next_random() % 8);
    apb_stop    = 1'b1;
    apb_abort   = 1'b1;
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    stream_on     = 1'b0;
    stream_random = 1'b0;
    ready_on      = 1'b0;
    strobe_count  = 0;
    $display("both resets after %0d cycles of traffic", traffic);
    #(RESET_NS);
    core_rst_n   = 1'b1;
    apb_presetn  = 1'b1;
    check_release();
    wait (!apb_running);
    apb_abort = 1'b0;
    core_wait(20);

    // reset values, then a full band from scratch
    apb_check(ADDR_STATUS, 32'h0, 32'hFF, "STATUS after both resets");
    apb_check(ADDR_TILE_ADDR, 32'h0, 32'h1FF, "TILE_ADDR after both resets");
    apb_check(ADDR_ROWS_DONE, 32'h0, 32'hFFFF, "ROWS_DONE after both resets");
    quiet_check = 1'b1;
    load_set();
    commit_set();
    core_wait(120);
    quiet_check  = 1'b0;
    check_mode   = CHECK_MODEL;
    check_cycles = 1'b0;
    clear_outputs();
    start_cycle_count();
    monitor_on = 1'b1;
    start_stream(32, 1'b1);
    strobe_soon(0);
    wait_bands(1, "band after both resets");
    core_wait(20);
    if (words_seen != BAND_WORDS)
      fail($sformatf("%0d words, expected %0d", words_seen, BAND_WORDS));
    apb_check(ADDR_STATUS, 32'(1 << ACTIVE_SET), 32'hFF, "STATUS after the band");
    monitor_on = 1'b0;
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================
  initial begin
    for (int b = 0; b < 16; b++)
      band_span[b] = 0;
    for (int k = 0; k < MAX_STROBES; k++) begin
      strobe_cycle[k] = -1;
      strobe_index[k] = '0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    if ($value$plusargs("seed=%d", seed))
      rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    $display("test %s, core_clk period %0.3f ns", test_name, core_period);

    // Two runs take two more cases, each case from its own power-up
    case (test_name)
      "workload", "conflict_free", "latency", "backpressure", "restart", "anchor_wrap", "high_base":
        run_case(case_name);
      "clamp": begin
        run_case(case_name);
        run_case("steep");
        run_case("anchor_wrap");
      end
      "base_rows": begin
        run_case(case_name);
        run_case("stress");
        run_case("high_base");
      end
      "apb":        run_apb();
      "refill":     run_refill();
      "reset_core": run_reset_core();
      "reset_apb":  run_reset_apb();
      "reset_both": run_reset_both();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
