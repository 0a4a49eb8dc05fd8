// Verdict stage and report register of the partition. A pair's verdict is
// formed in its close cycle from the twelve last-symbol compares, the
// mismatch count, the reference and the framer's flags, and is kept as the
// track's pending verdict. The report register takes the oldest pending
// failed verdict, else the oldest count-only one, so a report leaves in
// cycle 4 of its pair when nothing else waits. A count-only report that
// waits for rpt_ready gives way to a failed verdict and stays pending until
// it is sent. A missed pair from the echo writer takes the pending register
// in a cycle with no close of its track.
module rwv_verdict
  import rwv_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [7:0]           pair_close,
  input  logic [7:0]           pair_truncated,
  input  logic [7:0]           pair_quiet,
  input  logic [7:0][7:0]      pair_set,
  input  logic [7:0]           pair_header_lost,
  input  logic [7:0][7:0]      byte_a,
  input  logic [7:0][7:0]      byte_b,
  input  logic [7:0][5:0][7:0] syndrome_a,
  input  logic [7:0][5:0][7:0] syndrome_b,
  input  logic [7:0][8:0]      close_count,
  input  logic [7:0][1:0]      close_added,
  input  logic [7:0]           close_reference,
  input  logic [7:0]           miss_valid,
  input  logic [7:0][7:0]      miss_set,
  output logic [7:0]           miss_taken,
  input  logic                 cfg_enable,
  input  logic [8:0]           cfg_threshold,
  output logic                 rpt_valid,
  input  logic                 rpt_ready,
  output logic [7:0]           rpt_set,
  output logic [2:0]           rpt_track,
  output logic [8:0]           rpt_mismatch,
  output logic [5:0]           rpt_flags,
  output logic [3:0]           rpt_age
);

  localparam logic [3:0] AGE_PENDING = 4'd3;
  localparam logic [5:0] MISSED_FLAGS = 6'b111101;

  // report selection results, used by the pending registers
  logic [7:0] taken;
  logic       take;
  logic       sent;
  logic [7:0] in_report;

  // per-track close and verdict
  logic [7:0]      pending_valid;
  logic [7:0]      pending_failed;
  logic [7:0][7:0] pending_set;
  logic [7:0][5:0] pending_flags;
  logic [7:0][8:0] pending_count;
  logic [7:0][3:0] pending_age;
  logic [7:0]      load;

  for (genvar track = 0; track < 8; track++) begin : g_track
    // last-symbol compares
    logic syndromes_zero;

    always_comb begin
      syndromes_zero = 1'b1;
      for (int j = 0; j < 6; j++) begin
        if (syndrome_a[track][j] != byte_a[track] || syndrome_b[track][j] != byte_b[track]) begin
          syndromes_zero = 1'b0;
        end
      end
    end

    // The threshold test of count + added uses three compares of the
    // registered count, so that only a select waits for this cycle's bytes.
    logic [8:0] count;
    logic       above;
    logic       above_less_one;
    logic       above_less_two;
    logic       mismatch_high;

    assign count = close_count[track];
    assign above = count > cfg_threshold;
    assign above_less_one = count >= cfg_threshold;
    assign above_less_two = 10'(count) + 10'd1 >= 10'(cfg_threshold);

    always_comb begin
      case (close_added[track])
        2'd0: mismatch_high = above;
        2'd1: mismatch_high = above_less_one;
        default: mismatch_high = above_less_two;
      endcase
    end

    // verdict
    logic [4:0] flags;
    logic       counted;
    logic [8:0] total;

    assign flags[FLAG_SYNDROME] = pair_truncated[track] || !syndromes_zero;
    assign flags[FLAG_MISMATCH] = close_reference[track] && mismatch_high;
    assign flags[FLAG_NO_REFERENCE] = !close_reference[track];
    assign flags[FLAG_HEADER_LOST] = pair_header_lost[track];
    assign flags[FLAG_TRUNCATED] = pair_truncated[track];
    assign counted = close_reference[track] && (count != '0 || close_added[track] != '0);
    assign total = close_reference[track] ? count + 9'(close_added[track]) : '0;

    // A missed pair waits for a cycle without a close and for an empty
    // pending register, and is dropped like any verdict while reports are
    // disabled. It does not wait on this cycle's report selection, which
    // would put the selection in front of the payload gate's enable.
    logic       close_load;
    logic       miss_load;
    logic       pending_free;
    logic       valid;
    logic [3:0] age;

    // A mismatch flag comes only with a nonzero count, so the load leaves it
    // out and the payload gate's enable doesn't wait on the threshold compares.
    assign close_load = pair_close[track] && !pair_quiet[track] && cfg_enable
                        && (flags[FLAG_SYNDROME] || flags[FLAG_NO_REFERENCE] || flags[FLAG_HEADER_LOST]
                            || flags[FLAG_TRUNCATED] || counted);
    assign pending_free = !valid;
    assign miss_load = miss_valid[track] && !pair_close[track] && cfg_enable && pending_free;
    assign miss_taken[track] = miss_valid[track] && !pair_close[track] && (!cfg_enable || pending_free);
    assign load[track] = close_load || miss_load;

    // pending verdict, payload gated by its load
    logic       payload_clk;
    logic [7:0] set;
    logic [5:0] flag_bits;
    logic [8:0] mismatch;

    rwv_clock_gate u_gate (
      .clk(clk),
      .enable(load[track]),
      .test_enable(scan_en),
      .gclk(payload_clk)
    );

    always_ff @(posedge payload_clk or negedge rst_n) begin
      if (!rst_n) begin
        set <= '0;
        flag_bits <= '0;
        mismatch <= '0;
      end else begin
        set <= miss_load ? miss_set[track] : pair_set[track];
        flag_bits <= miss_load ? MISSED_FLAGS : {|flags, flags};
        mismatch <= miss_load ? '0 : total;
      end
    end

    assign pending_failed[track] = flag_bits[FLAG_FAILED];
    assign pending_set[track] = set;
    assign pending_flags[track] = flag_bits;
    assign pending_count[track] = mismatch;

    // A count-only verdict in the report register stays pending until it is
    // sent, so that a failed verdict can take its place on the port.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        age <= '0;
      end else if (load[track]) begin
        valid <= 1'b1;
        age <= AGE_PENDING;
      end else if (!cfg_enable || taken[track] && pending_failed[track] || sent && in_report[track]) begin
        valid <= 1'b0;
      end else if (valid && age != 4'hF) begin
        age <= age + 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_report[track] <= 1'b0;
      end else if (load[track] || !cfg_enable) begin
        in_report[track] <= 1'b0;
      end else if (take) begin
        in_report[track] <= taken[track] && !pending_failed[track];
      end else if (sent) begin
        in_report[track] <= 1'b0;
      end
    end

    assign pending_valid[track] = valid;
    assign pending_age[track] = age;

    // The top holds rpt_ready low for a few cycles at most, so a track's next
    // verdict, a pair time later, always finds the previous one sent.
    pending_not_lost: assert property (@(posedge clk) disable iff (!rst_n)
      !(load[track] && valid && !taken[track] && !in_report[track]));
  end

  // Age order of the pending verdicts. older[i][j] (i < j) is set when track
  // i waits longer than track j; verdicts loaded together count as older in
  // track order.
  logic [7:0][7:0] older;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        for (int j = i + 1; j < 8; j++) begin
          if (load[i] && !load[j]) begin
            older[i][j] <= 1'b0;
          end else if (load[j]) begin
            older[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // Report selection, failed first. A failed verdict replaces a count-only
  // report that rpt_ready holds on the port, as long as that report is still
  // pending to be sent later.
  logic [7:0] failed_waiting;
  logic [7:0] candidates;
  logic [7:0] grant;
  logic       replace;

  assign failed_waiting = pending_valid & pending_failed;
  assign candidates = |failed_waiting ? failed_waiting : pending_valid & ~in_report;
  assign replace = !rpt_flags[FLAG_FAILED] && |failed_waiting && |in_report;
  assign take = cfg_enable && |candidates && (!rpt_valid || rpt_ready || replace);
  assign sent = rpt_valid && rpt_ready;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      grant[i] = candidates[i];
      for (int j = 0; j < 8; j++) begin
        if (j < i && candidates[j] && older[j][i]) begin
          grant[i] = 1'b0;
        end
        if (j > i && candidates[j] && !older[i][j]) begin
          grant[i] = 1'b0;
        end
      end
    end
  end

  assign taken = take ? grant : '0;

  // report register
  logic [7:0] report_set;
  logic [5:0] report_flags;
  logic [8:0] report_mismatch;
  logic [3:0] report_age;
  logic [2:0] report_track;

  always_comb begin
    report_set = '0;
    report_flags = '0;
    report_mismatch = '0;
    report_age = '0;
    report_track = '0;
    for (int track = 0; track < 8; track++) begin
      if (grant[track]) begin
        report_set = report_set | pending_set[track];
        report_flags = report_flags | pending_flags[track];
        report_mismatch = report_mismatch | pending_count[track];
        report_age = report_age | pending_age[track];
        report_track = report_track | 3'(track);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_set <= '0;
      rpt_track <= '0;
      rpt_mismatch <= '0;
      rpt_flags <= '0;
      rpt_age <= '0;
    end else if (take) begin
      rpt_valid <= 1'b1;
      rpt_set <= report_set;
      rpt_track <= report_track;
      rpt_mismatch <= report_mismatch;
      rpt_flags <= report_flags;
      rpt_age <= report_age == 4'hF ? report_age : report_age + 1'b1;
    end else if (sent) begin
      rpt_valid <= 1'b0;
    end else if (rpt_valid && rpt_age != 4'hF) begin
      rpt_age <= rpt_age + 1'b1;
    end
  end

  one_grant: assert property (@(posedge clk) disable iff (!rst_n) (grant & (grant - 1'b1)) == '0);

  // the report register holds at most one pending count-only verdict, and a
  // replaced report is one of them
  one_in_report: assert property (@(posedge clk) disable iff (!rst_n)
    (in_report & (in_report - 1'b1)) == '0);
  replace_count_only: assert property (@(posedge clk) disable iff (!rst_n)
    !(take && rpt_valid && !rpt_ready) || !rpt_flags[FLAG_FAILED] && |in_report);

endmodule
