// Unit testbench of the scheduler chain from the report ports to req_valid
`timescale 1ns/1ps

module rwv_scheduler_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_ready = 1'b1;

  logic [3:0]      rpt_valid = '0;
  logic [3:0]      rpt_ready;
  logic [3:0][7:0] rpt_set = '0;
  logic [3:0][2:0] rpt_track = '0;
  logic [3:0][8:0] rpt_mismatch = '0;
  logic [3:0][5:0] rpt_flags = '0;
  logic [3:0][3:0] rpt_age = '0;

  logic        grant_valid;
  logic [7:0]  grant_set;
  logic [4:0]  grant_track;
  logic [8:0]  grant_mismatch;
  logic [5:0]  grant_flags;
  logic [3:0]  grant_age;
  logic        queue_full;
  logic        alloc_valid;
  logic [39:0] alloc_request;
  logic [23:0] alloc_deadline_base;
  logic [7:0]  alloc_first_set;
  logic [23:0] cycle_count;
  logic        drop_no_slot;
  logic        drop_queue_full;
  logic        drop_expired;
  logic        queue_valid;
  logic [39:0] queue_request;
  logic        queue_ready;
  logic        req_valid;
  logic [39:0] req_data;

  rwv_report_arbiter u_report_arbiter (.*);

  rwv_allocator u_allocator (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_flight(4'd4),
    .cfg_set_time(16'd2342),
    .cfg_track_enable(32'hFFFF_FFFF),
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

  rwv_rewrite_queue u_rewrite_queue (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_set_time(16'd2342),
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
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(queue_valid),
    .in_request(queue_request),
    .in_ready(queue_ready),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready)
  );

  always #4.1665 clk = ~clk;

  // partition report registers: one queue of reports per partition
  typedef struct {
    int set;
    int track;
    bit failed;
  } report_t;

  report_t     pending [4][$];
  int          cycle;
  int          errors;
  int          requests;
  int          first_request;
  int          last_request;
  logic [39:0] seen [$];
  bit          ready_log [int];
  bit          valid_log [int];
  bit          drop_log [int];
  int          first_presented;
  int          expired;

  always @(posedge clk) begin
    if (rst_n) cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      ready_log[cycle] = req_ready;
      valid_log[cycle] = req_valid;
      drop_log[cycle] = drop_expired;
      if (req_valid && first_presented < 0) first_presented = cycle;
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rpt_valid[p] && rpt_ready[p]) begin
        void'(pending[p].pop_front());
      end
      if (!rpt_valid[p] || rpt_ready[p]) begin
        rpt_valid[p] <= (pending[p].size() != 0);
        if (pending[p].size() != 0) begin
          rpt_set[p] <= 8'(pending[p][0].set);
          rpt_track[p] <= 3'(pending[p][0].track);
          rpt_mismatch[p] <= 9'd3;
          rpt_flags[p] <= pending[p][0].failed ? 6'b100010 : 6'b000000;
          rpt_age[p] <= 4'd4;
        end
      end else begin
        rpt_age[p] <= (rpt_age[p] == 4'd15) ? 4'd15 : rpt_age[p] + 4'd1;
      end
    end
    if (drop_expired) expired++;
    if (drop_no_slot || drop_queue_full) begin
      $display("ERROR cycle %0d: allocation dropped", cycle);
      errors++;
    end
    if (req_valid && req_ready) begin
      if (requests == 0) first_request = cycle;
      last_request = cycle;
      requests++;
      seen.push_back(req_data);
    end
  end

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("ERROR cycle %0d: %s", cycle, message);
      errors++;
    end
  endtask

  // Cycles with req_ready high and nothing presented, from the first
  // presentation to the last transfer. A cycle after an expired drop does not
  // count, because the queue tests one entry per cycle.
  function automatic int idle_cycles();
    int count;
    count = 0;
    for (int c = first_presented; c <= last_request; c++) begin
      if (ready_log[c] && !valid_log[c] && !drop_log[c]) count++;
    end
    return count;
  endfunction

  // 32 failures of one set, eight per partition, all sent at once
  task automatic send_burst(int set);
    seen.delete();
    requests = 0;
    expired = 0;
    first_presented = -1;
    for (int t = 0; t < 8; t++) begin
      for (int p = 0; p < 4; p++) pending[p].push_back('{set: set, track: t, failed: 1});
    end
  endtask

  task automatic wait_idle();
    do @(posedge clk); while (rpt_valid != 0 || pending[0].size() + pending[1].size()
                              + pending[2].size() + pending[3].size() != 0
                              || !u_rewrite_queue.empty || req_valid);
    repeat (10) @(posedge clk);
  endtask

  initial begin
    repeat (20000) @(posedge clk);
    $display("ERROR cycle %0d: time-out", cycle);
    $finish;
  end

  initial begin
    int start;
    errors = 0;
    cycle = 0;
    first_presented = -1;
    requests = 0;
    repeat (3) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Latency: the report is on the port from cycle 4, req_valid by cycle 9.
    // Track 13 (group 1, track 5) fails in set 40 with F = 4.
    pending[1].push_back('{set: 40, track: 5, failed: 1});
    do @(negedge clk); while (!rpt_valid[1]);
    start = cycle;
    do @(negedge clk); while (!req_valid);
    $display("FIGURE scheduler_latency_cycles %0d", 4 + cycle - start);
    check(4 + cycle - start == 9, "request not in cycle 9");
    check(req_data[39:27] == {8'd44, 5'd14} && req_data[26:14] == {8'd40, 5'd13},
          $sformatf("example request %h", req_data));
    wait_idle();

    // count-only reports allocate nothing
    requests = 0;
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 8; t++) pending[p].push_back('{set: 50, track: t, failed: 0});
    end
    wait_idle();
    check(requests == 0, "request for a count-only report");

    // 32 failures of one set at once
    send_burst(70);
    wait_idle();
    check(requests == 32, $sformatf("%0d requests for 32 failures", requests));
    $display("FIGURE rewrite_cycles %0.2f", real'(last_request - first_request + 1) / requests);
    check(last_request - first_request == 31, "burst not at one request per cycle");
    for (int i = 0; i < seen.size(); i++) begin
      for (int j = 0; j < i; j++) begin
        check(seen[i][39:27] != seen[j][39:27], "slot given twice");
      end
      check(seen[i][31:27] != seen[i][18:14], "request to the failing track");
    end

    // the same burst with req_ready low for one cycle in the middle
    send_burst(100);
    do @(negedge clk); while (requests < 12);
    req_ready = 1'b0;
    @(negedge clk);
    req_ready = 1'b1;
    wait_idle();
    $display("burst with one low cycle: %0d requests, %0d expired", requests, expired);
    check(requests + expired == 32, $sformatf("%0d requests for 32 failures", requests));
    $display("FIGURE drop_burst_idle_cycles %0d", idle_cycles());
    check(idle_cycles() == 0, $sformatf("%0d idle cycles after one cycle of req_ready low",
                                        idle_cycles()));

    // and with req_ready toggling
    send_burst(130);
    repeat (100) begin
      @(negedge clk);
      req_ready = !req_ready;
    end
    req_ready = 1'b1;
    wait_idle();
    $display("burst with req_ready toggling: %0d requests, %0d expired", requests, expired);
    check(requests + expired == 32, $sformatf("%0d requests for 32 failures", requests));
    $display("FIGURE toggle_burst_cycles %0.3f",
             real'(last_request - first_presented + 1) / requests);
    check(idle_cycles() == 0, $sformatf("%0d idle cycles with req_ready toggling",
                                        idle_cycles()));

    if (errors == 0) $display("PASS rwv_scheduler_tb");
    else $display("FAIL rwv_scheduler_tb, %0d errors", errors);
    $finish;
  end

endmodule
