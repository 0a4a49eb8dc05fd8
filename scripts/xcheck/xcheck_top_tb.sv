// Four-state reset check of the top netlist with its partitions
`timescale 1ns/1ps

module xcheck_top_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real AHB_PERIOD = 16.667;
  localparam real RCK_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AHB_RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 400;

  // clocks, each rck at its own phase
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic [3:0] rck = '0;
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #2.9;
    forever #(AHB_PERIOD / 2) hclk = ~hclk;
  end
  for (genvar g = 0; g < 4; g++) begin : g_rck
    initial begin
      #(1.1 + 1.3 * g);
      forever #(RCK_PERIOD / 2) rck[g] = ~rck[g];
    end
  end

  // idle inputs
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [31:0] rd_data = '0;
  logic [31:0] rd_valid = '0;
  logic [15:0] we_data = '0;
  logic [2:0] we_track = '0;
  logic we_valid = 1'b0;
  logic req_ready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;

  wire req_valid;
  wire [39:0] req_data;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [15:0] scan_out;

  rwv_top dut (
    .clk_core(clk_core), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .rck0(rck[0]), .rck1(rck[1]), .rck2(rck[2]), .rck3(rck[3]),
    .rd_data(rd_data), .rd_valid(rd_valid),
    .we0_data(we_data), .we1_data(we_data), .we2_data(we_data), .we3_data(we_data),
    .we0_track(we_track), .we1_track(we_track), .we2_track(we_track), .we3_track(we_track),
    .we0_valid(we_valid), .we1_valid(we_valid), .we2_valid(we_valid), .we3_valid(we_valid),
    .req_valid(req_valid), .req_ready(req_ready), .req_data(req_data),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready), .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .scan_clk(scan_clk), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  // Control outputs are judged from the fourth cycle of reset on, since the
  // registers behind them clear asynchronously. Data outputs are only counted.
  bit checking = 1'b0;
  int core_cycles = 0, ahb_cycles = 0;
  int unknown_req = 0, busy_req = 0, unknown_scan = 0, unknown_req_data = 0;
  int unknown_ready = 0, low_ready = 0, unknown_resp = 0, error_resp = 0, unknown_rdata = 0;

  always @(negedge clk_core) if (checking) begin
    core_cycles++;
    if ($isunknown(req_valid)) begin
      if (unknown_req == 0) $display("FAIL %.1f ns: req_valid is %b", $realtime, req_valid);
      unknown_req++;
    end else if (req_valid !== 1'b0) begin
      if (busy_req == 0) $display("FAIL %.1f ns: req_valid is high with no traffic", $realtime);
      busy_req++;
    end
    if ($isunknown(scan_out)) begin
      if (unknown_scan == 0) $display("FAIL %.1f ns: scan_out is %b", $realtime, scan_out);
      unknown_scan++;
    end
    if ($isunknown(req_data)) unknown_req_data++;
  end

  // An idle AHB slave answers OKAY and ready.
  always @(negedge hclk) if (checking) begin
    ahb_cycles++;
    if ($isunknown(ahb_hreadyout)) begin
      if (unknown_ready == 0) $display("FAIL %.1f ns: ahb_hreadyout is %b", $realtime, ahb_hreadyout);
      unknown_ready++;
    end else if (ahb_hreadyout !== 1'b1) begin
      if (low_ready == 0) $display("FAIL %.1f ns: ahb_hreadyout is low on an idle bus", $realtime);
      low_ready++;
    end
    if ($isunknown(ahb_hresp)) begin
      if (unknown_resp == 0) $display("FAIL %.1f ns: ahb_hresp is %b", $realtime, ahb_hresp);
      unknown_resp++;
    end else if (ahb_hresp !== 1'b0) begin
      if (error_resp == 0) $display("FAIL %.1f ns: ahb_hresp is ERROR on an idle bus", $realtime);
      error_resp++;
    end
    if ($isunknown(ahb_hrdata)) unknown_rdata++;
  end

  initial begin
    repeat (4) @(posedge clk_core);
    checking = 1'b1;
  end

  initial begin
    repeat (AHB_RESET_CYCLES) @(posedge hclk);
    #1 hresetn = 1'b1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #1 rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    checking = 1'b0;

    $display("");
    $display("output          X or Z cycles   wrong cycles   last value");
    $display("req_valid       %13d   %12d   %b", unknown_req, busy_req, req_valid);
    $display("ahb_hreadyout   %13d   %12d   %b", unknown_ready, low_ready, ahb_hreadyout);
    $display("ahb_hresp       %13d   %12d   %b", unknown_resp, error_resp, ahb_hresp);
    $display("scan_out[15:0]  %13d   %12s   %h", unknown_scan, "-", scan_out);
    $display("note: req_data was X or Z in %0d of %0d clk_core cycles, ahb_hrdata in %0d of %0d hclk cycles (not judged)",
             unknown_req_data, core_cycles, unknown_rdata, ahb_cycles);
    if (core_cycles < CORE_RESET_CYCLES + IDLE_CYCLES - 8 || ahb_cycles < IDLE_CYCLES / 2)
      $display("XCHECK FAIL: only %0d clk_core and %0d hclk cycles were checked", core_cycles, ahb_cycles);
    else if (unknown_req + busy_req + unknown_scan + unknown_ready + low_ready + unknown_resp + error_resp > 0)
      $display("XCHECK FAIL");
    else
      $display("XCHECK PASS: %0d clk_core and %0d hclk cycles checked", core_cycles, ahb_cycles);
    $finish;
  end

endmodule
