// Unit testbench of rwv_rewrite_queue and rwv_request_port
`timescale 1ns/1ps

module rwv_rewrite_queue_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] cfg_set_time = 16'd64;
  logic [23:0] cycle_count = '0;
  logic        alloc_valid = 1'b0;
  logic [39:0] alloc_request = '0;
  logic [23:0] alloc_deadline_base = '0;
  logic [7:0]  alloc_first_set = '0;
  logic        full;
  logic        queue_valid;
  logic [39:0] queue_request;
  logic        queue_ready;
  logic        drop_expired;
  logic        req_valid;
  logic [39:0] req_data;
  logic        req_ready = 1'b1;

  rwv_rewrite_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_set_time(cfg_set_time),
    .cycle_count(cycle_count),
    .alloc_valid(alloc_valid),
    .alloc_request(alloc_request),
    .alloc_deadline_base(alloc_deadline_base),
    .alloc_first_set(alloc_first_set),
    .full(full),
    .out_valid(queue_valid),
    .out_request(queue_request),
    .out_ready(queue_ready),
    .drop_expired(drop_expired)
  );

  rwv_request_port u_port (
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

  always @(posedge clk) begin
    if (rst_n) cycle_count <= cycle_count + 24'd1;
  end

  typedef struct {
    logic [39:0] request;
    logic [23:0] deadline;
  } entry_t;

  entry_t      model [$];
  int          errors;
  int          sequence_number;
  int          accepted;
  int          loaded;
  int          dropped;
  int          sent;
  int          bank_writes;
  int          last_sent;
  bit          drop_seen;
  bit          edge_test;
  int          presented_margin [$];

  function automatic bit passed(logic [23:0] deadline, logic [23:0] now);
    logic [23:0] margin;
    margin = deadline - now;
    return margin[23];
  endfunction

  // checks, just before each rising edge
  always @(negedge clk) begin
    if (rst_n) begin
      #3;
      if (alloc_valid) begin
        entry_t entry;
        logic [4:0] steps;
        steps = 5'(alloc_request[39:32] - alloc_first_set);
        entry.request = alloc_request;
        entry.deadline = alloc_deadline_base + 24'(steps) * 24'(cfg_set_time);
        model.push_back(entry);
        accepted++;
      end
      if (drop_expired) begin
        if (model.size() == 0) begin
          $display("ERROR %0d: drop with the model empty", cycle_count);
          errors++;
        end else begin
          entry_t entry;
          entry = model.pop_front();
          // dropped in the previous cycle, so it would have been presented now
          if (!passed(entry.deadline, cycle_count)) begin
            $display("ERROR %0d: entry %0d dropped before its deadline %0d", cycle_count,
                     entry.request[31:0], entry.deadline);
            errors++;
          end
          dropped++;
        end
      end
      if (queue_valid && queue_ready) begin
        if (model.size() == 0) begin
          $display("ERROR %0d: load with the model empty", cycle_count);
          errors++;
        end else begin
          entry_t entry;
          entry = model.pop_front();
          if (queue_request !== entry.request) begin
            $display("ERROR %0d: loaded %h, expected %h", cycle_count, queue_request,
                     entry.request);
            errors++;
          end
          if (!u_queue.empty && passed(entry.deadline, cycle_count + 24'd1)) begin
            $display("ERROR %0d: entry %0d presented in cycle %0d after its deadline %0d",
                     cycle_count, entry.request[31:0], cycle_count + 24'd1, entry.deadline);
            errors++;
          end
          if (edge_test && !u_queue.empty) begin
            presented_margin.push_back(int'(entry.deadline - (cycle_count + 24'd1)));
          end
          loaded++;
        end
      end
      if (req_valid && req_ready) begin
        if (int'(req_data[31:0]) <= last_sent) begin
          $display("ERROR %0d: request %0d after %0d", cycle_count, req_data[31:0], last_sent);
          errors++;
        end
        last_sent = int'(req_data[31:0]);
        sent++;
      end
      if (u_queue.bank_write_enable) bank_writes++;
    end
  end

  // One allocation attempt in the coming cycle, as the allocator makes it:
  // nothing is offered while the queue is full.
  task automatic offer(bit want, int margin);
    int steps;
    @(posedge clk);
    #0.5;
    alloc_valid = want && !full;
    if (alloc_valid) begin
      sequence_number++;
      steps = $urandom_range(0, 16);
      alloc_first_set = 8'($urandom());
      alloc_request = {alloc_first_set + 8'(steps), 32'(sequence_number)};
      alloc_deadline_base = cycle_count + 24'(margin) - 24'(steps) * 24'(cfg_set_time);
    end
  endtask

  task automatic settle(int cycles);
    repeat (cycles) offer(1'b0, 0);
  endtask

  task automatic drain();
    req_ready = 1'b1;
    while (model.size() != 0 || req_valid) offer(1'b0, 0);
    settle(2);
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("ERROR %0d: %s", cycle_count, message);
      errors++;
    end
  endtask

  // A burst of one allocation per cycle. With toggle set, req_ready is low in
  // every even cycle, else only in cycle low_cycle. Bubbles are cycles with
  // req_ready high and nothing presented, from the first presentation to the
  // last transfer of the burst.
  task automatic burst(int count, bit toggle, int low_cycle, output int bubbles, output int span);
    int  target;
    int  first;
    int  last;
    int  i;
    bit  idle [$];
    target = sent + count;
    first = -1;
    last = -1;
    i = 0;
    while (sent < target) begin
      offer(i < count, 1000);
      req_ready = toggle ? i[0] : (i != low_cycle);
      @(negedge clk);
      #3.5;
      if (req_valid && first < 0) first = i;
      if (req_valid && req_ready) last = i;
      idle.push_back(req_ready && !req_valid);
      i++;
    end
    bubbles = 0;
    for (int c = first; c <= last; c++) bubbles += int'(idle[c]);
    span = last - first + 1;
    req_ready = 1'b1;
    settle(3);
  endtask

  initial begin
    int first_cycle;
    int burst_sent;
    errors = 0;
    sequence_number = 0;
    last_sent = 0;
    repeat (3) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    settle(2);

    // burst of 20 from empty with req_ready high: one per cycle, one cycle late
    burst_sent = sent;
    for (int n = 0; n < 20; n++) begin
      offer(1'b1, 1000);
      if (n == 0) first_cycle = int'(cycle_count);
    end
    settle(1);
    check(sent - burst_sent == 19 && req_valid, "burst of 20 not at one per cycle");
    settle(2);
    check(sent - burst_sent == 20, "burst of 20 not delivered");
    check(bank_writes == 0, "burst used the banks");

    // burst of 20 with req_ready toggling
    for (int n = 0; n < 20; n++) begin
      req_ready = n[0];
      offer(1'b1, 1000);
    end
    drain();
    check(sent == 40, "toggled burst lost requests");

    // burst of 8 with req_ready low for one cycle: no idle ready cycle
    for (int low = 0; low < 8; low++) begin
      int bubbles;
      int span;
      burst(8, 1'b0, low, bubbles, span);
      $display("burst of 8, req_ready low in cycle %0d: %0d idle cycles, %0d cycles", low,
               bubbles, span);
      check(bubbles == 0, $sformatf("%0d idle cycles after req_ready fell in cycle %0d", bubbles,
                                    low));
      if (low == 3) $display("FIGURE drop_burst_idle_cycles %0d", bubbles);
    end

    // bursts with req_ready toggling: one transfer in every ready cycle
    begin
      int bubbles;
      int span;
      burst(16, 1'b1, 0, bubbles, span);
      $display("FIGURE toggle_burst_cycles %0.3f", real'(span) / 16.0);
      check(bubbles == 0, $sformatf("%0d idle cycles in the toggled burst", bubbles));
    end
    drain();
    check(sent == 40 + 8 * 8 + 16, "bursts lost requests");

    // overflow into the banks, order kept
    req_ready = 1'b0;
    burst_sent = sent;
    for (int n = 0; n < 200; n++) offer(1'b1, 100000);
    check(u_queue.bank_count > 150, "overflow did not reach the banks");
    drain();
    check(sent - burst_sent == 200, "overflow lost requests");

    // full at 520 entries behind the request register
    req_ready = 1'b0;
    burst_sent = accepted;
    for (int n = 0; n < 600; n++) offer(1'b1, 100000);
    check(full, "queue not full");
    check(accepted - burst_sent == 521, $sformatf("full after %0d", accepted - burst_sent));
    drain();

    // Deadline edge: after stalls of one to four cycles, bursts of requests
    // with every deadline near their presentation. Those presented must be in
    // time, and one presented exactly at its deadline shows that the rule is
    // not pessimistic.
    edge_test = 1'b1;
    for (int margin = 0; margin < 8; margin++) begin
      for (int stall = 1; stall <= 4; stall++) begin
        offer(1'b1, 1000);
        for (int n = 0; n < stall + 3; n++) begin
          offer(1'b1, margin);
          req_ready = (n >= stall);
        end
        settle(8);
      end
    end
    drain();
    edge_test = 1'b0;
    begin
      int closest;
      closest = 1000;
      foreach (presented_margin[i]) begin
        if (presented_margin[i] < closest) closest = presented_margin[i];
      end
      check(closest == 0, $sformatf("closest queued presentation %0d cycles before the deadline",
                                    closest));
    end
    check(dropped > 0, "no drop at the deadline edge");

    // deadlines passing while req_ready is low
    req_ready = 1'b0;
    for (int n = 0; n < 100; n++) offer(1'b1, $urandom_range(20, 400));
    settle(300);
    drain();
    check(dropped > 0, "no expired drop");

    // random traffic
    for (int n = 0; n < 200000; n++) begin
      // The deadline is formed one cycle after the allocation, so the set
      // time only changes with no allocation in between.
      if (n % 5000 == 0) begin
        settle(2);
        cfg_set_time = 16'($urandom_range(64, 3000));
      end
      req_ready = ($urandom_range(0, 3) != 0) ^ (n % 20000 > 15000);
      offer($urandom_range(0, 2) == 0, $urandom_range(0, 3000));
    end
    drain();

    $display("accepted %0d, loaded %0d, sent %0d, dropped %0d, bank writes %0d",
             accepted, loaded, sent, dropped, bank_writes);
    check(accepted == loaded + dropped && loaded == sent, "requests lost");
    check(bank_writes > 0 && dropped > 0, "random traffic reached neither the banks nor a drop");
    if (errors == 0) $display("PASS rwv_rewrite_queue_tb");
    else $display("FAIL rwv_rewrite_queue_tb, %0d errors", errors);
    $finish;
  end

endmodule
