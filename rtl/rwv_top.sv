// Lavender-RWV top: four partitions, rewrite scheduler and AHB-Lite registers
module rwv_top (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // readback lanes
  input  logic        rck0,
  input  logic        rck1,
  input  logic        rck2,
  input  logic        rck3,
  input  logic [31:0] rd_data,
  input  logic [31:0] rd_valid,

  // write echo
  input  logic [15:0] we0_data,
  input  logic [15:0] we1_data,
  input  logic [15:0] we2_data,
  input  logic [15:0] we3_data,
  input  logic [2:0]  we0_track,
  input  logic [2:0]  we1_track,
  input  logic [2:0]  we2_track,
  input  logic [2:0]  we3_track,
  input  logic        we0_valid,
  input  logic        we1_valid,
  input  logic        we2_valid,
  input  logic        we3_valid,

  // rewrite requests
  output logic        req_valid,
  input  logic        req_ready,
  output logic [39:0] req_data,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // scan
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clocks and resets
  logic core_clk;
  logic ahb_clk;
  logic core_rst_n;
  logic ahb_rst_n;

  rwv_clock_mux u_core_clock_mux (
    .clk0(clk_core),
    .clk1(scan_clk),
    .sel(scan_mode),
    .clk_out(core_clk)
  );

  rwv_clock_mux u_ahb_clock_mux (
    .clk0(hclk),
    .clk1(scan_clk),
    .sel(scan_mode),
    .clk_out(ahb_clk)
  );

  rwv_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  rwv_reset_sync u_ahb_reset_sync (
    .clk(ahb_clk),
    .rst_in_n(hresetn),
    .scan_mode(scan_mode),
    .rst_out_n(ahb_rst_n)
  );

  // configuration shadows
  logic        cfg_enable;
  logic [3:0]  cfg_flight;
  logic [15:0] cfg_set_time;
  logic [8:0]  cfg_threshold;
  logic [31:0] cfg_track_enable;

  // partition report ports
  logic [3:0]      rpt_valid;
  logic [3:0]      rpt_ready;
  logic [3:0][7:0] rpt_set;
  logic [3:0][2:0] rpt_track;
  logic [3:0][8:0] rpt_mismatch;
  logic [3:0][5:0] rpt_flags;
  logic [3:0][3:0] rpt_age;

  // partitions
  rwv_group u_group0 (
    .clk_core(core_clk),
    .rst_n(rst_n),
    .rck(rck0),
    .rd_data(rd_data[7:0]),
    .rd_valid(rd_valid[7:0]),
    .we_data(we0_data),
    .we_track(we0_track),
    .we_valid(we0_valid),
    .rpt_valid(rpt_valid[0]),
    .rpt_ready(rpt_ready[0]),
    .rpt_set(rpt_set[0]),
    .rpt_track(rpt_track[0]),
    .rpt_mismatch(rpt_mismatch[0]),
    .rpt_flags(rpt_flags[0]),
    .rpt_age(rpt_age[0]),
    .cfg_enable(cfg_enable),
    .cfg_threshold(cfg_threshold),
    .group_id(2'd0),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  rwv_group u_group1 (
    .clk_core(core_clk),
    .rst_n(rst_n),
    .rck(rck1),
    .rd_data(rd_data[15:8]),
    .rd_valid(rd_valid[15:8]),
    .we_data(we1_data),
    .we_track(we1_track),
    .we_valid(we1_valid),
    .rpt_valid(rpt_valid[1]),
    .rpt_ready(rpt_ready[1]),
    .rpt_set(rpt_set[1]),
    .rpt_track(rpt_track[1]),
    .rpt_mismatch(rpt_mismatch[1]),
    .rpt_flags(rpt_flags[1]),
    .rpt_age(rpt_age[1]),
    .cfg_enable(cfg_enable),
    .cfg_threshold(cfg_threshold),
    .group_id(2'd1),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  rwv_group u_group2 (
    .clk_core(core_clk),
    .rst_n(rst_n),
    .rck(rck2),
    .rd_data(rd_data[23:16]),
    .rd_valid(rd_valid[23:16]),
    .we_data(we2_data),
    .we_track(we2_track),
    .we_valid(we2_valid),
    .rpt_valid(rpt_valid[2]),
    .rpt_ready(rpt_ready[2]),
    .rpt_set(rpt_set[2]),
    .rpt_track(rpt_track[2]),
    .rpt_mismatch(rpt_mismatch[2]),
    .rpt_flags(rpt_flags[2]),
    .rpt_age(rpt_age[2]),
    .cfg_enable(cfg_enable),
    .cfg_threshold(cfg_threshold),
    .group_id(2'd2),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  rwv_group u_group3 (
    .clk_core(core_clk),
    .rst_n(rst_n),
    .rck(rck3),
    .rd_data(rd_data[31:24]),
    .rd_valid(rd_valid[31:24]),
    .we_data(we3_data),
    .we_track(we3_track),
    .we_valid(we3_valid),
    .rpt_valid(rpt_valid[3]),
    .rpt_ready(rpt_ready[3]),
    .rpt_set(rpt_set[3]),
    .rpt_track(rpt_track[3]),
    .rpt_mismatch(rpt_mismatch[3]),
    .rpt_flags(rpt_flags[3]),
    .rpt_age(rpt_age[3]),
    .cfg_enable(cfg_enable),
    .cfg_threshold(cfg_threshold),
    .group_id(2'd3),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // report arbitration
  logic       grant_valid;
  logic [7:0] grant_set;
  logic [4:0] grant_track;
  logic [8:0] grant_mismatch;
  logic [5:0] grant_flags;
  logic [3:0] grant_age;

  rwv_report_arbiter u_report_arbiter (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_set(rpt_set),
    .rpt_track(rpt_track),
    .rpt_mismatch(rpt_mismatch),
    .rpt_flags(rpt_flags),
    .rpt_age(rpt_age),
    .grant_valid(grant_valid),
    .grant_set(grant_set),
    .grant_track(grant_track),
    .grant_mismatch(grant_mismatch),
    .grant_flags(grant_flags),
    .grant_age(grant_age)
  );

  // allocation
  logic        queue_full;
  logic        alloc_valid;
  logic [39:0] alloc_request;
  logic [23:0] alloc_deadline_base;
  logic [7:0]  alloc_first_set;
  logic [23:0] cycle_count;
  logic        drop_no_slot;
  logic        drop_queue_full;
  logic        drop_expired;

  rwv_allocator u_allocator (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .cfg_flight(cfg_flight),
    .cfg_set_time(cfg_set_time),
    .cfg_track_enable(cfg_track_enable),
    .grant_valid(grant_valid),
    .grant_set(grant_set),
    .grant_track(grant_track),
    .grant_mismatch(grant_mismatch),
    .grant_flags(grant_flags),
    .grant_age(grant_age),
    .queue_full(queue_full),
    .alloc_valid(alloc_valid),
    .alloc_request(alloc_request),
    .alloc_deadline_base(alloc_deadline_base),
    .alloc_first_set(alloc_first_set),
    .cycle_count(cycle_count),
    .drop_no_slot(drop_no_slot),
    .drop_queue_full(drop_queue_full)
  );

  // queue and request register
  logic        queue_valid;
  logic [39:0] queue_request;
  logic        queue_ready;

  rwv_rewrite_queue u_rewrite_queue (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .cfg_set_time(cfg_set_time),
    .cycle_count(cycle_count),
    .alloc_valid(alloc_valid),
    .alloc_request(alloc_request),
    .alloc_deadline_base(alloc_deadline_base),
    .alloc_first_set(alloc_first_set),
    .full(queue_full),
    .out_valid(queue_valid),
    .out_request(queue_request),
    .out_ready(queue_ready),
    .drop_expired(drop_expired)
  );

  rwv_request_port u_request_port (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .in_valid(queue_valid),
    .in_request(queue_request),
    .in_ready(queue_ready),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready)
  );

  // registers and counters
  logic        count_read;
  logic [6:0]  count_select;
  logic [15:0] count_data;

  rwv_ahb_regs u_ahb_regs (
    .hclk(ahb_clk),
    .hresetn(ahb_rst_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .clk_core(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .cfg_enable(cfg_enable),
    .cfg_flight(cfg_flight),
    .cfg_set_time(cfg_set_time),
    .cfg_threshold(cfg_threshold),
    .cfg_track_enable(cfg_track_enable),
    .count_read(count_read),
    .count_select(count_select),
    .count_data(count_data)
  );

  rwv_error_counters u_error_counters (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .report_event(grant_valid),
    .report_track(grant_track),
    .report_failed(grant_flags[rwv_pkg::FLAG_FAILED]),
    .report_mismatch(grant_mismatch),
    .drop_no_slot(drop_no_slot),
    .drop_queue_full(drop_queue_full),
    .drop_expired(drop_expired),
    .count_read(count_read),
    .count_select(count_select),
    .count_data(count_data)
  );

endmodule
