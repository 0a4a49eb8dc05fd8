// Framer of one track. It registers each popped FIFO entry, keeps the last
// 63 valid bits and tests the 64-bit window that ends at each new bit as a
// header. Unlocked, or after a lost header, any window that passes starts a
// pair; locked, the header is expected 3,904 bits after the previous one,
// and a failed one still opens a pair numbered previous + 1 with HEADER_LOST.
// Only a set that still owes its verdict is opened by count, and a pair
// framed again from a header of a set that already has its verdict is quiet.
// When a locked track times out, one truncated pair per measured pair period
// is sent for the sets that still owe their verdicts, until a relock.
module rwv_framer
  import rwv_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [4:0]      track_number,
  input  logic [7:0]      entry_data,
  input  logic            entry_empty,
  output logic            entry_pop,
  input  logic [3:0]      tag_valid,
  input  logic [3:0][7:0] tag_set,
  input  logic [3:0]      tag_owed,
  output logic            pair_open,
  output logic [7:0]      pair_set,
  output logic            pair_header_lost,
  output logic            pair_reference,
  output logic            byte_next,
  output logic            byte_valid,
  output logic [7:0]      byte_index,
  output logic [7:0]      byte_a,
  output logic [7:0]      byte_b,
  output logic            pair_close,
  output logic            pair_truncated,
  output logic            pair_quiet,
  output logic            open_claim,
  output logic [7:0]      open_set
);

  localparam int HEADER_BITS = 64;
  localparam int HISTORY_BITS = HEADER_BITS - 1;
  localparam int LAST_BIT = PAIR_BITS - 1;
  localparam int PAIR_CYCLES = 2342;

  // CRC-16/CCITT-FALSE over set and track bytes
  function automatic logic [15:0] header_check(input logic [15:0] message);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 15; i >= 0; i--) begin
      if (crc[15] ^ message[i]) begin
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc = {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // state
  logic                    locked;
  logic                    search_armed;
  logic [11:0]             position;
  logic [7:0]              last_set;
  logic [6:0]              idle_cycles;
  logic                    open_deferred;
  logic [HISTORY_BITS-1:0] history;

  // The popped entry is registered to keep the FIFO read mux out of the
  // header logic. The latency plan counts this register as the framer's
  // first cycle, so events leave two cycles after the pop.
  logic [3:0] bit_valid;
  logic [3:0] bit_data;

  assign entry_pop = !entry_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= '0;
      bit_data <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        bit_valid[i] <= !entry_empty && entry_data[3 - i];
        bit_data[i] <= entry_data[7 - i];
      end
    end
  end

  // valid bits ahead of each slot
  logic [3:0][1:0] prior;
  logic [2:0]      bit_count;

  assign prior[0] = 2'd0;
  assign prior[1] = 2'(bit_valid[0]);
  assign prior[2] = 2'(bit_valid[0]) + 2'(bit_valid[1]);
  assign prior[3] = 2'(bit_valid[0]) + 2'(bit_valid[1]) + 2'(bit_valid[2]);
  assign bit_count = 3'(prior[3]) + 3'(bit_valid[3]);

  // valid bits packed, first bit in bit 3
  logic [3:0] arrived;

  always_comb begin
    arrived = '0;
    for (int i = 0; i < 4; i++) begin
      if (bit_valid[i]) begin
        arrived[3 - prior[i]] = bit_data[i];
      end
    end
  end

  // history after this entry
  logic [HISTORY_BITS-1:0] history_next;

  always_comb begin
    history_next = history;
    for (int i = 0; i < 4; i++) begin
      if (bit_valid[i]) begin
        history_next = {history_next[HISTORY_BITS-2:0], bit_data[i]};
      end
    end
  end

  // Header windows. Window q ends at the (q+1)-th valid bit of the entry, so
  // all but its last q+1 bits are in the history register. The mark, track
  // and upper check tests of those bits are made on history_next and kept
  // with the history, so that only the tag test and a compare of the low
  // check bits with the new bits are left for the cycle of the entry.
  logic [3:0]      window_ok;
  logic [3:0][7:0] window_set;
  logic [3:0]      fields_next;
  logic [3:0][3:0] check_next;
  logic [3:0]      fields_ok;
  logic [3:0][3:0] check_low;

  for (genvar q = 0; q < 4; q++) begin : g_window
    logic [31:0] mark;
    logic [7:0]  set;
    logic [7:0]  track;
    logic [15:0] check;
    logic        tag_ok;

    assign mark = history_next[62-q -: 32];
    assign set = history_next[30-q -: 8];
    assign track = history_next[22-q -: 8];
    assign check = header_check({set, track});
    assign fields_next[q] = mark == SYNC_MARK && track == {3'b000, track_number}
                            && check[15:q+1] == history_next[14-q:0];
    assign check_next[q] = 4'(check[q:0]);

    assign window_set[q] = history[30-q -: 8];
    assign tag_ok = tag_valid[window_set[q][1:0]] && tag_set[window_set[q][1:0]] == window_set[q];
    assign window_ok[q] = fields_ok[q] && tag_ok && check_low[q][q:0] == arrived[3 -: q+1];
  end

  // frame position tests for the bit d places after position
  logic [3:0] at_decision;
  logic [3:0] at_last;
  logic [3:0] at_byte;
  logic [3:0] in_data;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      at_decision[d] = locked && position == 12'(HEADER_BITS - 1 - d);
      at_last[d] = locked && position == 12'(LAST_BIT - d);
      at_byte[d] = locked && position[3:0] == 4'(15 - d) && position[11:4] >= 8'd4;
      in_data[d] = locked && position >= 12'(HEADER_BITS - d) && position <= 12'(LAST_BIT - d);
    end
  end

  // Bit by bit in time order. A relock ends the old frame, so no event of the
  // old frame is taken from a later bit of the same entry. Within a cycle the
  // events leave in the order byte pair, open, close, and an open that would
  // follow a close is sent in the next cycle.
  logic       decision;
  logic       decision_good;
  logic [1:0] decision_window;
  logic       relock;
  logic [1:0] relock_window;
  logic       relock_in_data;
  logic       last_bit;
  logic       byte_done;
  logic [1:0] byte_window;

  always_comb begin
    logic searching;
    logic hit;
    searching = !locked || search_armed;
    decision = 1'b0;
    decision_good = 1'b0;
    decision_window = '0;
    relock = 1'b0;
    relock_window = '0;
    relock_in_data = 1'b0;
    last_bit = 1'b0;
    byte_done = 1'b0;
    byte_window = '0;
    for (int i = 0; i < 4; i++) begin
      hit = window_ok[prior[i]];
      if (bit_valid[i] && !relock) begin
        if (at_decision[prior[i]]) begin
          decision = 1'b1;
          decision_good = hit;
          decision_window = prior[i];
          searching = !hit;
        end else if (hit && searching) begin
          relock = 1'b1;
          relock_window = prior[i];
          relock_in_data = in_data[prior[i]];
        end
        if (!relock && at_last[prior[i]]) begin
          last_bit = 1'b1;
        end
        if (!relock && at_byte[prior[i]]) begin
          byte_done = 1'b1;
          byte_window = prior[i];
        end
      end
    end
  end

  // Early byte pair 0 to 238 for the engine arbiter, one cycle ahead of
  // byte_valid. It ignores a relock in the same entry, which only happens
  // while the open pair is cut short, and that pair's syndromes are not used.
  always_comb begin
    byte_next = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (bit_valid[i] && at_byte[prior[i]] && !at_last[prior[i]]) begin
        byte_next = 1'b1;
      end
    end
  end

  // Verdict owed for a set held in a tag. The claim of the last cycle counts
  // too, since the echo writer clears the owed bit a cycle later.
  function automatic logic owes(input logic [7:0] set_number, input logic [3:0] valid,
                                input logic [3:0][7:0] sets, input logic [3:0] owed,
                                input logic claimed, input logic [7:0] claimed_set);
    return valid[set_number[1:0]] && sets[set_number[1:0]] == set_number && owed[set_number[1:0]]
           && !(claimed && claimed_set == set_number);
  endfunction

  // the set that a count would open next
  logic [7:0] next_set;
  logic       next_reference;
  logic       next_expected;

  assign next_set = last_set + 1'b1;
  assign next_reference = tag_valid[next_set[1:0]] && tag_set[next_set[1:0]] == next_set;
  assign next_expected = owes(next_set, tag_valid, tag_set, tag_owed, open_claim, open_set);

  // Tests of each header window against the count, made before the search
  // picks a window, so that only a select waits for the search. A window
  // that is accepted has passed its tag test, so its owed bit alone decides
  // whether it is quiet.
  logic [3:0] window_ahead;
  logic [3:0] window_next;
  logic [3:0] window_last;
  logic [3:0] window_quiet;

  for (genvar q = 0; q < 4; q++) begin : g_window_count
    logic [7:0] ahead;

    assign ahead = window_set[q] - next_set;
    assign window_ahead[q] = ahead != '0 && ahead[7:2] == '0;
    assign window_next[q] = window_set[q] == next_set;
    assign window_last[q] = window_set[q] == last_set;
    assign window_quiet[q] = !tag_owed[window_set[q][1:0]] || open_claim && open_set == window_set[q];
  end

  // time-out
  logic expire;
  logic expire_close;
  logic expire_header;

  assign expire = bit_count == 3'd0 && idle_cycles == 7'(TRUNCATE_CYCLES - 1);
  assign expire_close = expire && in_data[0];
  assign expire_header = expire && locked && !in_data[0] && next_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= '0;
    end else if (bit_count != 3'd0) begin
      idle_cycles <= '0;
    end else if (idle_cycles != 7'(TRUNCATE_CYCLES)) begin
      idle_cycles <= idle_cycles + 1'b1;
    end
  end

  // Dead track. The period counter restarts on the registered open and
  // truncated close, to keep the header logic out of its load. A flywheel open
  // is stored a cycle late as well, so the stored count is the period minus
  // one, and a dead pair is due when count_next reaches it. A relock onto a
  // later set closes the set in progress at once, since its own dead pair
  // may not be due before the relock ends the count.
  //
  // In the cycle of a restart the count still runs from the event before.
  // A time-out sets dead in that same cycle, so a time-out one cycle before
  // the period ends would find a dead pair due at once. No dead pair is due
  // while the count restarts.
  logic        dead;
  logic        dead_due;
  logic        dead_open;
  logic        flywheel_open;
  logic        count_restart;
  logic [11:0] period_count;
  logic [11:0] period_last;
  logic [11:0] count_next;

  assign count_restart = pair_open || pair_truncated;
  assign count_next = period_count + 1'b1;
  assign dead_due = dead && !count_restart && count_next == period_last;
  assign dead_open = dead && next_expected && (relock ? window_ahead[relock_window] : dead_due);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dead <= 1'b0;
      flywheel_open <= 1'b0;
      period_count <= '0;
      period_last <= 12'(PAIR_CYCLES - 1);
    end else begin
      flywheel_open <= decision_open;

      if (expire_close || expire_header) begin
        dead <= 1'b1;
      end else if (relock || dead_due && !next_expected) begin
        dead <= 1'b0;
      end

      if (count_restart) begin
        period_count <= '0;
      end else if (period_count != '1) begin
        period_count <= count_next;
      end

      if (!locked && !dead && bit_count != 3'd0) begin
        period_last <= 12'(PAIR_CYCLES - 1);
      end else if (flywheel_open) begin
        period_last <= period_count;
      end
    end
  end

  // events of this entry
  logic       decision_open;
  logic       decision_drop;
  logic       close_now;
  logic       truncate_now;
  logic       open_now;
  logic       defer_open;
  logic       decision_quiet;
  logic       relock_quiet;
  logic       relock_cut;
  logic       relock_same;

  assign decision_open = decision && (decision_good || next_expected);
  assign decision_drop = decision && !decision_good && !next_expected;
  assign decision_quiet = window_quiet[decision_window];
  assign relock_quiet = window_quiet[relock_window];
  assign relock_cut = relock && relock_in_data && !decision_drop;
  assign relock_same = relock_cut && (decision_open ? window_next[relock_window] : window_last[relock_window]);
  assign close_now = last_bit || relock_cut || expire_close || expire_header || dead_open;
  assign truncate_now = relock_cut || expire_close || expire_header || dead_open;
  assign defer_open = relock && (last_bit || relock_cut || dead_open);
  assign open_now = decision_open || (relock && !defer_open) || expire_header || dead_open;

  // frame state
  logic [2:0]  bits_after_relock;
  logic [12:0] position_sum;

  assign bits_after_relock = bit_count - 3'(relock_window) - 3'd1;
  assign position_sum = 13'(position) + 13'(bit_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      search_armed <= 1'b0;
      position <= '0;
      last_set <= '0;
      open_deferred <= 1'b0;
    end else begin
      open_deferred <= defer_open;

      if (relock) begin
        locked <= 1'b1;
        position <= 12'(HEADER_BITS) + 12'(bits_after_relock);
      end else if (expire || decision_drop) begin
        locked <= 1'b0;
        position <= '0;
      end else if (locked && position_sum >= 13'(PAIR_BITS)) begin
        position <= 12'(position_sum - 13'(PAIR_BITS));
      end else if (locked) begin
        position <= position_sum[11:0];
      end

      if (relock || expire) begin
        search_armed <= 1'b0;
      end else if (decision) begin
        search_armed <= !decision_good;
      end

      if (relock) begin
        last_set <= window_set[relock_window];
      end else if (decision && decision_good) begin
        last_set <= window_set[decision_window];
      end else if (decision_open || expire_header || dead_open) begin
        last_set <= next_set;
      end
    end
  end

  // Every open claims its set, so the echo writer clears its owed bit. A
  // quiet pair's close makes no verdict. The quiet bit of a deferred open is
  // taken with its tag test. A header of the open pair's own set found in its
  // data (a slip after an open by count) replaces that pair, so the cut pair
  // is closed quietly and the new one gives the verdict.
  logic quiet_deferred;

  assign open_set = last_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_claim <= 1'b0;
      quiet_deferred <= 1'b0;
    end else begin
      open_claim <= open_now || defer_open;
      quiet_deferred <= relock_quiet && !relock_same;
    end
  end

  // history, gated by valid bits
  logic history_clk;

  rwv_clock_gate u_history_gate (
    .clk(clk),
    .enable(bit_count != 3'd0),
    .test_enable(scan_en),
    .gclk(history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      fields_ok <= '0;
      check_low <= '0;
    end else begin
      history <= history_next;
      fields_ok <= fields_next;
      check_low <= check_next;
    end
  end

  // pair events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_open <= 1'b0;
      pair_set <= '0;
      pair_header_lost <= 1'b0;
      pair_reference <= 1'b0;
      pair_close <= 1'b0;
      pair_truncated <= 1'b0;
      pair_quiet <= 1'b0;
      byte_valid <= 1'b0;
    end else begin
      pair_open <= open_now || open_deferred;
      pair_close <= close_now;
      pair_truncated <= truncate_now;
      byte_valid <= byte_done;

      if (open_deferred) begin
        pair_set <= last_set;
        pair_header_lost <= 1'b0;
        pair_reference <= 1'b1;
      end else if (decision && decision_good) begin
        pair_set <= window_set[decision_window];
        pair_header_lost <= 1'b0;
        pair_reference <= 1'b1;
      end else if (decision_open || expire_header || dead_open) begin
        pair_set <= next_set;
        pair_header_lost <= 1'b1;
        pair_reference <= next_reference;
      end else if (relock && !defer_open) begin
        pair_set <= window_set[relock_window];
        pair_header_lost <= 1'b0;
        pair_reference <= 1'b1;
      end

      if (open_deferred) begin
        pair_quiet <= quiet_deferred;
      end else if (relock_same) begin
        pair_quiet <= 1'b1;
      end else if (decision && decision_good) begin
        pair_quiet <= decision_quiet;
      end else if (decision_open || expire_header || dead_open) begin
        pair_quiet <= 1'b0;
      end else if (relock && !defer_open) begin
        pair_quiet <= relock_quiet;
      end
    end
  end

  // byte pair, gated by its completion
  logic [1:0]  bits_after_byte;
  logic [15:0] byte_pair;
  logic        byte_clk;

  assign bits_after_byte = 2'(bit_count - 3'(byte_window) - 3'd1);

  always_comb begin
    case (bits_after_byte)
      2'd0: byte_pair = history_next[15:0];
      2'd1: byte_pair = history_next[16:1];
      2'd2: byte_pair = history_next[17:2];
      default: byte_pair = history_next[18:3];
    endcase
  end

  rwv_clock_gate u_byte_gate (
    .clk(clk),
    .enable(byte_done),
    .test_enable(scan_en),
    .gclk(byte_clk)
  );

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= '0;
      byte_a <= '0;
      byte_b <= '0;
    end else begin
      byte_index <= position[11:4] - 8'd4;
      byte_a <= byte_pair[15:8];
      byte_b <= byte_pair[7:0];
    end
  end

  // A deferred open is a relock, and the next header or time-out is at least
  // a header length away, so it never meets another open or close.
  deferred_open_alone: assert property (@(posedge clk) disable iff (!rst_n)
    !open_deferred || !open_now && !close_now);

  one_decision_per_frame: assert property (@(posedge clk) disable iff (!rst_n)
    !(decision && (last_bit || byte_done || expire)));

endmodule
