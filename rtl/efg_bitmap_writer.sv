// ============================================================================
// efg_bitmap_writer.sv : bitmap stream ingest and line-buffer write buffer
// ============================================================================

module efg_bitmap_writer
  import efg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Bitmap stream
  input  logic [31:0] bm_tdata,
  input  logic        bm_tvalid,
  output logic        bm_tready,
  input  logic        bm_tlast,
  input  logic        bm_tuser,

  // Band state, current and next
  input  logic [15:0] base,
  input  logic [15:0] base_next,
  input  logic        band_active,
  input  logic        band_active_next,
  input  logic        strobe_held,
  input  logic        strobe_held_next,
  input  logic        strobe_waiting,
  input  logic        strobe_waiting_next,

  // Write request to the issue decision
  output logic        write_pending,
  output logic        write_forced,
  output logic [1:0]  write_row_bank,
  output logic        write_column_bank,
  input  logic        write_grant,

  // Granted write, registered at the end of the decision cycle
  output logic [7:0]  write_enable,
  output logic [8:0]  write_address,
  output logic [63:0] write_data,

  // Residency
  output logic        bitmap_start,
  output logic [15:0] rows_done,
  output logic        rows_done_increment,

  // Status
  input  logic        frame_error_clear,
  output logic        frame_error
);

  typedef struct packed {
    logic [63:0] data;
    logic [15:0] row;
    logic [1:0]  row_bank;
    logic [2:0]  row_in_bank;
    logic        column_bank;
    logic [5:0]  word_in_bank;
    logic        last_word;
  } write_word_t;

  logic        input_valid;
  logic [31:0] input_data;
  logic        input_last;
  logic        input_user;
  logic        half_valid;
  logic [31:0] half_data;
  logic [15:0] row;
  logic [7:0]  beat;

  write_word_t buffer [WRITE_BUFFER];
  logic [1:0]  buffer_read;
  logic [1:0]  buffer_write;
  logic [2:0]  buffer_count;
  write_word_t head;
  write_word_t completed;

  logic        accept;
  logic        move_on;
  logic        word_done;
  logic        row_below_limit;
  logic [1:0]  head_row_bank;
  logic        head_column_bank;
  logic        head_last_word;

  logic        input_valid_next;
  logic        input_user_next;
  logic        half_valid_next;
  logic [15:0] row_next;
  logic [16:0] row_limit_next;
  logic [2:0]  buffer_count_next;
  logic        move_on_next;

  // ==========================================================================
  // Move-on rule
  // ==========================================================================
  // A bitmap start waits for an idle band side and an empty write buffer. Any
  // first half of a dropped row in the half-word register is discarded.
  assign bitmap_start = input_valid && input_user && !band_active && !strobe_held &&
                        !strobe_waiting && buffer_count == 3'd0;

  assign move_on = bitmap_start ||
                   (input_valid && !input_user && row_below_limit &&
                    (!half_valid || buffer_count != 3'(WRITE_BUFFER)));

  assign accept    = bm_tvalid && bm_tready;
  assign word_done = move_on && !bitmap_start && half_valid;

  // ==========================================================================
  // Input register
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_user  <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      input_user  <= input_user_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_data <= bm_tdata;
      input_last <= bm_tlast;
    end
  end

  assign input_valid_next = accept || (input_valid && !move_on);
  assign input_user_next  = accept ? bm_tuser : input_user;

  // ==========================================================================
  // Beat count and half-word register
  // ==========================================================================
  always_comb begin
    row_next        = row;
    half_valid_next = half_valid;
    if (bitmap_start) begin
      row_next        = 16'd0;
      half_valid_next = 1'b1;
    end else if (move_on) begin
      half_valid_next = !half_valid;
      if (beat == 8'd255) begin
        row_next = row + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row         <= 16'd0;
      beat        <= 8'd0;
      half_valid  <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      row        <= row_next;
      half_valid <= half_valid_next;
      if (bitmap_start) begin
        beat <= 8'd1;
      end else if (move_on) begin
        beat <= beat + 8'd1;
      end
      if (move_on && input_last != (!bitmap_start && beat == 8'd255)) begin
        frame_error <= 1'b1;
      end else if (frame_error_clear) begin
        frame_error <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move_on && !word_done) begin
      half_data <= input_data;
    end
  end

  // ==========================================================================
  // Write buffer
  // ==========================================================================
  assign completed.data         = {input_data, half_data};
  assign completed.row          = row;
  assign completed.row_bank     = row[1:0];
  assign completed.row_in_bank  = row[4:2];
  assign completed.column_bank  = beat[1];
  assign completed.word_in_bank = beat[7:2];
  assign completed.last_word    = beat == 8'd255;

  for (genvar e = 0; e < WRITE_BUFFER; e++) begin : g_buffer
    logic        entry_clock;
    write_word_t entry;

    efg_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_done && buffer_write == 2'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= completed;
    end

    assign buffer[e] = entry;
  end

  assign head = buffer[buffer_read];
  assign buffer_count_next = buffer_count + 3'(word_done) - 3'(write_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_read  <= 2'd0;
      buffer_write <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      buffer_count <= buffer_count_next;
      if (word_done) begin
        buffer_write <= buffer_write + 2'd1;
      end
      if (write_grant) begin
        buffer_read <= buffer_read + 2'd1;
      end
    end
  end

  // Head of the buffer, registered
  // The decision reads these flops directly, because a read through the buffer
  // pointer would put the pointer's fanout in front of the issue loop.
  logic [2:0]  count_held;
  logic [2:0]  count_granted;
  logic [1:0]  read_following;
  write_word_t head_granted;
  write_word_t head_held;
  write_word_t head_next;

  assign count_held     = buffer_count + 3'(word_done);
  assign count_granted  = buffer_count + 3'(word_done) - 3'd1;
  assign read_following = buffer_read + 2'd1;
  assign head_granted   = (buffer_count >= 3'd2) ? buffer[read_following] : completed;
  assign head_held      = (buffer_count == 3'd0) ? completed : head;
  assign head_next      = write_grant ? head_granted : head_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending    <= 1'b0;
      write_forced     <= 1'b0;
      head_row_bank    <= 2'd0;
      head_column_bank <= 1'b0;
      head_last_word   <= 1'b0;
    end else begin
      write_pending    <= write_grant ? count_granted != 3'd0 : count_held != 3'd0;
      write_forced     <= write_grant ? count_granted == 3'(WRITE_BUFFER) :
                                        count_held == 3'(WRITE_BUFFER);
      head_row_bank    <= head_next.row_bank;
      head_column_bank <= head_next.column_bank;
      head_last_word   <= head_next.last_word;
    end
  end

  assign write_row_bank    = head_row_bank;
  assign write_column_bank = head_column_bank;

  // ==========================================================================
  // Granted write
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 8'd0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        write_enable[m] <= write_grant && head_row_bank == 2'(m / 2) && head_column_bank == 1'(m % 2);
      end
    end
  end

  logic grant_clock;

  efg_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (write_grant),
    .test_enable (scan_en),
    .gclk        (grant_clock)
  );

  always_ff @(posedge grant_clock) begin
    write_address <= {head.row_in_bank, head.word_in_bank};
    write_data    <= head.data;
  end

  // ==========================================================================
  // Rows done
  // ==========================================================================
  assign rows_done_increment = write_grant && head_last_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_done <= 16'd0;
    end else if (bitmap_start) begin
      rows_done <= 16'd0;
    end else if (rows_done_increment) begin
      rows_done <= rows_done + 16'd1;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================
  // Ready is registered, so the move-on rule is evaluated on the state that
  // the input register will see in the next cycle.
  // Seventeen bits, so that a base of 65,504 and above does not wrap the limit
  assign row_limit_next = {1'b0, base_next} + 17'(RESIDENT_ROWS);

  assign move_on_next =
    (input_user_next && !band_active_next && !strobe_held_next && !strobe_waiting_next &&
     buffer_count_next == 3'd0) ||
    (!input_user_next && {1'b0, row_next} < row_limit_next &&
     (!half_valid_next || buffer_count_next != 3'(WRITE_BUFFER)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bm_tready       <= 1'b0;
      row_below_limit <= 1'b1;
    end else begin
      bm_tready       <= !input_valid_next || move_on_next;
      row_below_limit <= {1'b0, row_next} < row_limit_next;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  a_write_below_base : assert property (@(posedge clk) disable iff (!rst_n)
    !write_grant || {1'b0, head.row} < {1'b0, base} + 17'(RESIDENT_ROWS));

  a_grant_pending : assert property (@(posedge clk) disable iff (!rst_n)
    !write_grant || write_pending);

  a_head_register : assert property (@(posedge clk) disable iff (!rst_n)
    !write_pending || (head_row_bank == head.row_bank && head_column_bank == head.column_bank &&
                       head_last_word == head.last_word && write_pending == (buffer_count != 3'd0) &&
                       write_forced == (buffer_count == 3'(WRITE_BUFFER))));

endmodule
