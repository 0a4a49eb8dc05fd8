// Rewrite slot allocator with the 16-set by 32-track occupancy table.
// A granted failed report passes two preparation stages and is allocated in
// the third cycle. The first stage works from the report alone (candidate
// sets, track masks, deadline base). The second searches every row of the
// table for its first free track, both as the table stands and as it will
// stand if the allocation in progress takes its slot in that row. The
// allocation cycle then only picks the earliest candidate row and marks the
// slot, so the next allocation sees the mark without a stall. A row tagged
// with another set is taken over only once it has aged out, or when it holds
// the set 16 before the candidate and that set is not after the failed one,
// which has already been written.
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
  localparam logic [4:0] AGE_EMPTY = 5'd24;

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

  // Lowest and second lowest set row as {any, index, two, index}
  function automatic logic [9:0] first_two_rows(input logic [ROWS-1:0] bits);
    logic [ROWS-1:0]      one;
    logic [ROWS-1:0]      two;
    logic [ROWS-1:0][3:0] first;
    logic [ROWS-1:0][3:0] second;
    one = bits;
    two = '0;
    first = '0;
    second = '0;
    for (int level = 0; level < 4; level++) begin
      for (int node = 0; node < (ROWS >> (level + 1)); node++) begin
        if (one[2 * node]) begin
          first[node] = first[2 * node];
          if (two[2 * node]) begin
            second[node] = second[2 * node];
          end else begin
            second[node] = first[2 * node + 1] | (4'd1 << level);
          end
        end else begin
          first[node] = first[2 * node + 1] | (4'd1 << level);
          second[node] = second[2 * node + 1] | (4'd1 << level);
        end
        two[node] = two[2 * node] || (one[2 * node] && one[2 * node + 1])
                    || (!one[2 * node] && two[2 * node + 1]);
        one[node] = one[2 * node] || one[2 * node + 1];
      end
    end
    return {one[0], first[0], two[0], second[0]};
  endfunction

  function automatic logic [ROWS-1:0] rows_below(input logic [3:0] row);
    logic [ROWS-1:0] below;
    for (int r = 0; r < ROWS; r++) begin
      below[r] = 4'(r) < row;
    end
    return below;
  endfunction

  function automatic logic [ROWS-1:0] first_row(input logic [ROWS-1:0] bits);
    logic [ROWS-1:0] seen;
    seen = bits;
    for (int step = 1; step < ROWS; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return bits & ~(seen << 1);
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
  logic        tick_next;

  assign set_count_next = {1'b0, set_count} + 17'd1;
  assign tick_next = (set_count_next >= {1'b0, cfg_set_time});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      set_count <= '0;
      set_tick <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 24'd1;
      if (tick_next) begin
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
  logic [ROWS-1:0]             row_gone;

  // report stage, in the grant cycle
  logic [3:0]           flight;
  logic [4:0]           flight_missed;
  logic                 grant_missed;
  logic [4:0]           grant_offset;
  logic [3:0]           grant_alloc_age;
  logic                 grant_late;
  logic [7:0]           grant_first_set;
  logic [7:0]           grant_start_set;
  logic [7:0]           grant_older_set;
  logic [4:0]           grant_reach;
  logic [ROWS-1:0]      grant_searched;
  logic [ROWS-1:0]      grant_from_start;
  logic [ROWS-1:0]      grant_written;
  logic [TRACKS-1:0]    grant_allowed;
  logic [TRACKS-1:0]    grant_after;

  // The allocation is two cycles after the grant, so the age there is the
  // grant age plus two.
  assign flight = (cfg_flight == 4'd0) ? 4'd1 : cfg_flight;
  assign grant_alloc_age = (grant_age >= 4'd13) ? 4'd15 : grant_age + 4'd2;
  assign grant_late = ({1'b0, grant_alloc_age} + 5'd1) > 5'(rwv_pkg::REPORT_LIMIT);

  // A missed pair's cycle 0 is the echo of s + 4, as for a readback of
  // s + 3 at lag 0, so its base is s + 3 + F, and at least s + 5 because
  // s + 4 is already being written.
  assign flight_missed = (flight == 4'd1) ? 5'd5 : {1'b0, flight} + 5'd3;
  assign grant_missed = grant_flags[rwv_pkg::FLAG_NO_REFERENCE] && grant_flags[rwv_pkg::FLAG_HEADER_LOST]
                        && grant_flags[rwv_pkg::FLAG_TRUNCATED];
  assign grant_offset = grant_missed ? flight_missed : {1'b0, flight};
  assign grant_first_set = grant_set + {3'd0, grant_offset};
  assign grant_start_set = grant_first_set + {7'd0, grant_late};
  assign grant_older_set = grant_start_set - 8'd16;
  assign grant_reach = grant_offset + {4'd0, grant_late};

  // The search ends at base + 14, so a request that retags a row has its
  // deadline at most 14 set times and 3 cycles later, before the row can age
  // out. Rows from the start up to the row of s hold the candidates x whose
  // x - 16 is not after s.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      grant_searched[r] = 4'(r) != (grant_first_set[3:0] - 4'd1);
      if (grant_late && 4'(r) == grant_first_set[3:0]) begin
        grant_searched[r] = 1'b0;
      end
      grant_from_start[r] = (4'(r) >= grant_start_set[3:0]);
      if (grant_start_set[3:0] <= grant_set[3:0]) begin
        grant_written[r] = (4'(r) >= grant_start_set[3:0]) && (4'(r) <= grant_set[3:0]);
      end else begin
        grant_written[r] = (4'(r) >= grant_start_set[3:0]) || (4'(r) <= grant_set[3:0]);
      end
      if (grant_reach > 5'd16) begin
        grant_written[r] = 1'b0;
      end
    end
    for (int u = 0; u < TRACKS; u++) begin
      grant_allowed[u] = cfg_track_enable[u] && grant_track != 5'(u);
      grant_after[u] = (5'(u) > grant_track);
    end
  end

  logic                 prep_valid;
  logic [7:0]           prep_set;
  logic [4:0]           prep_track;
  logic [8:0]           prep_mismatch;
  logic [4:0]           prep_flags;
  logic [7:0]           prep_first_set;
  logic [23:0]          prep_deadline_base;
  logic [ROWS-1:0][3:0] prep_row_set;
  logic [ROWS-1:0][3:0] prep_row_older;
  logic [ROWS-1:0]      prep_written;
  logic [ROWS-1:0]      prep_searched;
  logic [ROWS-1:0]      prep_from_start;
  logic [TRACKS-1:0]    prep_allowed;
  logic [TRACKS-1:0]    prep_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_valid <= 1'b0;
      prep_set <= '0;
      prep_track <= '0;
      prep_mismatch <= '0;
      prep_flags <= '0;
      prep_first_set <= '0;
      prep_deadline_base <= '0;
      prep_row_set <= '0;
      prep_row_older <= '0;
      prep_written <= '0;
      prep_searched <= '0;
      prep_from_start <= '0;
      prep_allowed <= '0;
      prep_after <= '0;
    end else begin
      prep_valid <= grant_valid && grant_flags[rwv_pkg::FLAG_FAILED];
      prep_set <= grant_set;
      prep_track <= grant_track;
      prep_mismatch <= grant_mismatch;
      prep_flags <= grant_flags[4:0];
      prep_first_set <= grant_first_set;
      prep_deadline_base <= cycle_count + 24'(rwv_pkg::REPORT_LIMIT + 1) - {20'd0, grant_alloc_age};
      prep_row_set <= row_sets(grant_start_set);
      prep_row_older <= row_sets(grant_older_set);
      prep_written <= grant_written;
      prep_searched <= grant_searched;
      prep_from_start <= grant_from_start;
      prep_allowed <= grant_allowed;
      prep_after <= grant_after;
    end
  end

  // allocation stage registers
  logic                   stage_valid;
  logic [7:0]             stage_set;
  logic [4:0]             stage_track;
  logic [8:0]             stage_mismatch;
  logic [4:0]             stage_flags;
  logic [7:0]             stage_first_set;
  logic [23:0]            stage_deadline_base;
  logic [ROWS-1:0][3:0]   stage_row_set;
  logic [ROWS-1:0][3:0]   stage_row_older;
  logic [ROWS-1:0]        stage_written;
  logic [ROWS-1:0]        stage_searched;
  logic [ROWS-1:0]        stage_from_start;
  logic [TRACKS-1:0]      stage_allowed;
  logic [TRACKS-1:0]      stage_after;
  logic [ROWS-1:0]        stage_empty;
  logic [ROWS-1:0]        stage_same;
  logic [ROWS-1:0]        stage_older;
  logic [ROWS-1:0][5:0]   stage_first;
  logic [ROWS-1:0][5:0]   stage_first_marked;
  logic [5:0]             stage_first_empty;
  logic [ROWS-1:0]        stage_pick;
  logic [ROWS-1:0]        stage_pick_second;
  logic [ROWS-1:0]        stage_before;
  logic                   stage_one;
  logic                   stage_two;

  // the allocation before
  logic [ROWS-1:0]        last_mark;
  logic [ROWS-1:0]        last_retag;

  // row state in the allocation cycle
  logic [ROWS-1:0][5:0]   row_first;
  logic [ROWS-1:0]        row_any;
  logic [ROWS-1:0][4:0]   row_track;
  logic [ROWS-1:0]        row_empty;

  // The table stage sees the table before the allocation now in progress.
  // That allocation changes at most the row it marks, so in the allocation
  // cycle each row chooses among the answers prepared here: the table as it
  // was, the row with this allocation's slot taken (same candidate set), and
  // for a retag to another set either no free track or, when that set is
  // the written one 16 before the candidate, all allowed tracks.
  // A row marked without a retag in the cycle its age steps to 16 is empty
  // for the next allocation, mark included, so it keeps the first answer.
  function automatic logic [5:0] first_free(input logic [TRACKS-1:0] free,
                                            input logic [TRACKS-1:0] after);
    logic [5:0] above;
    logic [5:0] lowest;
    above = lowest_track(free & after);
    lowest = lowest_track(free);
    return above[5] ? above : lowest;
  endfunction

  logic [ROWS-1:0][4:0]        age_kept;
  logic [ROWS-1:0]             aged_kept;
  logic [ROWS-1:0]             match_kept;
  logic [ROWS-1:0]             empty_kept;
  logic [ROWS-1:0][TRACKS-1:0] free_kept;
  logic [ROWS-1:0][TRACKS-1:0] free_retagged;
  logic [ROWS-1:0][TRACKS-1:0] taken_now;
  logic [ROWS-1:0][5:0]        next_first;
  logic [ROWS-1:0][5:0]        next_first_marked;
  logic [ROWS-1:0]             next_same;
  logic [ROWS-1:0]             next_older;
  logic [ROWS-1:0]             next_candidate;
  logic [ROWS-1:0]             next_pick;
  logic [ROWS-1:0]             next_pick_second;
  logic [ROWS-1:0]             next_before;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      if (set_tick && row_age[r] != AGE_EMPTY) begin
        age_kept[r] = row_age[r] + 5'd1;
      end else begin
        age_kept[r] = row_age[r];
      end
      aged_kept[r] = row_gone[r] && !last_retag[r];
      match_kept[r] = (row_tag[r] == prep_row_set[r]);
      empty_kept[r] = aged_kept[r] || (prep_written[r] && row_tag[r] == prep_row_older[r]);
      free_kept[r] = (empty_kept[r] ? {TRACKS{1'b1}} : (match_kept[r] ? ~slot_busy[r] : {TRACKS{1'b0}}))
                     & prep_allowed;
      for (int u = 0; u < TRACKS; u++) begin
        taken_now[r][u] = (row_track[r] == 5'(u));
      end
      next_first[r] = first_free(free_kept[r], prep_after);
      // A retag for the same set leaves only the slot taken now, also where
      // this report would not have taken the row over itself.
      free_retagged[r] = row_empty[r] ? prep_allowed : free_kept[r];
      next_first_marked[r] = first_free(free_retagged[r] & ~taken_now[r], prep_after);
      next_same[r] = (prep_row_set[r] == stage_row_set[r]);
      next_older[r] = prep_written[r] && (prep_row_older[r] == stage_row_set[r]);
      next_candidate[r] = prep_searched[r]
                          && (empty_kept[r] ? |prep_allowed : match_kept[r] && |(~slot_busy[r] & prep_allowed));
    end
  end

  // First and second candidate row of the table as it stands, in the search
  // order, and the rows that come before the first. Only the row marked now
  // can change, and the allocation cycle compares it against these. Index
  // trees are used here because a one-hot priority chain maps into a ripple.
  logic [9:0] ordered_rows;
  logic [9:0] wrapped_rows;
  logic       next_one;
  logic [3:0] next_row;
  logic       next_two;
  logic [3:0] next_row_second;

  always_comb begin
    ordered_rows = first_two_rows(next_candidate & prep_from_start);
    wrapped_rows = first_two_rows(next_candidate & ~prep_from_start);
    next_one = ordered_rows[9] || wrapped_rows[9];
    if (ordered_rows[9]) begin
      next_row = ordered_rows[8:5];
      next_before = prep_from_start & rows_below(ordered_rows[8:5]);
    end else if (wrapped_rows[9]) begin
      next_row = wrapped_rows[8:5];
      next_before = prep_from_start | rows_below(wrapped_rows[8:5]);
    end else begin
      next_row = '0;
      next_before = '1;
    end
    if (ordered_rows[4]) begin
      next_two = 1'b1;
      next_row_second = ordered_rows[3:0];
    end else if (ordered_rows[9]) begin
      next_two = wrapped_rows[9];
      next_row_second = wrapped_rows[8:5];
    end else begin
      next_two = wrapped_rows[4];
      next_row_second = wrapped_rows[3:0];
    end
    for (int r = 0; r < ROWS; r++) begin
      next_pick[r] = next_one && next_row == 4'(r);
      next_pick_second[r] = next_two && next_row_second == 4'(r);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_set <= '0;
      stage_track <= '0;
      stage_mismatch <= '0;
      stage_flags <= '0;
      stage_first_set <= '0;
      stage_deadline_base <= '0;
      stage_row_set <= '0;
      stage_row_older <= '0;
      stage_written <= '0;
      stage_searched <= '0;
      stage_from_start <= '0;
      stage_allowed <= '0;
      stage_after <= '0;
      stage_empty <= '1;
      stage_same <= '0;
      stage_older <= '0;
      stage_first <= '0;
      stage_first_marked <= '0;
      stage_first_empty <= '0;
      stage_pick <= '0;
      stage_pick_second <= '0;
      stage_before <= '0;
      stage_one <= 1'b0;
      stage_two <= 1'b0;
    end else begin
      stage_valid <= prep_valid;
      stage_set <= prep_set;
      stage_track <= prep_track;
      stage_mismatch <= prep_mismatch;
      stage_flags <= prep_flags;
      stage_first_set <= prep_first_set;
      stage_deadline_base <= prep_deadline_base;
      stage_row_set <= prep_row_set;
      stage_row_older <= prep_row_older;
      stage_written <= prep_written;
      stage_searched <= prep_searched;
      stage_from_start <= prep_from_start;
      stage_allowed <= prep_allowed;
      stage_after <= prep_after;
      stage_empty <= empty_kept;
      stage_same <= next_same;
      stage_older <= next_older;
      stage_first <= next_first;
      stage_first_marked <= next_first_marked;
      stage_first_empty <= first_free(prep_allowed, prep_after);
      stage_pick <= next_pick;
      stage_pick_second <= next_pick_second;
      stage_before <= next_before;
      stage_one <= next_one;
      stage_two <= next_two;
    end
  end

  // search
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      if (last_retag[r] && !stage_same[r]) begin
        row_first[r] = stage_older[r] ? stage_first_empty : 6'd0;
      end else if (last_mark[r] && stage_same[r] && (last_retag[r] || !stage_empty[r])) begin
        row_first[r] = stage_first_marked[r];
      end else begin
        row_first[r] = stage_first[r];
      end
      row_any[r] = stage_searched[r] && row_first[r][5];
      row_track[r] = row_first[r][4:0];
      row_empty[r] = last_retag[r] ? (!stage_same[r] && stage_older[r]) : stage_empty[r];
    end
  end

  // Row pick. Only the row marked in the cycle before can differ from the
  // prepared pick: it wins if it lies before the prepared first row and has
  // a free slot now, and the second row takes over if it was the first row
  // and has no free slot left.
  logic            changed_any;
  logic            changed_before;
  logic            changed_first;
  logic [ROWS-1:0] row_select;
  logic [4:0]      target_track;
  logic [3:0]      target_high;
  logic [3:0]      target_row;

  assign changed_any = |(last_mark & row_any);
  assign changed_before = |(last_mark & stage_before);
  assign changed_first = |(last_mark & stage_pick);

  always_comb begin
    if ((changed_before || changed_first) && changed_any) begin
      row_select = last_mark;
    end else if (changed_first) begin
      row_select = stage_pick_second;
    end else begin
      row_select = stage_pick;
    end
  end

  // The request fields of the three possible rows are formed beside the
  // pick and chosen at the end, to keep them off the row select.
  logic [12:0] fields_changed;
  logic [12:0] fields_first;
  logic [12:0] fields_second;

  always_comb begin
    fields_changed = '0;
    fields_first = '0;
    fields_second = '0;
    for (int r = 0; r < ROWS; r++) begin
      fields_changed = fields_changed
                       | ({13{last_mark[r]}} & {stage_row_set[r], 4'(r), row_track[r]});
      fields_first = fields_first
                     | ({13{stage_pick[r]}} & {stage_row_set[r], 4'(r), stage_first[r][4:0]});
      fields_second = fields_second
                      | ({13{stage_pick_second[r]}} & {stage_row_set[r], 4'(r), stage_first[r][4:0]});
    end
    if ((changed_before || changed_first) && changed_any) begin
      {target_high, target_row, target_track} = fields_changed;
    end else if (changed_first) begin
      {target_high, target_row, target_track} = fields_second;
    end else begin
      {target_high, target_row, target_track} = fields_first;
    end
  end

  // mark
  logic            found;
  logic            take;
  logic            mark;
  logic [ROWS-1:0] row_mark;
  logic [ROWS-1:0] retag;

  assign found = (changed_any && (changed_before || changed_first))
                 || (changed_first ? stage_two : stage_one);
  assign take = stage_valid && !queue_full;
  assign mark = take && found;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_mark[r] = take && row_select[r];
      retag[r] = row_mark[r] && row_empty[r];
    end
  end

  assign alloc_valid = mark;
  assign alloc_request = {target_high, target_row, target_track,
                          stage_set, stage_track, stage_mismatch, stage_flags};
  assign alloc_deadline_base = stage_deadline_base;
  assign alloc_first_set = stage_first_set;

  // Whether a row's age reaches 16 with the next cycle's step is found a
  // cycle early, which keeps the wide fanout of the step flag out of the
  // table stage. A retag in this cycle overrides it there.
  logic [ROWS-1:0] row_gone_next;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_gone_next[r] = (age_kept[r] == AGE_EMPTY)
                         || (tick_next && age_kept[r] == AGE_EMPTY - 5'd1);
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
      row_gone <= '1;
      last_mark <= '0;
      last_retag <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (row_mark[r]) begin
          slot_busy[r] <= (row_empty[r] ? {TRACKS{1'b0}} : slot_busy[r]) | taken_now[r];
        end
        if (retag[r]) begin
          row_tag[r] <= stage_row_set[r];
          row_age[r] <= '0;
        end else begin
          row_age[r] <= age_kept[r];
        end
      end
      last_mark <= row_mark;
      last_retag <= retag;
      row_gone <= row_gone_next;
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
  logic [ROWS-1:0]             check_empty;
  logic [ROWS-1:0][TRACKS-1:0] check_free;
  logic [ROWS-1:0][5:0]        check_first;
  logic [ROWS-1:0]             check_any;
  logic [ROWS-1:0]             check_select;
  logic [ROWS-1:0]             row_gone_check;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      check_empty[r] = (row_age[r] == AGE_EMPTY)
                       || (stage_written[r] && row_tag[r] == stage_row_older[r]);
      check_free[r] = (check_empty[r] ? {TRACKS{1'b1}}
                       : (row_tag[r] == stage_row_set[r]) ? ~slot_busy[r] : {TRACKS{1'b0}})
                      & stage_allowed;
      check_first[r] = first_free(check_free[r], stage_after);
      check_any[r] = stage_searched[r] && check_first[r][5];
      row_gone_check[r] = (age_kept[r] == AGE_EMPTY);
    end
    if (|(check_any & stage_from_start)) begin
      check_select = first_row(check_any & stage_from_start);
    end else begin
      check_select = first_row(check_any);
    end
  end

  // one slot per allocation, in the earliest row with a free slot
  assert property (@(posedge clk) disable iff (!rst_n)
    row_select == check_select);
  assert property (@(posedge clk) disable iff (!rst_n)
    found == (row_select != 16'd0));
  assert property (@(posedge clk) disable iff (!rst_n)
    !found || row_select[target_row]);

  assert property (@(posedge clk) disable iff (!rst_n)
    (row_gone & ~last_retag) == row_gone_check);

  // never the failing track, never a disabled one
  assert property (@(posedge clk) disable iff (!rst_n)
    !mark || (target_track != stage_track && stage_allowed[target_track]));

  // The prepared row state matches a search of the table as it stands
  for (genvar r = 0; r < ROWS; r++) begin : g_row_check
    assert property (@(posedge clk) disable iff (!rst_n)
      row_empty[r] == check_empty[r]);
    assert property (@(posedge clk) disable iff (!rst_n)
      row_first[r][5] == check_first[r][5]);
    assert property (@(posedge clk) disable iff (!rst_n)
      !row_first[r][5] || row_track[r] == check_first[r][4:0]);
  end

endmodule
