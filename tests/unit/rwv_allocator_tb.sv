// Unit testbench of rwv_allocator against a plain model of the allocation rule
`timescale 1ns/1ps

module rwv_allocator_tb;

  localparam int LIMIT = 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  cfg_flight = 4'd4;
  logic [15:0] cfg_set_time = 16'd2342;
  logic [31:0] cfg_track_enable = '1;
  logic        grant_valid = 1'b0;
  logic [7:0]  grant_set = '0;
  logic [4:0]  grant_track = '0;
  logic [8:0]  grant_mismatch = '0;
  logic [5:0]  grant_flags = '0;
  logic [3:0]  grant_age = '0;
  logic        queue_full = 1'b0;
  logic        alloc_valid;
  logic [39:0] alloc_request;
  logic [23:0] alloc_deadline_base;
  logic [7:0]  alloc_first_set;
  logic [23:0] cycle_count;
  logic        drop_no_slot;
  logic        drop_queue_full;

  rwv_allocator dut (.*);

  always #4.1665 clk = ~clk;

  // model state
  bit          busy [16][32];
  int          tag [16];
  int          age [16];
  int          cycle;
  int          divider;
  bit          tick;

  // model pipeline: the grant seen at a rising edge is allocated two cycles later
  bit          prep_valid;
  int          prep_set;
  int          prep_track;
  int          prep_mismatch;
  int          prep_flags;
  int          prep_age;
  int          prep_flight;
  logic [31:0] prep_enable;
  bit          pending_valid;
  int          pending_set;
  int          pending_track;
  int          pending_mismatch;
  int          pending_flags;
  int          pending_age;
  int          pending_flight;
  logic [31:0] pending_enable;
  bit          expect_no_slot;
  bit          expect_queue_full;

  int          errors;
  int          allocations;
  int          no_slot_drops;
  int          full_drops;
  int          retags;

  // A row is free for set x once aged out, or while it holds x - 16 and
  // x - 16 is not after the failed set s.
  function automatic bit row_free(int row, int set, int failed_set);
    return age[row] >= 24 || (tag[row] == (set + 240) % 256 && (set - failed_set + 256) % 256 <= 16);
  endfunction

  function automatic bit row_holds(int row, int set);
    return age[row] < 24 && tag[row] == set;
  endfunction

  // missed pairs start from s + 3 + F, at least s + 5
  function automatic int base_offset(int flags, int flight);
    if ((flags & 5'h1C) == 5'h1C)
      return (flight == 1) ? 5 : flight + 3;
    return flight;
  endfunction

  // One model cycle, evaluated just before the rising edge that ends it
  task automatic model_cycle();
    bit          found;
    int          offset;
    int          x0;
    int          target_set;
    int          target_track;
    int          row;
    bit          retagged [16];
    logic [39:0] expected;

    found = 0;
    target_set = 0;
    target_track = 0;
    foreach (retagged[r]) retagged[r] = 0;

    offset = base_offset(pending_flags, pending_flight);
    if (pending_valid) begin
      x0 = (pending_set + offset + ((pending_age + 1 <= LIMIT) ? 0 : 1)) % 256;
      // the search ends at b + 14
      for (int i = 0; i < ((pending_age + 1 <= LIMIT) ? 15 : 14) && !found; i++) begin
        int x;
        x = (x0 + i) % 256;
        row = x % 16;
        for (int j = 1; j < 32 && !found; j++) begin
          int u;
          u = (pending_track + j) % 32;
          if (pending_enable[u]
              && (row_free(row, x, pending_set) || (row_holds(row, x) && !busy[row][u]))) begin
            found = 1;
            target_set = x;
            target_track = u;
          end
        end
      end
    end

    expected = {8'(target_set), 5'(target_track), 8'(pending_set), 5'(pending_track),
                9'(pending_mismatch), 5'(pending_flags)};

    if (alloc_valid !== (pending_valid && found && !queue_full)) begin
      $display("ERROR cycle %0d: alloc_valid %b, model %b", cycle, alloc_valid,
               pending_valid && found && !queue_full);
      errors++;
    end else if (alloc_valid) begin
      if (alloc_request !== expected) begin
        $display("ERROR cycle %0d: request %h, model %h (set %0d track %0d age %0d)", cycle,
                 alloc_request, expected, pending_set, pending_track, pending_age);
        errors++;
      end
      if (alloc_deadline_base !== 24'(cycle + LIMIT - 1 - pending_age)) begin
        $display("ERROR cycle %0d: deadline base %0d, model %0d", cycle, alloc_deadline_base,
                 cycle + LIMIT - 1 - pending_age);
        errors++;
      end
      if (alloc_first_set !== 8'(pending_set + offset)) begin
        $display("ERROR cycle %0d: first set %0d", cycle, alloc_first_set);
        errors++;
      end
    end

    if (drop_no_slot !== expect_no_slot || drop_queue_full !== expect_queue_full) begin
      $display("ERROR cycle %0d: drops %b %b, model %b %b", cycle, drop_no_slot,
               drop_queue_full, expect_no_slot, expect_queue_full);
      errors++;
    end
    expect_no_slot = pending_valid && !found;
    expect_queue_full = pending_valid && found && queue_full;
    no_slot_drops += int'(expect_no_slot);
    full_drops += int'(expect_queue_full);

    // mark
    if (pending_valid && found && !queue_full) begin
      allocations++;
      row = target_set % 16;
      if (!row_holds(row, target_set)) begin
        retags++;
        tag[row] = target_set;
        age[row] = 0;
        retagged[row] = 1;
        for (int u = 0; u < 32; u++) busy[row][u] = 0;
      end
      busy[row][target_track] = 1;
    end

    // ages step once per set time, in the cycle after the divider wraps
    if (tick) begin
      for (int r = 0; r < 16; r++) begin
        if (!retagged[r] && age[r] < 24) age[r]++;
      end
    end
    tick = (divider + 1 >= cfg_set_time);
    divider = tick ? 0 : divider + 1;

    // the grant now on the inputs is allocated two cycles later
    pending_valid = prep_valid;
    pending_set = prep_set;
    pending_track = prep_track;
    pending_mismatch = prep_mismatch;
    pending_flags = prep_flags;
    pending_age = prep_age;
    pending_flight = prep_flight;
    pending_enable = prep_enable;
    prep_valid = grant_valid && grant_flags[5];
    prep_set = grant_set;
    prep_track = grant_track;
    prep_mismatch = grant_mismatch;
    prep_flags = grant_flags[4:0];
    prep_age = (grant_age >= 13) ? 15 : grant_age + 2;
    prep_flight = (cfg_flight == 0) ? 1 : cfg_flight;
    prep_enable = cfg_track_enable;
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      #3;
      model_cycle();
      cycle++;
    end
  end

  // stimulus, applied after the rising edge
  task automatic grant(int set, int track, bit failed, int report_age, int flags = -1);
    @(posedge clk);
    #0.5;
    grant_valid = 1'b1;
    grant_set = 8'(set);
    grant_track = 5'(track);
    grant_mismatch = 9'($urandom_range(0, 480));
    if (!failed) grant_flags = 6'd0;
    else if (flags >= 0) grant_flags = {1'b1, 5'(flags)};
    else grant_flags = {1'b1, 5'($urandom_range(1, 31))};
    grant_age = 4'(report_age);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #0.5;
      grant_valid = 1'b0;
    end
  endtask

  initial begin
    string name;
    int flights[4] = '{0, 1, 4, 15};
    int fill_drops;
    foreach (tag[r]) begin
      tag[r] = 0;
      age[r] = 24;
    end
    errors = 0;
    cycle = 0;
    divider = 0;
    tick = 0;
    repeat (3) @(posedge clk);
    #0.5;
    rst_n = 1'b1;

    // Example of the interface description: track 13 fails in set 40 with F = 4
    grant(40, 13, 1, 6);
    idle(3);
    if (allocations != 1) begin
      $display("ERROR example: no allocation");
      errors++;
    end

    // back-to-back failures of one set on every track
    for (int t = 0; t < 32; t++) grant(60, t, 1, 6);
    idle(2);

    // late reports start one set later
    for (int t = 0; t < 8; t++) grant(90, t, 1, 10 + t % 4);
    idle(2);

    // missed pairs start from s + 5 with F = 1, else from s + 3 + F
    foreach (flights[k]) begin
      cfg_flight = 4'(flights[k]);
      for (int t = 0; t < 4; t++) grant(70 + 40 * k, t, 1, 6, 'h1D);
      grant(70 + 40 * k, 4, 1, 11, 'h1D);
      idle(2);
    end
    cfg_flight = 4'd4;

    // Random traffic with random masks, flights and a full queue now and
    // then. A short set time lets rows age out, else the table stays full.
    cfg_set_time = 16'd32;
    for (int n = 0; n < 20000; n++) begin
      if (n % 1000 == 0) begin
        cfg_track_enable = $urandom() | $urandom();
        if (n % 3000 == 0) cfg_track_enable = 32'h0000_0111 << $urandom_range(0, 20);
        cfg_flight = 4'($urandom_range(0, 15));
      end
      queue_full = ($urandom_range(0, 19) == 0);
      if ($urandom_range(0, 3) != 0) begin
        grant($urandom_range(100, 108), $urandom_range(0, 31), $urandom_range(0, 5) != 0,
              $urandom_range(4, 15));
      end else begin
        idle(1);
      end
    end
    queue_full = 1'b0;
    cfg_track_enable = '1;
    cfg_flight = 4'd4;
    idle(25 * 32);
    cfg_set_time = 16'd2342;

    // table filling up: three enabled tracks, one set, until no slot is left
    cfg_track_enable = 32'h0000_0007;
    fill_drops = no_slot_drops;
    for (int n = 0; n < 60; n++) grant(150, n % 3, 1, 5);
    idle(2);
    if (no_slot_drops == fill_drops) begin
      $display("ERROR fill: no DROP_NO_SLOT seen");
      errors++;
    end

    // rows age out after 24 set times with a short set time
    cfg_set_time = 16'd64;
    idle(70);
    for (int n = 0; n < 40; n++) grant(150, n % 3, 1, 5);
    idle(24 * 64 + 70);
    for (int n = 0; n < 40; n++) grant(150, n % 3, 1, 5);
    idle(2);
    // a row tagged long ago must not match a set 256 later
    for (int n = 0; n < 40; n++) grant(150 + 256, n % 3, 1, 5);
    idle(25 * 64 + 10);
    for (int n = 0; n < 3000; n++) begin
      if ($urandom_range(0, 1) != 0) grant($urandom_range(0, 255), $urandom_range(0, 2), 1,
                                           $urandom_range(4, 15));
      else idle($urandom_range(1, 200));
    end
    idle(4);

    $display("allocations %0d, retags %0d, no-slot drops %0d, queue-full drops %0d, cycles %0d",
             allocations, retags, no_slot_drops, full_drops, cycle);
    if (errors == 0 && allocations > 1000 && retags > 100 && full_drops > 0) begin
      $display("PASS rwv_allocator_tb");
    end else begin
      $display("FAIL rwv_allocator_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
