// Core side of the configuration transfer. The shadows load from the AHB
// side's holding register in the cycle the synchronized request rises, and
// the acknowledge follows the request one cycle later, so it rises at the
// edge that loads the shadows and falls once the request has gone.
module rwv_config_shadow
  import rwv_pkg::*;
(
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  // The assertion samples the asynchronous reset as an ordinary signal.
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET

  // from the hclk side
  input  logic        request,
  input  logic        hold_enable,
  input  logic [3:0]  hold_flight,
  input  logic [15:0] hold_set_time,
  input  logic [8:0]  hold_threshold,
  input  logic [31:0] hold_track_enable,
  output logic        acknowledge,

  // shadows
  output logic        cfg_enable,
  output logic [3:0]  cfg_flight,
  output logic [15:0] cfg_set_time,
  output logic [8:0]  cfg_threshold,
  output logic [31:0] cfg_track_enable
);

  logic request_sync;
  logic request_seen;
  logic load;

  rwv_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign load = request_sync && !request_seen;
  assign acknowledge = request_seen;

  // shadow registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_flight <= DEFAULT_FLIGHT;
      cfg_set_time <= DEFAULT_SET_TIME;
      cfg_threshold <= DEFAULT_THRESHOLD;
      cfg_track_enable <= DEFAULT_TRACK_ENABLE;
    end else if (load) begin
      cfg_enable <= hold_enable;
      // a flight delay of 0 is taken as 1
      cfg_flight <= (hold_flight == 4'd0) ? 4'd1 : hold_flight;
      cfg_set_time <= hold_set_time;
      cfg_threshold <= hold_threshold;
      cfg_track_enable <= hold_track_enable;
    end
  end

  // loads only on a request rise, never twice in one handshake
  shadow_load_on_rise: assert property (@(posedge clk) disable iff (!rst_n)
    !load || (request_sync && !acknowledge));

endmodule
