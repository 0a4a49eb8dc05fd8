// Clock inverter on a kit cell
module rwv_clock_inv (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_inv_2 u_inv (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule
