// Report arbiter for the four partitions.
// Each report port feeds two buffers of two entries, one for failed reports
// and one for count-only reports, so a failed report never stands behind a
// count-only one. rpt_ready is registered and is high while both buffers have
// room, and also while a failed report waits and the failed buffer has room.
// One buffer head is granted per cycle, failed reports before count-only
// ones, round robin among the partitions of the same kind. A count-only
// report keeps only its track and mismatch count, which is all that the error
// counters take from it. Ages count on in the failed buffers and the grant
// register, saturating at 15.
module rwv_report_arbiter (
  input  logic            clk,
  // verilator lint_off SYNCASYNCNET
  // The assertions sample the asynchronous reset as an ordinary signal.
  input  logic            rst_n,
  // verilator lint_on SYNCASYNCNET

  // partition report ports
  input  logic [3:0]      rpt_valid,
  output logic [3:0]      rpt_ready,
  input  logic [3:0][7:0] rpt_set,
  input  logic [3:0][2:0] rpt_track,
  input  logic [3:0][8:0] rpt_mismatch,
  input  logic [3:0][5:0] rpt_flags,
  input  logic [3:0][3:0] rpt_age,

  // granted report
  output logic            grant_valid,
  output logic [7:0]      grant_set,
  output logic [4:0]      grant_track,
  output logic [8:0]      grant_mismatch,
  output logic [5:0]      grant_flags,
  output logic [3:0]      grant_age
);

  // A failed report's flags leave out FLAG_FAILED, the top bit.
  typedef struct packed {
    logic [7:0] set;
    logic [2:0] track;
    logic [8:0] mismatch;
    logic [4:0] flags;
    logic [3:0] age;
  } failed_t;

  typedef struct packed {
    logic [2:0] track;
    logic [8:0] mismatch;
  } count_t;

  function automatic failed_t aged(input failed_t entry);
    failed_t result;
    result = entry;
    if (entry.age != 4'd15) begin
      result.age = entry.age + 4'd1;
    end
    return result;
  endfunction

  function automatic logic [3:0] first_group(input logic [3:0] bits);
    logic [3:0] seen;
    seen = bits | (bits << 1);
    seen = seen | (seen << 2);
    return bits & ~(seen << 1);
  endfunction

  // input buffers
  failed_t [3:0][1:0] failed_entry;
  count_t [3:0][1:0]  count_entry;
  logic [3:0][1:0]    failed_count;
  logic [3:0][1:0]    count_count;
  logic [3:0]         failed_valid;
  logic [3:0]         count_valid;
  logic               grant_failed;
  logic [3:0]         grant_select;

  for (genvar p = 0; p < 4; p++) begin : g_buffer
    logic          incoming_failed;
    logic          push_failed;
    logic          push_count;
    logic          pop_failed;
    logic          pop_count;
    failed_t [1:0] failed_kept;
    logic [1:0]    failed_kept_count;
    logic [1:0]    failed_count_next;
    count_t [1:0]  count_kept;
    logic [1:0]    count_kept_count;
    logic [1:0]    count_count_next;
    failed_t       failed_incoming;
    count_t        count_incoming;
    logic          failed_waits;

    assign incoming_failed = rpt_flags[p][rwv_pkg::FLAG_FAILED];
    assign failed_incoming = aged('{set: rpt_set[p], track: rpt_track[p], mismatch: rpt_mismatch[p],
                                    flags: rpt_flags[p][4:0], age: rpt_age[p]});
    assign count_incoming = '{track: rpt_track[p], mismatch: rpt_mismatch[p]};
    assign push_failed = rpt_valid[p] && rpt_ready[p] && incoming_failed;
    assign push_count = rpt_valid[p] && rpt_ready[p] && !incoming_failed;
    assign pop_failed = grant_select[p] && grant_failed;
    assign pop_count = grant_select[p] && !grant_failed;

    // failed buffer, aged
    assign failed_kept[0] = aged(pop_failed ? failed_entry[p][1] : failed_entry[p][0]);
    assign failed_kept[1] = aged(failed_entry[p][1]);
    assign failed_kept_count = failed_count[p] - {1'b0, pop_failed};
    assign failed_count_next = failed_kept_count + {1'b0, push_failed};

    // count-only buffer
    assign count_kept[0] = pop_count ? count_entry[p][1] : count_entry[p][0];
    assign count_kept[1] = count_entry[p][1];
    assign count_kept_count = count_count[p] - {1'b0, pop_count};
    assign count_count_next = count_kept_count + {1'b0, push_count};

    // A failed report held by rpt_ready low stays on the port, so it can be
    // let in as soon as the failed buffer has room.
    assign failed_waits = rpt_valid[p] && !rpt_ready[p] && incoming_failed;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        failed_entry[p] <= '0;
        count_entry[p] <= '0;
        failed_count[p] <= '0;
        count_count[p] <= '0;
        failed_valid[p] <= 1'b0;
        count_valid[p] <= 1'b0;
        rpt_ready[p] <= 1'b0;
      end else begin
        for (int k = 0; k < 2; k++) begin
          if (push_failed && failed_kept_count == 2'(k)) begin
            failed_entry[p][k] <= failed_incoming;
          end else begin
            failed_entry[p][k] <= failed_kept[k];
          end
          if (push_count && count_kept_count == 2'(k)) begin
            count_entry[p][k] <= count_incoming;
          end else begin
            count_entry[p][k] <= count_kept[k];
          end
        end
        failed_count[p] <= failed_count_next;
        count_count[p] <= count_count_next;
        failed_valid[p] <= (failed_count_next != 2'd0);
        count_valid[p] <= (count_count_next != 2'd0);
        rpt_ready[p] <= (failed_count_next != 2'd2)
                        && (count_count_next != 2'd2 || failed_waits);
      end
    end

    // ready is low whenever a report could find no room
    assert property (@(posedge clk) disable iff (!rst_n)
      failed_count[p] != 2'd2 || !rpt_ready[p]);
    assert property (@(posedge clk) disable iff (!rst_n)
      count_count[p] != 2'd2 || !rpt_ready[p] || !rpt_valid[p] || incoming_failed);
    assert property (@(posedge clk) disable iff (!rst_n)
      failed_count[p] != 2'd3 && count_count[p] != 2'd3);
  end

  // grant
  logic [3:0] candidates;
  logic [3:0] after_last;

  assign grant_failed = |failed_valid;
  assign candidates = grant_failed ? failed_valid : count_valid;

  always_comb begin
    if (|(candidates & after_last)) begin
      grant_select = first_group(candidates & after_last);
    end else begin
      grant_select = first_group(candidates);
    end
  end

  // The heads are aged before the grant mux, beside the round robin
  failed_t    chosen_failed;
  count_t     chosen_count;
  logic [1:0] chosen_group;

  always_comb begin
    chosen_failed = '0;
    chosen_count = '0;
    chosen_group = '0;
    for (int p = 0; p < 4; p++) begin
      chosen_failed = chosen_failed | ({$bits(failed_t){grant_select[p]}} & aged(failed_entry[p][0]));
      chosen_count = chosen_count | ({$bits(count_t){grant_select[p]}} & count_entry[p][0]);
      chosen_group = chosen_group | ({2{grant_select[p]}} & 2'(p));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_set <= '0;
      grant_track <= '0;
      grant_mismatch <= '0;
      grant_flags <= '0;
      grant_age <= '0;
      after_last <= '0;
    end else begin
      grant_valid <= |grant_select;
      if (|grant_select) begin
        after_last <= {|grant_select[2:0], |grant_select[1:0], grant_select[0], 1'b0};
      end
      if (|grant_select && grant_failed) begin
        grant_set <= chosen_failed.set;
        grant_track <= {chosen_group, chosen_failed.track};
        grant_mismatch <= chosen_failed.mismatch;
        grant_flags <= {1'b1, chosen_failed.flags};
        grant_age <= chosen_failed.age;
      end else if (|grant_select) begin
        grant_track <= {chosen_group, chosen_count.track};
        grant_mismatch <= chosen_count.mismatch;
        grant_flags <= '0;
      end
    end
  end

  // A partition reports a failed pair or one with a mismatched byte, never a
  // clean one, and sets FAILED (flag bit 5) exactly when one of flag bits 0
  // to 4 is set.
  for (genvar p = 0; p < 4; p++) begin : g_report_rule
    assert property (@(posedge clk) disable iff (!rst_n)
      !rpt_valid[p] || rpt_flags[p][5] == (|rpt_flags[p][4:0]));
    assert property (@(posedge clk) disable iff (!rst_n)
      !rpt_valid[p] || rpt_flags[p][5] || rpt_mismatch[p] != 9'd0);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    (grant_select & (grant_select - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n)
    (grant_select & ~candidates) == 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n)
    failed_valid == {failed_count[3] != 2'd0, failed_count[2] != 2'd0,
                     failed_count[1] != 2'd0, failed_count[0] != 2'd0});
  assert property (@(posedge clk) disable iff (!rst_n)
    count_valid == {count_count[3] != 2'd0, count_count[2] != 2'd0,
                    count_count[1] != 2'd0, count_count[0] != 2'd0});

endmodule
