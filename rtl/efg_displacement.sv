// ============================================================================
// efg_displacement.sv : tile record fetch and mirror coordinate generation
// ============================================================================

module efg_displacement
  import efg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Band control
  input  logic         band_start,
  input  logic         refill_start,
  output logic         records_ready,

  // Tile store read port
  output logic         tile_read_enable,
  output logic [8:0]   tile_read_address,
  input  logic [63:0]  tile_read_data,

  // Coordinate queue head
  output coord_block_t queue_head,
  output logic         queue_head_valid,
  input  logic         queue_pop,

  // Status
  input  logic         clamp_x_clear,
  input  logic         clamp_y_clear,
  output logic         clamp_x,
  output logic         clamp_y
);

  // ==========================================================================
  // Record fetch
  // ==========================================================================
  logic [8:0]  fetch_address;
  logic [5:0]  fetch_tile;
  logic [4:0]  fetch_row;
  logic        fetch_half;
  logic [3:0]  reserved;
  logic [1:0]  in_flight;
  logic [2:0]  refill_age;
  logic        read_issue;

  logic [63:0] record_word [RECORD_WORDS];
  logic [3:0]  record_count;
  logic        record_pop;

  assign read_issue        = reserved != 4'(RECORD_WORDS);
  assign tile_read_enable  = read_issue;
  assign tile_read_address = fetch_address;
  assign records_ready     = refill_age == 3'(REFILL_CYCLES);

  // Band order: the eight rows of one tile row reread the same 60 tiles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_address <= 9'd0;
      fetch_tile    <= 6'd0;
      fetch_row     <= 5'd0;
      fetch_half    <= 1'b0;
      reserved      <= 4'd0;
      in_flight     <= 2'b00;
      refill_age    <= 3'd0;
    end else if (refill_start) begin
      fetch_address <= 9'd0;
      fetch_tile    <= 6'd0;
      fetch_row     <= 5'd0;
      fetch_half    <= 1'b0;
      reserved      <= 4'd0;
      in_flight     <= 2'b00;
      refill_age    <= 3'd0;
    end else begin
      reserved  <= reserved + 4'(read_issue) - (record_pop ? 4'd2 : 4'd0);
      in_flight <= {in_flight[0], read_issue};
      if (refill_age != 3'(REFILL_CYCLES)) begin
        refill_age <= refill_age + 3'd1;
      end
      if (read_issue) begin
        fetch_half <= !fetch_half;
        if (!fetch_half) begin
          fetch_address <= fetch_address + 9'd1;
        end else if (fetch_tile != 6'(TILES_PER_ROW - 1)) begin
          fetch_tile    <= fetch_tile + 6'd1;
          fetch_address <= fetch_address + 9'd1;
        end else begin
          fetch_tile <= 6'd0;
          if (fetch_row == 5'(BAND_ROWS - 1)) begin
            fetch_row     <= 5'd0;
            fetch_address <= 9'd0;
          end else if (fetch_row[2:0] == 3'd7) begin
            fetch_row     <= fetch_row + 5'd1;
            fetch_address <= fetch_address + 9'd1;
          end else begin
            fetch_row     <= fetch_row + 5'd1;
            fetch_address <= fetch_address - 9'(2 * TILES_PER_ROW - 1);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Record queue
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= 4'd0;
    end else if (refill_start) begin
      record_count <= 4'd0;
    end else begin
      record_count <= record_count + 4'(in_flight[1]) - (record_pop ? 4'd2 : 4'd0);
    end
  end

  // Load and shift selects are registered per word from the next state, so the
  // 64-bit muxes see no counter arithmetic and no select fanout above 64.
  logic [RECORD_WORDS-1:0] load_word;
  logic [RECORD_WORDS-1:0] shift_word;

  always_ff @(posedge clk) begin
    for (int w = 0; w < RECORD_WORDS; w++) begin
      if (load_word[w]) begin
        record_word[w] <= tile_read_data;
      end else if (shift_word[w] && w < RECORD_WORDS - 2) begin
        record_word[w] <= record_word[w + 2];
      end
    end
  end

  // ==========================================================================
  // Generator stage 1: tile bases for the block
  // ==========================================================================
  logic        generating;
  logic [7:0]  block_word;
  logic [4:0]  block_row;
  logic [4:0]  block_u;
  logic [2:0]  level;
  logic        first_start;

  logic signed [15:0] x0_current, ax_current, bx_current;
  logic signed [15:0] y0_current, ay_current, by_current;
  logic signed [15:0] x0_next, ax_next, bx_next;
  logic signed [15:0] y0_next, ay_next, by_next;
  logic signed [3:0]  row_in_tile;
  logic signed [6:0]  u_current;
  logic signed [6:0]  u_next;

  logic               s1_valid;
  logic signed [25:0] s1_base_x_current, s1_base_x_next;
  logic signed [25:0] s1_base_y_current, s1_base_y_next;
  logic signed [15:0] s1_ax_current, s1_ax_next;
  logic signed [15:0] s1_ay_current, s1_ay_next;
  logic [11:0]        s1_thr_current, s1_thr_next;
  (* keep *) logic [LANES-1:0] s1_in_next_x;
  (* keep *) logic [LANES-1:0] s1_in_next_y;

  assign record_pop = first_start && ({1'b0, block_u} + 6'(LANES) >= 6'(TILE_WIDTH));

  // Block start, registered from the next state
  logic       generating_next;
  logic [3:0] record_count_next;
  logic [2:0] level_next;
  logic [4:0] block_u_next;
  logic       first_start_next;
  logic       record_pop_next;
  logic       loading_next;
  logic [3:0] write_index_next;

  assign generating_next   = band_start ? 1'b1 :
                             (first_start && block_word == 8'(WORDS - 1) &&
                              block_row == 5'(BAND_ROWS - 1)) ? 1'b0 : generating;
  assign record_count_next = refill_start ? 4'd0 :
                             record_count + 4'(in_flight[1]) - (record_pop ? 4'd2 : 4'd0);
  assign level_next        = band_start ? 3'd0 : level + 3'(first_start) - 3'(queue_pop);
  assign block_u_next      = band_start ? 5'd0 : first_start ? block_u + 5'(LANES) : block_u;
  assign first_start_next  = generating_next && record_count_next >= 4'd4 &&
                             level_next != 3'(COORD_QUEUE);
  assign record_pop_next   = first_start_next && ({1'b0, block_u_next} + 6'(LANES) >= 6'(TILE_WIDTH));
  assign loading_next      = !refill_start && in_flight[0];
  assign write_index_next  = record_count_next - (record_pop_next ? 4'd2 : 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_start <= 1'b0;
      load_word   <= '0;
      shift_word  <= '0;
    end else begin
      first_start <= first_start_next;
      for (int w = 0; w < RECORD_WORDS; w++) begin
        load_word[w]  <= loading_next && write_index_next == 4'(w);
        shift_word[w] <= record_pop_next;
      end
    end
  end

  assign x0_current = record_word[0][63:48];
  assign ax_current = record_word[0][47:32];
  assign bx_current = record_word[0][31:16];
  assign y0_current = record_word[1][63:48];
  assign ay_current = record_word[1][47:32];
  assign by_current = record_word[1][31:16];
  assign x0_next    = record_word[2][63:48];
  assign ax_next    = record_word[2][47:32];
  assign bx_next    = record_word[2][31:16];
  assign y0_next    = record_word[3][63:48];
  assign ay_next    = record_word[3][47:32];
  assign by_next    = record_word[3][31:16];

  assign row_in_tile = $signed({1'b0, block_row[2:0]});
  assign u_current   = $signed({2'b00, block_u});
  assign u_next      = u_current - 7'sd32;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generating <= 1'b0;
      block_word <= 8'd0;
      block_row  <= 5'd0;
      block_u    <= 5'd0;
      s1_valid   <= 1'b0;
    end else if (band_start) begin
      generating <= 1'b1;
      block_word <= 8'd0;
      block_row  <= 5'd0;
      block_u    <= 5'd0;
      s1_valid   <= 1'b0;
    end else begin
      s1_valid <= first_start;
      if (first_start) begin
        block_u <= block_u + 5'(LANES);
        if (block_word == 8'(WORDS - 1)) begin
          block_word <= 8'd0;
          block_row  <= block_row + 5'd1;
          if (block_row == 5'(BAND_ROWS - 1)) begin
            generating <= 1'b0;
          end
        end else begin
          block_word <= block_word + 8'd1;
        end
      end
    end
  end

  // Tile plane at the block's first mirror, for the current and next record
  logic signed [19:0] bx_row_current, bx_row_next, by_row_current, by_row_next;
  logic signed [22:0] ax_u_current, ax_u_next, ay_u_current, ay_u_next;

  assign bx_row_current = bx_current * row_in_tile;
  assign bx_row_next    = bx_next * row_in_tile;
  assign by_row_current = by_current * row_in_tile;
  assign by_row_next    = by_next * row_in_tile;
  assign ax_u_current   = ax_current * u_current;
  assign ax_u_next      = ax_next * u_next;
  assign ay_u_current   = ay_current * u_current;
  assign ay_u_next      = ay_next * u_next;

  logic stage1_clock;

  efg_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (first_start),
    .test_enable (scan_en),
    .gclk        (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    s1_base_x_current <= 26'($signed({x0_current, 8'd0})) + 26'(bx_row_current) + 26'(ax_u_current);
    s1_base_x_next    <= 26'($signed({x0_next, 8'd0})) + 26'(bx_row_next) + 26'(ax_u_next);
    s1_base_y_current <= 26'($signed({y0_current, 8'd0})) + 26'(by_row_current) + 26'(ay_u_current);
    s1_base_y_next    <= 26'($signed({y0_next, 8'd0})) + 26'(by_row_next) + 26'(ay_u_next);
    s1_ax_current     <= ax_current;
    s1_ax_next        <= ax_next;
    s1_ay_current     <= ay_current;
    s1_ay_next        <= ay_next;
    s1_thr_current    <= record_word[0][11:0];
    s1_thr_next       <= record_word[2][11:0];
    for (int i = 0; i < LANES; i++) begin
      s1_in_next_x[i] <= {1'b0, block_u} + 6'(i) >= 6'(TILE_WIDTH);
      s1_in_next_y[i] <= {1'b0, block_u} + 6'(i) >= 6'(TILE_WIDTH);
    end
  end

  // ==========================================================================
  // Generator stage 2: lane coordinates and clamps
  // ==========================================================================
  coord_block_t       s2_block;
  coord_block_t       lane_block;
  logic               s2_valid;
  logic [LANES-1:0]   lane_clamp_x;
  logic [LANES-1:0]   lane_clamp_y;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic               in_next;
    logic signed [25:0] base_x;
    logic signed [25:0] base_y;
    logic signed [15:0] slope_x;
    logic signed [15:0] slope_y;
    logic signed [20:0] step_x;
    logic signed [20:0] step_y;
    logic signed [25:0] sum_x;
    logic signed [25:0] sum_y;
    logic signed [17:0] quarter_x;
    logic signed [17:0] quarter_y;
    logic [14:0]        clamped_x;
    logic [8:0]         clamped_y;

    assign in_next = s1_in_next_x[i];
    assign base_x  = s1_in_next_x[i] ? s1_base_x_next : s1_base_x_current;
    assign base_y  = s1_in_next_y[i] ? s1_base_y_next : s1_base_y_current;
    assign slope_x = s1_in_next_x[i] ? s1_ax_next : s1_ax_current;
    assign slope_y = s1_in_next_y[i] ? s1_ay_next : s1_ay_current;

    assign step_x = slope_x * 5'($signed(i));
    assign step_y = slope_y * 5'($signed(i));
    assign sum_x  = base_x + 26'(step_x);
    assign sum_y  = base_y + 26'(step_y);

    assign quarter_x = sum_x[25:8];
    assign quarter_y = sum_y[25:8];

    always_comb begin
      lane_clamp_x[i] = 1'b1;
      if (quarter_x < 18'sd0) begin
        clamped_x = 15'd0;
      end else if (quarter_x > 18'(X_MAX)) begin
        clamped_x = 15'(X_MAX);
      end else begin
        clamped_x       = quarter_x[14:0];
        lane_clamp_x[i] = 1'b0;
      end
      lane_clamp_y[i] = 1'b1;
      if (quarter_y < 18'sd0) begin
        clamped_y = 9'd0;
      end else if (quarter_y > 18'(Y_MAX)) begin
        clamped_y = 9'(Y_MAX);
      end else begin
        clamped_y       = quarter_y[8:0];
        lane_clamp_y[i] = 1'b0;
      end
    end

    assign lane_block.lane[i].x0        = clamped_x[14:4];
    assign lane_block.lane[i].fx        = clamped_x[3:0];
    assign lane_block.lane[i].y0        = clamped_y[8:4];
    assign lane_block.lane[i].fy        = clamped_y[3:0];
    assign lane_block.lane[i].next_tile = in_next;
  end

  assign lane_block.thr_current    = s1_thr_current;
  assign lane_block.thr_next       = s1_thr_next;
  assign lane_block.ay_neg_current = s1_ay_current[15];
  assign lane_block.ay_neg_next    = s1_ay_next[15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      clamp_x  <= 1'b0;
      clamp_y  <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !band_start;
      if (s1_valid && |lane_clamp_x) begin
        clamp_x <= 1'b1;
      end else if (clamp_x_clear) begin
        clamp_x <= 1'b0;
      end
      if (s1_valid && |lane_clamp_y) begin
        clamp_y <= 1'b1;
      end else if (clamp_y_clear) begin
        clamp_y <= 1'b0;
      end
    end
  end

  logic stage2_clock;

  efg_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gclk        (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    s2_block <= lane_block;
  end

  // ==========================================================================
  // Coordinate queue
  // ==========================================================================
  // The head is a fixed register because the decision reads it directly. The
  // level counts blocks in both stages and the queue, and takes the pop in the
  // same cycle, so a block freed by the decision is refilled in time.
  localparam int BACK = COORD_QUEUE - 1;

  coord_block_t back_entry [BACK];
  logic [1:0]   back_count;
  logic [1:0]   back_read;
  logic [1:0]   back_write;
  logic         head_free;
  logic         head_from_back;
  logic         head_from_stage;
  logic         back_push;
  logic         head_clock;

  assign head_free       = !queue_head_valid || queue_pop;
  assign head_from_back  = head_free && back_count != 2'd0;
  assign head_from_stage = head_free && back_count == 2'd0 && s2_valid;
  assign back_push       = s2_valid && !head_from_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head_valid <= 1'b0;
      back_count       <= 2'd0;
      back_read        <= 2'd0;
      back_write       <= 2'd0;
      level            <= 3'd0;
    end else if (band_start) begin
      queue_head_valid <= 1'b0;
      back_count       <= 2'd0;
      back_read        <= 2'd0;
      back_write       <= 2'd0;
      level            <= 3'd0;
    end else begin
      queue_head_valid <= head_from_back || head_from_stage || (queue_head_valid && !queue_pop);
      back_count       <= back_count + 2'(back_push) - 2'(head_from_back);
      if (back_push) begin
        back_write <= (back_write == 2'(BACK - 1)) ? 2'd0 : back_write + 2'd1;
      end
      if (head_from_back) begin
        back_read <= (back_read == 2'(BACK - 1)) ? 2'd0 : back_read + 2'd1;
      end
      level <= level + 3'(first_start) - 3'(queue_pop);
    end
  end

  for (genvar e = 0; e < BACK; e++) begin : g_back
    logic         entry_clock;
    coord_block_t entry;

    efg_clock_gate u_gate (
      .clk         (clk),
      .enable      (back_push && back_write == 2'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= s2_block;
    end

    assign back_entry[e] = entry;
  end

  efg_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_back || head_from_stage),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  // The data select uses the registered back count only, so the pop from the
  // decision reaches the head through its clock gate alone.
  always_ff @(posedge head_clock) begin
    queue_head <= (back_count != 2'd0) ? back_entry[back_read] : s2_block;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  a_queue_bound : assert property (@(posedge clk) disable iff (!rst_n)
    back_count <= 2'(BACK) && level <= 3'(COORD_QUEUE));

  a_pop_valid : assert property (@(posedge clk) disable iff (!rst_n)
    !queue_pop || queue_head_valid);

  a_record_bound : assert property (@(posedge clk) disable iff (!rst_n)
    record_count <= 4'(RECORD_WORDS) && reserved <= 4'(RECORD_WORDS));

  a_first_start : assert property (@(posedge clk) disable iff (!rst_n)
    first_start == (generating && record_count >= 4'd4 && level != 3'(COORD_QUEUE)));

endmodule
