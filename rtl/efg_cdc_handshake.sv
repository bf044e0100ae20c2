// ============================================================================
// efg_cdc_handshake.sv : request and acknowledge toggles between domains
// ============================================================================

module efg_cdc_handshake (
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic apb_launch,
  output logic apb_acknowledged,
  output logic apb_core_ready,
  input  logic core_clk,
  input  logic core_rst_n,
  output logic core_take
);

  logic request_toggle;
  logic request_synced;
  logic request_seen;
  logic taken;
  logic acknowledge_toggle;
  logic acknowledge_synced;
  logic acknowledge_seen;
  logic core_apb_ready;

  // ==========================================================================
  // APB side
  // ==========================================================================

  // Core reset level
  efg_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n),
    .q     (apb_core_ready)
  );

  // Request toggle, cleared while the core is in reset
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request_toggle <= 1'b0;
    end else if (!apb_core_ready) begin
      request_toggle <= 1'b0;
    end else if (apb_launch) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Acknowledge return
  efg_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_synced)
  );

  // The toggle takes one stage more than the reset level, so a toggle
  // moved by a core reset never arrives before the reset level itself.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_synced;
    end
  end

  assign apb_acknowledged = (acknowledge_seen == request_toggle);

  // ==========================================================================
  // Core side
  // ==========================================================================

  // APB reset level
  efg_sync #(
    .RESET_VALUE (1'b0)
  ) u_apb_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (apb_rst_n),
    .q     (core_apb_ready)
  );

  // Request arrival
  efg_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  // Third stage for the same reason as on the APB side
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_synced;
    end
  end

  assign core_take = core_apb_ready & ~taken & (request_seen != acknowledge_toggle);

  // The acknowledge follows one cycle after the take, at the edge where the
  // action reaches its target, so an acknowledge that beats a core reset
  // always stands for a finished access.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      taken <= 1'b0;
    end else if (!core_apb_ready) begin
      taken <= 1'b0;
    end else begin
      taken <= core_take;
    end
  end

  // Acknowledge toggle, cleared while the APB side is in reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (!core_apb_ready) begin
      acknowledge_toggle <= 1'b0;
    end else if (taken) begin
      acknowledge_toggle <= request_seen;
    end
  end

endmodule
