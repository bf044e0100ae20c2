// ============================================================================
// efg.sv : exposure frame generator top level
// ============================================================================

module efg
  import efg_pkg::*;
(
  // Clocks and resets
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             apb_pclk,
  input  logic             apb_presetn,

  // APB
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  input  logic [3:0]       apb_pstrb,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  // Bitmap stream
  input  logic [31:0]      bm_tdata,
  input  logic             bm_tvalid,
  output logic             bm_tready,
  input  logic             bm_tlast,
  input  logic             bm_tuser,

  // Step
  input  logic             step_strobe,
  input  logic [15:0]      step_index,

  // Mirror formatter
  output logic             mf_valid,
  input  logic             mf_ready,
  output logic [LANES-1:0] mf_states,
  output logic             mf_row_end,
  output logic             mf_band_end,

  // Test
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [7:0]       scan_in,
  output logic [7:0]       scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_reset_n;
  logic apb_reset_n;

  efg_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  efg_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_reset_n)
  );

  // Chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // ==========================================================================
  // Nets
  // ==========================================================================
  logic                     band_active;
  logic                     band_start;
  logic                     band_end;
  logic [15:0]              base;
  logic [15:0]              base_next;
  logic                     band_active_next;
  logic                     strobe_waiting;
  logic                     strobe_waiting_next;
  logic                     strobe_held;
  logic                     strobe_held_next;
  logic                     records_ready;
  logic                     refill_start;
  logic                     fetch_set;
  logic                     active_set;
  logic                     commit_pending;
  logic                     commit_request;
  logic [5:0]               resident_rows;
  logic                     overrun;
  logic                     clamp_x;
  logic                     clamp_y;
  logic                     frame_error;
  logic [3:0]               status_clear;
  logic [7:0]               status;

  logic                     tile_read_enable;
  logic [8:0]               tile_read_address;
  logic [63:0]              tile_read_data;
  logic                     tile_write_valid;
  logic [8:0]               tile_write_address;
  logic [63:0]              tile_write_data;

  coord_block_t             queue_head;
  logic                     queue_head_valid;
  logic                     queue_pop;

  logic                     write_pending;
  logic                     write_forced;
  logic [1:0]               write_row_bank;
  logic                     write_column_bank;
  logic                     write_grant;
  logic [7:0]               write_enable;
  logic [8:0]               write_address;
  logic [63:0]              write_data;
  logic                     bitmap_start;
  logic [15:0]              rows_done;
  logic                     rows_done_increment;

  logic [7:0]               read_enable;
  logic [7:0][8:0]          read_address;
  logic [7:0][63:0]         read_data;
  logic [LANES-1:0]         issued;
  logic [LANES-1:0]         word_member;
  logic                     word_push;
  logic                     word_row_end;
  logic                     word_band_end;
  lane_desc_t [LANES-1:0]   lane_desc;
  logic [1:0]               window_rotate;
  logic                     window_swap;

  logic [LANES-1:0]         pixels_valid;
  lane_pixels_t [LANES-1:0] lane_pixels;
  logic [LANES-1:0]         states;

  logic                     fifo_push;
  logic [LANES-1:0]         fifo_states;
  logic                     fifo_row_end;
  logic                     fifo_band_end;
  logic [4:0]               fifo_count;

  // ==========================================================================
  // APB slave and tile store
  // ==========================================================================
  assign status = {frame_error, overrun, clamp_y, clamp_x, commit_pending, active_set,
                   strobe_held, band_active};

  efg_apb #(
    .LANES (LANES)
  ) u_apb (
    .apb_pclk       (apb_pclk),
    .apb_rst_n      (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .tile_wr_valid  (tile_write_valid),
    .tile_wr_addr   (tile_write_address),
    .tile_wr_data   (tile_write_data),
    .commit_req     (commit_request),
    .status_clear   (status_clear),
    .status         (status),
    .rows_done      (rows_done),
    .commit_pending (commit_pending),
    .open_set       (!active_set)
  );

  efg_tile_store u_tile_store (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (tile_read_enable),
    .rd_set  (fetch_set),
    .rd_addr (tile_read_address),
    .rd_data (tile_read_data),
    .wr_en   (tile_write_valid),
    .wr_set  (!active_set),
    .wr_addr (tile_write_address),
    .wr_data (tile_write_data)
  );

  // ==========================================================================
  // Control
  // ==========================================================================
  efg_control u_control (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .step_strobe         (step_strobe),
    .step_index          (step_index),
    .records_ready       (records_ready),
    .band_end            (band_end),
    .band_active         (band_active),
    .band_start          (band_start),
    .base                (base),
    .strobe_waiting      (strobe_waiting),
    .strobe_held         (strobe_held),
    .band_active_next    (band_active_next),
    .strobe_held_next    (strobe_held_next),
    .strobe_waiting_next (strobe_waiting_next),
    .base_next           (base_next),
    .refill_start        (refill_start),
    .fetch_set           (fetch_set),
    .commit_request      (commit_request),
    .active_set          (active_set),
    .commit_pending      (commit_pending),
    .bitmap_start        (bitmap_start),
    .rows_done           (rows_done),
    .rows_done_increment (rows_done_increment),
    .resident_rows       (resident_rows),
    .overrun_clear       (status_clear[2]),
    .overrun             (overrun)
  );

  // ==========================================================================
  // Bitmap writer and line buffer
  // ==========================================================================
  efg_bitmap_writer u_bitmap_writer (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .bm_tdata            (bm_tdata),
    .bm_tvalid           (bm_tvalid),
    .bm_tready           (bm_tready),
    .bm_tlast            (bm_tlast),
    .bm_tuser            (bm_tuser),
    .base                (base),
    .base_next           (base_next),
    .band_active         (band_active),
    .band_active_next    (band_active_next),
    .strobe_held         (strobe_held),
    .strobe_held_next    (strobe_held_next),
    .strobe_waiting      (strobe_waiting),
    .strobe_waiting_next (strobe_waiting_next),
    .write_pending       (write_pending),
    .write_forced        (write_forced),
    .write_row_bank      (write_row_bank),
    .write_column_bank   (write_column_bank),
    .write_grant         (write_grant),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data),
    .bitmap_start        (bitmap_start),
    .rows_done           (rows_done),
    .rows_done_increment (rows_done_increment),
    .frame_error_clear   (status_clear[3]),
    .frame_error         (frame_error)
  );

  efg_line_buffer u_line_buffer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Displacement and issue
  // ==========================================================================
  efg_displacement u_displacement (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .band_start        (band_start),
    .refill_start      (refill_start),
    .records_ready     (records_ready),
    .tile_read_enable  (tile_read_enable),
    .tile_read_address (tile_read_address),
    .tile_read_data    (tile_read_data),
    .queue_head        (queue_head),
    .queue_head_valid  (queue_head_valid),
    .queue_pop         (queue_pop),
    .clamp_x_clear     (status_clear[0]),
    .clamp_y_clear     (status_clear[1]),
    .clamp_x           (clamp_x),
    .clamp_y           (clamp_y)
  );

  efg_issue u_issue (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .band_active       (band_active),
    .band_start        (band_start),
    .base_slot         (base[4:0]),
    .resident_rows     (resident_rows),
    .band_end          (band_end),
    .queue_head        (queue_head),
    .queue_head_valid  (queue_head_valid),
    .queue_pop         (queue_pop),
    .fifo_count        (fifo_count),
    .write_pending     (write_pending),
    .write_forced      (write_forced),
    .write_row_bank    (write_row_bank),
    .write_column_bank (write_column_bank),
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
  // Lanes
  // ==========================================================================
  efg_lane_select u_lane_select (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .issued        (issued),
    .lane_desc     (lane_desc),
    .window_rotate (window_rotate),
    .window_swap   (window_swap),
    .read_data     (read_data),
    .lane_valid    (pixels_valid),
    .lane_pixels   (lane_pixels)
  );

  for (genvar l = 0; l < LANES; l++) begin : u_lane
    efg_lane u_lane (
      .clk          (core_clk),
      .scan_en      (scan_en),
      .pixels_valid (pixels_valid[l]),
      .pixels       (lane_pixels[l]),
      .state        (states[l])
    );
  end

  // ==========================================================================
  // Packer and output FIFO
  // ==========================================================================
  efg_packer u_packer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .issued        (issued),
    .word_member   (word_member),
    .word_push     (word_push),
    .word_row_end  (word_row_end),
    .word_band_end (word_band_end),
    .states        (states),
    .push          (fifo_push),
    .push_states   (fifo_states),
    .push_row_end  (fifo_row_end),
    .push_band_end (fifo_band_end)
  );

  efg_out_fifo u_out_fifo (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .push          (fifo_push),
    .push_states   (fifo_states),
    .push_row_end  (fifo_row_end),
    .push_band_end (fifo_band_end),
    .count         (fifo_count),
    .mf_valid      (mf_valid),
    .mf_ready      (mf_ready),
    .mf_states     (mf_states),
    .mf_row_end    (mf_row_end),
    .mf_band_end   (mf_band_end)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  a_tile_set_apart : assert property (@(posedge core_clk) disable iff (!core_reset_n)
    !(tile_read_enable && tile_write_valid && fetch_set == !active_set));

endmodule
