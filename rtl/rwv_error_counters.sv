// Per-track failed-pair and mismatched-byte counters and the three drop
// counters, all 16 bits and saturating. At most one report arrives per cycle.
// Its track's two counters are read in that cycle into a stage register and
// the sums are written back in the next, with the stage result forwarded to
// a report or a read of the same track that follows directly. The read port
// registers the selected counter, so a read that meets a report returns the
// value from before it.
module rwv_error_counters (
  input  logic        clk,
  input  logic        rst_n,

  // granted report
  input  logic        report_event,
  input  logic [4:0]  report_track,
  input  logic        report_failed,
  input  logic [8:0]  report_mismatch,

  // scheduler drops
  input  logic        drop_no_slot,
  input  logic        drop_queue_full,
  input  logic        drop_expired,

  // read port
  input  logic        count_read,
  input  logic [6:0]  count_select,
  output logic [15:0] count_data
);

  localparam int TRACKS = 32;
  localparam logic [15:0] FULL = 16'hFFFF;

  logic [15:0] fail_count [TRACKS];
  logic [15:0] mismatch_count [TRACKS];
  logic [15:0] no_slot_count;
  logic [15:0] queue_full_count;
  logic [15:0] expired_count;

  // stage register, one report behind the port
  logic              stage_valid;
  logic [4:0]        stage_track;
  logic              stage_failed;
  logic [8:0]        stage_mismatch;
  logic [15:0]       stage_fail;
  logic [15:0]       stage_mismatch_count;
  logic [TRACKS-1:0] stage_hit;

  // failed pairs, saturating increment
  logic [15:0] fail_next;

  always_comb begin
    if (!stage_failed || stage_fail == FULL) begin
      fail_next = stage_fail;
    end else begin
      fail_next = stage_fail + 16'd1;
    end
  end

  // Mismatched bytes, saturating add of up to 480. The upper seven bits are
  // a carry-select incrementer beside the 9-bit add, so the path is one
  // short adder and two muxes rather than a full 16-bit carry chain.
  logic [9:0]  low_sum;
  logic [6:0]  high_plus;
  logic        high_full;
  logic [15:0] mismatch_next;

  assign low_sum = {1'b0, stage_mismatch_count[8:0]} + {1'b0, stage_mismatch};
  assign high_plus = stage_mismatch_count[15:9] + 7'd1;
  assign high_full = &stage_mismatch_count[15:9];

  always_comb begin
    if (low_sum[9] && high_full) begin
      mismatch_next = FULL;
    end else if (low_sum[9]) begin
      mismatch_next = {high_plus, low_sum[8:0]};
    end else begin
      mismatch_next = {stage_mismatch_count[15:9], low_sum[8:0]};
    end
  end

  // Read the reported track. The counters do not hold the staged report
  // yet, so a report of the same track right behind it takes the sums.
  logic        forward;
  logic [15:0] track_fail;
  logic [15:0] track_mismatch;

  logic [15:0] read_fail;
  logic [15:0] read_mismatch;

  always_comb begin
    read_fail = '0;
    read_mismatch = '0;
    for (int t = 0; t < TRACKS; t++) begin
      read_fail = read_fail | ({16{report_track == 5'(t)}} & fail_count[t]);
      read_mismatch = read_mismatch | ({16{report_track == 5'(t)}} & mismatch_count[t]);
    end
  end

  assign forward = stage_valid && stage_track == report_track;
  assign track_fail = forward ? fail_next : read_fail;
  assign track_mismatch = forward ? mismatch_next : read_mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_track <= '0;
      stage_failed <= 1'b0;
      stage_mismatch <= '0;
      stage_fail <= '0;
      stage_mismatch_count <= '0;
      stage_hit <= '0;
    end else begin
      stage_valid <= report_event;
      stage_track <= report_track;
      stage_failed <= report_failed;
      stage_mismatch <= report_mismatch;
      stage_fail <= track_fail;
      stage_mismatch_count <= track_mismatch;
      for (int t = 0; t < TRACKS; t++) begin
        stage_hit[t] <= report_event && report_track == 5'(t);
      end
    end
  end

  // track counters
  for (genvar t = 0; t < TRACKS; t++) begin : g_track
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail_count[t] <= '0;
        mismatch_count[t] <= '0;
      end else if (stage_hit[t]) begin
        fail_count[t] <= fail_next;
        mismatch_count[t] <= mismatch_next;
      end
    end
  end

  // drop counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      no_slot_count <= '0;
      queue_full_count <= '0;
      expired_count <= '0;
    end else begin
      if (drop_no_slot && no_slot_count != FULL) begin
        no_slot_count <= no_slot_count + 16'd1;
      end
      if (drop_queue_full && queue_full_count != FULL) begin
        queue_full_count <= queue_full_count + 16'd1;
      end
      if (drop_expired && expired_count != FULL) begin
        expired_count <= expired_count + 16'd1;
      end
    end
  end

  // Read port. The staged report is counted in by a last mux, which keeps
  // its sums off the long select path.
  logic [15:0] stored;
  logic [15:0] staged;
  logic [15:0] selected;
  logic        staged_read;

  always_comb begin
    case (count_select)
      7'd64: stored = no_slot_count;
      7'd65: stored = queue_full_count;
      7'd66: stored = expired_count;
      default: begin
        if (count_select[6]) begin
          stored = '0;
        end else if (count_select[5]) begin
          stored = mismatch_count[count_select[4:0]];
        end else begin
          stored = fail_count[count_select[4:0]];
        end
      end
    endcase
  end

  assign staged_read = stage_valid && !count_select[6] && stage_track == count_select[4:0];
  assign staged = count_select[5] ? mismatch_next : fail_next;
  assign selected = staged_read ? staged : stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_data <= '0;
    end else if (count_read) begin
      count_data <= selected;
    end
  end

endmodule
