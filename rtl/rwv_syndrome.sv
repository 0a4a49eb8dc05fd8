// Syndrome engine for one codeword of all eight tracks of a group. A track's
// state is kept premultiplied, T_j = (T_j + r) alpha^j for j = 0 to 5, over
// symbols 0 to 238, so syndrome j of the codeword is zero exactly when T_j
// equals symbol 239. One symbol of the selected track is taken per cycle, and
// a pair's first symbol starts from zero instead of the stored state, which
// stays readable for the last pair's compares until then.
module rwv_syndrome (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [7:0]           update,
  input  logic                 update_first,
  input  logic [7:0]           symbol,
  output logic [7:0][5:0][7:0] state
);

  localparam int SYNDROMES = 6;

  // multiply by alpha^power over x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] times_alpha(input logic [7:0] value, input int power);
    logic [7:0] product;
    product = value;
    for (int step = 0; step < power; step++) begin
      product = {product[6:0], 1'b0} ^ (product[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // selected track
  logic [SYNDROMES-1:0][7:0] selected;

  always_comb begin
    selected = '0;
    for (int track = 0; track < 8; track++) begin
      if (update[track] && !update_first) begin
        selected = selected | state[track];
      end
    end
  end

  // add and multiply
  logic [SYNDROMES-1:0][7:0] state_next;

  always_comb begin
    for (int j = 0; j < SYNDROMES; j++) begin
      state_next[j] = times_alpha(selected[j] ^ symbol, j);
    end
  end

  // per-track state, gated by its update
  for (genvar track = 0; track < 8; track++) begin : g_track
    logic                      track_clk;
    logic [SYNDROMES-1:0][7:0] track_state;

    rwv_clock_gate u_gate (
      .clk(clk),
      .enable(update[track]),
      .test_enable(scan_en),
      .gclk(track_clk)
    );

    always_ff @(posedge track_clk or negedge rst_n) begin
      if (!rst_n) begin
        track_state <= '0;
      end else begin
        track_state <= state_next;
      end
    end

    assign state[track] = track_state;
  end

  update_one_hot: assert property (@(posedge clk) disable iff (!rst_n) (update & (update - 1'b1)) == '0);

endmodule
