// Round-robin arbiter, the request after the last grant goes first
module rwv_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // requests above the last grant
  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;

  assign masked = request & above;
  assign candidates = |masked ? masked : request;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      grant[i] = candidates[i] && !taken;
      taken = taken || candidates[i];
    end
  end

  // pointer update
  logic [WIDTH-1:0] above_next;

  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      above_next[i] = passed;
      passed = passed || grant[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above <= '0;
    end else if (advance && |request) begin
      above <= above_next;
    end
  end

  grant_one_hot: assert property (@(posedge clk) disable iff (!rst_n) (grant & (grant - 1'b1)) == '0);

endmodule
