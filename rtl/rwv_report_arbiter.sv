// Report arbiter for the four partitions.
// Each report port feeds a buffer of three entries, kept with failed reports
// ahead of count-only ones. rpt_ready is registered and is high while the
// buffer holds fewer than two reports, so a partition can still send one
// report per cycle. The third entry takes a failed report that waits at a
// buffer of two count-only reports: ready is raised for it in the next cycle.
// One buffer head is granted per cycle, failed reports before count-only
// ones, round robin among the partitions of the same kind. Ages count on in
// the buffers and the grant register, saturating at 15.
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

  typedef struct packed {
    logic [7:0] set;
    logic [2:0] track;
    logic [8:0] mismatch;
    logic [5:0] flags;
    logic [3:0] age;
  } report_t;

  function automatic report_t aged(input report_t entry);
    report_t result;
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
  report_t [3:0][2:0] entry;
  logic [3:0][1:0]    count;
  logic [3:0]         head_valid;
  logic [3:0]         head_failed;
  logic [3:0]         grant_select;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_failed[p] = entry[p][0].flags[rwv_pkg::FLAG_FAILED];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_buffer
    report_t        incoming;
    logic           incoming_failed;
    logic           push;
    logic           pop;
    report_t [2:0]  kept;
    logic [1:0]     kept_count;
    logic [1:0]     kept_failed;
    logic [1:0]     slot;
    report_t [2:0]  entry_next;
    logic [1:0]     count_next;
    logic           failed_waits;

    assign incoming = aged('{set: rpt_set[p], track: rpt_track[p], mismatch: rpt_mismatch[p],
                             flags: rpt_flags[p], age: rpt_age[p]});
    assign incoming_failed = rpt_flags[p][rwv_pkg::FLAG_FAILED];
    assign push = rpt_valid[p] && rpt_ready[p];
    assign pop = grant_select[p];

    // entries left after the pop, aged
    always_comb begin
      kept[0] = aged(pop ? entry[p][1] : entry[p][0]);
      kept[1] = aged(pop ? entry[p][2] : entry[p][1]);
      kept[2] = aged(entry[p][2]);
      kept_count = count[p] - {1'b0, pop};
      kept_failed = 2'd0;
      for (int k = 0; k < 3; k++) begin
        if (2'(k) < kept_count && kept[k].flags[rwv_pkg::FLAG_FAILED]) begin
          kept_failed = kept_failed + 2'd1;
        end
      end
    end

    // a failed report goes behind the failed ones, a count-only one last
    assign slot = incoming_failed ? kept_failed : kept_count;

    always_comb begin
      entry_next = kept;
      if (push) begin
        for (int k = 0; k < 3; k++) begin
          if (2'(k) == slot) begin
            entry_next[k] = incoming;
          end else if (2'(k) > slot) begin
            entry_next[k] = kept[k - 1];
          end
        end
      end
    end

    assign count_next = kept_count + {1'b0, push};

    // A failed report held at a buffer of two count-only reports is let in
    // at once, to the third entry, so its wait does not cost a count-only
    // grant first.
    assign failed_waits = rpt_valid[p] && !rpt_ready[p] && incoming_failed
                          && !entry_next[0].flags[rwv_pkg::FLAG_FAILED];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[p] <= '0;
        count[p] <= '0;
        head_valid[p] <= 1'b0;
        rpt_ready[p] <= 1'b0;
      end else begin
        entry[p] <= entry_next;
        count[p] <= count_next;
        head_valid[p] <= (count_next != 2'd0);
        rpt_ready[p] <= (count_next < 2'd2) || (count_next == 2'd2 && failed_waits);
      end
    end

    // ready is low whenever a report could find no room
    assert property (@(posedge clk) disable iff (!rst_n)
      count[p] != 2'd3 || !rpt_ready[p]);
    assert property (@(posedge clk) disable iff (!rst_n)
      count[p] != 2'd2 || !rpt_ready[p] || !head_failed[p]);
  end

  // grant
  logic [3:0] candidates;
  logic [3:0] after_last;

  always_comb begin
    if (|(head_valid & head_failed)) begin
      candidates = head_valid & head_failed;
    end else begin
      candidates = head_valid;
    end
  end

  always_comb begin
    if (|(candidates & after_last)) begin
      grant_select = first_group(candidates & after_last);
    end else begin
      grant_select = first_group(candidates);
    end
  end

  // The heads are aged before the grant mux, beside the round robin
  report_t    chosen;
  logic [1:0] chosen_group;

  always_comb begin
    chosen = '0;
    chosen_group = '0;
    for (int p = 0; p < 4; p++) begin
      chosen = chosen | ({$bits(report_t){grant_select[p]}} & aged(entry[p][0]));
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
        grant_set <= chosen.set;
        grant_track <= {chosen_group, chosen.track};
        grant_mismatch <= chosen.mismatch;
        grant_flags <= chosen.flags;
        grant_age <= chosen.age;
        after_last <= {|grant_select[2:0], |grant_select[1:0], grant_select[0], 1'b0};
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    (grant_select & (grant_select - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n)
    (grant_select & ~head_valid) == 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n)
    head_valid == {count[3] != 2'd0, count[2] != 2'd0, count[1] != 2'd0, count[0] != 2'd0});

  // failed reports ahead of count-only ones
  for (genvar p = 0; p < 4; p++) begin : g_order
    for (genvar k = 1; k < 3; k++) begin : g_entry
      failed_ahead: assert property (@(posedge clk) disable iff (!rst_n)
        2'(k) >= count[p] || !entry[p][k].flags[rwv_pkg::FLAG_FAILED]
        || entry[p][k - 1].flags[rwv_pkg::FLAG_FAILED]);
    end
  end

endmodule
