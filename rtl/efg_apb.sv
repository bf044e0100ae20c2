// ============================================================================
// efg_apb.sv : APB register file and core request handler
// ============================================================================

module efg_apb #(
  parameter int LANES = 12
) (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  // Byte strobes are ignored, whole words only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  apb_pstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        tile_wr_valid,
  output logic [8:0]  tile_wr_addr,
  output logic [63:0] tile_wr_data,
  output logic        commit_req,
  output logic [3:0]  status_clear,
  input  logic [7:0]  status,
  input  logic [15:0] rows_done,
  input  logic        commit_pending,
  // TILE_HI writes go to the set that the core has open when it stores them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        open_set
  /* verilator lint_on UNUSEDSIGNAL */
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0]  INDEX_ID        = 10'd0;
  localparam logic [9:0]  INDEX_STATUS    = 10'd1;
  localparam logic [9:0]  INDEX_TILE_ADDR = 10'd2;
  localparam logic [9:0]  INDEX_TILE_LO   = 10'd3;
  localparam logic [9:0]  INDEX_TILE_HI   = 10'd4;
  localparam logic [9:0]  INDEX_COMMIT    = 10'd5;
  localparam logic [9:0]  INDEX_ROWS_DONE = 10'd6;
  localparam logic [31:0] ID_VALUE        = {16'h0EF6, 16'(LANES)};
  localparam logic [8:0]  SET_WORDS       = 9'd360;

  typedef enum logic [1:0] {
    STATE_IDLE    = 2'd0,
    STATE_LAUNCH  = 2'd1,
    STATE_RECHECK = 2'd2,
    STATE_WAIT    = 2'd3
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        setup;
  logic [9:0]  index;
  logic        aligned;
  logic        hit_id;
  logic        hit_status;
  logic        hit_tile_addr;
  logic        hit_tile_lo;
  logic        hit_tile_hi;
  logic        hit_commit;
  logic        hit_rows_done;
  logic        mapped;
  logic        core_access;
  logic [31:0] local_rdata;
  logic [8:0]  tile_address;
  logic [31:0] tile_low;
  logic        tile_low_write;
  logic        tile_low_clock;
  logic        tile_address_write;
  logic        tile_address_step;
  logic        request_load;
  logic        request_clock;
  logic        request_status;
  logic        request_tile_hi;
  logic        request_commit;
  logic        request_rows_done;
  logic        request_write;
  logic [8:0]  request_address;
  logic [63:0] request_data;
  logic        launch;
  logic        acknowledged;
  logic        core_ready;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;
  logic        prdata_clock;
  logic        core_take;
  logic        tile_error;
  logic        status_write;
  logic [15:0] response_data;
  logic        response_error;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign setup         = apb_psel & ~apb_penable & (state == STATE_IDLE);
  assign index         = apb_paddr[11:2];
  assign aligned       = (apb_paddr[1:0] == 2'b00);
  assign hit_id        = aligned & (index == INDEX_ID);
  assign hit_status    = aligned & (index == INDEX_STATUS);
  assign hit_tile_addr = aligned & (index == INDEX_TILE_ADDR);
  assign hit_tile_lo   = aligned & (index == INDEX_TILE_LO);
  assign hit_tile_hi   = aligned & (index == INDEX_TILE_HI);
  assign hit_commit    = aligned & (index == INDEX_COMMIT);
  assign hit_rows_done = aligned & (index == INDEX_ROWS_DONE);
  assign mapped        = hit_id | hit_status | hit_tile_addr | hit_tile_lo | hit_tile_hi | hit_commit | hit_rows_done;

  // Writes to ID and ROWS_DONE and reads of TILE_HI and COMMIT stay local
  assign core_access = hit_status | (apb_pwrite & (hit_tile_hi | hit_commit)) | (~apb_pwrite & hit_rows_done);

  always_comb begin
    local_rdata = 32'd0;
    if (!apb_pwrite && hit_id) begin
      local_rdata = ID_VALUE;
    end
    if (!apb_pwrite && hit_tile_addr) begin
      local_rdata = {23'd0, tile_address};
    end
    if (!apb_pwrite && hit_tile_lo) begin
      local_rdata = tile_low;
    end
  end

  // ==========================================================================
  // APB registers
  // ==========================================================================

  assign tile_low_write     = setup & apb_pwrite & hit_tile_lo;
  assign tile_address_write = setup & apb_pwrite & hit_tile_addr;

  efg_clock_gate u_tile_low_gate (
    .clk         (apb_pclk),
    .enable      (tile_low_write),
    .test_enable (scan_en),
    .gclk        (tile_low_clock)
  );

  always_ff @(posedge tile_low_clock or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      tile_low <= 32'd0;
    end else begin
      tile_low <= apb_pwdata;
    end
  end

  // TILE_ADDR steps on every TILE_HI write that ends without error
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      tile_address <= 9'd0;
    end else if (tile_address_write) begin
      tile_address <= apb_pwdata[8:0];
    end else if (tile_address_step) begin
      tile_address <= tile_address + 9'd1;
    end
  end

  // ==========================================================================
  // Request payload
  // ==========================================================================

  // Held from the setup phase until the next core access, and never reset,
  // so a request that the core has taken stays intact through an APB reset.
  assign request_load = setup & core_access;

  efg_clock_gate u_request_gate (
    .clk         (apb_pclk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gclk        (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_status    <= hit_status;
    request_tile_hi   <= hit_tile_hi;
    request_commit    <= hit_commit;
    request_rows_done <= hit_rows_done;
    request_write     <= apb_pwrite;
    request_address   <= tile_address;
    request_data      <= {apb_pwdata, tile_low};
  end

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  // A core access that first finds the core in reset looks once more,
  // because the reset level is not valid in the first two cycles after an
  // APB reset.
  always_comb begin
    state_next        = state;
    launch            = 1'b0;
    respond           = 1'b0;
    respond_error     = 1'b0;
    respond_data      = 32'd0;
    tile_address_step = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (setup && core_access) begin
          state_next = STATE_LAUNCH;
        end else if (setup) begin
          respond       = 1'b1;
          respond_error = ~mapped;
          respond_data  = local_rdata;
        end
      end
      STATE_LAUNCH: begin
        if (core_ready) begin
          launch     = 1'b1;
          state_next = STATE_WAIT;
        end else begin
          state_next = STATE_RECHECK;
        end
      end
      STATE_RECHECK: begin
        if (core_ready) begin
          launch     = 1'b1;
          state_next = STATE_WAIT;
        end else begin
          respond       = 1'b1;
          respond_error = 1'b1;
          state_next    = STATE_IDLE;
        end
      end
      STATE_WAIT: begin
        if (!core_ready) begin
          respond       = 1'b1;
          respond_error = 1'b1;
          state_next    = STATE_IDLE;
        end else if (acknowledged) begin
          respond           = 1'b1;
          respond_error     = response_error;
          tile_address_step = request_tile_hi & ~response_error;
          state_next        = STATE_IDLE;
          if (!request_write) begin
            respond_data = {16'd0, response_data};
          end
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state       <= STATE_IDLE;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      state       <= state_next;
      apb_pready  <= respond;
      apb_pslverr <= respond_error;
    end
  end

  // Read data
  efg_clock_gate u_prdata_gate (
    .clk         (apb_pclk),
    .enable      (respond),
    .test_enable (scan_en),
    .gclk        (prdata_clock)
  );

  always_ff @(posedge prdata_clock or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= respond_data;
    end
  end

  // ==========================================================================
  // Crossing
  // ==========================================================================

  efg_cdc_handshake u_handshake (
    .apb_clk          (apb_pclk),
    .apb_rst_n        (apb_rst_n),
    .apb_launch       (launch),
    .apb_acknowledged (acknowledged),
    .apb_core_ready   (core_ready),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_take        (core_take)
  );

  // ==========================================================================
  // Core request handler
  // ==========================================================================

  // The payload is read directly from the APB-domain registers, which are
  // stable from before the request toggle until the acknowledge returns.
  assign tile_wr_addr = request_address;
  assign tile_wr_data = request_data;
  assign tile_error   = commit_pending | (request_address >= SET_WORDS);
  assign status_write = request_status & request_write;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tile_wr_valid <= 1'b0;
      commit_req    <= 1'b0;
      status_clear  <= 4'd0;
    end else begin
      tile_wr_valid <= core_take & request_tile_hi & ~tile_error;
      commit_req    <= core_take & request_commit & request_data[32] & ~commit_pending;
      status_clear  <= request_data[39:36] & {4{core_take & status_write}};
    end
  end

  // Response, returned with the acknowledge
  always_ff @(posedge core_clk) begin
    if (core_take) begin
      response_data  <= request_rows_done ? rows_done : {8'd0, status};
      response_error <= request_tile_hi & tile_error;
    end
  end

endmodule
