// ============================================================================
// efg_issue.sv : bank issue decision and group state
// ============================================================================

module efg_issue
  import efg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Band
  input  logic                   band_active,
  input  logic                   band_start,
  input  logic [4:0]             base_slot,
  input  logic [5:0]             resident_rows,
  output logic                   band_end,

  // Coordinate queue
  input  coord_block_t           queue_head,
  input  logic                   queue_head_valid,
  output logic                   queue_pop,

  // Output FIFO level
  input  logic [4:0]             fifo_count,

  // Write request
  input  logic                   write_pending,
  input  logic                   write_forced,
  input  logic [1:0]             write_row_bank,
  input  logic                   write_column_bank,
  output logic                   write_grant,

  // Registered at the end of the decision cycle
  output logic [7:0]             read_enable,
  output logic [7:0][8:0]        read_address,
  output logic [LANES-1:0]       issued,
  output logic [LANES-1:0]       word_member,
  output logic                   word_push,
  output logic                   word_row_end,
  output logic                   word_band_end,
  output lane_desc_t [LANES-1:0] lane_desc,
  output logic [1:0]             window_rotate,
  output logic                   window_swap
);

  localparam int SPAN = 2 * LANES;

  // Fields of one lane as the decision sees them
  typedef struct packed {
    logic [6:0]  word;
    logic [7:0]  word_less;
    logic [3:0]  pixel;
    logic        x_inc;
    logic        x_cross;
    logic [4:0]  y0;
    logic [5:0]  y0_less1;
    logic [5:0]  y0_less2;
    logic        y_inc;
    logic [5:0]  y1;
    logic [3:0]  row_banks;
    logic [1:0]  column_banks;
    logic [4:0]  window_top;
    logic [3:0]  fx;
    logic [3:0]  fy;
    logic [11:0] thr;
  } lane_view_t;

  function automatic lane_view_t view(input lane_coord_t coord, input logic [11:0] thr_current,
                                      input logic [11:0] thr_next, input logic ay_neg_current,
                                      input logic ay_neg_next, input logic [1:0] bank_offset);
    lane_view_t result;
    logic       ay_neg;
    logic [1:0] bank0;
    logic [1:0] bank1;
    result.word         = coord.x0[10:4];
    result.word_less    = {1'b0, coord.x0[10:4]} - 8'd1;
    result.pixel        = coord.x0[3:0];
    result.x_inc        = coord.x0 != 11'(BITMAP_COLUMNS - 1);
    result.x_cross      = coord.x0[3:0] == 4'hf && result.x_inc;
    result.y0           = coord.y0;
    result.y0_less1     = {1'b0, coord.y0} - 6'd1;
    result.y0_less2     = {1'b0, coord.y0} - 6'd2;
    result.y_inc        = coord.y0 != 5'(RESIDENT_ROWS - 1);
    result.y1           = {1'b0, coord.y0} + 6'(result.y_inc);
    bank0               = coord.y0[1:0] + bank_offset;
    bank1               = result.y1[1:0] + bank_offset;
    result.row_banks    = (4'b0001 << bank0) | (4'b0001 << bank1);
    result.column_banks = (2'b01 << coord.x0[4]) | (result.x_cross ? (2'b01 << !coord.x0[4]) : 2'b00);
    ay_neg              = coord.next_tile ? ay_neg_next : ay_neg_current;
    if (ay_neg && coord.y0 == 5'd0) begin
      result.window_top = 5'd0;
    end else if (coord.y0 - 5'(ay_neg) > 5'(WINDOW_TOP_MAX)) begin
      result.window_top = 5'(WINDOW_TOP_MAX);
    end else begin
      result.window_top = coord.y0 - 5'(ay_neg);
    end
    result.fx  = coord.fx;
    result.fy  = coord.fy;
    result.thr = coord.next_tile ? thr_next : thr_current;
    return result;
  endfunction

  // ==========================================================================
  // Group state
  // ==========================================================================
  coord_block_t     group_block;
  logic             group_valid;
  logic             group_loaded;
  logic [LANES-1:0] before_start;
  logic [6:0]       anchor;
  logic [4:0]       window_top;
  logic [7:0]       block_word;
  logic [4:0]       block_row;
  logic             block_row_last;
  logic             block_band_last;

  // ==========================================================================
  // Lane views
  // ==========================================================================
  lane_view_t       view_group [LANES];
  lane_view_t       view_queue [LANES];
  lane_view_t       view_issue [LANES];
  logic [3:0]       write_rows;
  logic [1:0]       write_columns;

  assign write_rows    = 4'b0001 << write_row_bank;
  assign write_columns = 2'b01 << write_column_bank;

  for (genvar p = 0; p < LANES; p++) begin : g_view
    assign view_group[p] = view(group_block.lane[p], group_block.thr_current, group_block.thr_next,
                                group_block.ay_neg_current, group_block.ay_neg_next, base_slot[1:0]);
    assign view_queue[p] = view(queue_head.lane[p], queue_head.thr_current, queue_head.thr_next,
                                queue_head.ay_neg_current, queue_head.ay_neg_next, base_slot[1:0]);
    assign view_issue[p] = before_start[p] ? view_queue[p] : view_group[p];
  end

  // ==========================================================================
  // Fit
  // ==========================================================================
  logic             stop;
  logic             go;
  logic             write_taken;
  logic [LANES-1:0] fit_group;
  logic [LANES-1:0] fit_queue;
  logic [SPAN-1:0]  pass;
  logic [SPAN-1:0]  issue_run;

  function automatic logic fits(input lane_view_t lane, input logic [6:0] window_anchor,
                                input logic [4:0] window_row, input logic [5:0] resident,
                                input logic forced, input logic [3:0] rows, input logic [1:0] columns);
    logic x_ok;
    logic y_ok;
    logic resident_ok;
    logic conflict;
    // One bit wider, so that word 0 never fits anchor 127 and row 0 never row 31
    x_ok        = lane.word == window_anchor || (lane.word_less == {1'b0, window_anchor} && !lane.x_cross);
    y_ok        = lane.y0 == window_row || lane.y0_less1 == {1'b0, window_row} ||
                  (lane.y0_less2 == {1'b0, window_row} && !lane.y_inc);
    resident_ok = lane.y1 < resident;
    conflict    = |(lane.row_banks & rows) && |(lane.column_banks & columns);
    return x_ok && y_ok && resident_ok && !(forced && conflict);
  endfunction

  (* keep *) logic issue_stop;

  efg_issue_stop u_issue_stop (
    .clk        (clk),
    .rst_n      (rst_n),
    .fifo_count (fifo_count),
    .stop       (issue_stop)
  );

  assign stop        = issue_stop;
  assign go          = band_active && group_valid && !stop;
  assign write_taken = write_pending && write_forced;

  for (genvar p = 0; p < LANES; p++) begin : g_fit
    assign fit_group[p] = fits(view_group[p], anchor, window_top, resident_rows, write_taken,
                               write_rows, write_columns);
    assign fit_queue[p] = fits(view_queue[p], anchor, window_top, resident_rows, write_taken,
                               write_rows, write_columns) && queue_head_valid && !block_row_last;

    // Positions before the start were issued earlier and pass through
    assign pass[p]         = before_start[p] || (go && fit_group[p]);
    assign pass[LANES + p] = before_start[p] && go && fit_queue[p];
  end

  // Leading run from the group start, as a log-depth prefix AND
  logic [SPAN-1:0] prefix [6];

  assign prefix[0] = pass;
  for (genvar s = 0; s < 5; s++) begin : g_prefix
    for (genvar q = 0; q < SPAN; q++) begin : g_bit
      if (q >= (1 << s)) begin : g_and
        assign prefix[s + 1][q] = prefix[s][q] && prefix[s][q - (1 << s)];
      end else begin : g_copy
        assign prefix[s + 1][q] = prefix[s][q];
      end
    end
  end
  assign issue_run = prefix[5];

  // ==========================================================================
  // Issue, next group and write grant
  // ==========================================================================
  logic             advance;
  logic             load;
  logic [SPAN-1:0]  next_start;
  logic [LANES-1:0] issued_now;
  logic [LANES-1:0] before_next;
  logic             none_issued;
  logic [LANES-1:0] start_lane;
  logic [1:0]       outside_bank;
  logic [6:0]       anchor_next;
  logic [4:0]       window_top_next;

  assign advance = issue_run[LANES - 1];
  assign load    = band_active && !group_valid && queue_head_valid;

  assign queue_pop = load || (advance && queue_head_valid);
  assign band_end  = advance && block_band_last;

  for (genvar p = 0; p < LANES; p++) begin : g_issue
    assign issued_now[p]  = (issue_run[p] && !before_start[p]) || issue_run[LANES + p];
    assign before_next[p] = advance ? issue_run[LANES + p] : issue_run[p];
  end

  // One-hot position of the first mirror not issued
  assign next_start[0] = !issue_run[0];
  for (genvar q = 1; q < SPAN; q++) begin : g_next
    assign next_start[q] = issue_run[q - 1] && !issue_run[q];
  end

  always_comb begin
    anchor_next     = '0;
    window_top_next = '0;
    for (int q = 0; q < SPAN; q++) begin
      if (next_start[q]) begin
        anchor_next     = anchor_next | (q < LANES ? view_group[q % LANES].word : view_queue[q % LANES].word);
        window_top_next = window_top_next |
                          (q < LANES ? view_group[q % LANES].window_top : view_queue[q % LANES].window_top);
      end
    end
    if (load) begin
      anchor_next     = view_queue[0].word;
      window_top_next = view_queue[0].window_top;
    end
  end

  // Nothing issues exactly when the start lane does not fit
  assign start_lane   = ~before_start & {before_start[LANES-2:0], 1'b1};
  assign none_issued  = !(go && |(fit_group & start_lane));
  assign outside_bank = base_slot[1:0] + window_top[1:0] + 2'd3;
  assign write_grant  = write_pending && (write_forced || none_issued || write_row_bank == outside_bank);

  // ==========================================================================
  // Group state registers
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid     <= 1'b0;
      group_loaded    <= 1'b0;
      before_start    <= '0;
      anchor          <= '0;
      window_top      <= '0;
      block_word      <= '0;
      block_row       <= '0;
      block_row_last  <= 1'b0;
      block_band_last <= 1'b0;
    end else if (band_start) begin
      group_valid     <= 1'b0;
      group_loaded    <= 1'b0;
      before_start    <= '0;
      block_word      <= '0;
      block_row       <= '0;
      block_row_last  <= 1'b0;
      block_band_last <= 1'b0;
    end else begin
      anchor     <= anchor_next;
      window_top <= window_top_next;
      if (load) begin
        group_valid  <= 1'b1;
        group_loaded <= 1'b1;
        before_start <= '0;
      end else begin
        before_start <= before_next;
        if (advance) begin
          group_valid <= queue_head_valid;
        end
      end
      if (advance) begin
        if (block_row_last) begin
          block_word <= '0;
          block_row  <= block_row + 5'd1;
        end else begin
          block_word <= block_word + 8'd1;
        end
        block_row_last  <= block_word == 8'(WORDS - 2);
        block_band_last <= block_word == 8'(WORDS - 2) && block_row == 5'(BAND_ROWS - 1);
      end
    end
  end

  logic group_clock;

  efg_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (load || advance),
    .test_enable (scan_en),
    .gclk        (group_clock)
  );

  always_ff @(posedge group_clock) begin
    group_block <= queue_head;
  end

  // ==========================================================================
  // Window addresses and enables
  // ==========================================================================
  logic [4:0] window_slot;
  logic [7:0] window_macros;
  logic [7:0] write_macro;

  assign window_slot = base_slot + window_top;

  for (genvar m = 0; m < 8; m++) begin : g_macro
    localparam int ROW_BANK    = m / 2;
    localparam int COLUMN_BANK = m % 2;
    logic [1:0] offset;
    logic [4:0] slot;
    logic [6:0] word;

    assign offset           = 2'(ROW_BANK) - window_slot[1:0];
    assign slot             = window_slot + 5'(offset);
    assign word             = (COLUMN_BANK == 0) ? anchor + 7'd1 : anchor;
    assign window_macros[m] = offset != 2'd3;
    assign write_macro[m]   = write_grant && write_row_bank == 2'(ROW_BANK) &&
                              write_column_bank == 1'(COLUMN_BANK);

    always_ff @(posedge clk) begin
      read_address[m] <= {slot[4:2], word[6:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable   <= '0;
      issued        <= '0;
      word_push     <= 1'b0;
      word_row_end  <= 1'b0;
      word_band_end <= 1'b0;
    end else begin
      read_enable   <= none_issued ? 8'd0 : (window_macros & ~write_macro);
      issued        <= issued_now;
      word_push     <= advance;
      word_row_end  <= advance && block_row_last;
      word_band_end <= advance && block_band_last;
    end
  end

  // ==========================================================================
  // Issued lane descriptors
  // ==========================================================================
  for (genvar p = 0; p < LANES; p++) begin : g_desc
    lane_desc_t desc;

    assign desc.x_pos  = {view_issue[p].word != anchor, view_issue[p].pixel};
    assign desc.x_inc  = view_issue[p].x_inc;
    assign desc.y0_row = view_issue[p].y0 == window_top      ? 2'd0 :
                         view_issue[p].y0_less1 == {1'b0, window_top} ? 2'd1 : 2'd2;
    assign desc.y1_row = desc.y0_row + 2'(view_issue[p].y_inc);
    assign desc.fx     = view_issue[p].fx;
    assign desc.fy     = view_issue[p].fy;
    assign desc.thr    = view_issue[p].thr;

    always_ff @(posedge clk) begin
      lane_desc[p]   <= desc;
      word_member[p] <= !before_start[p];
    end
  end

  always_ff @(posedge clk) begin
    window_rotate <= window_slot[1:0];
    window_swap   <= anchor[0];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  a_no_starve : assert property (@(posedge clk) disable iff (!rst_n)
    !(band_active && group_loaded && !band_start) ||
    (group_valid && (before_start == '0 || block_row_last || queue_head_valid)));

endmodule
