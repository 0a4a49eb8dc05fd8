// Rewrite queue of 520 entries between the allocator and the request port.
// An allocation that finds the queue empty goes straight out. Otherwise it
// gets its deadline in a two-register input pipeline and is appended to eight
// flop entries, or to the 512 bank entries once the flops are full or the banks
// already hold older entries. The banks refill the flops in cycles without a
// bank write. The oldest entry, wherever it is, feeds the request port, and a
// queued entry that would be presented after its deadline is dropped instead.
module rwv_rewrite_queue (
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  // The assertions sample the asynchronous reset as an ordinary signal.
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic [15:0] cfg_set_time,
  input  logic [23:0] cycle_count,

  // allocator
  input  logic        alloc_valid,
  input  logic [39:0] alloc_request,
  input  logic [23:0] alloc_deadline_base,
  input  logic [7:0]  alloc_first_set,
  output logic        full,

  // request port
  output logic        out_valid,
  output logic [39:0] out_request,
  input  logic        out_ready,

  output logic        drop_expired
);

  localparam int FLOP_ENTRIES = 8;
  localparam int BANK_ENTRIES = 512;
  localparam int CAPACITY = FLOP_ENTRIES + BANK_ENTRIES;

  typedef struct packed {
    logic [23:0] deadline;
    logic [39:0] request;
  } entry_t;

  // occupancy
  logic        empty;
  logic [9:0]  held;

  // input pipeline
  logic        step_valid;
  logic [39:0] step_request;
  logic [23:0] step_base;
  logic [7:0]  step_first_set;
  logic        step_base_early;
  logic        step_base_near;
  logic [23:0] step_margin;
  logic        stage_valid;
  entry_t      stage_entry;
  logic        stage_late;

  // flop entries
  entry_t [FLOP_ENTRIES-1:0] flop_entry;
  logic [2:0]  flop_read;
  logic [2:0]  flop_write;
  logic [3:0]  flop_count;

  // bank entries
  logic [8:0]  bank_read;
  logic [8:0]  bank_write;
  logic [9:0]  bank_count;
  logic [1:0]  read_pending;
  entry_t      bank_data;

  // head and output
  entry_t      head;
  logic        head_valid;
  logic        head_late;
  logic        bank_idle;
  logic        from_head;
  logic        from_stage;
  logic        from_step;
  logic        step_in_time;
  logic        queued_valid;
  logic [39:0] queued_request;
  logic        bypass;
  logic        accept;
  logic        pop;
  logic        stage_take;
  logic        step_take;
  logic        remove;
  logic        expire;

  assign head = flop_entry[flop_read];
  assign head_valid = (flop_count != 4'd0);

  // The oldest entry is the flop head, else nothing while the banks hold
  // entries, else the second pipeline register, else the first.
  assign bank_idle = (bank_count == 10'd0) && (read_pending == 2'b00);
  assign from_head = head_valid;
  assign from_stage = !head_valid && bank_idle && stage_valid;
  assign from_step = !head_valid && bank_idle && !stage_valid && step_valid;

  assign queued_valid = (from_head && !head_late) || (from_stage && !stage_late)
                        || (from_step && step_in_time);
  assign queued_request = from_head ? head.request
                          : from_stage ? stage_entry.request
                          : step_request;

  assign out_valid = empty ? alloc_valid : queued_valid;
  assign out_request = empty ? alloc_request : queued_request;

  assign bypass = empty && out_ready;
  assign accept = alloc_valid && !bypass;
  assign pop = from_head && (head_late || out_ready);
  assign stage_take = from_stage && (stage_late || out_ready);
  assign step_take = from_step && step_in_time && out_ready;
  assign remove = pop || stage_take || step_take;
  assign expire = (from_head && head_late) || (from_stage && stage_late);

  // Deadline. The product of the set offset (at most 14 here, 31 by width)
  // and SET_TIME is written as shifted partial products, so that it and the
  // base add up in one carry-save tree with a single carry chain.
  logic [4:0]        steps;
  logic [4:0][23:0]  step_part;
  logic [23:0]       deadline;

  assign steps = 5'(step_request[39:32] - step_first_set);

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      step_part[k] = steps[k] ? (24'(cfg_set_time) << k) : 24'd0;
    end
  end

  assign deadline = step_base + step_part[0] + step_part[1] + step_part[2] + step_part[3]
                    + step_part[4];

  // Every deadline test is made a cycle ahead, for the cycle in which the
  // entry would be presented, which is two cycles after the test.
  function automatic logic late_next(input logic [23:0] limit, input logic [23:0] now);
    logic signed [23:0] margin;
    margin = limit - now - 24'd2;
    return margin < 24'sd0;
  endfunction

  // The first register's full deadline is not ready in time, so an entry is
  // loaded from there only when its base alone is in time, or when it targets
  // a later set than s + F and SET_TIME is at least 64. Anything else waits
  // one cycle for the exact test in the second register. With the allocator's
  // base this holds back only entries allocated at age 10 or more.
  logic signed [23:0] base_margin;

  assign base_margin = alloc_deadline_base - cycle_count - 24'd2;
  assign step_in_time = step_base_early
                        || (step_base_near && steps != 5'd0 && cfg_set_time >= 16'd64);

  // The stage test adds the set offset to a margin taken a cycle earlier, so
  // only one carry chain follows the multiplier.
  logic signed [23:0] stage_margin;

  assign stage_margin = step_margin + step_part[0] + step_part[1] + step_part[2] + step_part[3]
                        + step_part[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_request <= '0;
      step_base <= '0;
      step_first_set <= '0;
      step_base_early <= 1'b0;
      step_base_near <= 1'b0;
      step_margin <= '0;
      stage_valid <= 1'b0;
      stage_entry <= '0;
      stage_late <= 1'b0;
    end else begin
      // The entry is loaded in every cycle, so that the late accept only
      // reaches step_valid.
      step_valid <= accept;
      step_request <= alloc_request;
      step_base <= alloc_deadline_base;
      step_first_set <= alloc_first_set;
      step_base_early <= (base_margin >= 24'sd0);
      step_base_near <= (base_margin >= -24'sd64);
      step_margin <= base_margin - 24'd1;
      stage_valid <= step_valid && !step_take;
      if (step_valid) begin
        stage_entry <= '{deadline: deadline, request: step_request};
        stage_late <= (stage_margin < 24'sd0);
      end
    end
  end

  // Entries go to the flops only while the banks hold nothing older. Bank
  // writes take the port first, and reads fill the flops in the gaps, with
  // room kept for the two reads that may be in flight.
  logic       direct;
  logic       fill;
  logic       bank_write_enable;
  logic       bank_read_enable;
  logic [3:0] flop_claim;

  assign flop_claim = flop_count + {3'd0, read_pending[0]} + {3'd0, read_pending[1]};
  assign direct = stage_valid && bank_idle && flop_count != 4'(FLOP_ENTRIES);
  assign bank_write_enable = stage_valid && !direct;
  assign bank_read_enable = !bank_write_enable && bank_count != 10'd0
                            && flop_claim < 4'(FLOP_ENTRIES);
  assign fill = read_pending[1];

  rwv_queue_bank u_queue_bank0 (
    .clk(clk),
    .enable(bank_write_enable || bank_read_enable),
    .write(bank_write_enable),
    .address(bank_write_enable ? bank_write : bank_read),
    .write_data(stage_entry[31:0]),
    .read_data(bank_data[31:0])
  );

  rwv_queue_bank u_queue_bank1 (
    .clk(clk),
    .enable(bank_write_enable || bank_read_enable),
    .write(bank_write_enable),
    .address(bank_write_enable ? bank_write : bank_read),
    .write_data(stage_entry[63:32]),
    .read_data(bank_data[63:32])
  );

  // pointers and counts
  logic   flop_load;
  logic   flop_push;
  entry_t flop_input;

  // A stage entry that the request port takes is still written into the
  // empty flops, but the write pointer does not move. This keeps req_ready
  // away from the 512 entry enables and the bank pins.
  assign flop_load = direct || fill;
  assign flop_push = flop_load && !stage_take;
  assign flop_input = fill ? bank_data : stage_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flop_entry <= '0;
      flop_read <= '0;
      flop_write <= '0;
      flop_count <= '0;
      bank_read <= '0;
      bank_write <= '0;
      bank_count <= '0;
      read_pending <= '0;
    end else begin
      if (flop_load) begin
        flop_entry[flop_write] <= flop_input;
      end
      if (flop_push) begin
        flop_write <= flop_write + 3'd1;
      end
      if (pop) begin
        flop_read <= flop_read + 3'd1;
      end
      case ({flop_push, pop})
        2'b10: flop_count <= flop_count + 4'd1;
        2'b01: flop_count <= flop_count - 4'd1;
        default: flop_count <= flop_count;
      endcase

      if (bank_write_enable) begin
        bank_write <= bank_write + 9'd1;
      end
      if (bank_read_enable) begin
        bank_read <= bank_read + 9'd1;
      end
      bank_count <= bank_count + {9'd0, bank_write_enable} - {9'd0, bank_read_enable};
      read_pending <= {read_pending[0], bank_read_enable};
    end
  end

  // The late pop only selects among the tests of the three entries that can
  // be the head next, which keeps the 24-bit compare out of the req_ready path.
  logic late_kept;
  logic late_following;
  logic late_input;

  assign late_kept = late_next(head.deadline, cycle_count);
  assign late_following = late_next(flop_entry[flop_read + 3'd1].deadline, cycle_count);
  assign late_input = late_next(flop_input.deadline, cycle_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_late <= 1'b0;
    end else if (pop) begin
      head_late <= (flop_count == 4'd1) ? late_input : late_following;
    end else begin
      head_late <= (flop_count == 4'd0) ? late_input : late_kept;
    end
  end

  // Full and empty are registered, and the late accept and pop only pick
  // among answers formed from the registered counts. The queue is full when
  // the banks, together with the entries still in the input pipeline, would
  // take no more. The flops fill first, so this is 520 held entries when the
  // head does not move, and it can come a little earlier only while the
  // flops wait for their refill behind a long run of bank writes.
  logic [9:0] bank_next;
  logic       bank_full_kept;
  logic       bank_full_added;

  assign bank_next = bank_count + {9'd0, bank_write_enable} - {9'd0, bank_read_enable}
                     + {9'd0, step_valid};
  assign bank_full_kept = (bank_next >= 10'(BANK_ENTRIES));
  assign bank_full_added = (bank_next >= 10'(BANK_ENTRIES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      empty <= 1'b1;
      full <= 1'b0;
      drop_expired <= 1'b0;
    end else begin
      case ({accept, remove})
        2'b10: held <= held + 10'd1;
        2'b01: held <= held - 10'd1;
        default: held <= held;
      endcase
      if (accept) begin
        empty <= 1'b0;
        full <= bank_full_added;
      end else begin
        empty <= (held == 10'd0) || (held == 10'd1 && remove);
        full <= bank_full_kept;
      end
      drop_expired <= expire;
    end
  end

  // occupancy is consistent and within bounds
  assert property (@(posedge clk) disable iff (!rst_n)
    held == 10'(step_valid) + 10'(stage_valid) + 10'(flop_count) + 10'(read_pending[0])
            + 10'(read_pending[1]) + bank_count);
  assert property (@(posedge clk) disable iff (!rst_n)
    held <= 10'(CAPACITY) && flop_claim <= 4'(FLOP_ENTRIES));
  assert property (@(posedge clk) disable iff (!rst_n)
    !bank_write_enable || bank_count < 10'(BANK_ENTRIES));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && full));
  assert property (@(posedge clk) disable iff (!rst_n)
    empty == (held == 10'd0));

  // Order: an entry passes older ones neither by the bypass nor into the flops
  assert property (@(posedge clk) disable iff (!rst_n)
    !(bypass && alloc_valid) || held == 10'd0);
  assert property (@(posedge clk) disable iff (!rst_n)
    !direct || (bank_count == 10'd0 && read_pending == 2'b00 && !fill));
  assert property (@(posedge clk) disable iff (!rst_n)
    !stage_take || (flop_count == 4'd0 && !bank_write_enable && !fill));

  // A queued entry handed out is still in time in its first cycle on req_valid
  assert property (@(posedge clk) disable iff (!rst_n)
    !(from_stage && out_ready && !stage_late)
    || !late_next(stage_entry.deadline, cycle_count - 24'd1));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(from_head && out_ready && !head_late) || !late_next(head.deadline, cycle_count - 24'd1));
  assert property (@(posedge clk) disable iff (!rst_n)
    !step_take || !late_next(deadline, cycle_count - 24'd1));
  assert property (@(posedge clk) disable iff (!rst_n)
    !step_valid || (stage_margin < 24'sd0) == late_next(deadline, cycle_count));

endmodule
