// ============================================================================
// efg_packer.sv : alignment of issued lanes into output words
// ============================================================================

module efg_packer
  import efg_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Issue decision, registered
  input  logic [LANES-1:0] issued,
  input  logic [LANES-1:0] word_member,
  input  logic             word_push,
  input  logic             word_row_end,
  input  logic             word_band_end,

  // Lane states in the threshold cycle
  input  logic [LANES-1:0] states,

  // FIFO entry
  output logic             push,
  output logic [LANES-1:0] push_states,
  output logic             push_row_end,
  output logic             push_band_end
);

  localparam int DELAY = 4;

  typedef struct packed {
    logic [LANES-1:0] issued;
    logic [LANES-1:0] member;
    logic             push;
    logic             row_end;
    logic             band_end;
  } word_control_t;

  word_control_t    control [DELAY];
  logic [LANES-1:0] collected;
  logic [LANES-1:0] take_now;

  // ==========================================================================
  // Control pipeline to the threshold cycle
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < DELAY; d++) begin
        control[d] <= '0;
      end
    end else begin
      control[0] <= {issued, word_member, word_push, word_row_end, word_band_end};
      for (int d = 1; d < DELAY; d++) begin
        control[d] <= control[d - 1];
      end
    end
  end

  // ==========================================================================
  // Word assembly
  // ==========================================================================
  // Lanes issued before the word's last group wait in the collected register.
  assign take_now = control[DELAY - 1].issued & control[DELAY - 1].member;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collected <= '0;
    end else begin
      for (int p = 0; p < LANES; p++) begin
        if (control[DELAY - 1].issued[p]) begin
          collected[p] <= states[p];
        end
      end
    end
  end

  for (genvar p = 0; p < LANES; p++) begin : g_word
    assign push_states[p] = take_now[p] ? states[p] : collected[p];
  end

  assign push          = control[DELAY - 1].push;
  assign push_row_end  = control[DELAY - 1].row_end;
  assign push_band_end = control[DELAY - 1].band_end;

endmodule
