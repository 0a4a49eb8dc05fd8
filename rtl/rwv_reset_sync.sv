// Reset synchronizer with scan bypass
module rwv_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic released_n;

  rwv_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_in_n),
    .d(1'b1),
    .q(released_n)
  );

  // A kit mux keeps the bypass a single glitch-free cell that the
  // constraints can find by name, so that shifting never resets the domain.
  sg13g2_mux2_2 u_bypass_mux (
    .A0(released_n),
    .A1(rst_in_n),
    .S(scan_mode),
    .X(rst_out_n)
  );

endmodule
