// Core side of the counter read. A rise of the synchronized request reads
// the selected counter, the value goes into a holding register that rst_n
// does not clear, and then the acknowledge is raised until the request falls.
module rwv_counter_fetch (
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  // The assertion samples the asynchronous reset as an ordinary signal.
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET

  // from the hclk side
  input  logic        request,
  output logic        acknowledge,
  output logic [15:0] hold,

  // counter read port
  output logic        count_read,
  input  logic [15:0] count_data
);

  logic request_sync;
  logic request_seen;
  logic value_due;

  rwv_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  assign count_read = request_sync && !request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      value_due <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_sync;
      value_due <= count_read;
      acknowledge <= request_sync && (value_due || acknowledge);
    end
  end

  // The holding register keeps its value through rst_n, so that a read
  // that the hclk side is taking while the core enters reset sees stable data.
  always_ff @(posedge clk) begin
    if (value_due) begin
      hold <= count_data;
    end
  end

  // the hold register is written only before the acknowledge rises
  hold_before_acknowledge: assert property (@(posedge clk) disable iff (!rst_n)
    !value_due || !acknowledge);

endmodule
