// Grant time of a watched failed report at the report arbiter
module rwv_report_bound #(
  parameter bit PER_MOMENT = 1'b0
) (
  input logic            clk,
  input logic [3:0]      rpt_valid,
  input logic [3:0][7:0] rpt_set,
  input logic [3:0][2:0] rpt_track,
  input logic [3:0][8:0] rpt_mismatch,
  input logic [3:0][5:0] rpt_flags,
  input logic [3:0][3:0] rpt_age,
  input logic            watch,
  input logic [1:0]      watch_partition,
  input logic [7:0]      watch_set,
  input logic [2:0]      watch_track
);

  localparam int FAILED = rwv_pkg::FLAG_FAILED;

  function automatic logic [4:0] ones(input logic [3:0] bits);
    return 5'(bits[0]) + 5'(bits[1]) + 5'(bits[2]) + 5'(bits[3]);
  endfunction

  // reset in the first cycle
  logic rst_n = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  logic [3:0] rpt_ready;
  logic       grant_valid;
  logic [7:0] grant_set;
  logic [4:0] grant_track;
  logic [8:0] grant_mismatch;
  logic [5:0] grant_flags;
  logic [3:0] grant_age;

  rwv_report_arbiter u_arbiter (.*);

  // port history
  typedef logic [29:0] fields_t;

  fields_t [3:0] fields;
  fields_t [3:0] last_fields;
  logic [3:0]    stalled;
  logic [3:0]    last_failed;
  logic [3:0]    port_failed;
  logic [3:0]    arrival;

  // a failed report arrives unless it already waited on its port
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fields[p] = {rpt_set[p], rpt_track[p], rpt_mismatch[p], rpt_flags[p], rpt_age[p]};
      last_failed[p] = last_fields[p][4 + FAILED];
      port_failed[p] = rpt_valid[p] && rpt_flags[p][FAILED];
      arrival[p] = port_failed[p] && !(stalled[p] && last_failed[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stalled <= '0;
      last_fields <= '0;
    end else begin
      stalled <= rpt_valid & ~rpt_ready;
      last_fields <= fields;
    end
  end

  // Every partition drives its port from a register and holds a report until
  // it is taken. A count-only report that waits may give way to a failed one.
  always_comb begin
    if (!rst_n) begin
      assume (rpt_valid == 4'd0);
    end
    for (int p = 0; p < 4; p++) begin
      // The port rules that the arbiter asserts: a report carries a failure
      // or a mismatched byte, and FAILED follows flag bits 0 to 4.
      if (rst_n && rpt_valid[p]) begin
        assume (rpt_flags[p][FAILED] == (|rpt_flags[p][4:0]));
        assume (rpt_flags[p][FAILED] || rpt_mismatch[p] != 9'd0);
      end
      if (rst_n && stalled[p]) begin
        assume (rpt_valid[p]);
        assume (fields[p] == last_fields[p]
                || (!last_failed[p] && rpt_flags[p][FAILED]));
      end
    end
  end

  // Failed reports taken at the ports and not yet on the grant outputs
  // before this cycle. A report waits up to its selection, one cycle before
  // it shows on grant_*.
  logic       granted_failed;
  logic [4:0] taken;
  logic [4:0] waiting;

  assign granted_failed = grant_valid && grant_flags[FAILED];
  assign waiting = ones(port_failed) + taken - 5'(granted_failed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
    end else begin
      taken <= taken + ones(port_failed & rpt_ready) - 5'(granted_failed);
    end
  end

  // Watched report. Its partition, set and track stay fixed for the run, and
  // taken_same counts the failed reports of that identity in the arbiter.
  logic [1:0] last_partition;
  logic [7:0] last_set;
  logic [2:0] last_track;
  logic       port_same;
  logic       granted_same;
  logic [2:0] taken_same;

  always_ff @(posedge clk) begin
    last_partition <= watch_partition;
    last_set <= watch_set;
    last_track <= watch_track;
  end

  always_comb begin
    if (rst_n) begin
      assume (watch_partition == last_partition);
      assume (watch_set == last_set);
      assume (watch_track == last_track);
    end
  end

  assign port_same = rpt_set[watch_partition] == watch_set
                     && rpt_track[watch_partition] == watch_track;
  assign granted_same = granted_failed && grant_track == {watch_partition, watch_track}
                        && grant_set == watch_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_same <= '0;
    end else begin
      taken_same <= taken_same + 3'(port_failed[watch_partition] && rpt_ready[watch_partition] && port_same)
                    - 3'(granted_same);
    end
  end

  // wait of the watched report
  logic       chosen;
  logic       pending;
  logic [2:0] elapsed;
  logic       shown;
  logic       watched_waits;
  logic [4:0] overlap;
  logic [4:0] overlap_now;

  assign shown = pending && granted_same;
  assign watched_waits = watch || (pending && !shown);
  assign overlap_now = watch ? waiting : overlap + ones(arrival);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen <= 1'b0;
      pending <= 1'b0;
      elapsed <= '0;
      overlap <= '0;
    end else begin
      if (watch) begin
        chosen <= 1'b1;
        pending <= 1'b1;
        elapsed <= 3'd1;
      end else if (pending) begin
        pending <= !shown;
        elapsed <= elapsed + 3'd1;
      end
      if (watched_waits) begin
        overlap <= overlap_now;
      end
    end
  end

  // The watch input marks the first valid cycle of the watched report, and
  // no other failed report of its identity waits while it does.
  always_comb begin
    if (watch) begin
      assume (rst_n && !chosen);
      assume (arrival[watch_partition] && port_same);
      assume (taken_same == 3'(granted_same));
    end
    if (pending && !shown) begin
      assume (!(arrival[watch_partition] && port_same));
    end
  end

  // Fewer than four failed reports wait: over the whole wait of the watched
  // report, or in the per-moment form at each cycle of it.
  always_comb begin
    if (watched_waits) begin
      if (PER_MOMENT) begin
        assume (waiting <= 5'd3);
      end else begin
        assume (overlap_now <= 5'd3);
      end
    end
  end

  // grant by the fifth cycle after the first valid one
  always_comb begin
    if (rst_n && pending && elapsed == 3'd5) begin
      bound: assert (shown);
    end
    if (PER_MOMENT) begin
      late: cover (rst_n && pending && elapsed == 3'd5 && !shown);
    end else begin
      tight: cover (rst_n && pending && elapsed == 3'd5 && shown);
    end
  end

`ifdef INVARIANTS
  // Helper invariants for the induction. They name the arbiter's buffer
  // entries, so they are read only for the proof.
  logic [4:0] buffered;
  logic [2:0] buffered_same;

  always_comb begin
    buffered = '0;
    buffered_same = '0;
    for (int p = 0; p < 4; p++) begin
      buffered = buffered + 5'(u_arbiter.failed_count[p]);
      for (int k = 0; k < 2; k++) begin
        if (2'(k) < u_arbiter.failed_count[p] && 2'(p) == watch_partition
            && u_arbiter.failed_entry[p][k].set == watch_set
            && u_arbiter.failed_entry[p][k].track == watch_track) begin
          buffered_same = buffered_same + 3'd1;
        end
      end
    end
  end

  always_comb begin
    if (rst_n) begin
      taken_count: assert (taken == buffered + 5'(granted_failed));
      taken_same_count: assert (taken_same == buffered_same + 3'(granted_same));
      if (pending) begin
        pending_chosen: assert (chosen && elapsed != 3'd0 && elapsed <= 3'd5);
        overlap_covers: assert (waiting - ones(arrival) <= overlap);
      end
      for (int p = 0; p < 4; p++) begin
        assert (u_arbiter.failed_count[p] <= 2'd2 && u_arbiter.count_count[p] <= 2'd2);
      end
    end
  end
`endif

endmodule
