// Elastic FIFO from the rck domain to clk_core for one track.
// The pointers cross in Gray code through two-flop synchronizers, and every
// storage entry has its own clock gate that opens on a write to it, so the
// storage flops take wr_data without an input mux. rd_empty is formed from
// the second synchronizer stage with no further register, so that an entry is
// readable in the clk_core cycle that starts at the second edge after its write.
module rwv_elastic_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  input  logic             scan_en
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;

  logic [PTR_BITS-1:0] wr_binary;
  logic [PTR_BITS-1:0] wr_binary_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] rd_binary;
  logic [PTR_BITS-1:0] rd_binary_next;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] wr_gray_synced;
  logic [PTR_BITS-1:0] rd_gray_synced;
  logic                push;
  logic                pop;

  // write pointer
  assign wr_full = wr_gray == {~rd_gray_synced[PTR_BITS-1:PTR_BITS-2], rd_gray_synced[PTR_BITS-3:0]};
  assign push = wr_en & ~wr_full;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // storage
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_word;

    rwv_clock_gate u_gate (
      .clk(wr_clk),
      .enable(push && wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(entry)),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        entry_word <= '0;
      end else begin
        entry_word <= wr_data;
      end
    end

    assign storage[entry] = entry_word;
  end

  // pointer synchronizers
  rwv_sync #(
    .WIDTH(PTR_BITS)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_synced)
  );

  rwv_sync #(
    .WIDTH(PTR_BITS)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_synced)
  );

  // read pointer
  assign rd_empty = rd_gray == wr_gray_synced;
  assign pop = rd_en & ~rd_empty;
  assign rd_binary_next = rd_binary + 1'b1;
  assign rd_data = storage[rd_binary[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // A full FIFO drops the entry, which loses four bit times of the track.
  // The depth is chosen so that this never happens at the line rate. Both
  // checks hold in reset too, so they need no disable on the resets.
  no_write_when_full: assert property (@(posedge wr_clk) disable iff (!wr_rst_n) !(wr_en && wr_full));

  no_read_when_empty: assert property (@(posedge rd_clk) disable iff (!rd_rst_n) !(rd_en && rd_empty));

endmodule
