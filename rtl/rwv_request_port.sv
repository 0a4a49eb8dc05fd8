// Rewrite request register towards the formatter
module rwv_request_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [39:0] in_request,
  output logic        in_ready,

  output logic        req_valid,
  output logic [39:0] req_data,
  input  logic        req_ready
);

  assign in_ready = !req_valid || req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_data <= '0;
    end else if (in_ready) begin
      req_valid <= in_valid;
      req_data <= in_request;
    end
  end

endmodule
