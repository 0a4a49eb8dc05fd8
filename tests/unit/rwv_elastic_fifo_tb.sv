// Elastic FIFO across unrelated clocks at the line rate
`timescale 1ns/1ps
module rwv_elastic_fifo_tb #(
  parameter int DEPTH = 8
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;

  logic       wr_clk = 1'b0;
  logic       rd_clk = 1'b0;
  logic       wr_rst_n = 1'b0;
  logic       rd_rst_n = 1'b0;
  logic       wr_en = 1'b0;
  logic [7:0] wr_data = '0;
  logic       wr_full;
  logic       rd_en;
  logic [7:0] rd_data;
  logic       rd_empty;

  rwv_elastic_fifo #(
    .WIDTH(8),
    .DEPTH(DEPTH)
  ) dut (
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_en(wr_en),
    .wr_data(wr_data),
    .wr_full(wr_full),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_en(rd_en),
    .rd_data(rd_data),
    .rd_empty(rd_empty),
    .scan_en(1'b0)
  );

  // clocks, restarted for every run with its own read phase and periods
  real wr_half_ns = 5.0;
  real rd_half_ns = 25.0 / 6.0;
  real rd_phase_ns = 0.0;

  task automatic run_clocks();
    fork
      forever begin
        #(wr_half_ns) wr_clk = ~wr_clk;
      end
      begin
        #(rd_phase_ns);
        forever begin
          #(rd_half_ns) rd_clk = ~rd_clk;
        end
      end
    join_none
  endtask

  // reader as the framer uses it
  assign rd_en = !rd_empty;

  // writer: one entry every second wr_clk cycle, or every cycle with +fast_write
  bit fast_write;
  bit fast_write_hold;
  bit stop_writes = 1'b0;
  int write_phase = 0;
  int writes = 0;
  int full_hits = 0;
  realtime write_time [$];

  always @(posedge wr_clk) begin
    if (wr_rst_n) begin
      if (wr_en) begin
        if (wr_full) begin
          full_hits <= full_hits + 1;
        end else begin
          write_time.push_back($realtime);
        end
        writes <= writes + 1;
      end
      if (wr_en) begin
        wr_data <= wr_data + 1'b1;
      end
      write_phase <= write_phase + 1;
      wr_en <= !stop_writes && (fast_write || write_phase[0]);
    end
  end

  // occupancy as the writer sees it and as it really is
  function automatic logic [PTR_BITS-1:0] gray_to_binary(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  int writer_view_max = 0;
  int true_max = 0;
  int writer_view;
  int reads = 0;

  // Sampled before the edge takes effect, so a write adds its own entry.
  always @(posedge wr_clk) begin
    writer_view = int'(PTR_BITS'(dut.wr_binary - gray_to_binary(dut.rd_gray_synced)));
    if (wr_rst_n && wr_en && !wr_full && writer_view + 1 > writer_view_max) begin
      writer_view_max = writer_view + 1;
    end
    if (writes - reads > true_max) begin
      true_max = writes - reads;
    end
  end

  // A synchronizer first stage that resolves late is modelled by holding its
  // old value for one more cycle, at random with +late=PERCENT. A held
  // stage always takes its input at the next edge.
  int late_percent = 0;
  bit rd_side_held = 1'b0;
  bit wr_side_held = 1'b0;

  always @(posedge rd_clk) begin
    logic [PTR_BITS-1:0] held;
    held = dut.u_wr_gray_sync.stage1;
    if (rd_side_held) begin
      rd_side_held = 1'b0;
    end else if (rd_rst_n && held != dut.wr_gray && $urandom_range(99) < late_percent) begin
      rd_side_held = 1'b1;
      #0.001;
      force dut.u_wr_gray_sync.stage1 = held;
      #0.001;
      release dut.u_wr_gray_sync.stage1;
    end
  end

  always @(posedge wr_clk) begin
    logic [PTR_BITS-1:0] held;
    held = dut.u_rd_gray_sync.stage1;
    if (wr_side_held) begin
      wr_side_held = 1'b0;
    end else if (wr_rst_n && held != dut.rd_gray && $urandom_range(99) < late_percent) begin
      wr_side_held = 1'b1;
      #0.001;
      force dut.u_rd_gray_sync.stage1 = held;
      #0.001;
      release dut.u_rd_gray_sync.stage1;
    end
  end

  // reads: data order and the two-edge latency
  int errors = 0;
  int late = 0;
  int expect_edges = 3;
  int rd_edges = 0;
  realtime rd_edge_time [$];
  logic [7:0] expected = '0;

  always @(posedge rd_clk) begin
    rd_edges <= rd_edges + 1;
    rd_edge_time.push_back($realtime);
    if (rd_edge_time.size() > 8) begin
      void'(rd_edge_time.pop_front());
    end
    if (rd_rst_n && rd_en) begin
      if (rd_data !== expected) begin
        if (errors < 5) begin
          $display("ERROR data %0d expected %0d at %0t", rd_data, expected, $realtime);
        end
        errors++;
      end
      expected <= rd_data + 1'b1;
      reads <= reads + 1;
      check_latency();
    end
  end

  // The pop edge must be the third clk_core edge after the write edge, that
  // is the end of the cycle that starts at the second one, or the fourth one
  // when the write pointer's synchronizer resolved late.
  task automatic check_latency();
    realtime written;
    int after;
    written = write_time.pop_front();
    after = 0;
    foreach (rd_edge_time[i]) begin
      if (rd_edge_time[i] > written) begin
        after++;
      end
    end
    if (after != expect_edges && !(late_percent > 0 && after == expect_edges + 1)) begin
      if (late < 5) begin
        $display("ERROR entry written at %0t popped %0d clk_core edges later", written, after);
      end
      late++;
    end
  endtask

  // one run per read phase
  int phases;
  int run_cycles;
  int total_full = 0;
  int total_errors = 0;
  int total_late = 0;
  int overall_writer_max = 0;
  int overall_true_max = 0;

  initial begin
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 16;
    end
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 20000;
    end
    fast_write = $test$plusargs("fast_write");
    void'($value$plusargs("late=%d", late_percent));
    void'($value$plusargs("expect_edges=%d", expect_edges));
    if ($test$plusargs("slow_read")) begin
      rd_half_ns = 5.0 / 0.95;
    end

    for (int phase = 0; phase < phases; phase++) begin
      // read phase in steps over one rck period, and a small frequency offset
      // that alternates in sign, so the edges also drift through each other
      rd_phase_ns = 0.013 + phase * (10.0 / phases);
      wr_half_ns = (phase % 2 == 0) ? 5.0 * (1.0 + 100e-6) : 5.0 * (1.0 - 100e-6);
      wr_rst_n = 1'b0;
      rd_rst_n = 1'b0;
      wr_en = 1'b0;
      wr_data = '0;
      write_phase = 0;
      writes = 0;
      reads = 0;
      expected = '0;
      full_hits = 0;
      errors = 0;
      late = 0;
      writer_view_max = 0;
      true_max = 0;
      write_time.delete();
      rd_edge_time.delete();
      wr_clk = 1'b0;
      rd_clk = 1'b0;
      run_clocks();
      #100;
      @(negedge wr_clk);
      wr_rst_n = 1'b1;
      @(negedge rd_clk);
      rd_rst_n = 1'b1;
      repeat (run_cycles) @(posedge wr_clk);
      fast_write_hold = fast_write;
      fast_write = 1'b0;
      stop_writes = 1'b1;
      repeat (40) @(posedge rd_clk);
      disable fork;
      stop_writes = 1'b0;
      fast_write = fast_write_hold;
      $display("phase %0.3f ns: writes %0d reads %0d full %0d errors %0d late %0d writer_max %0d true_max %0d",
               rd_phase_ns, writes, reads, full_hits, errors, late, writer_view_max, true_max);
      total_full += full_hits;
      total_errors += errors;
      total_late += late;
      if (writer_view_max > overall_writer_max) begin
        overall_writer_max = writer_view_max;
      end
      if (true_max > overall_true_max) begin
        overall_true_max = true_max;
      end
      if (reads != writes - full_hits) begin
        total_errors++;
      end
    end

    $display("FIGURE fifo_depth %0d", DEPTH);
    $display("FIGURE fifo_full_hits %0d", total_full);
    $display("FIGURE fifo_writer_view_max %0d", overall_writer_max);
    $display("FIGURE fifo_true_occupancy_max %0d", overall_true_max);
    if (total_full == 0 && total_errors == 0 && total_late == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL full %0d errors %0d late %0d", total_full, total_errors, total_late);
    end
    $finish;
  end

endmodule
