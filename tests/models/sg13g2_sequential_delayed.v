// ============================================================================
// sg13g2_sequential_delayed.v
// Flop and latch models with a small output delay
// ============================================================================

// Gate-level benches use these in place of the kit's sequential models. The
// kit's models have zero delay, so a flop whose clock comes through more
// cells (a clock gate, a clock tree buffer) takes its edge some delta cycles
// later and samples the new value of a flop clocked earlier in the same
// time step. In a scan chain that loses a bit at each such crossing. A delay
// of 100 ps on every output makes each flop sample the value from before the
// edge. The function follows the kit's models, with reset winning over set.

`timescale 1ns / 1ps

`define SEQUENTIAL_DELAY 0.1

// ---- Scan flops ---------------------------------------------------------------
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;
  reg    state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else          state <= SCE ? SCD : D;
  assign #`SEQUENTIAL_DELAY Q = state;
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;
  reg    state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else          state <= SCE ? SCD : D;
  assign #`SEQUENTIAL_DELAY Q = state;
endmodule

module sg13g2_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;
  reg    state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else          state <= SCE ? SCD : D;
  assign #`SEQUENTIAL_DELAY Q   = state;
  assign #`SEQUENTIAL_DELAY Q_N = ~state;
endmodule

module sg13g2_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;
  reg    state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else          state <= SCE ? SCD : D;
  assign #`SEQUENTIAL_DELAY Q   = state;
  assign #`SEQUENTIAL_DELAY Q_N = ~state;
endmodule

module sg13g2_sdfbbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE, SET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE, SET_B;
  reg    state;
  always @(posedge CLK or negedge RESET_B or negedge SET_B)
    if (!RESET_B)    state <= 1'b0;
    else if (!SET_B) state <= 1'b1;
    else             state <= SCE ? SCD : D;
  assign #`SEQUENTIAL_DELAY Q   = state;
  assign #`SEQUENTIAL_DELAY Q_N = ~state;
endmodule

// ---- Plain flops --------------------------------------------------------------
module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output Q;
  input  CLK, D, RESET_B;
  reg    state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else          state <= D;
  assign #`SEQUENTIAL_DELAY Q = state;
endmodule

module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
  output Q;
  input  CLK, D, RESET_B;
  reg    state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else          state <= D;
  assign #`SEQUENTIAL_DELAY Q = state;
endmodule

module sg13g2_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B;
  reg    state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else          state <= D;
  assign #`SEQUENTIAL_DELAY Q   = state;
  assign #`SEQUENTIAL_DELAY Q_N = ~state;
endmodule

module sg13g2_dfrbp_2 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B;
  reg    state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else          state <= D;
  assign #`SEQUENTIAL_DELAY Q   = state;
  assign #`SEQUENTIAL_DELAY Q_N = ~state;
endmodule

// ---- Latches ------------------------------------------------------------------
module sg13g2_dllrq_1 (Q, D, GATE_N, RESET_B);
  output Q;
  input  D, GATE_N, RESET_B;
  reg    state;
  always @(*)
    if (!RESET_B)     state = 1'b0;
    else if (!GATE_N) state = D;
  assign #`SEQUENTIAL_DELAY Q = state;
endmodule

module sg13g2_dllr_1 (Q, Q_N, D, GATE_N, RESET_B);
  output Q, Q_N;
  input  D, GATE_N, RESET_B;
  reg    state;
  always @(*)
    if (!RESET_B)     state = 1'b0;
    else if (!GATE_N) state = D;
  assign #`SEQUENTIAL_DELAY Q   = state;
  assign #`SEQUENTIAL_DELAY Q_N = ~state;
endmodule

module sg13g2_dlhq_1 (Q, D, GATE);
  output Q;
  input  D, GATE;
  reg    state;
  always @(*)
    if (GATE) state = D;
  assign #`SEQUENTIAL_DELAY Q = state;
endmodule

module sg13g2_dlhrq_1 (Q, D, GATE, RESET_B);
  output Q;
  input  D, GATE, RESET_B;
  reg    state;
  always @(*)
    if (!RESET_B)  state = 1'b0;
    else if (GATE) state = D;
  assign #`SEQUENTIAL_DELAY Q = state;
endmodule

module sg13g2_dlhr_1 (Q, Q_N, D, GATE, RESET_B);
  output Q, Q_N;
  input  D, GATE, RESET_B;
  reg    state;
  always @(*)
    if (!RESET_B)  state = 1'b0;
    else if (GATE) state = D;
  assign #`SEQUENTIAL_DELAY Q   = state;
  assign #`SEQUENTIAL_DELAY Q_N = ~state;
endmodule

`undef SEQUENTIAL_DELAY
