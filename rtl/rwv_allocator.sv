// Rewrite slot allocator with the 16-set by 32-track occupancy table.
// A granted failed report is prepared in one cycle (first candidate set,
// track masks, deadline base, and whether each row is empty for its candidate
// set) and allocated in the next: every row is searched in parallel for its
// first free track after the failing one, the earliest candidate row with a
// free slot is taken, and the slot is marked in the same cycle, so the
// following allocation sees it without a stall or bypass.
module rwv_allocator (
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  // The assertions sample the asynchronous reset as an ordinary signal.
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET

  // configuration shadows
  input  logic [3:0]  cfg_flight,
  input  logic [15:0] cfg_set_time,
  input  logic [31:0] cfg_track_enable,

  // granted report
  input  logic        grant_valid,
  input  logic [7:0]  grant_set,
  input  logic [4:0]  grant_track,
  input  logic [8:0]  grant_mismatch,
  input  logic [5:0]  grant_flags,
  input  logic [3:0]  grant_age,

  // rewrite queue
  input  logic        queue_full,
  output logic        alloc_valid,
  output logic [39:0] alloc_request,
  output logic [23:0] alloc_deadline_base,
  output logic [7:0]  alloc_first_set,
  output logic [23:0] cycle_count,

  // drop events
  output logic        drop_no_slot,
  output logic        drop_queue_full
);

  localparam int ROWS = 16;
  localparam int TRACKS = 32;
  localparam logic [4:0] AGE_EMPTY = 5'd16;

  // Lowest set bit as {any, index}, by a tree of two-way merges
  function automatic logic [5:0] lowest_track(input logic [TRACKS-1:0] bits);
    logic [TRACKS-1:0]      any;
    logic [TRACKS-1:0][4:0] index;
    any = bits;
    index = '0;
    for (int level = 0; level < 5; level++) begin
      for (int node = 0; node < (TRACKS >> (level + 1)); node++) begin
        if (any[2 * node]) begin
          index[node] = index[2 * node];
        end else begin
          index[node] = index[2 * node + 1] | (5'd1 << level);
        end
        any[node] = any[2 * node] | any[2 * node + 1];
      end
    end
    return {any[0], index[0]};
  endfunction

  function automatic logic [ROWS-1:0] first_row(input logic [ROWS-1:0] bits);
    logic [ROWS-1:0] seen;
    seen = bits;
    for (int step = 1; step < ROWS; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return bits & ~(seen << 1);
  endfunction

  function automatic logic [3:0] encode_row(input logic [ROWS-1:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int r = 0; r < ROWS; r++) begin
      index = index | ({4{onehot[r]}} & 4'(r));
    end
    return index;
  endfunction

  // Row r holds sets x with x mod 16 = r, so the low nibble of a tag is the
  // row number. Only the high nibble is kept.
  function automatic logic [ROWS-1:0][3:0] row_sets(input logic [7:0] start_set);
    logic [ROWS-1:0][3:0] high;
    for (int r = 0; r < ROWS; r++) begin
      if (4'(r) < start_set[3:0]) begin
        high[r] = start_set[7:4] + 4'd1;
      end else begin
        high[r] = start_set[7:4];
      end
    end
    return high;
  endfunction

  // free-running counters
  logic [15:0] set_count;
  logic [16:0] set_count_next;
  logic        set_tick;

  assign set_count_next = {1'b0, set_count} + 17'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      set_count <= '0;
      set_tick <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 24'd1;
      if (set_count_next >= {1'b0, cfg_set_time}) begin
        set_count <= '0;
        set_tick <= 1'b1;
      end else begin
        set_count <= set_count_next[15:0];
        set_tick <= 1'b0;
      end
    end
  end

  // occupancy table
  logic [ROWS-1:0][TRACKS-1:0] slot_busy;
  logic [ROWS-1:0][3:0]        row_tag;
  logic [ROWS-1:0][4:0]        row_age;

  // allocation stage registers
  logic                      stage_valid;
  logic [7:0]                stage_set;
  logic [4:0]                stage_track;
  logic [8:0]                stage_mismatch;
  logic [4:0]                stage_flags;
  logic [7:0]                stage_first_set;
  logic [7:0]                stage_start_set;
  logic [23:0]               stage_deadline_base;
  logic [TRACKS-1:0]         stage_allowed;
  logic [TRACKS-1:0]         stage_after_track;
  logic [ROWS-1:0]           stage_row_empty;
  logic [ROWS-1:0]           stage_row_searched;

  // preparation of the next allocation
  logic [3:0]                flight;
  logic [3:0]                next_age;
  logic                      next_late;
  logic [7:0]                next_first_set;
  logic [7:0]                next_start_set;
  logic [ROWS-1:0][3:0]      next_row_set;
  logic [TRACKS-1:0]         next_allowed;
  logic [TRACKS-1:0]         next_after_track;
  logic [23:0]               next_deadline_base;
  logic [ROWS-1:0]           next_row_searched;

  assign flight = (cfg_flight == 4'd0) ? 4'd1 : cfg_flight;
  assign next_age = (grant_age == 4'd15) ? 4'd15 : grant_age + 4'd1;
  assign next_late = ({1'b0, next_age} + 5'd1) > 5'(rwv_pkg::REPORT_LIMIT);
  assign next_first_set = grant_set + {4'd0, flight};
  assign next_start_set = next_first_set + {7'd0, next_late};
  assign next_row_set = row_sets(next_start_set);
  assign next_deadline_base = cycle_count + 24'(rwv_pkg::REPORT_LIMIT) - {20'd0, next_age};

  always_comb begin
    for (int u = 0; u < TRACKS; u++) begin
      next_allowed[u] = cfg_track_enable[u] && grant_track != 5'(u);
      next_after_track[u] = (5'(u) > grant_track);
    end
  end

  // The search ends at s + F + 14. Its rows then never alias the row of
  // s + F - 1 or s + F, which can still hold live bookings of reports from
  // the set before or of earlier reports of this set.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      next_row_searched[r] = 4'(r) != (next_first_set[3:0] - 4'd1);
      if (next_late && 4'(r) == next_first_set[3:0]) begin
        next_row_searched[r] = 1'b0;
      end
    end
  end

  // search
  logic [ROWS-1:0][3:0]        row_set;
  logic                        any_allowed;
  logic [ROWS-1:0][TRACKS-1:0] slot_free;
  logic [ROWS-1:0][5:0]        choice_after;
  logic [ROWS-1:0][5:0]        choice_any;
  logic [ROWS-1:0][4:0]        row_track;
  logic [ROWS-1:0][TRACKS-1:0] row_choice;
  logic [ROWS-1:0]             row_any;
  logic [ROWS-1:0]             row_from_start;
  logic [ROWS-1:0]             row_select;
  logic                        found;
  logic                        take;
  logic                        mark;
  logic [ROWS-1:0]             row_mark;
  logic [ROWS-1:0]             retag;

  assign row_set = row_sets(stage_start_set);
  assign any_allowed = |stage_allowed;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      slot_free[r] = (stage_row_empty[r] ? {TRACKS{1'b1}} : ~slot_busy[r]) & stage_allowed;

      // The row-empty flag enters after the wide OR to keep its fanout off
      // the row pick.
      row_any[r] = stage_row_searched[r] && (stage_row_empty[r] ? any_allowed : |(~slot_busy[r] & stage_allowed));
      row_from_start[r] = (4'(r) >= stage_start_set[3:0]);

      // Cyclic order from the failing track: first take the lowest free
      // track above it, and only when there is none the lowest overall.
      choice_after[r] = lowest_track(slot_free[r] & stage_after_track);
      choice_any[r] = lowest_track(slot_free[r]);
      if (choice_after[r][5]) begin
        row_track[r] = choice_after[r][4:0];
      end else begin
        row_track[r] = choice_any[r][4:0];
      end
      for (int u = 0; u < TRACKS; u++) begin
        row_choice[r][u] = (row_track[r] == 5'(u));
      end
    end
  end

  // Same two-encoder order over the rows, starting at the first candidate row
  always_comb begin
    if (|(row_any & row_from_start)) begin
      row_select = first_row(row_any & row_from_start);
    end else begin
      row_select = first_row(row_any);
    end
  end

  // A row is selected only when it has a free slot, so the row enables
  // need not wait for the found flag.
  assign found = |row_any;
  assign take = stage_valid && !queue_full;
  assign mark = take && found;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_mark[r] = take && row_select[r];
      retag[r] = row_mark[r] && stage_row_empty[r];
    end
  end

  // request fields
  logic [4:0] target_track;
  logic [3:0] target_high;

  always_comb begin
    target_track = '0;
    target_high = '0;
    for (int r = 0; r < ROWS; r++) begin
      target_track = target_track | ({5{row_select[r]}} & row_track[r]);
      target_high = target_high | ({4{row_select[r]}} & row_set[r]);
    end
  end

  assign alloc_valid = mark;
  assign alloc_request = {target_high, encode_row(row_select), target_track,
                          stage_set, stage_track, stage_mismatch, stage_flags};
  assign alloc_deadline_base = stage_deadline_base;
  assign alloc_first_set = stage_first_set;

  // Row emptiness for the next allocation is found here, one cycle early,
  // against the table as this cycle leaves it. Only the retag of the row
  // marked now is late, so it selects between two precomputed answers.
  logic [ROWS-1:0][4:0] age_kept;
  logic [ROWS-1:0]      empty_kept;
  logic [ROWS-1:0]      empty_retagged;
  logic [ROWS-1:0]      next_row_empty;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      if (set_tick && row_age[r] != AGE_EMPTY) begin
        age_kept[r] = row_age[r] + 5'd1;
      end else begin
        age_kept[r] = row_age[r];
      end
      empty_kept[r] = (age_kept[r] == AGE_EMPTY) || (row_tag[r] != next_row_set[r]);
      empty_retagged[r] = (row_set[r] != next_row_set[r]);
      next_row_empty[r] = retag[r] ? empty_retagged[r] : empty_kept[r];
    end
  end

  // table update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      row_tag <= '0;
      for (int r = 0; r < ROWS; r++) begin
        row_age[r] <= AGE_EMPTY;
      end
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (row_mark[r]) begin
          slot_busy[r] <= (stage_row_empty[r] ? {TRACKS{1'b0}} : slot_busy[r]) | row_choice[r];
        end
        if (retag[r]) begin
          row_tag[r] <= row_set[r];
          row_age[r] <= '0;
        end else begin
          row_age[r] <= age_kept[r];
        end
      end
    end
  end

  // stage registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_set <= '0;
      stage_track <= '0;
      stage_mismatch <= '0;
      stage_flags <= '0;
      stage_first_set <= '0;
      stage_start_set <= '0;
      stage_deadline_base <= '0;
      stage_allowed <= '0;
      stage_after_track <= '0;
      stage_row_empty <= '1;
      stage_row_searched <= '0;
    end else begin
      stage_valid <= grant_valid && grant_flags[rwv_pkg::FLAG_FAILED];
      stage_set <= grant_set;
      stage_track <= grant_track;
      stage_mismatch <= grant_mismatch;
      stage_flags <= grant_flags[4:0];
      stage_first_set <= next_first_set;
      stage_start_set <= next_start_set;
      stage_deadline_base <= next_deadline_base;
      stage_allowed <= next_allowed;
      stage_after_track <= next_after_track;
      stage_row_empty <= next_row_empty;
      stage_row_searched <= next_row_searched;
    end
  end

  // drop events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_no_slot <= 1'b0;
      drop_queue_full <= 1'b0;
    end else begin
      drop_no_slot <= stage_valid && !found;
      drop_queue_full <= stage_valid && found && queue_full;
    end
  end

  // assertions
  logic              chosen_busy;
  logic              chosen_row_empty;
  logic [TRACKS-1:0] chosen_choice;

  always_comb begin
    chosen_busy = 1'b0;
    chosen_row_empty = 1'b0;
    chosen_choice = '0;
    for (int r = 0; r < ROWS; r++) begin
      chosen_choice = chosen_choice | ({TRACKS{row_select[r]}} & row_choice[r]);
      chosen_busy = chosen_busy | (row_select[r] && |(slot_busy[r] & row_choice[r]));
      chosen_row_empty = chosen_row_empty | (row_select[r] && stage_row_empty[r]);
    end
  end

  // one slot per allocation
  assert property (@(posedge clk) disable iff (!rst_n)
    (row_select & (row_select - 16'd1)) == 16'd0);
  assert property (@(posedge clk) disable iff (!rst_n)
    !mark || (chosen_choice & (chosen_choice - 32'd1)) == 32'd0);

  // a marked slot of a live row is never chosen again
  assert property (@(posedge clk) disable iff (!rst_n)
    !mark || chosen_row_empty || !chosen_busy);

  // never the failing track, never a disabled one
  assert property (@(posedge clk) disable iff (!rst_n)
    !mark || (target_track != stage_track && stage_allowed[target_track]));

  // the precomputed row state matches the table
  for (genvar r = 0; r < ROWS; r++) begin : g_row_check
    assert property (@(posedge clk) disable iff (!rst_n)
      stage_row_empty[r] == (row_age[r] == AGE_EMPTY || row_tag[r] != row_set[r]));
  end

endmodule
