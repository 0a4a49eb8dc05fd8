// Echo bank, 512 x 64 single-port SRAM with registered read data
module rwv_bank (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] sram_dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(sram_dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // Read register at the macro pins. It has no reset because the wrapper has
  // no reset pin and its content is undefined until the first read anyway.
  // The macro holds A_DOUT between reads, so loading every cycle holds the
  // last read's data without an enable mux in the access path.
  always_ff @(posedge clk) begin
    read_data <= sram_dout;
  end

endmodule
