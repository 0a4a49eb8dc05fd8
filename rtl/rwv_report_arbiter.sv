// Report arbiter for the four partitions.
// Each report port feeds a two-entry buffer whose ready is registered, so a
// partition can still send one report per cycle. A failed report is put
// ahead of a count-only one, so the head is failed whenever the buffer holds
// a failed report. One buffer head is granted per cycle, failed reports
// before count-only ones, round robin among the partitions of the same kind.
// Ages count on in the buffers and the grant register, saturating at 15.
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
  report_t [3:0]    head;
  report_t [3:0]    tail;
  logic [3:0][1:0]  count;
  logic [3:0]       head_valid;
  logic [3:0]       head_failed;
  logic [3:0]       grant_select;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_failed[p] = head[p].flags[rwv_pkg::FLAG_FAILED];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_buffer
    report_t   incoming;
    logic      push;
    logic      pop;
    logic      overtake;
    logic [1:0] count_next;

    assign incoming = aged('{set: rpt_set[p], track: rpt_track[p], mismatch: rpt_mismatch[p],
                             flags: rpt_flags[p], age: rpt_age[p]});
    assign push = rpt_valid[p] && rpt_ready[p];
    assign pop = grant_select[p];
    assign count_next = count[p] + {1'b0, push} - {1'b0, pop};

    // a failed report pushed behind a single count-only one goes ahead of it
    assign overtake = push && incoming.flags[rwv_pkg::FLAG_FAILED]
                      && (pop ? count[p] == 2'd2 && !tail[p].flags[rwv_pkg::FLAG_FAILED]
                              : count[p] == 2'd1 && !head_failed[p]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head[p] <= '0;
        tail[p] <= '0;
        count[p] <= '0;
        head_valid[p] <= 1'b0;
        rpt_ready[p] <= 1'b0;
      end else begin
        count[p] <= count_next;
        head_valid[p] <= (count_next != 2'd0);
        rpt_ready[p] <= (count_next != 2'd2);

        if (pop) begin
          head[p] <= aged(tail[p]);
        end else begin
          head[p] <= aged(head[p]);
        end
        tail[p] <= aged(tail[p]);

        if (overtake) begin
          head[p] <= incoming;
          tail[p] <= pop ? aged(tail[p]) : aged(head[p]);
        end else if (push) begin
          if (count[p] == 2'd0 || (count[p] == 2'd1 && pop)) begin
            head[p] <= incoming;
          end else begin
            tail[p] <= incoming;
          end
        end
      end
    end

    // ready is low whenever the buffer could fill
    assert property (@(posedge clk) disable iff (!rst_n)
      count[p] != 2'd2 || !rpt_ready[p]);
    assert property (@(posedge clk) disable iff (!rst_n)
      count[p] != 2'd3);
  end

  // Grant. A failed report that waits at a buffer full of count-only reports
  // has its partition's head go first of all, so that the failed report is
  // taken in the next cycle. rpt_ready is low exactly while the buffer is
  // full.
  logic [3:0] blocked;
  logic [3:0] candidates;
  logic [3:0] after_last;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      blocked[p] = rpt_valid[p] && !rpt_ready[p] && rpt_flags[p][rwv_pkg::FLAG_FAILED] && !head_failed[p];
    end
  end

  always_comb begin
    if (|blocked) begin
      candidates = blocked;
    end else if (|(head_valid & head_failed)) begin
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
      chosen = chosen | ({$bits(report_t){grant_select[p]}} & aged(head[p]));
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

  // a failed report in a buffer is at its head
  for (genvar p = 0; p < 4; p++) begin : g_order
    failed_at_head: assert property (@(posedge clk) disable iff (!rst_n)
      count[p] != 2'd2 || !tail[p].flags[rwv_pkg::FLAG_FAILED] || head_failed[p]);
  end

endmodule
