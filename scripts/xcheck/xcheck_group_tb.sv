// Four-state reset check of the partition netlist
`timescale 1ns/1ps

module xcheck_group_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real RCK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 32;
  localparam int IDLE_CYCLES = 400;

  // clocks
  logic clk_core = 1'b0;
  logic rck = 1'b0;
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #1.7;
    forever #(RCK_PERIOD / 2) rck = ~rck;
  end

  // idle inputs
  logic rst_n = 1'b0;
  logic [7:0] rd_data = '0;
  logic [7:0] rd_valid = '0;
  logic [15:0] we_data = '0;
  logic [2:0] we_track = '0;
  logic we_valid = 1'b0;
  logic rpt_ready = 1'b1;
  logic cfg_enable = 1'b0;
  logic [8:0] cfg_threshold = '0;
  logic [1:0] group_id = '0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [3:0] scan_in = '0;

  wire rpt_valid;
  wire [7:0] rpt_set;
  wire [2:0] rpt_track;
  wire [8:0] rpt_mismatch;
  wire [5:0] rpt_flags;
  wire [3:0] rpt_age;
  wire [3:0] scan_out;

  rwv_group dut (
    .clk_core(clk_core), .rst_n(rst_n), .rck(rck),
    .rd_data(rd_data), .rd_valid(rd_valid),
    .we_data(we_data), .we_track(we_track), .we_valid(we_valid),
    .rpt_valid(rpt_valid), .rpt_ready(rpt_ready), .rpt_set(rpt_set),
    .rpt_track(rpt_track), .rpt_mismatch(rpt_mismatch), .rpt_flags(rpt_flags),
    .rpt_age(rpt_age), .cfg_enable(cfg_enable), .cfg_threshold(cfg_threshold),
    .group_id(group_id), .scan_clk(scan_clk), .scan_en(scan_en),
    .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Control outputs are judged from the fourth cycle of reset on, since the
  // registers behind them clear asynchronously. Data outputs are only counted.
  bit checking = 1'b0;
  int unknown_valid = 0, unknown_scan = 0, busy_valid = 0, unknown_data = 0;
  int core_cycles = 0;

  always @(negedge clk_core) if (checking) begin
    core_cycles++;
    if ($isunknown(rpt_valid)) begin
      if (unknown_valid == 0) $display("FAIL %.1f ns: rpt_valid is %b", $realtime, rpt_valid);
      unknown_valid++;
    end else if (rpt_valid !== 1'b0) begin
      if (busy_valid == 0) $display("FAIL %.1f ns: rpt_valid is high with no traffic", $realtime);
      busy_valid++;
    end
    if ($isunknown(scan_out)) begin
      if (unknown_scan == 0) $display("FAIL %.1f ns: scan_out is %b", $realtime, scan_out);
      unknown_scan++;
    end
    if ($isunknown({rpt_set, rpt_track, rpt_mismatch, rpt_flags, rpt_age})) unknown_data++;
  end

  initial begin
    repeat (4) @(posedge clk_core);
    checking = 1'b1;
    repeat (RESET_CYCLES - 4) @(posedge clk_core);
    #1 rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    checking = 1'b0;

    $display("");
    $display("output        X or Z cycles   high cycles   last value");
    $display("rpt_valid     %13d   %11d   %b", unknown_valid, busy_valid, rpt_valid);
    $display("scan_out[3:0] %13d   %11s   %b", unknown_scan, "-", scan_out);
    $display("note: rpt_* data bits were X or Z in %0d of %0d clk_core cycles (not judged)",
             unknown_data, core_cycles);
    if (core_cycles < RESET_CYCLES + IDLE_CYCLES - 8)
      $display("XCHECK FAIL: only %0d cycles were checked", core_cycles);
    else if (unknown_valid + unknown_scan + busy_valid > 0)
      $display("XCHECK FAIL");
    else
      $display("XCHECK PASS: %0d clk_core cycles checked", core_cycles);
    $finish;
  end

endmodule
