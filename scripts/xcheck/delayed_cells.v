// Kit sequential cells and SRAMs with 0.1 ns on their outputs
//
// The kit's models switch Q in zero time, so a register behind a few more
// zero-delay gates on its clock (a clock gate, a mux, a buffer) can take the
// new value of its neighbour and a bit is lost. The netlist copy under test
// names these wrappers in place of the kit cells, and the wrapper delays every
// output by 0.1 ns. Clock gates and combinational cells are left at zero delay.
`timescale 1ns/10ps

`define DELAY 0.1

module delayed_sg13g2_dfrbp_1 (output Q, Q_N, input CLK, D, RESET_B);
  wire q, q_n;
  sg13g2_dfrbp_1 u_cell (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #`DELAY Q = q;
  assign #`DELAY Q_N = q_n;
endmodule

module delayed_sg13g2_dfrbp_2 (output Q, Q_N, input CLK, D, RESET_B);
  wire q, q_n;
  sg13g2_dfrbp_2 u_cell (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #`DELAY Q = q;
  assign #`DELAY Q_N = q_n;
endmodule

module delayed_sg13g2_dfrbpq_1 (output Q, input CLK, D, RESET_B);
  wire q;
  sg13g2_dfrbpq_1 u_cell (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #`DELAY Q = q;
endmodule

module delayed_sg13g2_dfrbpq_2 (output Q, input CLK, D, RESET_B);
  wire q;
  sg13g2_dfrbpq_2 u_cell (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #`DELAY Q = q;
endmodule

module delayed_sg13g2_sdfrbp_1 (output Q, Q_N, input CLK, D, RESET_B, SCD, SCE);
  wire q, q_n;
  sg13g2_sdfrbp_1 u_cell (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B),
                          .SCD(SCD), .SCE(SCE));
  assign #`DELAY Q = q;
  assign #`DELAY Q_N = q_n;
endmodule

module delayed_sg13g2_sdfrbp_2 (output Q, Q_N, input CLK, D, RESET_B, SCD, SCE);
  wire q, q_n;
  sg13g2_sdfrbp_2 u_cell (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B),
                          .SCD(SCD), .SCE(SCE));
  assign #`DELAY Q = q;
  assign #`DELAY Q_N = q_n;
endmodule

module delayed_sg13g2_sdfrbpq_1 (output Q, input CLK, D, RESET_B, SCD, SCE);
  wire q;
  sg13g2_sdfrbpq_1 u_cell (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #`DELAY Q = q;
endmodule

module delayed_sg13g2_sdfrbpq_2 (output Q, input CLK, D, RESET_B, SCD, SCE);
  wire q;
  sg13g2_sdfrbpq_2 u_cell (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #`DELAY Q = q;
endmodule

module delayed_sg13g2_sdfbbp_1 (output Q, Q_N, input CLK, D, RESET_B, SCD, SCE, SET_B);
  wire q, q_n;
  sg13g2_sdfbbp_1 u_cell (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B),
                          .SCD(SCD), .SCE(SCE), .SET_B(SET_B));
  assign #`DELAY Q = q;
  assign #`DELAY Q_N = q_n;
endmodule

module delayed_sg13g2_dllrq_1 (output Q, input D, GATE_N, RESET_B);
  wire q;
  sg13g2_dllrq_1 u_cell (.Q(q), .D(D), .GATE_N(GATE_N), .RESET_B(RESET_B));
  assign #`DELAY Q = q;
endmodule

module delayed_sg13g2_dllr_1 (output Q, Q_N, input D, GATE_N, RESET_B);
  wire q, q_n;
  sg13g2_dllr_1 u_cell (.Q(q), .Q_N(q_n), .D(D), .GATE_N(GATE_N), .RESET_B(RESET_B));
  assign #`DELAY Q = q;
  assign #`DELAY Q_N = q_n;
endmodule

module delayed_sg13g2_dlhq_1 (output Q, input D, GATE);
  wire q;
  sg13g2_dlhq_1 u_cell (.Q(q), .D(D), .GATE(GATE));
  assign #`DELAY Q = q;
endmodule

module delayed_sg13g2_dlhrq_1 (output Q, input D, GATE, RESET_B);
  wire q;
  sg13g2_dlhrq_1 u_cell (.Q(q), .D(D), .GATE(GATE), .RESET_B(RESET_B));
  assign #`DELAY Q = q;
endmodule

module delayed_sg13g2_dlhr_1 (output Q, Q_N, input D, GATE, RESET_B);
  wire q, q_n;
  sg13g2_dlhr_1 u_cell (.Q(q), .Q_N(q_n), .D(D), .GATE(GATE), .RESET_B(RESET_B));
  assign #`DELAY Q = q;
  assign #`DELAY Q_N = q_n;
endmodule

// SRAMs: the BIST port is tied off in this design and passed through as is
`define DELAYED_SRAM(NAME, AW, DW) \
module delayed_``NAME ( \
  input A_CLK, A_MEN, A_WEN, A_REN, input [AW-1:0] A_ADDR, input [DW-1:0] A_DIN, \
  input A_DLY, output [DW-1:0] A_DOUT, input [DW-1:0] A_BM, \
  input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, \
  input [AW-1:0] A_BIST_ADDR, input [DW-1:0] A_BIST_DIN, A_BIST_BM); \
  wire [DW-1:0] dout; \
  NAME u_cell (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), \
    .A_ADDR(A_ADDR), .A_DIN(A_DIN), .A_DLY(A_DLY), .A_DOUT(dout), .A_BM(A_BM), \
    .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), \
    .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), \
    .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)); \
  assign #`DELAY A_DOUT = dout; \
endmodule

`DELAYED_SRAM(RM_IHPSG13_1P_512x64_c2_bm_bist, 9, 64)
`DELAYED_SRAM(RM_IHPSG13_1P_512x32_c2_bm_bist, 9, 32)
