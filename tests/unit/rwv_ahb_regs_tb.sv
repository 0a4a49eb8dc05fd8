// Unit testbench of rwv_ahb_regs with rwv_error_counters behind it
`timescale 1ns/1ps

module rwv_ahb_regs_tb;

  typedef struct packed {
    logic        enable;
    logic [3:0]  flight;
    logic [15:0] set_time;
    logic [8:0]  threshold;
    logic [31:0] track_enable;
  } config_t;

  localparam config_t DEFAULTS = '{1'b0, 4'd4, 16'd2342, 9'd0, 32'hFFFF_FFFF};

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] FLIGHT = 12'h004;
  localparam logic [11:0] SET_TIME = 12'h008;
  localparam logic [11:0] THRESHOLD = 12'h00C;
  localparam logic [11:0] TRACK_ENABLE = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] DROP_NO_SLOT = 12'h020;
  localparam logic [11:0] DROP_QUEUE_FULL = 12'h024;
  localparam logic [11:0] DROP_EXPIRED = 12'h028;

  localparam int WAIT_LIMIT = 64;

  // A counter read takes at most about 8 wait states, and one that meets a
  // core reset must end with ERROR within a few cycles, never wait it out.
  localparam int COUNTER_WAIT_LIMIT = 12;

  // clocks
  logic hclk = 1'b0;
  logic clk_core = 1'b0;
  int   core_phase_ps;
  int   core_period_ps;

  initial begin
    forever #8.3335 hclk = ~hclk;
  end

  initial begin
    if (!$value$plusargs("core_phase_ps=%d", core_phase_ps)) core_phase_ps = 1000;
    if (!$value$plusargs("core_period_ps=%d", core_period_ps)) core_period_ps = 8333;
    #(core_phase_ps * 1ps);
    forever #(core_period_ps * 0.5ps) clk_core = ~clk_core;
  end

  // DUT
  logic        hresetn = 1'b0;
  logic        rst_n = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        other_wait = 1'b0;
  logic        cfg_enable;
  logic [3:0]  cfg_flight;
  logic [15:0] cfg_set_time;
  logic [8:0]  cfg_threshold;
  logic [31:0] cfg_track_enable;
  logic        count_read;
  logic [6:0]  count_select;
  logic [15:0] count_data;
  logic        report_event = 1'b0;
  logic [4:0]  report_track = '0;
  logic        report_failed = 1'b0;
  logic [8:0]  report_mismatch = '0;
  logic        drop_no_slot = 1'b0;
  logic        drop_queue_full = 1'b0;
  logic        drop_expired = 1'b0;

  // another slave's wait states pull hready low
  assign hready = hreadyout && !other_wait;

  rwv_ahb_regs dut (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_mode(1'b0),
    .cfg_enable(cfg_enable),
    .cfg_flight(cfg_flight),
    .cfg_set_time(cfg_set_time),
    .cfg_threshold(cfg_threshold),
    .cfg_track_enable(cfg_track_enable),
    .count_read(count_read),
    .count_select(count_select),
    .count_data(count_data)
  );

  rwv_error_counters counters (
    .clk(clk_core),
    .rst_n(rst_n),
    .report_event(report_event),
    .report_track(report_track),
    .report_failed(report_failed),
    .report_mismatch(report_mismatch),
    .drop_no_slot(drop_no_slot),
    .drop_queue_full(drop_queue_full),
    .drop_expired(drop_expired),
    .count_read(count_read),
    .count_select(count_select),
    .count_data(count_data)
  );

  // bookkeeping
  int errors = 0;
  string test_name = "";

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR [%s] %s at %0t", test_name, message, $time);
    end
  endtask

  // configuration model
  config_t regs_model = DEFAULTS;
  config_t allowed[$];

  function automatic config_t core_view(input config_t value);
    config_t result = value;
    if (result.flight == 4'd0) begin
      result.flight = 4'd1;
    end
    return result;
  endfunction

  function automatic config_t shadows();
    return {cfg_enable, cfg_flight, cfg_set_time, cfg_threshold, cfg_track_enable};
  endfunction

  function automatic logic is_allowed(input config_t value);
    foreach (allowed[i]) begin
      if (core_view(allowed[i]) == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The shadows must always hold one complete configuration from the list.
  logic shadow_monitor = 1'b0;
  config_t last_shadows = DEFAULTS;

  always @(negedge clk_core) begin
    if (shadow_monitor && shadows() != last_shadows && !is_allowed(shadows())) begin
      fail($sformatf("shadows hold a mixed configuration %h", shadows()));
    end
    last_shadows = shadows();
  end

  // The holding register must not change while the request is high, and
  // every shadow load must take the value it held at the request rise.
  config_t holding_at_rise;

  always @(posedge hclk) begin
    if (dut.config_request && dut.config_start) begin
      fail("holding register loaded while the request is high");
    end
  end

  always @(posedge dut.config_request) begin
    holding_at_rise = {dut.hold_enable, dut.hold_flight, dut.hold_set_time, dut.hold_threshold,
                       dut.hold_track_enable};
  end

  always @(posedge clk_core) begin
    if (rst_n && dut.u_config_shadow.load) begin
      if ({dut.hold_enable, dut.hold_flight, dut.hold_set_time, dut.hold_threshold,
           dut.hold_track_enable} != holding_at_rise) begin
        fail("holding register changed between request rise and shadow load");
      end
    end
  end

  // The holding register may change only while both sides of the
  // configuration handshake are idle, judged from one hclk fall to the next.
  config_t hold_seen;
  logic    handshake_busy = 1'b0;

  always @(negedge hclk) begin
    config_t hold_now;
    hold_now = {dut.hold_enable, dut.hold_flight, dut.hold_set_time, dut.hold_threshold,
                dut.hold_track_enable};
    if (hold_now !== hold_seen && handshake_busy) begin
      fail($sformatf("holding register changed from %h to %h during a transfer", hold_seen, hold_now));
    end
    hold_seen = hold_now;
    handshake_busy = dut.config_request || dut.u_config_shadow.u_request_sync.stage1
                     || dut.u_config_shadow.u_request_sync.q || dut.u_config_shadow.acknowledge;
  end

  realtime hclk_rise = 0;
  realtime hclk_period = 0;

  always @(posedge hclk) begin
    hclk_period = $realtime - hclk_rise;
    hclk_rise = $realtime;
  end

  // counter model and traffic
  int   count_model [67];
  logic traffic = 1'b0;
  int   expected_count = 0;
  int   count_reads_seen = 0;

  always @(negedge clk_core) begin
    if (count_read) begin
      expected_count = (count_select < 7'd67) ? count_model[count_select] : 0;
      count_reads_seen++;
    end
    if (!rst_n) begin
      foreach (count_model[i]) count_model[i] = 0;
    end
    report_event = traffic && $urandom_range(1) == 1;
    report_track = 5'($urandom_range(31));
    report_failed = $urandom_range(1) == 1;
    report_mismatch = 9'($urandom_range(480));
    drop_no_slot = traffic && $urandom_range(3) == 0;
    drop_queue_full = traffic && $urandom_range(3) == 0;
    drop_expired = traffic && $urandom_range(3) == 0;
    if (rst_n) begin
      if (report_event) begin
        if (report_failed) begin
          count_model[report_track] = count_model[report_track] + 1;
        end
        count_model[32 + report_track] = count_model[32 + report_track] + report_mismatch;
      end
      count_model[64] = count_model[64] + int'(drop_no_slot);
      count_model[65] = count_model[65] + int'(drop_queue_full);
      count_model[66] = count_model[66] + int'(drop_expired);
    end
  end

  // AHB protocol monitor
  logic previous_error_first = 1'b0;
  int   hreset_count = 0;

  always @(negedge hresetn) begin
    hreset_count++;
  end

  always @(negedge hclk) begin
    if (hresetn) begin
      if (previous_error_first && !(hreadyout && hresp)) begin
        fail("ERROR response not followed by its second cycle");
      end
      if (hreadyout && hresp && !previous_error_first) begin
        fail("second ERROR cycle without the first");
      end
      previous_error_first = !hreadyout && hresp;
    end else begin
      previous_error_first = 1'b0;
    end
  end

  // One non-pipelined transfer, driven and sampled at the falling edge.
  // bus_stop ends it at once and keeps further transfers from starting,
  // for the tests that cut traffic short with a reset.
  logic        bus_stop = 1'b0;
  logic [31:0] last_rdata;
  logic        last_error;
  int          last_waits;
  logic        last_aborted;

  task automatic ahb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10);
    int resets_before = hreset_count;
    last_aborted = 1'b1;
    last_error = 1'b0;
    last_waits = 0;
    last_rdata = '0;
    if (bus_stop) return;
    @(negedge hclk);
    if (bus_stop) return;
    hsel = 1'b1;
    haddr = address;
    htrans = trans;
    hwrite = write;
    hsize = size;
    while (!hready && !bus_stop) begin
      @(negedge hclk);
    end
    if (bus_stop) return;
    @(negedge hclk);
    if (bus_stop) return;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    last_waits = 0;
    while (!hreadyout && last_waits < WAIT_LIMIT && !bus_stop) begin
      last_waits++;
      @(negedge hclk);
    end
    if (bus_stop) return;
    if (last_waits >= WAIT_LIMIT) begin
      fail($sformatf("transfer to %h hangs", address));
    end
    last_rdata = hrdata;
    last_error = hresp;
    last_aborted = hreset_count != resets_before;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic zero_wait = 1'b1);
    ahb(1'b0, address, 32'h0);
    if (last_error || last_rdata !== expected) begin
      fail($sformatf("read %h gave %h (error %0d), expected %h", address, last_rdata,
                     last_error, expected));
    end
    if (zero_wait && last_waits != 0) begin
      fail($sformatf("read %h took %0d wait states", address, last_waits));
    end
  endtask

  function automatic config_t apply_write(input config_t value, input logic [11:0] address,
                                          input logic [31:0] data);
    config_t result = value;
    case (address)
      CTRL: result.enable = data[0];
      FLIGHT: result.flight = data[3:0];
      SET_TIME: result.set_time = data[15:0];
      THRESHOLD: result.threshold = data[8:0];
      TRACK_ENABLE: result.track_enable = data;
      default: ;
    endcase
    return result;
  endfunction

  // The new state is allowed before the write goes out, since a reset can
  // cut the task short after the write has taken effect.
  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    if (bus_stop) return;
    regs_model = apply_write(regs_model, address, data);
    allowed.push_back(regs_model);
    ahb(1'b1, address, data);
    if (!last_aborted && (last_error || last_waits != 0)) begin
      fail($sformatf("write %h: error %0d, %0d wait states", address, last_error, last_waits));
    end
  endtask

  task automatic write_config(input config_t value);
    write_reg(CTRL, {31'h0, value.enable});
    write_reg(FLIGHT, {28'h0, value.flight});
    write_reg(SET_TIME, {16'h0, value.set_time});
    write_reg(THRESHOLD, {23'h0, value.threshold});
    write_reg(TRACK_ENABLE, value.track_enable);
  endtask

  task automatic check_registers(input config_t expected);
    read_expect(CTRL, {31'h0, expected.enable});
    read_expect(FLIGHT, {28'h0, expected.flight});
    read_expect(SET_TIME, {16'h0, expected.set_time});
    read_expect(THRESHOLD, {23'h0, expected.threshold});
    read_expect(TRACK_ENABLE, expected.track_enable);
  endtask

  // poll STATUS until the configuration has arrived
  task automatic wait_config_done(output int polls);
    polls = 0;
    do begin
      ahb(1'b0, STATUS, 32'h0);
      polls++;
    end while (last_rdata[1] && polls < WAIT_LIMIT);
    if (last_rdata[1]) begin
      fail("CONFIG_BUSY never falls");
    end
  endtask

  task automatic check_shadows(input config_t expected);
    if (shadows() !== core_view(expected)) begin
      fail($sformatf("shadows %h, expected %h", shadows(), core_view(expected)));
    end
  endtask

  task automatic wait_core_running();
    int polls = 0;
    do begin
      ahb(1'b0, STATUS, 32'h0);
      polls++;
    end while (last_rdata[0] && polls < WAIT_LIMIT);
    if (last_rdata[0]) begin
      fail("CORE_RESET never falls");
    end
  endtask

  // counter read compared with the model at the core's read cycle
  task automatic counter_read(input logic [11:0] address, output logic okay);
    int reads_before = count_reads_seen;
    ahb(1'b0, address, 32'h0);
    okay = !last_error;
    if (!last_aborted && last_waits > COUNTER_WAIT_LIMIT) begin
      fail($sformatf("counter read %h took %0d wait states", address, last_waits));
    end
    if (!last_error && !last_aborted) begin
      if (count_reads_seen == reads_before) begin
        fail($sformatf("counter read %h answered without a core read", address));
      end else if (last_rdata !== 32'(expected_count)) begin
        fail($sformatf("counter read %h gave %h, expected %h", address, last_rdata,
                       expected_count));
      end
    end
  endtask

  task automatic check_handshakes_idle();
    repeat (8) @(posedge hclk);
    if (dut.config_request || dut.count_request || dut.u_counter_fetch.acknowledge
        || dut.u_config_shadow.acknowledge || dut.count_phase != 0 || dut.config_phase != 0) begin
      fail("a handshake is not idle");
    end
  endtask

  // resets: asserted at once, released just after a rising edge
  task automatic hreset(input int cycles);
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (cycles) @(posedge hclk);
    #1ns;
    hresetn = 1'b1;
    regs_model = DEFAULTS;
  endtask

  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #1ns;
    rst_n = 1'b1;
  endtask

  task automatic reset_both();
    shadow_monitor = 1'b0;
    traffic = 1'b0;
    fork
      hreset(16);
      core_reset(32);
    join
    allowed = {DEFAULTS};
    regs_model = DEFAULTS;
  endtask

  function automatic config_t random_config();
    config_t value;
    value.enable = 1'($urandom_range(1));
    value.flight = 4'($urandom_range(1, 15));
    value.set_time = 16'($urandom_range(64, 65535));
    value.threshold = 9'($urandom_range(511));
    value.track_enable = $urandom();
    return value;
  endfunction

  // a configuration whose every field differs from both given ones
  function automatic config_t distinct_config(input config_t first, input config_t second);
    config_t value;
    do begin
      value = random_config();
    end while (value.enable == first.enable && value.enable == second.enable
               || value.flight == first.flight || value.flight == second.flight
               || value.set_time == first.set_time || value.set_time == second.set_time
               || value.threshold == first.threshold || value.threshold == second.threshold
               || value.track_enable == first.track_enable
               || value.track_enable == second.track_enable);
    return value;
  endfunction

  // tests
  task automatic test_reset_values();
    int polls;
    test_name = "reset_values";
    reset_both();
    // first cycle after both resets: configuration and counter reads
    read_expect(CTRL, 32'h0);
    read_expect(FLIGHT, 32'h4);
    read_expect(SET_TIME, 32'd2342);
    read_expect(THRESHOLD, 32'h0);
    read_expect(TRACK_ENABLE, 32'hFFFF_FFFF);
    wait_config_done(polls);
    read_expect(STATUS, 32'h0);
    check_shadows(DEFAULTS);
    check_handshakes_idle();
  endtask

  task automatic test_write_readback();
    int polls;
    config_t value;
    test_name = "write_readback";
    reset_both();
    shadow_monitor = 1'b1;
    for (int i = 0; i < 20; i++) begin
      value = random_config();
      if (i == 3) begin
        value.flight = 4'd0;
      end
      // upper bits written as ones must read back as zero
      write_reg(CTRL, {31'h7FFF_FFFF, value.enable});
      write_reg(FLIGHT, {28'hFFF_FFFF, value.flight});
      write_reg(SET_TIME, {16'hFFFF, value.set_time});
      write_reg(THRESHOLD, {23'h7F_FFFF, value.threshold});
      write_reg(TRACK_ENABLE, value.track_enable);
      check_registers(value);
      wait_config_done(polls);
      check_shadows(value);
    end
    shadow_monitor = 1'b0;
  endtask

  task automatic test_size_error();
    config_t saved;
    test_name = "size_error";
    saved = regs_model;
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      for (int write = 0; write < 2; write++) begin
        ahb(1'(write), CTRL, 32'h1, 3'(size));
        if (!last_error || last_waits != 1) begin
          fail($sformatf("size %0d write %0d: error %0d after %0d waits", size, write,
                         last_error, last_waits));
        end
        ahb(1'(write), 12'h100, 32'h1, 3'(size));
        if (!last_error || last_waits != 1) begin
          fail($sformatf("counter size %0d write %0d: no ERROR", size, write));
        end
      end
    end
    check_registers(saved);
    read_expect(STATUS, 32'h0);
  endtask

  task automatic test_unmapped();
    logic [11:0] addresses [$] = '{12'h018, 12'h01C, 12'h02C, 12'h030, 12'h0FC, 12'h180,
                                   12'h1FC, 12'h280, 12'h300, 12'hFFC, 12'h002, 12'h101,
                                   12'h201, 12'h022};
    logic [11:0] read_only [$] = '{STATUS, DROP_NO_SLOT, DROP_EXPIRED, 12'h104, 12'h27C};
    config_t saved;
    logic okay;
    test_name = "unmapped";
    saved = regs_model;
    foreach (addresses[i]) begin
      read_expect(addresses[i], 32'h0);
      ahb(1'b1, addresses[i], 32'hFFFF_FFFF);
      if (last_error || last_waits != 0) begin
        fail($sformatf("write to unmapped %h not a zero-wait OKAY", addresses[i]));
      end
    end
    foreach (read_only[i]) begin
      ahb(1'b1, read_only[i], 32'hFFFF_FFFF);
      if (last_error || last_waits != 0) begin
        fail($sformatf("write to read-only %h not a zero-wait OKAY", read_only[i]));
      end
    end
    check_registers(saved);
    read_expect(STATUS, 32'h0);
    counter_read(12'h104, okay);
    counter_read(DROP_NO_SLOT, okay);
  endtask

  task automatic test_idle_busy();
    config_t saved;
    test_name = "idle_busy";
    saved = regs_model;
    for (int trans = 0; trans < 2; trans++) begin
      ahb(1'b1, CTRL, 32'h1, 3'd2, 2'(trans));
      if (last_error || last_waits != 0) begin
        fail($sformatf("htrans %0d not a zero-wait OKAY", trans));
      end
      ahb(1'b0, 12'h100, 32'h0, 3'd2, 2'(trans));
      if (last_error || last_waits != 0 || last_rdata != 0) begin
        fail($sformatf("htrans %0d read not a zero-wait OKAY", trans));
      end
      ahb(1'b1, CTRL, 32'h1, 3'd1, 2'(trans));
      if (last_error || last_waits != 0) begin
        fail($sformatf("htrans %0d with a bad size not a zero-wait OKAY", trans));
      end
    end
    check_registers(saved);
    read_expect(STATUS, 32'h0);
  endtask

  task automatic test_hready_gating();
    test_name = "hready_gating";
    // an address phase that never sees hready high is not taken
    @(negedge hclk);
    other_wait = 1'b1;
    hsel = 1'b1;
    haddr = CTRL;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    repeat (3) @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    other_wait = 1'b0;
    hwdata = 32'h1;
    @(negedge hclk);
    if (!hreadyout || hresp) begin
      fail("response to a transfer never taken");
    end
    read_expect(CTRL, {31'h0, regs_model.enable});
    // held through wait states, then taken exactly once
    @(negedge hclk);
    other_wait = 1'b1;
    hsel = 1'b1;
    haddr = 12'h104;
    htrans = 2'b10;
    hwrite = 1'b0;
    repeat (3) begin
      @(negedge hclk);
      if (dut.count_request) begin
        fail("counter read started while hready is low");
      end
    end
    other_wait = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    last_waits = 0;
    while (!hreadyout && last_waits < WAIT_LIMIT) begin
      last_waits++;
      @(negedge hclk);
    end
    if (hresp || last_waits == 0) begin
      fail("counter read after hready wait states");
    end
  endtask

  task automatic test_counter_read();
    logic okay;
    int   total_waits = 0;
    int   most_waits = 0;
    int   fewest_waits = WAIT_LIMIT;
    int   reads = 0;
    logic [11:0] address;
    test_name = "counter_read";
    traffic = 1'b1;
    repeat (200) @(posedge clk_core);
    for (int i = 0; i < 300; i++) begin
      case ($urandom_range(2))
        0: address = 12'h100 + 12'(4 * $urandom_range(31));
        1: address = 12'h200 + 12'(4 * $urandom_range(31));
        default: address = 12'h020 + 12'(4 * $urandom_range(2));
      endcase
      counter_read(address, okay);
      if (!okay) begin
        fail($sformatf("counter read %h gave ERROR", address));
      end
      total_waits += last_waits;
      reads++;
      most_waits = (last_waits > most_waits) ? last_waits : most_waits;
      fewest_waits = (last_waits < fewest_waits) ? last_waits : fewest_waits;
      if (i % 7 == 0) begin
        read_expect(STATUS, 32'h0);
      end
    end
    traffic = 1'b0;
    $display("FIGURE counter_read_waits min %0d mean %0.1f max %0d", fewest_waits,
             real'(total_waits) / reads, most_waits);
  endtask

  // two transfers with the second address phase in the first data phase
  task automatic ahb_pipelined(input logic first_write, input logic [11:0] first_address,
                               input logic [31:0] first_data, input logic second_write,
                               input logic [11:0] second_address, input logic [31:0] second_data,
                               output logic [31:0] first_rdata, output logic [31:0] second_rdata,
                               output int second_waits);
    int waits = 0;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = first_address;
    htrans = 2'b10;
    hwrite = first_write;
    hsize = 3'd2;
    while (!hready) @(negedge hclk);
    @(negedge hclk);
    haddr = second_address;
    hwrite = second_write;
    hwdata = first_data;
    while (!hreadyout && waits < WAIT_LIMIT) begin
      waits++;
      @(negedge hclk);
    end
    first_rdata = hrdata;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = second_data;
    second_waits = 0;
    while (!hreadyout && second_waits < WAIT_LIMIT) begin
      second_waits++;
      @(negedge hclk);
    end
    second_rdata = hrdata;
  endtask

  task automatic test_pipelined();
    logic [31:0] first;
    logic [31:0] second;
    int          waits;
    int          polls;
    test_name = "pipelined";
    // a read that meets a write to the same register sees the new value
    ahb_pipelined(1'b1, THRESHOLD, 32'h155, 1'b0, THRESHOLD, 32'h0, first, second, waits);
    regs_model = apply_write(regs_model, THRESHOLD, 32'h155);
    allowed.push_back(regs_model);
    if (second != 32'h155 || waits != 0) begin
      fail($sformatf("read after write gave %h after %0d waits", second, waits));
    end
    // STATUS right behind a write already shows CONFIG_BUSY
    ahb_pipelined(1'b1, SET_TIME, 32'd3000, 1'b0, STATUS, 32'h0, first, second, waits);
    regs_model = apply_write(regs_model, SET_TIME, 32'd3000);
    allowed.push_back(regs_model);
    if (second != 32'h2) begin
      fail($sformatf("STATUS behind a write gave %h", second));
    end
    wait_config_done(polls);
    check_shadows(regs_model);
    // counter reads back to back, and a write behind a counter read
    ahb_pipelined(1'b0, 12'h108, 32'h0, 1'b0, 12'h208, 32'h0, first, second, waits);
    if (first != 32'(count_model[2]) || second != 32'(count_model[34]) || waits == 0) begin
      fail($sformatf("back-to-back counter reads gave %h %h", first, second));
    end
    ahb_pipelined(1'b0, DROP_EXPIRED, 32'h0, 1'b1, CTRL, 32'h1, first, second, waits);
    regs_model = apply_write(regs_model, CTRL, 32'h1);
    allowed.push_back(regs_model);
    if (waits != 0) begin
      fail("write behind a counter read has wait states");
    end
    wait_config_done(polls);
    check_shadows(regs_model);
    check_registers(regs_model);
  endtask

  task automatic test_config_busy();
    int      polls;
    int      cycles;
    config_t value;
    test_name = "config_busy";
    shadow_monitor = 1'b1;
    allowed = {regs_model};
    // writes back to back while transfers run; the last values win
    for (int i = 0; i < 10; i++) begin
      value = random_config();
      write_config(value);
      if (i % 3 == 0) begin
        wait_config_done(polls);
        check_shadows(regs_model);
      end
    end
    wait_config_done(polls);
    check_shadows(regs_model);
    // latency of one write with the handshake idle
    fork
      write_reg(TRACK_ENABLE, 32'h1234_5678);
      begin
        cycles = 0;
        while (cfg_track_enable != 32'h1234_5678 && cycles < 200) begin
          @(posedge clk_core);
          cycles++;
        end
      end
    join
    $display("FIGURE config_transfer_core_cycles %0d", cycles);
    wait_config_done(polls);
    $display("FIGURE config_busy_status_polls %0d", polls);
    check_shadows(regs_model);
    shadow_monitor = 1'b0;
  endtask

  // rst_n held low: counter reads end with ERROR, writes are sent later
  task automatic test_core_reset_held();
    logic    okay;
    int      polls;
    config_t value;
    test_name = "core_reset_held";
    value = distinct_config(regs_model, DEFAULTS);
    rst_n = 1'b0;
    repeat (4) @(posedge clk_core);
    read_expect(STATUS, 32'h3);
    for (int i = 0; i < 20; i++) begin
      counter_read(12'h100 + 12'(4 * i), okay);
      if (okay || last_waits != 1) begin
        fail($sformatf("counter read in core reset: error %0d after %0d waits", !okay,
                       last_waits));
      end
    end
    write_config(value);
    check_registers(value);
    read_expect(STATUS, 32'h3);
    repeat (300) @(posedge hclk);
    check_shadows(DEFAULTS);
    read_expect(STATUS, 32'h3);
    @(posedge clk_core);
    #1ns;
    rst_n = 1'b1;
    wait_config_done(polls);
    check_shadows(value);
    counter_read(12'h100, okay);
    if (!okay || last_rdata != 0) begin
      fail("counter read after the core reset");
    end
    check_handshakes_idle();
  endtask

  // rst_n at its minimum length from each core cycle of a counter read
  task automatic test_core_reset_in_read();
    logic        okay;
    int          polls;
    int          ended_error = 0;
    int          ended_okay = 0;
    logic [11:0] address;
    config_t     value;
    test_name = "core_reset_in_read";
    for (int k = 0; k < 40; k++) begin
      value = random_config();
      write_config(value);
      wait_config_done(polls);
      traffic = 1'b1;
      repeat (50) @(posedge clk_core);
      address = 12'h200 + 12'(4 * (k % 32));
      fork
        counter_read(address, okay);
        begin
          @(posedge hclk);
          repeat (k) @(posedge clk_core);
          #0.3ns;
          traffic = 1'b0;
          core_reset(32);
        end
      join
      if (okay) begin
        ended_okay++;
      end else begin
        ended_error++;
      end
      wait (rst_n);
      wait_core_running();
      wait_config_done(polls);
      check_shadows(value);
      check_handshakes_idle();
      // first read after the reset: counters are clear
      counter_read(address, okay);
      if (!okay || last_rdata != 0) begin
        fail($sformatf("k=%0d: counter read after the core reset gave %h", k, last_rdata));
      end
    end
    $display("FIGURE core_reset_in_read okay %0d error %0d", ended_okay, ended_error);
  endtask

  // hresetn at its minimum length from each hclk cycle of a transfer
  task automatic test_ahb_reset_in_transfer();
    config_t old_config;
    config_t new_config;
    int      polls;
    int      offset_ps;
    int      released_at;
    test_name = "ahb_reset_in_transfer";
    for (int k = 0; k < 24; k++) begin
      for (int sub = 0; sub < 4; sub++) begin
        reset_both();
        old_config = distinct_config(DEFAULTS, DEFAULTS);
        new_config = distinct_config(old_config, DEFAULTS);
        write_config(old_config);
        wait_config_done(polls);
        check_shadows(old_config);
        allowed = {old_config};
        regs_model = old_config;
        shadow_monitor = 1'b1;
        offset_ps = sub * 4167;
        fork
          write_config(new_config);
          begin
            @(negedge hclk);
            repeat (k) @(posedge hclk);
            #(offset_ps * 1ps);
            bus_stop = 1'b1;
            hreset(16);
          end
        join
        bus_stop = 1'b0;
        // reset values are only allowed once the resend can start
        allowed.push_back(DEFAULTS);
        released_at = hreset_count;
        wait_config_done(polls);
        check_shadows(DEFAULTS);
        check_registers(DEFAULTS);
        check_handshakes_idle();
        shadow_monitor = 1'b0;
        if (released_at != hreset_count) begin
          fail("unexpected reset");
        end
      end
    end
  endtask

  // hresetn while the core takes a transfer. The forces model reset-tree
  // skew: config_phase, config_request, config_pending and one register field
  // reach their reset values 0.2 ns before an hclk edge, and core_running and
  // every other flop 0.2 ns after it. The core's request synchronizer already
  // holds the request, so the core loads its shadows within two clk_core
  // edges, and it must load the transfer's own value.
  task automatic test_ahb_reset_skew();
    config_t old_config;
    config_t new_config;
    realtime edge_time;
    int      polls;
    test_name = "ahb_reset_skew";
    for (int k = 0; k < 4; k++) begin
      reset_both();
      old_config = distinct_config(DEFAULTS, DEFAULTS);
      new_config = distinct_config(old_config, DEFAULTS);
      write_config(old_config);
      wait_config_done(polls);
      check_shadows(old_config);
      allowed = {old_config};
      regs_model = old_config;
      shadow_monitor = 1'b1;
      fork
        write_config(new_config);
        begin
          repeat (k / 2 + 1) @(posedge dut.config_request);
          wait (dut.u_config_shadow.u_request_sync.stage1 === 1'b1);
          edge_time = hclk_rise + hclk_period;
          #(edge_time - $realtime - 0.2ns);
          force dut.config_phase = dut.CONFIG_IDLE;
          force dut.config_request = 1'b0;
          force dut.config_pending = 1'b1;
          if (k % 2 == 0) begin
            force dut.reg_track_enable = 32'hFFFF_FFFF;
          end else begin
            force dut.reg_flight = 4'd4;
          end
          @(posedge hclk);
          #0.2ns;
          bus_stop = 1'b1;
          fork
            hreset(16);
            begin
              #0.1ns;
              release dut.config_phase;
              release dut.config_request;
              release dut.config_pending;
              release dut.reg_track_enable;
              release dut.reg_flight;
            end
          join
        end
      join
      bus_stop = 1'b0;
      allowed.push_back(DEFAULTS);
      wait_config_done(polls);
      check_shadows(DEFAULTS);
      check_registers(DEFAULTS);
      check_handshakes_idle();
      shadow_monitor = 1'b0;
    end
  endtask

  // hresetn during a counter read, then a read in the first cycle after it
  task automatic test_ahb_reset_in_read();
    logic okay;
    test_name = "ahb_reset_in_read";
    for (int k = 0; k < 16; k++) begin
      traffic = 1'b1;
      fork
        counter_read(12'h100 + 12'(4 * k), okay);
        begin
          @(negedge hclk);
          repeat (k) @(posedge hclk);
          #3ns;
          bus_stop = 1'b1;
          hreset(16);
        end
      join
      bus_stop = 1'b0;
      traffic = 1'b0;
      counter_read(12'h200 + 12'(4 * k), okay);
      if (!okay || last_waits > 16) begin
        fail($sformatf("k=%0d: first read after hresetn: error %0d, %0d waits", k, !okay,
                       last_waits));
      end
      check_handshakes_idle();
    end
  endtask

  // both resets together from a random point of busy traffic
  task automatic test_both_resets();
    logic    okay;
    int      polls;
    config_t value;
    test_name = "both_resets";
    for (int k = 0; k < 20; k++) begin
      traffic = 1'b1;
      value = random_config();
      fork
        begin
          write_config(value);
          counter_read(12'h100, okay);
          counter_read(DROP_QUEUE_FULL, okay);
        end
        begin
          #((1000 + 7919 * k) * 1ps + k * 16ns);
          bus_stop = 1'b1;
          traffic = 1'b0;
          fork
            hreset(16);
            core_reset(32);
          join
        end
      join
      bus_stop = 1'b0;
      wait_core_running();
      wait_config_done(polls);
      check_shadows(DEFAULTS);
      check_registers(DEFAULTS);
      counter_read(DROP_QUEUE_FULL, okay);
      if (!okay || last_rdata != 0) begin
        fail("counter not cleared by the resets");
      end
      check_handshakes_idle();
    end
  endtask

  initial begin
    int seed;
    string only;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", only)) only = "all";
    foreach (count_model[i]) count_model[i] = 0;

    if (only == "all" || only == "basic") begin
      test_reset_values();
      test_write_readback();
      test_size_error();
      test_unmapped();
      test_idle_busy();
      test_hready_gating();
      test_counter_read();
      test_pipelined();
      test_config_busy();
    end
    if (only == "all" || only == "core_reset") begin
      reset_both();
      test_core_reset_held();
      test_core_reset_in_read();
    end
    if (only == "all" || only == "ahb_reset") begin
      test_ahb_reset_in_transfer();
      test_ahb_reset_skew();
      reset_both();
      test_ahb_reset_in_read();
    end
    if (only == "all" || only == "both_resets") begin
      reset_both();
      test_both_resets();
    end

    if (errors == 0) begin
      $display("PASS rwv_ahb_regs_tb %s", only);
    end else begin
      $display("FAIL rwv_ahb_regs_tb %s: %0d errors", only, errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #500ms;
    $display("FAIL rwv_ahb_regs_tb: watchdog in %s", test_name);
    $finish;
  end

endmodule
