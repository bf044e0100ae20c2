// ============================================================================
// gate_cells.v : flip-flop wrappers with a clock-to-Q delay
// ============================================================================
// The kit's flip-flop models switch Q in the same time step as the clock.
// Behind clock buffers or a clock gate the edge arrives a few events later,
// so a flop there takes the value its neighbour has just launched. The
// gate-level scripts rename every flop of the netlist to one of these
// wrappers, which delay the outputs by CLOCK_TO_Q.

`timescale 1ns/10ps

`ifndef CLOCK_TO_Q
`define CLOCK_TO_Q 0.1
`endif

module gate_sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output Q;
  input  CLK, D, RESET_B;

  wire   cell_Q;

  sg13g2_dfrbpq_1 flop (.Q(cell_Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));

  assign #(`CLOCK_TO_Q) Q = cell_Q;
endmodule

module gate_sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
  output Q;
  input  CLK, D, RESET_B;

  wire   cell_Q;

  sg13g2_dfrbpq_2 flop (.Q(cell_Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));

  assign #(`CLOCK_TO_Q) Q = cell_Q;
endmodule

module gate_sg13g2_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B;

  wire   cell_Q, cell_Q_N;

  sg13g2_dfrbp_1 flop (.Q(cell_Q), .Q_N(cell_Q_N), .CLK(CLK), .D(D), .RESET_B(RESET_B));

  assign #(`CLOCK_TO_Q) Q   = cell_Q;
  assign #(`CLOCK_TO_Q) Q_N = cell_Q_N;
endmodule

module gate_sg13g2_dfrbp_2 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B;

  wire   cell_Q, cell_Q_N;

  sg13g2_dfrbp_2 flop (.Q(cell_Q), .Q_N(cell_Q_N), .CLK(CLK), .D(D), .RESET_B(RESET_B));

  assign #(`CLOCK_TO_Q) Q   = cell_Q;
  assign #(`CLOCK_TO_Q) Q_N = cell_Q_N;
endmodule

module gate_sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;

  wire   cell_Q;

  sg13g2_sdfrbpq_1 flop (.Q(cell_Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #(`CLOCK_TO_Q) Q = cell_Q;
endmodule

module gate_sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;

  wire   cell_Q;

  sg13g2_sdfrbpq_2 flop (.Q(cell_Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #(`CLOCK_TO_Q) Q = cell_Q;
endmodule

module gate_sg13g2_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;

  wire   cell_Q, cell_Q_N;

  sg13g2_sdfrbp_1 flop (.Q(cell_Q), .Q_N(cell_Q_N), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #(`CLOCK_TO_Q) Q   = cell_Q;
  assign #(`CLOCK_TO_Q) Q_N = cell_Q_N;
endmodule

module gate_sg13g2_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;

  wire   cell_Q, cell_Q_N;

  sg13g2_sdfrbp_2 flop (.Q(cell_Q), .Q_N(cell_Q_N), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #(`CLOCK_TO_Q) Q   = cell_Q;
  assign #(`CLOCK_TO_Q) Q_N = cell_Q_N;
endmodule

module gate_sg13g2_sdfbbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE, SET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE, SET_B;

  wire   cell_Q, cell_Q_N;

  sg13g2_sdfbbp_1 flop (.Q(cell_Q), .Q_N(cell_Q_N), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE), .SET_B(SET_B));

  assign #(`CLOCK_TO_Q) Q   = cell_Q;
  assign #(`CLOCK_TO_Q) Q_N = cell_Q_N;
endmodule
