// Lane capture and elastic FIFO behind the partition's clock and reset wrappers
`timescale 1ns/1ps
module rwv_lane_capture_tb;

  logic             rck = 1'b0;
  logic             clk_core = 1'b0;
  logic             scan_clk = 1'b0;
  logic             scan_mode = 1'b0;
  logic             rst_n = 1'b0;
  logic [7:0]       rd_data = '0;
  logic [7:0]       rd_valid = '0;
  logic             rck_clk;
  logic             rck_inverted;
  logic             rck_fall_clk;
  logic             rck_rst_n;
  logic             core_rst_n;
  logic             entry_write;
  logic [7:0][7:0]  entry_data;
  logic [7:0]       wr_full;
  logic [7:0]       rd_empty;
  logic [7:0][7:0]  rd_data_fifo;

  // clocking and resets as the partition builds them
  rwv_clock_mux u_rck_mux (
    .clk0(rck),
    .clk1(scan_clk),
    .sel(scan_mode),
    .clk_out(rck_clk)
  );

  rwv_clock_inv u_rck_inv (
    .clk_in(rck),
    .clk_out(rck_inverted)
  );

  rwv_clock_mux u_rck_fall_mux (
    .clk0(rck_inverted),
    .clk1(scan_clk),
    .sel(scan_mode),
    .clk_out(rck_fall_clk)
  );

  rwv_reset_sync u_rck_reset_sync (
    .clk(rck_clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rck_rst_n)
  );

  rwv_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  rwv_lane_capture dut (
    .rck_clk(rck_clk),
    .rck_fall_clk(rck_fall_clk),
    .rst_n(rck_rst_n),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .entry_write(entry_write),
    .entry_data(entry_data)
  );

  for (genvar track = 0; track < 8; track++) begin : g_fifo
    rwv_elastic_fifo #(
      .WIDTH(8),
      .DEPTH(8)
    ) u_fifo (
      .wr_clk(rck_clk),
      .wr_rst_n(rck_rst_n),
      .wr_en(entry_write),
      .wr_data(entry_data[track]),
      .wr_full(wr_full[track]),
      .rd_clk(clk_core),
      .rd_rst_n(core_rst_n),
      .rd_en(!rd_empty[track]),
      .rd_data(rd_data_fifo[track]),
      .rd_empty(rd_empty[track]),
      .scan_en(1'b0)
    );
  end

  real core_phase_ns = 1.7;
  bit  run_core = 1'b0;

  always #5.0 rck = ~rck;

  initial begin
    void'($value$plusargs("core_phase_ns=%f", core_phase_ns));
    void'($value$plusargs("first_edge=%d", first_edge));
    #(core_phase_ns);
    forever begin
      #(25.0 / 6.0) clk_core = ~clk_core;
    end
  end

  // Lane values are changed 2.5 ns before each rck edge and recorded by edge:
  // rise_lanes[n] is what rck edge R(n) sees, fall_lanes[n] the falling edge
  // after it, counted from R0, the second rising edge after rst_n rises.
  logic [15:0] rise_lanes [int];
  logic [15:0] fall_lanes [int];
  int          rise_index = -1000;
  int          errors = 0;

  task automatic fail(string message);
    if (errors < 10) begin
      $display("ERROR %0t %s", $realtime, message);
    end
    errors++;
  endtask

  always @(posedge rck) begin
    rise_index++;
    #2.5;
    {rd_data, rd_valid} = 16'($urandom);
    fall_lanes[rise_index] = {rd_data, rd_valid};
    #5.0;
    {rd_data, rd_valid} = 16'($urandom);
    rise_lanes[rise_index + 1] = {rd_data, rd_valid};
  end

  function automatic logic [7:0] expected_entry(int first, int track);
    logic [15:0] r1;
    logic [15:0] f1;
    logic [15:0] r2;
    logic [15:0] f2;
    r1 = rise_lanes[first];
    f1 = fall_lanes[first];
    r2 = rise_lanes[first + 1];
    f2 = fall_lanes[first + 1];
    return {r1[8 + track], f1[8 + track], r2[8 + track], f2[8 + track],
            r1[track], f1[track], r2[track], f2[track]};
  endfunction

  // write edges must be R3, R5, ... with the bits of the two cycles before
  int      first_edge = 1;
  int      entries = 0;
  int      pops = 0;
  realtime write_time [$];
  logic [7:0][7:0] written [$];

  always @(posedge rck_clk) begin
    if (rck_rst_n && !scan_mode && entry_write) begin
      if (rise_index != 2 * entries + first_edge + 2) begin
        fail($sformatf("entry %0d written at R%0d", entries, rise_index));
      end
      for (int track = 0; track < 8; track++) begin
        if (entry_data[track] !== expected_entry(2 * entries + first_edge, track)) begin
          fail($sformatf("entry %0d track %0d: %b expected %b", entries, track, entry_data[track],
                         expected_entry(2 * entries + first_edge, track)));
        end
      end
      write_time.push_back($realtime);
      written.push_back(entry_data);
      entries++;
    end
  end

  // each entry is popped in the clk_core cycle that starts at C2
  realtime core_edges [$];

  always @(posedge clk_core) begin
    realtime time_written;
    logic [7:0][7:0] data_written;
    int after;
    core_edges.push_back($realtime);
    if (core_edges.size() > 8) begin
      void'(core_edges.pop_front());
    end
    if (core_rst_n && !scan_mode && rd_empty != 8'h00 && rd_empty != 8'hFF) begin
      fail($sformatf("tracks disagree on empty: %b", rd_empty));
    end
    if (core_rst_n && !scan_mode && rd_empty == 8'h00) begin
      time_written = write_time.pop_front();
      data_written = written.pop_front();
      after = 0;
      foreach (core_edges[i]) begin
        if (core_edges[i] > time_written) begin
          after++;
        end
      end
      if (after != 3) begin
        fail($sformatf("entry written at %0t popped at the %0d-th clk_core edge after", time_written, after));
      end
      if (rd_data_fifo !== data_written) begin
        fail("FIFO data differ from the entry written");
      end
      pops++;
    end
  end

  initial begin
    int reset_rise;
    rst_n = 1'b0;
    #33.3;
    if (rck_rst_n !== 1'b0 || core_rst_n !== 1'b0) begin
      fail("domains not in reset");
    end

    // release: R0 is the second rising rck edge after rst_n rises
    rst_n = 1'b1;
    @(posedge rck);
    rise_index = -1;
    @(posedge rck);
    #0.1;
    if (rck_rst_n !== 1'b1) begin
      fail("rck domain not released on the second edge");
    end
    if (rise_index != 0) begin
      fail("edge count");
    end
    repeat (4000) @(posedge rck);

    // reset asserts at once, and scan_mode bypasses the synchronizers
    #1.0;
    rst_n = 1'b0;
    #0.1;
    if (rck_rst_n !== 1'b0 || core_rst_n !== 1'b0) begin
      fail("reset did not assert asynchronously");
    end
    scan_mode = 1'b1;
    #1.0;
    rst_n = 1'b1;
    #0.1;
    if (rck_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
      fail("scan_mode did not bypass the reset synchronizers");
    end
    rst_n = 1'b0;
    #0.1;
    if (rck_rst_n !== 1'b0) begin
      fail("bypassed reset does not follow rst_n");
    end

    $display("entries %0d, pops %0d", entries, pops);
    if (entries < 1900 || pops + 2 < entries) begin
      fail("too few entries");
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL errors %0d", errors);
    end
    $finish;
  end

endmodule
