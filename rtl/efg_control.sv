// ============================================================================
// efg_control.sv : band sequencing, strobe hold and tile set state
// ============================================================================

module efg_control
  import efg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Step interface
  input  logic        step_strobe,
  input  logic [15:0] step_index,

  // Band events
  input  logic        records_ready,
  input  logic        band_end,
  output logic        band_active,
  output logic        band_start,
  output logic [15:0] base,
  output logic        strobe_waiting,
  output logic        strobe_held,
  output logic        band_active_next,
  output logic        strobe_held_next,
  output logic        strobe_waiting_next,
  output logic [15:0] base_next,

  // Refill of the record queue
  output logic        refill_start,
  output logic        fetch_set,

  // Tile set state
  input  logic        commit_request,
  output logic        active_set,
  output logic        commit_pending,

  // Residency seen by the issue decision
  input  logic        bitmap_start,
  input  logic [15:0] rows_done,
  input  logic        rows_done_increment,
  output logic [5:0]  resident_rows,

  // Status
  input  logic        overrun_clear,
  output logic        overrun
);

  logic [15:0] strobe_index;
  logic [15:0] held_index;
  logic        start_request;
  logic [15:0] start_index;
  logic        commit_accept;
  logic        commit_refill;
  logic        switch_set;
  logic        fetch_set_next;
  logic [16:0] resident_difference;
  logic [16:0] resident_difference_next;
  logic [5:0]  resident_keep;
  logic [5:0]  resident_increment;

  // ==========================================================================
  // Strobe register
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_waiting <= 1'b0;
    end else begin
      strobe_waiting <= step_strobe;
    end
  end

  always_ff @(posedge clk) begin
    strobe_index <= step_index;
  end

  assign strobe_waiting_next = step_strobe;

  // ==========================================================================
  // Band start and strobe hold
  // ==========================================================================
  // The held strobe is older, so it starts first. A new strobe takes the hold
  // in the cycle that the held one starts.
  assign start_request = strobe_held || strobe_waiting;
  assign start_index   = strobe_held ? held_index : strobe_index;
  assign band_start    = start_request && !band_active && records_ready;

  always_comb begin
    strobe_held_next = strobe_held;
    if (band_start) begin
      strobe_held_next = strobe_held && strobe_waiting;
    end else if (strobe_waiting) begin
      strobe_held_next = 1'b1;
    end
  end

  assign band_active_next = band_start || (band_active && !band_end);
  assign base_next = band_start   ? start_index :
                     bitmap_start ? 16'd0       :
                                    base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_active <= 1'b0;
      strobe_held <= 1'b0;
      base        <= 16'd0;
      overrun     <= 1'b0;
    end else begin
      band_active <= band_active_next;
      strobe_held <= strobe_held_next;
      base        <= base_next;
      if (strobe_waiting && strobe_held && !band_start) begin
        overrun <= 1'b1;
      end else if (overrun_clear) begin
        overrun <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (strobe_waiting && (band_start || !strobe_held)) begin
      held_index <= strobe_index;
    end
  end

  // ==========================================================================
  // Tile set state
  // ==========================================================================
  // A commit that meets a band start waits for that band's end.
  assign commit_accept = commit_request && !commit_pending;
  assign commit_refill = commit_accept && !band_active && !band_start;
  assign refill_start  = band_end || commit_refill;
  assign switch_set    = band_start && fetch_set != active_set;

  assign fetch_set_next = refill_start ? (active_set ^ (commit_pending || commit_accept)) : fetch_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_set     <= 1'b0;
      commit_pending <= 1'b0;
      fetch_set      <= 1'b0;
    end else begin
      fetch_set <= fetch_set_next;
      if (switch_set) begin
        active_set     <= fetch_set;
        commit_pending <= 1'b0;
      end else if (commit_accept) begin
        commit_pending <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Resident rows above the base
  // ==========================================================================
  // Kept as its own register so that the decision compares five bits only.
  assign resident_difference      = {1'b0, rows_done} - {1'b0, base_next};
  assign resident_difference_next = {1'b0, rows_done} + 17'd1 - {1'b0, base_next};

  always_comb begin
    if (resident_difference[16]) begin
      resident_keep = 6'd0;
    end else if (resident_difference[15:0] > 16'(RESIDENT_ROWS)) begin
      resident_keep = 6'(RESIDENT_ROWS);
    end else begin
      resident_keep = resident_difference[5:0];
    end
    if (resident_difference_next[16]) begin
      resident_increment = 6'd0;
    end else if (resident_difference_next[15:0] > 16'(RESIDENT_ROWS)) begin
      resident_increment = 6'(RESIDENT_ROWS);
    end else begin
      resident_increment = resident_difference_next[5:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resident_rows <= 6'd0;
    end else if (bitmap_start) begin
      resident_rows <= 6'd0;
    end else begin
      resident_rows <= rows_done_increment ? resident_increment : resident_keep;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  a_start_exclusive : assert property (@(posedge clk) disable iff (!rst_n)
    !(band_start && bitmap_start));

endmodule
