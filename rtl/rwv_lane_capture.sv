// Readback lane capture for the eight tracks of a group.
// Every data and valid lane has one flop on rck_clk and one on rck_fall_clk,
// the inverted branch of rck, so both DDR bits land in rising-edge flops.
// Two rck cycles are gathered into one FIFO entry per track, and entry_write
// is high in every second rck cycle, starting two cycles after reset release.
module rwv_lane_capture (
  input  logic            rck_clk,
  input  logic            rck_fall_clk,
  input  logic            rst_n,
  input  logic [7:0]      rd_data,
  input  logic [7:0]      rd_valid,
  output logic            entry_write,
  output logic [7:0][7:0] entry_data
);

  // capture flops
  logic [7:0] data_rise;
  logic [7:0] valid_rise;
  logic [7:0] data_fall;
  logic [7:0] valid_fall;

  always_ff @(posedge rck_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_rise <= '0;
      valid_rise <= '0;
    end else begin
      data_rise <= rd_data;
      valid_rise <= rd_valid;
    end
  end

  always_ff @(posedge rck_fall_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_fall <= '0;
      valid_fall <= '0;
    end else begin
      data_fall <= rd_data;
      valid_fall <= rd_valid;
    end
  end

  // first rck cycle of the entry
  logic [7:0] data_rise_held;
  logic [7:0] valid_rise_held;
  logic [7:0] data_fall_held;
  logic [7:0] valid_fall_held;

  always_ff @(posedge rck_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_rise_held <= '0;
      valid_rise_held <= '0;
      data_fall_held <= '0;
      valid_fall_held <= '0;
    end else begin
      data_rise_held <= data_rise;
      valid_rise_held <= valid_rise;
      data_fall_held <= data_fall;
      valid_fall_held <= valid_fall;
    end
  end

  // entry phase
  logic phase;

  always_ff @(posedge rck_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      entry_write <= 1'b0;
    end else begin
      phase <= ~phase;
      entry_write <= phase;
    end
  end

  // The falling bit of the second cycle goes to the FIFO storage straight
  // from its capture flop, a half-cycle path. Retiming it first would move
  // every write one rck cycle later than the write edge that the latency
  // definition gives.
  always_comb begin
    for (int track = 0; track < 8; track++) begin
      entry_data[track] = {data_rise_held[track], data_fall_held[track],
                           data_rise[track], data_fall[track],
                           valid_rise_held[track], valid_fall_held[track],
                           valid_rise[track], valid_fall[track]};
    end
  end

endmodule
