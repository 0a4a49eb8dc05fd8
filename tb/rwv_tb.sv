// Self-checking testbench of rwv_top
`timescale 1ns / 1ps

module rwv_tb;
  import rwv_model_pkg::*;

  // run limits
  localparam int AHB_WAIT_LIMIT = 24;
  localparam int CONFIG_WAIT_LIMIT = 60;
  localparam int ERROR_PRINT_LIMIT = 40;

  // watchdogs in us of simulated time
  localparam int WATCHDOG_ALLOCATION = 210;
  localparam int WATCHDOG_BACKPRESSURE = 550;
  localparam int WATCHDOG_DEAD_TRACK = 250;
  localparam int WATCHDOG_STOPS = 210;
  localparam int WATCHDOG_ARBITRATION = 530;
  localparam int WATCHDOG_RESET = 190;
  localparam int WATCHDOG_SCAN = 80;
  localparam int WATCHDOG_OTHER = 170;
  localparam int NO_RECORD = -1;
  localparam longint RESET_FALL_PS = 24 * 1000;
  localparam longint RESET_END_PS = 400 * 1000;
  localparam int BEHIND_COUNT_ONLY_WAIT = 3;
  localparam int GRANT_WAIT_LIMIT = 4;

  // slot word on a lane queue: {record + 1, header end, first, stop, last, valid, data}
  localparam int SLOT_DATA = 0;
  localparam int SLOT_VALID = 1;
  localparam int SLOT_LAST = 2;
  localparam int SLOT_STOP = 3;
  localparam int SLOT_FIRST = 4;
  localparam int SLOT_HEADER = 5;

  // dead track
  localparam int PERIOD_LIMIT = 4096;

  // owed verdicts
  localparam int EVENT_DELAY = 3;
  localparam int CLAIM_MARGIN = 6;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF;
  localparam longint FLOOD_ROUND = 8 * ECHO_WORDS;

  // event kinds, in their order within one cycle
  localparam int EVENT_CLAIM = 0;
  localparam int EVENT_CLOSE = 1;
  localparam int EVENT_ACCEPT = 2;

  // how a record's pair ends
  localparam int KIND_READ = 0;
  localparam int KIND_DEAD = 1;
  localparam int KIND_BOUNDARY = 2;
  localparam int KIND_MISSED = 3;
  localparam int KIND_NONE = 4;

  // req_ready policies
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_DROP_ONCE = 4;
  localparam int READY_PULSE = 5;

  // register offsets
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_FLIGHT = 12'h004;
  localparam logic [11:0] ADDR_SET_TIME = 12'h008;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDR_TRACK_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_DROP_NO_SLOT = 12'h020;
  localparam logic [11:0] ADDR_DROP_QUEUE_FULL = 12'h024;
  localparam logic [11:0] ADDR_DROP_EXPIRED = 12'h028;
  localparam logic [11:0] ADDR_FAIL_COUNT = 12'h100;
  localparam logic [11:0] ADDR_MISMATCH_COUNT = 12'h200;

  typedef struct {
    int track;
    int group;
    logic [7:0] set_number;
    bit syndrome;
    int mismatches;
    bit header_lost;
    bit no_reference;
    bit truncated;
    bit echo_broken;
    bit readback_broken;
    bit timed;
    longint cycle0;
    bit finalized;
    bit optional;
    bit expect_failed;
    bit expect_count_only;
    logic [5:0] flags;
    bit matched;
    longint first_valid;
    longint transfer_cycle;
    int burst;
    longint end_ps;
    longint echo_first;
    bit reference_either;
    longint open_cycle;
    logic [4:0] seen_flags;
    logic [7:0] seen_target;
    int seen_offset;
    bit relocked;
    int kind;
    bit count_open;
    bit fixed_quiet;
    bit quiet;
    bit dropped;
    bit maybe;
  } pair_record_t;

  typedef struct {
    longint cycle;
    int kind;
    int record;
    int set_number;
  } track_event_t;

  typedef struct {
    longint due;
    logic [15:0] word;
    int index;
    int record;
  } echo_item_t;

  typedef struct {
    int read_errors;
    int echo_errors;
    bit bad_sync;
    bit old_header;
    int truncate_bits;
    bit stop_rck;
    int burst;
    int slip_bits;
    int header_in_data;
    logic [7:0] header_in_data_set;
  } pair_spec_t;

  // DUT ports
  // Both resets start high and fall once every clock has risen twice, so
  // that the design's reset synchronizers have risen too and their outputs
  // fall with the resets. That falling edge clears every flop behind them as
  // the reset level does at power-up. A reset that starts low from a random
  // initial value gives no edge, and a flop whose clock is gated off during
  // reset then keeps its random value after the reset. The clocks start low,
  // so that no monitor sees a falling clock edge at time zero.
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic rck_level[4];
  logic lane_data[32];
  logic lane_valid[32];
  logic [31:0] rd_data;
  logic [31:0] rd_valid;
  logic [15:0] we_data[4];
  logic [2:0] we_track[4];
  logic we_valid[4];
  logic req_valid;
  logic req_ready;
  logic [39:0] req_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_clk;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_out;

  for (genvar t = 0; t < 32; t++) begin : g_lanes
    assign rd_data[t] = lane_data[t];
    assign rd_valid[t] = lane_valid[t];
  end

  // single slave, so HREADY is the slave's own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  rwv_top dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .rck0(rck_level[0]),
    .rck1(rck_level[1]),
    .rck2(rck_level[2]),
    .rck3(rck_level[3]),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .we0_data(we_data[0]),
    .we0_track(we_track[0]),
    .we0_valid(we_valid[0]),
    .we1_data(we_data[1]),
    .we1_track(we_track[1]),
    .we1_valid(we_valid[1]),
    .we2_data(we_data[2]),
    .we2_track(we_track[2]),
    .we2_valid(we_valid[2]),
    .we3_data(we_data[3]),
    .we3_track(we_track[3]),
    .we3_valid(we_valid[3]),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  int unsigned seed;
  random_source source;
  allocation_model model;
  int errors;
  pair_record_t records[$];
  logic [31:0] lane_queue[32][$];
  pair_bytes_t echoed_pair[32];
  echo_item_t echo_queue[32][$];

  // clocks
  longint core_period_ps;
  longint core_origin_ps;
  longint hclk_period_ps;
  longint hclk_origin_ps;
  longint rck_half_ps[4];
  longint rck_phase_ps[4];
  longint rck_stop_ps[4];
  longint cycle;
  longint hclk_cycle;

  // reset tracking
  longint core_accept_cycle = 64'h7FFF_FFFF_FFFF;
  bit resets_applied = 1'b0;
  longint last_core_reset_cycle;
  longint core_reset_assert_cycle;
  int rise_count[4];
  int pending_entry_end[4][$];
  int pending_entry_record[4][$];
  logic [31:0] slot_now[32];
  bit echo_resync[32];

  // pair opens and dead-track counting per track
  int pending_open_end[4][$];
  int pending_open_record[4][$];
  int opens_since_lock[32];
  longint last_open[32];
  longint open_period[32];
  bit dead_active[32];
  int dead_parent[32];
  longint dead_base[32];
  longint dead_period[32];
  bit dead_exact[32];
  int dead_count[32];

  // echo side: owed verdicts, and the opens and retirements near each other
  owed_model owed;
  track_event_t track_events[32][$];
  int claimed_set[32][4];
  longint claimed_cycle[32][4];
  int claimed_record[32][4];
  int retired_set[32][4];
  longint retired_cycle[32][4];
  int retired_record[32][4];

  // framer side: valid bits and the time-out between pairs
  int valid_entry_end[32][$];
  longint valid_reads[32][$];
  longint last_valid_read[32];
  bit boundary_pending[32];
  int boundary_record[32];
  int pending_header_end[4][$];
  int pending_header_record[4][$];

  // core configuration as the bench expects it
  bit core_enable;
  int core_threshold;
  longint config_settled_cycle;
  longint config_changed_cycle;

  // AHB register images
  logic [31:0] reg_ctrl;
  logic [31:0] reg_flight;
  logic [31:0] reg_set_time;
  logic [31:0] reg_threshold;
  logic [31:0] reg_track_enable;

  // request port monitor
  int ready_policy;
  int ready_percent;
  bit presented;
  longint present_cycle;
  logic [39:0] present_data;
  longint last_ready_low_cycle;
  int requests_seen;
  int requests_by_track[32];
  int uncontended_seen;
  int worst_latency;
  int best_latency;
  real worst_rewrite;
  int bursts_measured;
  bit check_stale;
  longint model_valid_from;
  bit figures_wanted;
  int force_echo_track;
  bit echo_junk;
  logic [15:0] false_start[$];
  int false_start_track;
  bit verbose;
  int drop_at;
  bit drop_done;
  bit ready_ring[4096];
  bit transfer_ring[4096];

  int counter_waits[16];

  // targets of the flood's missed pairs while the queue is full
  bit flood_targets;

  // first-candidate rule around the age limit
  int allocated_at_limit;
  int allocated_past_limit;

  // FLIGHT values allowed while a configuration transfer is cut by hresetn
  int window_flights[$];
  longint window_start_cycle;
  longint window_release_cycle;
  longint window_end_cycle;
  int window_requests;

  // --------------------------------------------------------------------
  // time and error utilities

  // Inside this cast the simulator reads $realtime as the whole-ns $time, so
  // take it into a real first. The cast itself rounds to the nearest ps.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  task automatic wait_until(longint target_ps);
    longint current;
    current = now_ps();
    if (target_ps > current)
      #(real'(target_ps - current) / 1000.0);
  endtask

  function automatic longint core_edge_after(longint time_ps);
    if (time_ps < core_origin_ps)
      return 0;
    return (time_ps - core_origin_ps) / core_period_ps + 1;
  endfunction

  function automatic longint core_edge_time(longint index);
    return core_origin_ps + index * core_period_ps;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("BENCH FAIL %0t ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  task automatic core_cycles(int count);
    repeat (count)
      @(negedge clk_core);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count)
      @(negedge hclk);
  endtask

  // --------------------------------------------------------------------
  // clocks

  initial begin : core_clock
    longint k;
    clk_core = 1'b0;
    cycle = 0;
    k = 0;
    wait (core_period_ps > 0);
    forever begin
      wait_until(core_edge_time(k));
      clk_core = 1'b1;
      cycle = k;
      wait_until(core_edge_time(k) + core_period_ps / 2);
      clk_core = 1'b0;
      k++;
    end
  end

  initial begin : ahb_clock
    longint k;
    hclk = 1'b0;
    hclk_cycle = 0;
    k = 0;
    wait (hclk_period_ps > 0);
    forever begin
      wait_until(hclk_origin_ps + k * hclk_period_ps);
      hclk = 1'b1;
      hclk_cycle = k;
      wait_until(hclk_origin_ps + k * hclk_period_ps + hclk_period_ps / 2);
      hclk = 1'b0;
      k++;
    end
  end

  // --------------------------------------------------------------------
  // readback lanes

  // Drives one group: data change a quarter period before each rck edge,
  // the edge, then the bookkeeping of which FIFO entry took each bit.
  task automatic run_lanes(int group);
    longint edge_time;
    bit level;
    int track;
    logic [31:0] slot;
    level = 1'b0;
    edge_time = rck_phase_ps[group];
    forever begin
      wait_until(edge_time - rck_half_ps[group] / 2);
      for (int i = 0; i < 8; i++) begin
        track = 8 * group + i;
        if (lane_queue[track].size() > 0)
          slot = lane_queue[track].pop_front();
        else
          slot = {31'h0, source.next() & 32'h1} & 32'h1;
        slot_now[track] = slot;
        lane_data[track] = slot[SLOT_DATA];
        lane_valid[track] = slot[SLOT_VALID];
      end
      wait_until(edge_time);
      level = !level;
      rck_level[group] = level;
      lane_edge(group, level);
      edge_time += rck_half_ps[group];
      if (level && rck_stop_ps[group] > 0 && rise_count[group] >= 5 && rise_count[group] % 2 == 1) begin
        edge_time += rck_stop_ps[group];
        rck_stop_ps[group] = 0;
      end
    end
  endtask

  task automatic lane_edge(int group, bit rising);
    int track;
    int record;
    int entry;
    longint read_cycle;
    logic [31:0] slot;
    if (rising) begin
      if (rst_n)
        rise_count[group]++;
      else
        rise_count[group] = 0;
    end
    if (!rst_n) begin
      pending_open_end[group].delete();
      pending_open_record[group].delete();
      pending_header_end[group].delete();
      pending_header_record[group].delete();
      while (pending_entry_end[group].size() > 0) begin
        void'(pending_entry_end[group].pop_front());
        record = pending_entry_record[group].pop_front();
        records[record].readback_broken = 1'b1;
      end
    end
    for (int i = 0; i < 8; i++) begin
      track = 8 * group + i;
      slot = slot_now[track];
      record = int'(slot[31:8]) - 1;
      if (!rst_n)
        valid_entry_end[track].delete();
      if (rst_n && rise_count[group] >= 3 && slot[SLOT_VALID]) begin
        entry = 5 + 2 * ((rise_count[group] - 3) / 2);
        if (valid_entry_end[track].size() == 0 || valid_entry_end[track][$] != entry)
          valid_entry_end[track].push_back(entry);
      end
      if (record < 0)
        continue;
      if (!rst_n || rise_count[group] < 3) begin
        if (slot[SLOT_VALID])
          records[record].readback_broken = 1'b1;
        continue;
      end
      if (slot[SLOT_STOP])
        rck_stop_ps[group] = 2000 * 1000;
      if (slot[SLOT_FIRST]) begin
        entry = (rise_count[group] - 3) / 2;
        pending_open_end[group].push_back(5 + 2 * entry);
        pending_open_record[group].push_back(record);
      end
      if (slot[SLOT_HEADER]) begin
        entry = (rise_count[group] - 3) / 2;
        pending_header_end[group].push_back(5 + 2 * entry);
        pending_header_record[group].push_back(record);
      end
      if (slot[SLOT_LAST]) begin
        entry = (rise_count[group] - 3) / 2;
        pending_entry_end[group].push_back(5 + 2 * entry);
        pending_entry_record[group].push_back(record);
      end
    end

    // entry written at this edge: read in the cycle that starts at the second core edge after it
    if (rising) begin
      read_cycle = core_edge_after(now_ps()) + 1;
      while (pending_open_end[group].size() > 0 && pending_open_end[group][0] <= rise_count[group]) begin
        void'(pending_open_end[group].pop_front());
        note_open(pending_open_record[group].pop_front(), read_cycle);
      end
      for (int i = 0; i < 8; i++) begin
        track = 8 * group + i;
        while (valid_entry_end[track].size() > 0 && valid_entry_end[track][0] <= rise_count[group]) begin
          void'(valid_entry_end[track].pop_front());
          if (valid_reads[track].size() == 0 || valid_reads[track][$] != read_cycle)
            valid_reads[track].push_back(read_cycle);
        end
      end
      while (pending_header_end[group].size() > 0 && pending_header_end[group][0] <= rise_count[group]) begin
        void'(pending_header_end[group].pop_front());
        record = pending_header_record[group].pop_front();
        push_event(records[record].track, read_cycle, EVENT_CLAIM, record, records[record].set_number);
      end
      while (pending_entry_end[group].size() > 0 && pending_entry_end[group][0] <= rise_count[group]) begin
        void'(pending_entry_end[group].pop_front());
        record = pending_entry_record[group].pop_front();
        records[record].timed = !records[record].relocked;
        records[record].cycle0 = records[record].truncated && !records[record].relocked ? read_cycle + TIMEOUT_CYCLES
                                                                                         : read_cycle;
        finalize(record);
        if (!records[record].truncated)
          push_event(records[record].track, read_cycle, EVENT_CLOSE, record, records[record].set_number);
        else if (!records[record].relocked && !records[record].dropped)
          start_dead_count(record);
      end
    end
  endtask

  // --------------------------------------------------------------------
  // dead track

  // Pair opens are timed by the entry of the pair's first bit. Only the
  // difference of two opens is used, so the framer's own offset cancels.
  function automatic void note_open(int record, longint open_cycle);
    int track;
    track = records[record].track;
    records[record].open_cycle = open_cycle;

    // Opens of one lock lie a pair period apart, stretched by less than 64
    // cycles for each quiet stretch, since 64 idle cycles unlock the track. A
    // longer gap means the track was unlocked, so this open starts a new lock.
    if (opens_since_lock[track] > 0 && open_cycle - last_open[track] > PAIR_CYCLES + PAIR_CYCLES / 16 + 64)
      opens_since_lock[track] = 0;
    if (opens_since_lock[track] > 0)
      open_period[track] = open_cycle - last_open[track];
    opens_since_lock[track]++;
    last_open[track] = open_cycle;
  endfunction

  function automatic void start_dead_count(int record);
    int track;
    track = records[record].track;
    dead_active[track] = 1'b1;
    dead_parent[track] = record;
    dead_base[track] = records[record].cycle0;
    dead_period[track] = (opens_since_lock[track] >= 2) ? open_period[track] : PAIR_CYCLES;
    if (dead_period[track] > PERIOD_LIMIT)
      dead_period[track] = PERIOD_LIMIT;
    dead_exact[track] = opens_since_lock[track] < 2 || open_period[track] == PAIR_CYCLES
                        || open_period[track] == PAIR_CYCLES + 1;
    dead_count[track] = 1;
    opens_since_lock[track] = 0;
    if (verbose)
      $display("track %0d dead count from cycle %0d, period %0d", track, dead_base[track], dead_period[track]);
  endfunction

  // a core reset clears every debt, count and event
  function automatic void stop_dead_counts();
    owed.clear();
    foreach (dead_active[t]) begin
      dead_active[t] = 1'b0;
      opens_since_lock[t] = 0;
      track_events[t].delete();
      valid_reads[t].delete();
      boundary_pending[t] = 1'b0;
      boundary_record[t] = NO_RECORD;
      last_valid_read[t] = -1;
      for (int k = 0; k < 4; k++) begin
        claimed_set[t][k] = -1;
        claimed_cycle[t][k] = -1;
        claimed_record[t][k] = NO_RECORD;
        retired_set[t][k] = -1;
        retired_cycle[t][k] = -1;
        retired_record[t][k] = NO_RECORD;
      end
    end
  endfunction

  // --------------------------------------------------------------------
  // owed verdicts

  function automatic pair_record_t new_record(int track, logic [7:0] set_number, int kind);
    pair_record_t r;
    r.track = track;
    r.group = track / 8;
    r.set_number = set_number;
    r.syndrome = 1'b0;
    r.mismatches = 0;
    r.header_lost = 1'b0;
    r.no_reference = 1'b0;
    r.truncated = 1'b0;
    r.echo_broken = 1'b0;
    r.readback_broken = 1'b0;
    r.timed = 1'b0;
    r.cycle0 = 0;
    r.finalized = 1'b0;
    r.optional = 1'b0;
    r.expect_failed = 1'b0;
    r.expect_count_only = 1'b0;
    r.flags = 6'h00;
    r.matched = 1'b0;
    r.first_valid = 0;
    r.transfer_cycle = 0;
    r.burst = -1;
    r.end_ps = 0;
    r.echo_first = NEVER;
    r.reference_either = 1'b0;
    r.open_cycle = -1;
    r.seen_flags = 5'h00;
    r.seen_target = 8'h00;
    r.seen_offset = 0;
    r.relocked = 1'b0;
    r.kind = kind;
    r.count_open = 1'b0;
    r.fixed_quiet = 1'b0;
    r.quiet = 1'b0;
    r.dropped = 1'b0;
    r.maybe = 1'b0;
    return r;
  endfunction

  function automatic void push_event(int track, longint event_cycle, int kind, int record, int set_number);
    track_event_t item;
    int position;
    item.cycle = event_cycle;
    item.kind = kind;
    item.record = record;
    item.set_number = set_number;
    position = track_events[track].size();
    while (position > 0 && (track_events[track][position - 1].cycle > event_cycle
                            || track_events[track][position - 1].cycle == event_cycle
                               && track_events[track][position - 1].kind > kind))
      position--;
    track_events[track].insert(position, item);
  endfunction

  // A verdict made by the framer without lane bits of its own: a dead pair,
  // a pair made by a time-out between pairs, or a missed pair.
  function automatic int add_made_pair(int track, logic [7:0] set_number, int kind, longint cycle0, bit timed);
    pair_record_t r;
    int record;
    r = new_record(track, set_number, kind);
    r.syndrome = 1'b1;
    r.header_lost = 1'b1;
    r.truncated = 1'b1;
    r.no_reference = (kind == KIND_MISSED) || !owed.held(track, set_number);
    r.timed = timed;
    r.cycle0 = cycle0;
    r.open_cycle = cycle0;
    r.end_ps = now_ps();
    records.push_back(r);
    record = records.size() - 1;
    finalize(record);
    return record;
  endfunction

  // Takes the verdict of a set. Returns 1 when it was owed, 0 when not, and
  // 2 when a retirement came so close that either can win.
  function automatic int claim(int track, logic [7:0] set_number, longint claim_cycle, int record);
    int slot;
    slot = int'(set_number[1:0]);
    if (owed.take(track, set_number)) begin
      claimed_set[track][slot] = int'(set_number);
      claimed_cycle[track][slot] = claim_cycle;
      claimed_record[track][slot] = record;
      return 1;
    end
    if (retired_set[track][slot] == int'(set_number) && claim_cycle - retired_cycle[track][slot] <= CLAIM_MARGIN
        && retired_record[track][slot] != NO_RECORD) begin
      records[retired_record[track][slot]].maybe = 1'b1;
      settle(retired_record[track][slot]);
      return 2;
    end
    return 0;
  endfunction

  // A retired slot whose set still owed its verdict gives a missed pair. One
  // that was opened a few cycles before may have been retired first.
  function automatic void retired(int track, int slot, int held_set, int missed_set, longint retire_cycle);
    int record;
    if (missed_set >= 0) begin
      record = add_made_pair(track, 8'(missed_set), KIND_MISSED, retire_cycle, 1'b1);
      retired_set[track][slot] = missed_set;
      retired_cycle[track][slot] = retire_cycle;
      retired_record[track][slot] = record;
      if (verbose)
        $display("track %0d set %0d missed in cycle %0d", track, missed_set, retire_cycle);
    end else if (held_set >= 0 && claimed_set[track][slot] == held_set && claimed_record[track][slot] != NO_RECORD
                 && retire_cycle - claimed_cycle[track][slot] <= CLAIM_MARGIN) begin
      record = add_made_pair(track, 8'(held_set), KIND_MISSED, retire_cycle, 1'b1);
      records[record].maybe = 1'b1;
      settle(record);
      records[claimed_record[track][slot]].maybe = 1'b1;
      settle(claimed_record[track][slot]);
    end
  endfunction

  function automatic void accept_header(int track, logic [7:0] set_number, longint accept_cycle);
    int slot;
    int held_set;
    int missed_set;
    slot = int'(set_number[1:0]);
    held_set = owed.tag[track][slot];
    missed_set = owed.accept(track, set_number, accept_cycle);
    retired(track, slot, held_set, missed_set, accept_cycle);
    claimed_record[track][slot] = NO_RECORD;
    if (verbose)
      $display("track %0d header of set %0d accepted in cycle %0d, echo period %0d", track, set_number, accept_cycle,
               owed.period[track]);
  endfunction

  // A header accepted by the search ends a dead count. When it is one to
  // three sets past the set in progress, that set is closed as a dead pair.
  function automatic void relock(int track, logic [7:0] found_set, longint found_cycle);
    logic [7:0] in_progress;
    longint due;
    int record;
    int taken;
    in_progress = records[dead_parent[track]].set_number + 8'(dead_count[track]);
    due = dead_base[track] + dead_count[track] * dead_period[track];
    if (due <= found_cycle + CLAIM_MARGIN && owed.owes(track, in_progress)) begin
      record = add_made_pair(track, in_progress, KIND_DEAD, due, 1'b0);
      taken = claim(track, in_progress, due, record);
      records[record].maybe = 1'b1;
      settle(record);
      in_progress++;
    end
    if (relock_closes(found_set, in_progress) && owed.owes(track, in_progress)) begin
      record = add_made_pair(track, in_progress, KIND_DEAD, found_cycle, 1'b1);
      taken = claim(track, in_progress, found_cycle, record);
      if (verbose)
        $display("track %0d relocks onto set %0d, set %0d closed as dead", track, found_set, in_progress);
    end
    dead_active[track] = 1'b0;
  endfunction

  function automatic void claim_event(int track, int record, longint claim_cycle);
    int taken;

    // A header found a few bits after a count open of its own set replaces
    // that pair, which closes without a verdict. The slipped pair, added
    // just before it, takes the set's verdict.
    if (records[record].relocked) begin
      records[record].quiet = 1'b1;
      settle(record);
      record--;
    end
    if (records[record].fixed_quiet) begin
      records[record].quiet = 1'b1;
      settle(record);
      return;
    end
    if (dead_active[track] && !records[record].count_open && owed.held(track, records[record].set_number))
      relock(track, records[record].set_number, claim_cycle);
    boundary_pending[track] = 1'b0;
    taken = claim(track, records[record].set_number, claim_cycle, record);
    records[record].open_cycle = claim_cycle;
    if (taken == 0) begin
      records[record].quiet = 1'b1;
      records[record].dropped = records[record].count_open || !owed.held(track, records[record].set_number);
    end
    if (taken == 2)
      records[record].maybe = 1'b1;
    settle(record);
  endfunction

  // events of one track in one cycle: opens, closes and accepted headers
  // first, then the echo time-out, the dead count and the time-out between pairs
  function automatic void track_cycle(int track, longint now);
    track_event_t item;
    bit accepted;
    longint due;
    logic [7:0] set_number;
    int record;
    int taken;
    int slot;
    int missed_set;
    accepted = 1'b0;
    while (valid_reads[track].size() > 0 && valid_reads[track][0] <= now)
      last_valid_read[track] = valid_reads[track].pop_front();
    while (track_events[track].size() > 0 && track_events[track][0].cycle <= now) begin
      item = track_events[track].pop_front();
      case (item.kind)
        EVENT_CLAIM: claim_event(track, item.record, item.cycle);
        EVENT_CLOSE: if (!records[item.record].dropped) begin
          boundary_pending[track] = 1'b1;
          boundary_record[track] = item.record;
        end
        default: begin
          accept_header(track, 8'(item.set_number), item.cycle);
          accepted = 1'b1;
        end
      endcase
    end

    if (!accepted) begin
      missed_set = owed.time_out(track, now, slot);
      if (slot >= 0)
        retired(track, slot, owed.tag[track][slot], missed_set, now);
    end

    if (dead_active[track]) begin
      due = dead_base[track] + dead_count[track] * dead_period[track];
      if (now == due) begin
        set_number = records[dead_parent[track]].set_number + 8'(dead_count[track]);
        if (owed.owes(track, set_number)) begin
          record = add_made_pair(track, set_number, KIND_DEAD, due, dead_exact[track]);
          taken = claim(track, set_number, due, record);
          if (records[dead_parent[track]].optional || !dead_exact[track]) begin
            records[record].maybe = 1'b1;
            settle(record);
          end
          dead_count[track]++;
        end else begin
          dead_active[track] = 1'b0;
        end
      end
    end

    if (boundary_pending[track] && now == last_valid_read[track] + TIMEOUT_CYCLES) begin
      boundary_pending[track] = 1'b0;
      set_number = records[boundary_record[track]].set_number + 8'd1;
      if (owed.owes(track, set_number)) begin
        record = add_made_pair(track, set_number, KIND_BOUNDARY, now, 1'b1);
        taken = claim(track, set_number, now, record);
        start_dead_count(record);
      end
    end
  endfunction

  // Events are taken three cycles late, by when the lanes and the echo
  // ports have announced every event of that cycle.
  always @(negedge clk_core) begin : verdict_events
    if (rst_n && cycle >= core_accept_cycle + EVENT_DELAY)
      for (int t = 0; t < 32; t++)
        track_cycle(t, cycle - EVENT_DELAY);
  end

  // expected outcome of a pair, fixed once its cycle 0 is known
  function automatic void finalize(int record);
    pair_record_t r;
    r = records[record];
    r.finalized = 1'b1;
    r.flags = verdict_flags(r.syndrome, r.mismatches, core_threshold, r.no_reference, r.header_lost, r.truncated);
    r.expect_failed = core_enable && r.flags[FLAG_FAILED];
    r.expect_count_only = core_enable && !r.flags[FLAG_FAILED] && r.mismatches > 0 && !r.no_reference;
    r.optional = r.echo_broken || r.readback_broken || r.echo_first < last_core_reset_cycle
                 || r.cycle0 <= config_settled_cycle + 4 && r.cycle0 + 16 >= config_changed_cycle
                 || window_release_cycle > 0 && r.cycle0 + 16 >= window_release_cycle
                    && r.cycle0 <= window_end_cycle;
    records[record] = r;
    settle(record);
    if (verbose && (records[record].expect_failed || records[record].expect_count_only || records[record].optional))
      $display("pair track %0d set %0d cycle 0 at %0d: flags %02h mismatches %0d%s%s", r.track, r.set_number,
               r.cycle0, r.flags, r.mismatches, r.expect_failed ? " failed" : " count-only",
               records[record].optional ? " optional" : "");
  endfunction

  // A quiet pair gives no verdict, and one that met a retirement or a dead
  // count within a few cycles may or may not.
  function automatic void settle(int record);
    if (!records[record].finalized)
      return;
    if (records[record].maybe) begin
      records[record].optional = 1'b1;
    end else if (records[record].quiet) begin
      records[record].expect_failed = 1'b0;
      records[record].expect_count_only = 1'b0;
      records[record].optional = 1'b0;
    end
  endfunction

  // --------------------------------------------------------------------
  // write-echo ports

  function automatic bit core_accepts();
    return rst_n && cycle >= core_accept_cycle;
  endfunction

  always @(negedge clk_core) begin : echo_drivers
    int best;
    int track;
    echo_item_t item;
    for (int g = 0; g < 4; g++) begin
      best = -1;
      for (int i = 0; i < 8; i++) begin
        track = 8 * g + i;
        if (!core_accepts())
          echo_resync[track] = 1'b1;
        while (core_accepts() && echo_resync[track] && echo_queue[track].size() > 0
               && echo_queue[track][0].index != 0) begin
          item = echo_queue[track].pop_front();
          records[item.record].echo_broken = 1'b1;
        end
        if (core_accepts() && echo_queue[track].size() > 0 && echo_queue[track][0].index == 0)
          echo_resync[track] = 1'b0;
        if (echo_queue[track].size() > 0 && echo_queue[track][0].due <= cycle)
          if (best < 0 || echo_queue[track][0].due < echo_queue[8 * g + best][0].due)
            best = i;
      end
      if (force_echo_track >= 0 && force_echo_track / 8 == g && core_accepts()) begin
        track = force_echo_track;
        while (echo_queue[track].size() > 0 && echo_queue[track][0].index != 0) begin
          item = echo_queue[track].pop_front();
          records[item.record].echo_broken = 1'b1;
        end
        echo_resync[track] = 1'b0;
        if (echo_queue[track].size() > 0) begin
          best = track % 8;
          echo_queue[track][0].due = cycle;
          $display("echo of track %0d starts in cycle %0d, the first after the core reset", track, cycle);
        end
        force_echo_track = -1;
      end
      if (core_accepts() && false_start.size() > 0 && false_start_track / 8 == g
          && (echo_queue[false_start_track].size() == 0 || echo_queue[false_start_track][0].due > cycle + 4)) begin
        we_valid[g] = 1'b1;
        we_track[g] = 3'(false_start_track % 8);
        we_data[g] = false_start.pop_front();
      end else if (best >= 0) begin
        item = echo_queue[8 * g + best].pop_front();
        if (item.index == 0 && records[item.record].echo_first < 0)
          records[item.record].echo_first = cycle;
        if (!core_accepts())
          records[item.record].echo_broken = 1'b1;

        // the header is accepted in the second cycle after its check word
        if (item.index == 3 && !records[item.record].echo_broken)
          push_event(8 * g + best, cycle + 2, EVENT_ACCEPT, item.record, int'(records[item.record].set_number));
        if (item.index == 3 && !records[item.record].echo_broken)
          note_echo_header(8 * g + best, records[item.record].set_number, cycle + 2);
        we_valid[g] = 1'b1;
        we_track[g] = 3'(best);
        we_data[g] = item.word;
      end else if (echo_junk) begin
        we_valid[g] = source.chance(70);
        we_track[g] = 3'(source.next());
        we_data[g] = 16'(source.next());
      end else begin
        we_valid[g] = 1'b0;
        we_track[g] = 3'(source.next());
        we_data[g] = 16'(source.next());
      end
    end
  end

  // --------------------------------------------------------------------
  // stream building

  function automatic longint slot_time(int group, longint slot);
    return rck_phase_ps[group] + slot * rck_half_ps[group];
  endfunction

  function automatic pair_spec_t clean_spec();
    pair_spec_t spec;
    spec.read_errors = 0;
    spec.echo_errors = 0;
    spec.bad_sync = 1'b0;
    spec.old_header = 1'b0;
    spec.truncate_bits = 0;
    spec.stop_rck = 1'b0;
    spec.burst = -1;
    spec.slip_bits = 0;
    spec.header_in_data = -1;
    spec.header_in_data_set = 8'd0;
    return spec;
  endfunction

  // A whole header (sync mark, set, track, check) written as eight data
  // bytes from byte at, with the codewords' check symbols made again. A
  // locked framer whose header was found where it was expected looks for
  // no header inside the data, so such a pair passes as any other.
  function automatic void place_header(ref data_bytes_t data, input logic [7:0] set_number,
                                       input logic [7:0] track, input int at);
    pair_bytes_t header;
    codeword_t codeword_a;
    codeword_t codeword_b;
    build_header(header, set_number, track);
    for (int i = 0; i < 8; i++)
      data[at + i] = header[i];
    for (int k = 0; k < CODE_SYMBOLS; k++) begin
      codeword_a[k] = data[2 * k];
      codeword_b[k] = data[2 * k + 1];
    end
    rs_encode(codeword_a);
    rs_encode(codeword_b);
    for (int k = 0; k < CODE_SYMBOLS; k++) begin
      data[2 * k] = codeword_a[k];
      data[2 * k + 1] = codeword_b[k];
    end
  endfunction

  function automatic void push_idle(int track, longint until_slot);
    while (longint'(lane_queue[track].size()) < until_slot)
      lane_queue[track].push_back(32'h0 | (source.next() & 32'h1));
  endfunction

  // Appends one pair to a track: lane bits from slot start_slot, echo words
  // paced at the line rate and leading by lag pairs, or with a spacing, one
  // word every spacing cycles from echo_ps. Returns the record.
  function automatic int add_pair(int track, longint start_slot, logic [7:0] set_number, real lag, pair_spec_t spec,
                                  longint echo_ps = -1, int spacing = 0);
    pair_record_t r;
    data_bytes_t written;
    data_bytes_t readback;
    pair_bytes_t echo_pair;
    pair_bytes_t read_pair;
    int group;
    int record;
    int position;
    int last_bit;
    bit used[DATA_BYTES];
    longint echo_start_ps;
    longint word_ps;
    echo_item_t item;
    logic [31:0] slot;
    int lost;

    group = track / 8;
    record = records.size();
    random_data(source, written);
    if (spec.header_in_data >= 0)
      place_header(written, spec.header_in_data_set, 8'(track), spec.header_in_data);
    readback = written;
    foreach (used[i])
      used[i] = 1'b0;

    // byte errors on tape, and echo-only differences
    for (int e = 0; e < spec.read_errors + spec.echo_errors; e++) begin
      do
        position = source.below(spec.truncate_bits > 0 ? 16 : DATA_BYTES);
      while (used[position]);
      used[position] = 1'b1;
      if (e < spec.read_errors)
        readback[position] ^= 8'(1 + source.below(255));
      else
        written[position] ^= 8'(1 + source.below(255));
    end
    build_pair(echo_pair, set_number, 8'(track), written);
    build_pair(read_pair, spec.old_header ? set_number - 8'd100 : set_number, 8'(track), readback);
    if (spec.bad_sync)
      read_pair[1] ^= 8'h10;

    r = new_record(track, set_number, (spec.truncate_bits > 0 && spec.truncate_bits < 64) ? KIND_NONE : KIND_READ);
    r.syndrome = !data_good(readback);
    r.mismatches = spec.old_header ? 0 : spec.read_errors + spec.echo_errors;
    r.header_lost = spec.bad_sync || spec.old_header;
    r.count_open = spec.bad_sync || spec.old_header;
    r.no_reference = spec.old_header;
    r.truncated = spec.truncate_bits > 0;
    r.burst = spec.burst;
    r.echo_first = spec.old_header ? NEVER : -1;

    last_bit = (spec.truncate_bits > 0) ? spec.truncate_bits - 1 : PAIR_BITS - 1;
    push_idle(track, start_slot);
    r.end_ps = slot_time(group, next_slot(track) + spec.slip_bits + last_bit);
    records.push_back(r);

    // A slip of a few bits before the header: the header is missed where it
    // is expected, a pair set previous + 1 is opened by count, and the header
    // of the same set found a few bits on replaces it. That pair closes with
    // no verdict at the found header's last bit.
    lost = NO_RECORD;
    if (spec.slip_bits > 0) begin
      r.header_lost = 1'b1;
      r.truncated = 1'b1;
      r.syndrome = 1'b1;
      r.mismatches = 0;
      r.no_reference = 1'b0;
      r.relocked = 1'b1;
      r.count_open = 1'b1;
      r.echo_first = NEVER;
      r.end_ps = slot_time(group, next_slot(track) + spec.slip_bits + 63);
      records.push_back(r);
      lost = records.size() - 1;
      repeat (spec.slip_bits)
        lane_queue[track].push_back({30'h0, 1'b1, 1'(source.next())});
    end

    // lane bits, MSB first
    for (int b = 0; b <= last_bit; b++) begin
      slot = 32'h0;
      slot[SLOT_DATA] = read_pair[b / 8][7 - b % 8];
      slot[SLOT_VALID] = 1'b1;
      slot[SLOT_LAST] = (b == last_bit) && r.kind != KIND_NONE;
      slot[SLOT_STOP] = (b == last_bit) && spec.stop_rck;
      slot[SLOT_FIRST] = (b == 0);
      slot[SLOT_HEADER] = (b == 63);
      slot[31:8] = 24'(record + 1);
      if (lost != NO_RECORD && b == 63) begin
        slot[SLOT_LAST] = 1'b1;
        slot[31:8] = 24'(lost + 1);
      end
      lane_queue[track].push_back(slot);
    end

    // echo words
    if (!spec.old_header) begin
      echoed_pair[track] = echo_pair;
      word_ps = 16 * rck_half_ps[group];
      echo_start_ps = slot_time(group, start_slot) - longint'(lag * real'(PAIR_BITS * rck_half_ps[group]));
      for (int w = 0; w < ECHO_WORDS; w++) begin
        item.due = (spacing > 0) ? core_edge_after(echo_ps) + w * spacing : core_edge_after(echo_start_ps + w * word_ps);
        item.word = echo_word(echo_pair, w);
        item.index = w;
        item.record = record;
        echo_queue[track].push_back(item);
      end
    end
    return record;
  endfunction

  function automatic longint next_slot(int track);
    return longint'(lane_queue[track].size());
  endfunction

  // --------------------------------------------------------------------
  // request port

  function automatic int ready_value();
    case (ready_policy)
      READY_RANDOM: return source.chance(ready_percent);
      READY_LOW: return 0;
      READY_TOGGLE: return int'(cycle % 2 == 0);
      READY_PULSE: begin
        ready_policy = READY_LOW;
        return 1;
      end
      READY_DROP_ONCE: begin
        if (requests_seen == drop_at && !drop_done) begin
          drop_done = 1'b1;
          return 0;
        end
        return 1;
      end
      default: return 1;
    endcase
  endfunction

  always @(negedge clk_core) begin : request_monitor
    bit ready;
    if (!rst_n || cycle < core_accept_cycle) begin
      if (req_valid === 1'b1 && resets_applied)
        fail("req_valid high while the core is in reset");
      presented = 1'b0;
      req_ready = 1'(ready_value());
    end else begin
      ready = 1'(ready_value());
      req_ready = ready;
      ready_ring[cycle % 4096] = ready;
      transfer_ring[cycle % 4096] = ready && (req_valid === 1'b1);
      if (!ready)
        last_ready_low_cycle = cycle;
      if (req_valid === 1'b1) begin
        if (!presented) begin
          presented = 1'b1;
          present_cycle = cycle;
          present_data = req_data;
        end else if (req_data !== present_data) begin
          fail($sformatf("req_data changed before its transfer: %s", request_text(req_data)));
          present_data = req_data;
        end
        if (ready) begin
          take_request(present_data, present_cycle, cycle);
          presented = 1'b0;
        end
      end else if (req_valid !== 1'b0) begin
        fail("req_valid unknown");
      end else if (presented) begin
        fail("req_valid fell before its transfer");
        presented = 1'b0;
      end
    end
  end

  // cycle history of the port, for the uncontended test
  bit valid_history[256];
  always @(negedge clk_core) valid_history[cycle % 256] = (req_valid === 1'b1);

  function automatic bit contended(int record);
    longint c0;
    c0 = records[record].cycle0;
    foreach (records[i]) begin
      if (i == record || !records[i].finalized)
        continue;
      if (!(records[i].expect_failed || records[i].expect_count_only || records[i].optional))
        continue;
      if (records[i].cycle0 + 16 >= c0 && records[i].cycle0 <= c0 + 16)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Several pairs of one set and track can wait at once; dropped requests
  // leave gaps, so take the oldest pair whose deadline still allows this one.
  function automatic int find_record(logic [7:0] set_number, int track, longint first_valid, longint slack);
    int oldest;
    int fresh;
    oldest = NO_RECORD;
    fresh = NO_RECORD;
    foreach (records[i])
      if (records[i].finalized && !records[i].matched && records[i].track == track
          && records[i].set_number == set_number
          && (records[i].expect_failed || records[i].optional) && records[i].cycle0 < first_valid) begin
        if (oldest == NO_RECORD || records[i].cycle0 < records[oldest].cycle0)
          oldest = i;
        if (records[i].cycle0 + LATENCY_LIMIT + slack >= first_valid
            && (fresh == NO_RECORD || records[i].cycle0 < records[fresh].cycle0))
          fresh = i;
      end
    return (fresh != NO_RECORD) ? fresh : oldest;
  endfunction

  // While a cut transfer is open the core may hold the old or the new FLIGHT,
  // so the request is checked with the value whose reference target it meets.
  function automatic void take_request(logic [39:0] request, longint first_valid, longint transfer);
    int kept_flight;
    int chosen;
    int candidates[$];
    logic [7:0] expected_set;
    int expected_track;
    if (window_flights.size() == 0 || first_valid - 1 < window_start_cycle || first_valid - 1 > window_end_cycle) begin
      check_request(request, first_valid, transfer);
      return;
    end
    window_requests++;
    kept_flight = model.flight;
    chosen = -1;
    candidates = window_flights;
    if (first_valid - 1 >= window_release_cycle)
      candidates.push_back(4);
    foreach (candidates[i]) begin
      model.flight = candidates[i];
      for (int age = 0; age <= LATENCY_LIMIT; age += LATENCY_LIMIT)
        if (chosen < 0
            && model.search(request[26:19], int'(request[18:14]), age, first_valid - 1, expected_set, expected_track,
                            request[4:0])
            && expected_set == request[39:32] && expected_track == int'(request[31:27]))
          chosen = candidates[i];
    end
    if (chosen < 0) begin
      fail($sformatf("request during a cut configuration transfer fits no allowed FLIGHT: %s", request_text(request)));
      chosen = window_flights[0];
    end else if (verbose) begin
      $display("request during the cut transfer taken with FLIGHT %0d", chosen);
    end
    model.flight = chosen;
    check_request(request, first_valid, transfer);
    model.flight = kept_flight;
  endfunction

  function automatic void check_request(logic [39:0] request, longint first_valid, longint transfer);
    logic [7:0] target_set;
    int target_track;
    logic [7:0] failed_set;
    int failed_track;
    int mismatches;
    logic [4:0] flags;
    int record;
    pair_record_t r;
    int age;
    bit direct;
    bit found;
    logic [7:0] expected_set;
    int expected_track;
    logic [7:0] other_set;
    int other_track;
    bit other_found;
    logic [4:0] expected_flags;
    longint deadline;
    int latency;
    int offset;

    target_set = request[39:32];
    target_track = int'(request[31:27]);
    failed_set = request[26:19];
    failed_track = int'(request[18:14]);
    mismatches = int'(request[13:5]);
    flags = request[4:0];
    requests_seen++;
    if (verbose)
      $display("request cycle %0d (presented %0d): %s", transfer, first_valid, request_text(request));

    offset = model.base_offset(flags);
    record = find_record(failed_set, failed_track, first_valid,
                         longint'(8'(target_set - failed_set - 8'(offset))) * model.set_time);
    if (record == NO_RECORD) begin
      fail($sformatf("request for no failed pair: %s", request_text(request)));
      return;
    end
    r = records[record];
    if (r.cycle0 < core_reset_assert_cycle && first_valid > core_reset_assert_cycle)
      fail($sformatf("request from before the core reset: %s", request_text(request)));
    r.matched = 1'b1;
    r.seen_flags = flags;
    r.seen_target = target_set;
    r.seen_offset = offset;
    requests_by_track[failed_track]++;
    r.first_valid = first_valid;
    r.transfer_cycle = transfer;
    records[record] = r;

    // report contents
    expected_flags = r.flags[4:0];
    if (r.truncated && r.kind != KIND_DEAD && r.kind != KIND_MISSED)
      expected_flags[FLAG_SYNDROME] = flags[FLAG_SYNDROME];
    if (r.reference_either)
      expected_flags[FLAG_NO_REFERENCE] = flags[FLAG_NO_REFERENCE];
    if (flags !== expected_flags || mismatches != (r.no_reference ? 0 : r.mismatches))
      fail($sformatf("request %s, expected mismatches %0d flags %02h", request_text(request),
                     r.no_reference ? 0 : r.mismatches, expected_flags));

    // latency of an uncontended pair
    latency = int'(first_valid - r.cycle0);
    if (!r.optional && r.timed && !contended(record) && last_ready_low_cycle < r.cycle0
        && !valid_history[r.cycle0 % 256] && first_valid - r.cycle0 < 200) begin
      uncontended_seen++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency < best_latency)
        best_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("track %0d set %0d: req_valid in cycle %0d after cycle 0, limit %0d",
                       failed_track, failed_set, latency, LATENCY_LIMIT));
    end

    // independent rules of the target
    if (target_track == failed_track)
      fail($sformatf("target on the failed track: %s", request_text(request)));
    if (!model.track_enable[target_track])
      fail($sformatf("target track disabled in TRACK_ENABLE: %s", request_text(request)));
    if (8'(target_set - failed_set - 8'(offset)) > 8'(LAST_SET_OFFSET))
      fail($sformatf("target set outside the search window: %s", request_text(request)));
    if (flood_targets && r.kind == KIND_MISSED && 8'(target_set - failed_set - 8'(offset)) > 8'd1)
      fail($sformatf("missed pair of the flood past b + 1: %s", request_text(request)));
    if (target_set == failed_set + 8'(offset) && latency > LATENCY_LIMIT && last_ready_low_cycle < first_valid - 20)
      fail($sformatf("target set b for a request that left in cycle %0d: %s", latency, request_text(request)));

    // commit deadline; a request already in the output register is held there
    deadline = model.deadline(r.cycle0, 0, failed_set, target_set, flags);
    if (check_stale && first_valid > deadline + 1)
      fail($sformatf("request presented in cycle %0d after its deadline %0d: %s", first_valid, deadline,
                     request_text(request)));

    check_booking(request, record, first_valid, deadline);

    // allocation reference
    if (first_valid < model_valid_from)
      return;
    direct = (last_ready_low_cycle < first_valid - 20);
    age = int'(first_valid - 1 - r.cycle0);
    if (direct) begin
      found = model.search(failed_set, failed_track, age, first_valid - 1, expected_set, expected_track, flags);
      if (!found || expected_set != target_set || expected_track != target_track)
        fail($sformatf("%s, reference target %0d/%0d (age %0d)%s", request_text(request), expected_set,
                       expected_track, age, found ? "" : " none free"));
      if (age + 1 == LATENCY_LIMIT)
        allocated_at_limit++;
      if (age == LATENCY_LIMIT)
        allocated_past_limit++;
    end else begin
      found = model.search(failed_set, failed_track, 0, first_valid - 1, expected_set, expected_track, flags);
      other_found = model.search(failed_set, failed_track, LATENCY_LIMIT, first_valid - 1, other_set, other_track,
                                 flags);
      if (!((found && expected_set == target_set && expected_track == target_track)
            || (other_found && other_set == target_set && other_track == target_track)))
        fail($sformatf("%s, reference target %0d/%0d or %0d/%0d", request_text(request), expected_set,
                       expected_track, other_set, other_track));
    end
    if (model.slot_taken(target_set, target_track, first_valid - 1))
      fail($sformatf("slot given twice: %s", request_text(request)));
    model.mark(target_set, 5'(target_track), first_valid - 1);
  endfunction

  // --------------------------------------------------------------------
  // booked slots and written sets

  typedef struct {
    longint cycle;
    int track;
  } echo_header_t;

  // A booking is made between the failed pair's cycle 0 and the cycle
  // before its request is presented. It stays in the set's epoch, which
  // starts with the first booking of the set that is still live.
  typedef struct {
    int track;
    longint earliest;
    longint latest;
    longint epoch;
    longint deadline;
    bit missed;
  } booking_t;

  echo_header_t echo_headers[256][$];
  booking_t bookings[256][$];

  function automatic void note_echo_header(int track, logic [7:0] set_number, longint accept_cycle);
    echo_header_t header;
    header.cycle = accept_cycle;
    header.track = track;
    echo_headers[set_number].push_back(header);
  endfunction

  // An echo header of the set accepted after one cycle and up to another,
  // on one track or on any track (-1).
  function automatic bit echo_started(logic [7:0] set_number, longint after, longint through, int track = -1);
    foreach (echo_headers[set_number][k])
      if (echo_headers[set_number][k].cycle > after && echo_headers[set_number][k].cycle <= through
          && (track < 0 || echo_headers[set_number][k].track == track))
        return 1'b1;
    return 1'b0;
  endfunction

  // the last acceptance of a set's echo header on one track up to a cycle, or -1
  function automatic longint own_echo(int track, logic [7:0] set_number, longint through);
    longint found;
    found = -1;
    foreach (echo_headers[set_number][k])
      if (echo_headers[set_number][k].track == track && echo_headers[set_number][k].cycle <= through)
        found = echo_headers[set_number][k].cycle;
    return found;
  endfunction

  // A set is committed before it is written, so at the latest when its echo
  // header is accepted on any track. A pair that the framer closed also
  // commits its target by the request's deadline. A missed pair's deadline
  // is not used, because its cycle 0 comes four pairs after its own echo,
  // and its booking lasts until the echo or until the row's age limit.
  function automatic bit booking_live(booking_t booking, logic [7:0] set_number, longint now);
    if (booking.latest <= core_reset_assert_cycle)
      return 1'b0;
    if (echo_started(set_number, booking.earliest, now))
      return 1'b0;
    if (!booking.missed && now > booking.deadline)
      return 1'b0;
    return model.set_times(now) - model.set_times(booking.epoch) < real'(ROWS - 1);
  endfunction

  // Two rules that hold whatever the search order: no slot is given again
  // while its set is still to be committed, and no request names a set
  // whose echo has already started. The second needs the allocation cycle,
  // so it is checked only with req_ready high for the 20 cycles before and
  // since the failed pair's cycle 0, which keeps out requests that waited in
  // the queue through a stall. It looks at the failed track's own echo,
  // because some runs echo other tracks with sets that are out of step with
  // it.
  function automatic void check_booking(logic [39:0] request, int record, longint first_valid, longint deadline);
    logic [7:0] target_set;
    booking_t booking;
    longint own;
    target_set = request[39:32];
    booking.track = int'(request[31:27]);
    booking.earliest = records[record].cycle0;
    booking.latest = first_valid - 1;
    booking.epoch = booking.earliest;
    booking.deadline = deadline;
    booking.missed = records[record].kind == KIND_MISSED;

    foreach (bookings[target_set][k])
      if (booking_live(bookings[target_set][k], target_set, booking.latest)) begin
        if (bookings[target_set][k].epoch < booking.epoch)
          booking.epoch = bookings[target_set][k].epoch;
        if (bookings[target_set][k].track == booking.track)
          fail($sformatf("slot %0d/%0d given again, still booked by the request presented in cycle %0d: %s",
                         target_set, booking.track, bookings[target_set][k].latest + 1, request_text(request)));
      end
    bookings[target_set].push_back(booking);

    own = own_echo(int'(request[18:14]), request[26:19], records[record].cycle0);
    if (last_ready_low_cycle < first_valid - 20 && last_ready_low_cycle < records[record].cycle0 && own >= 0
        && echo_started(target_set, own, first_valid, int'(request[18:14])))
      fail($sformatf("target set %0d already echoed when the request is presented in cycle %0d: %s", target_set,
                     first_valid, request_text(request)));
  endfunction

  // --------------------------------------------------------------------
  // AHB-Lite master

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error,
                            output int waits, output bit aborted);
    bit first_error;
    first_error = 1'b0;
    aborted = 1'b0;
    error = 1'b0;
    waits = 0;
    read_data = 32'h0;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1 && hresetn) begin
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail("AHB slave never ready for an address phase");
        aborted = 1'b1;
        return;
      end
      @(negedge hclk);
    end
    waits = 0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'(source.next());
    ahb_hsize = 3'd2;
    ahb_hwdata = write_data;
    while (ahb_hreadyout !== 1'b1) begin
      if (!hresetn) begin
        aborted = 1'b1;
        return;
      end
      if (ahb_hresp === 1'b1)
        first_error = 1'b1;
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB transfer to %03h hangs", address));
        aborted = 1'b1;
        return;
      end
      @(negedge hclk);
    end
    if (!hresetn) begin
      aborted = 1'b1;
      return;
    end
    read_data = ahb_hrdata;
    error = (ahb_hresp === 1'b1);
    if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
      fail("ahb_hresp unknown");
    if (error && !first_error)
      fail($sformatf("ERROR response to %03h without its first cycle", address));
    if (!error && first_error)
      fail($sformatf("first ERROR cycle to %03h without the second", address));
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int waits;
    bit aborted;
    ahb_access(1'b1, address, data, 3'd2, unused, error, waits, aborted);
    if (!aborted && error)
      fail($sformatf("ERROR response to a write of %03h", address));
    if (!aborted && waits != 0)
      fail($sformatf("write of %03h took %0d wait states", address, waits));
    if (!aborted)
      case (address)
        ADDR_CTRL: reg_ctrl = data & 32'h1;
        ADDR_FLIGHT: reg_flight = data & 32'hF;
        ADDR_SET_TIME: reg_set_time = data & 32'hFFFF;
        ADDR_THRESHOLD: reg_threshold = data & 32'h1FF;
        ADDR_TRACK_ENABLE: reg_track_enable = data;
        default: ;
      endcase
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    int waits;
    bit aborted;
    ahb_access(1'b0, address, 32'h0, 3'd2, data, error, waits, aborted);
    if (aborted)
      error = 1'b1;
    if (!error && is_counter(address)) begin
      counter_waits[waits > 15 ? 15 : waits]++;
      if (waits < 4 || waits > 8)
        fail($sformatf("counter read of %03h took %0d wait states", address, waits));
    end
  endtask

  function automatic bit is_counter(logic [11:0] address);
    return address >= ADDR_DROP_NO_SLOT && address <= ADDR_DROP_EXPIRED
           || address >= ADDR_FAIL_COUNT && address < ADDR_FAIL_COUNT + 12'h80
           || address >= ADDR_MISMATCH_COUNT && address < ADDR_MISMATCH_COUNT + 12'h80;
  endfunction

  // a write with HSEL low, as one to another slave on the bus
  task automatic unselected_write(logic [11:0] address, logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail("unselected transfer is answered");
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    bit error;
    ahb_read(address, data, error);
    if (error || data !== expected)
      fail($sformatf("%s reads %08h%s, expected %08h", name, data, error ? " with ERROR" : "", expected));
  endtask

  function automatic void reset_register_images();
    reg_ctrl = 32'h0;
    reg_flight = 32'h4;
    reg_set_time = 32'd2342;
    reg_threshold = 32'h0;
    reg_track_enable = 32'hFFFF_FFFF;
  endfunction

  // Waits until STATUS shows the core out of reset and no transfer pending,
  // then takes the register images as the core's configuration.
  task automatic wait_config();
    logic [31:0] status;
    bit error;
    int polls;
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status, error);
      polls++;
    end while ((error || status[1] || status[0]) && polls < CONFIG_WAIT_LIMIT);
    if (polls >= CONFIG_WAIT_LIMIT)
      fail("STATUS.CONFIG_BUSY never falls");
    adopt_config();
  endtask

  function automatic void adopt_config();
    core_enable = reg_ctrl[0];
    core_threshold = int'(reg_threshold);
    model.flight = int'(reg_flight);
    model.change_set_time(int'(reg_set_time), cycle);
    model.track_enable = reg_track_enable;
    config_settled_cycle = cycle;
  endfunction

  task automatic configure(bit enable, int flight, int set_time, int threshold, logic [31:0] track_enable);
    config_changed_cycle = cycle;
    config_settled_cycle = cycle + 1000;
    if (reg_flight != 32'(flight))
      ahb_write(ADDR_FLIGHT, 32'(flight));
    if (reg_set_time != 32'(set_time))
      ahb_write(ADDR_SET_TIME, 32'(set_time));
    if (reg_threshold != 32'(threshold))
      ahb_write(ADDR_THRESHOLD, 32'(threshold));
    if (reg_track_enable != track_enable)
      ahb_write(ADDR_TRACK_ENABLE, track_enable);
    ahb_write(ADDR_CTRL, 32'(enable));
    wait_config();
  endtask

  // --------------------------------------------------------------------
  // resets

  // first time after time_ps that lies away from every rck and core edge
  function automatic longint release_time(longint time_ps);
    longint release_ps;
    bit clash;
    release_ps = time_ps + 1;
    do begin
      clash = 1'b0;
      for (int g = 0; g < 4; g++)
        if ((release_ps - rck_phase_ps[g]) % rck_half_ps[g] < 20)
          clash = 1'b1;
      if ((release_ps - core_origin_ps) % core_period_ps < 20)
        clash = 1'b1;
      if (clash)
        release_ps += 7;
    end while (clash);
    return release_ps;
  endfunction

  // Releases rst_n away from any rck edge and notes the first cycle that takes an echo word.
  task automatic release_core_reset();
    longint release_ps;
    release_ps = release_time(now_ps());
    wait_until(release_ps);
    rst_n = 1'b1;
    core_accept_cycle = core_edge_after(release_ps) + 1;
    last_core_reset_cycle = core_accept_cycle;
    config_changed_cycle = cycle;
    config_settled_cycle = cycle + 400;
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_reset_assert_cycle = cycle;
    core_accept_cycle = 64'h7FFF_FFFF_FFFF;
    core_enable = 1'b0;
    core_threshold = 0;
    model.clear();
    stop_dead_counts();
    model.flight = 4;
    model.change_set_time(2342, cycle);
    model.track_enable = 32'hFFFF_FFFF;
  endtask

  // --------------------------------------------------------------------
  // counters

  // counter values of a track over the finalized pairs since the last core reset
  function automatic void expected_counts(int track, output int fail_min, output int fail_max,
                                          output int mismatch_min, output int mismatch_max);
    fail_min = 0;
    fail_max = 0;
    mismatch_min = 0;
    mismatch_max = 0;
    foreach (records[i]) begin
      if (records[i].track != track || !records[i].finalized || records[i].cycle0 < last_core_reset_cycle)
        continue;
      if (records[i].matched || (!records[i].optional && records[i].expect_failed)) begin
        fail_min++;
        fail_max++;
        mismatch_min += records[i].no_reference ? 0 : records[i].mismatches;
        mismatch_max += records[i].no_reference ? 0 : records[i].mismatches;
      end else if (!records[i].optional && records[i].expect_count_only) begin
        mismatch_min += records[i].mismatches;
        mismatch_max += records[i].mismatches;
      end else if (records[i].optional) begin
        if (records[i].flags[FLAG_FAILED])
          fail_max++;
        mismatch_max += records[i].no_reference ? 0 : records[i].mismatches;
      end
    end
  endfunction

  // Reads the counter of track t - 16 around the cycle in which the report
  // of a lone failed pair on track t is counted, each at its own offset from
  // cycle 0. The read must give track t - 16's own value.
  task automatic probe_counters(int probes[$], int first_offset);
    int track;
    int other;
    int fail_min;
    int fail_max;
    int mismatch_min;
    int mismatch_max;
    int next_min;
    int next_max;
    int unused_min;
    int unused_max;
    bit use_mismatch;
    logic [31:0] value;
    bit error;
    foreach (probes[k]) begin
      track = records[probes[k]].track;
      other = track - 16;
      wait (records[probes[k]].finalized);
      expected_counts(other, fail_min, fail_max, mismatch_min, mismatch_max);
      expected_counts(track, next_min, next_max, unused_min, unused_max);
      use_mismatch = next_max + 1 >= fail_min && next_min + 1 <= fail_max;
      while (cycle < records[probes[k]].cycle0 + first_offset + k / 2)
        @(negedge clk_core);
      if (verbose)
        $display("probe of track %0d at cycle 0 + %0d: %s, expected fail %0d mismatch %0d, track %0d fail %0d mismatch %0d",
                 other, cycle - records[probes[k]].cycle0, use_mismatch ? "MISMATCH_COUNT" : "FAIL_COUNT", fail_min,
                 mismatch_min, track, next_min, unused_min);
      if (use_mismatch) begin
        ahb_read(ADDR_MISMATCH_COUNT + 12'(4 * other), value, error);
        if (error || int'(value) < mismatch_min || int'(value) > mismatch_max)
          fail($sformatf("MISMATCH_COUNT[%0d] reads %0d beside a report of track %0d, expected %0d", other, value,
                         track, mismatch_min));
      end else begin
        ahb_read(ADDR_FAIL_COUNT + 12'(4 * other), value, error);
        if (error || int'(value) < fail_min || int'(value) > fail_max)
          fail($sformatf("FAIL_COUNT[%0d] reads %0d beside a report of track %0d, expected %0d", other, value,
                         track, fail_min));
      end
    end
  endtask

  // Every owed verdict is given within four echo periods of the last
  // header, so the counters are read once none is left.
  function automatic bit verdicts_open();
    if (owed.any_owed())
      return 1'b1;
    foreach (track_events[t])
      if (track_events[t].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic settle_verdicts();
    longint limit;
    limit = cycle + 5 * (ECHO_PERIOD_LIMIT + ECHO_SLACK);
    while (verdicts_open() && cycle < limit)
      @(negedge clk_core);
    if (verdicts_open())
      fail("owed verdicts left at the end of the run");
    core_cycles(EVENT_DELAY + 32);
  endtask

  task automatic check_counters(logic [31:0] tracks, int drops_expected);
    int fail_min;
    int fail_max;
    int mismatch_min;
    int mismatch_max;
    logic [31:0] value;
    bit error;
    int drops;
    int unmatched;
    int failed_total;
    failed_total = 0;

    settle_verdicts();
    for (int t = 0; t < 32; t++) begin
      expected_counts(t, fail_min, fail_max, mismatch_min, mismatch_max);
      failed_total += fail_min;
      if (!tracks[t])
        continue;
      ahb_read(ADDR_FAIL_COUNT + 12'(4 * t), value, error);
      if (error || int'(value) < fail_min || int'(value) > fail_max)
        fail($sformatf("FAIL_COUNT[%0d] reads %0d%s, expected %0d to %0d", t, value, error ? " with ERROR" : "",
                       fail_min, fail_max));
      ahb_read(ADDR_MISMATCH_COUNT + 12'(4 * t), value, error);
      if (error || int'(value) < mismatch_min || int'(value) > mismatch_max)
        fail($sformatf("MISMATCH_COUNT[%0d] reads %0d%s, expected %0d to %0d", t, value,
                       error ? " with ERROR" : "", mismatch_min, mismatch_max));
    end

    // every failed pair leaves as a request or is counted as a drop
    unmatched = 0;
    foreach (records[i])
      if (records[i].finalized && !records[i].optional && records[i].expect_failed && !records[i].matched
          && records[i].cycle0 >= last_core_reset_cycle) begin
        unmatched++;
        if (drops_expected == 0)
          fail($sformatf("no request for failed pair set %0d track %0d (cycle 0 at %0d)", records[i].set_number,
                         records[i].track, records[i].cycle0));
      end
    drops = 0;
    ahb_read(ADDR_DROP_NO_SLOT, value, error);
    drops += int'(value);
    $display("DROP_NO_SLOT %0d", value);
    ahb_read(ADDR_DROP_QUEUE_FULL, value, error);
    drops += int'(value);
    $display("DROP_QUEUE_FULL %0d", value);
    ahb_read(ADDR_DROP_EXPIRED, value, error);
    drops += int'(value);
    $display("DROP_EXPIRED %0d", value);
    if (drops_expected >= 0 && drops != unmatched)
      fail($sformatf("%0d failed pairs left no request, drop counters sum to %0d", unmatched, drops));
    if (drops_expected < 0)
      check_drops_cover(unmatched, drops);
  endtask

  // Where drops are allowed, every failed pair without a request must still
  // have been counted as a drop, so a verdict lost before the queue shows.
  // Optional failed pairs may have been dropped or never reported.
  function automatic void check_drops_cover(int unmatched, int drops);
    int optional_left;
    optional_left = 0;
    foreach (records[i])
      if (records[i].finalized && records[i].optional && records[i].flags[FLAG_FAILED] && !records[i].matched
          && records[i].cycle0 >= last_core_reset_cycle)
        optional_left++;
    if (drops < unmatched || drops > unmatched + optional_left)
      fail($sformatf("%0d failed pairs (and %0d optional ones) left no request, drop counters sum to %0d",
                     unmatched, optional_left, drops));
  endfunction

  // --------------------------------------------------------------------
  // run control

  task automatic start_clocks();
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    core_origin_ps = 1000;
    core_period_ps = longint'(period_ns * 1000.0);

    // Every hclk edge falls on a clk_core falling edge, and the four rck
    // phases a quarter period apart share their time steps, which cuts the
    // simulator's time steps by about three.
    hclk_period_ps = 2 * core_period_ps;
    hclk_origin_ps = core_origin_ps + core_period_ps / 2;

    // Another hclk period lets the two clocks slide past each other, so the
    // counter read handshake meets every phase.
    if ($value$plusargs("hclk_ps=%d", hclk_period_ps))
      hclk_origin_ps = 1371;
    for (int g = 0; g < 4; g++) begin
      rck_half_ps[g] = 5000;
      rck_phase_ps[g] = 1113 + 2500 * g;
      rck_stop_ps[g] = 0;
    end
  endtask

  task automatic start_lanes();
    fork
      run_lanes(0);
      run_lanes(1);
      run_lanes(2);
      run_lanes(3);
    join_none
  endtask

  // The design's assertions and the port checks hold from the first reset on.
  task automatic power_up_reset();
    $assertoff;
    wait_until(RESET_FALL_PS);
    rst_n = 1'b0;
    hresetn = 1'b0;
    resets_applied = 1'b1;
    $asserton;
  endtask

  task automatic initial_reset();
    power_up_reset();
    wait_until(RESET_END_PS);
    hresetn = 1'b1;
    release_core_reset();
    hclk_cycles(3);
    wait (cycle > core_accept_cycle + 2);
  endtask

  task automatic finish_run();
    if (model.ambiguous > 0)
      $display("note: %0d occupancy look-ups within a set time of the age limit", model.ambiguous);
    $display("requests %0d, uncontended failed pairs %0d, records %0d", requests_seen, uncontended_seen,
             records.size());
    $display("counter read wait states %p, uncontended latency %0d to %0d", counter_waits, best_latency,
             worst_latency);
    if (figures_wanted && uncontended_seen == 0)
      fail("no uncontended failed pair to measure");
    if (uncontended_seen > 0)
      $display("FIGURE fail_latency_cycles %0d", worst_latency);
    if (bursts_measured > 0)
      $display("FIGURE rewrite_cycles %0.3f", worst_rewrite);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // worst cycles per request over the bursts of a run
  task automatic measure_bursts(int bursts);
    longint first;
    longint last;
    int count;
    int expected;
    real rate;
    for (int b = 0; b < bursts; b++) begin
      first = -1;
      last = -1;
      count = 0;
      expected = 0;
      foreach (records[i])
        if (records[i].burst == b)
          expected++;
      foreach (records[i])
        if (records[i].burst == b && records[i].matched) begin
          count++;
          if (first < 0 || records[i].first_valid < first)
            first = records[i].first_valid;
          if (records[i].transfer_cycle > last)
            last = records[i].transfer_cycle;
        end
      if (count < 2 || count != expected) begin
        fail($sformatf("burst %0d has %0d requests for %0d failed pairs", b, count, expected));
        continue;
      end
      rate = real'(last - first) / real'(count - 1);
      bursts_measured++;
      $display("burst %0d: %0d requests from cycle %0d to %0d, %0.3f cycles each", b, count, first, last, rate);
      if (rate > worst_rewrite)
        worst_rewrite = rate;
      if (rate > 1.0)
        fail($sformatf("burst %0d: %0.3f cycles per request, limit 1.0", b, rate));
    end
  endtask

  // --------------------------------------------------------------------
  // tests

  // lane bits of a pair whose echo is never sent, so no header of it is accepted
  function automatic void push_unechoed_pair(int track, logic [7:0] set_number);
    data_bytes_t data;
    pair_bytes_t pair;
    random_data(source, data);
    build_pair(pair, set_number, 8'(track), data);
    for (int b = 0; b < PAIR_BITS; b++)
      lane_queue[track].push_back({30'h0, 1'b1, pair[b / 8][7 - b % 8]});
  endfunction

  function automatic longint latest_end_ps();
    longint latest;
    latest = 0;
    foreach (records[i])
      if (records[i].end_ps > latest)
        latest = records[i].end_ps;
    return latest;
  endfunction

  // Time of the last valid bit queued on any lane, taken before the lanes
  // start. Silenced pairs keep their records, so latest_end_ps() can lie
  // well past it.
  function automatic longint last_valid_ps();
    longint latest;
    latest = 0;
    for (int t = 0; t < 32; t++)
      for (int k = lane_queue[t].size() - 1; k >= 0; k--)
        if (lane_queue[t][k][SLOT_VALID]) begin
          if (slot_time(t / 8, k) > latest)
            latest = slot_time(t / 8, k);
          break;
        end
    return latest;
  endfunction

  function automatic longint slots_for_us(real microseconds);
    return longint'(microseconds * 1000.0 * 1000.0 / 5000.0);
  endfunction

  // background AHB traffic: status and counter reads that must complete
  task automatic ahb_background(longint until_ps);
    logic [31:0] value;
    bit error;
    while (now_ps() < until_ps) begin
      ahb_read(ADDR_STATUS, value, error);
      if (error || value[0] || value[1])
        fail($sformatf("STATUS reads %08h in traffic", value));
      ahb_read(ADDR_FAIL_COUNT + 12'(4 * source.below(32)), value, error);
      if (error)
        fail("counter read in traffic ends with ERROR");
      ahb_read(ADDR_MISMATCH_COUNT + 12'(4 * source.below(32)), value, error);
      if (error)
        fail("counter read in traffic ends with ERROR");
      hclk_cycles(60 + source.below(60));
    end
  endtask

  task automatic ready_window(longint from_ps, longint to_ps, int policy, int percent);
    wait_until(from_ps);
    ready_policy = policy;
    ready_percent = percent;
    wait_until(to_ps);
    ready_policy = READY_HIGH;
  endtask

  // -------- workload: all tracks, random failures, bursts and lone failures

  task automatic test_workload();
    real lag;
    int pairs;
    longint first_slot;
    longint offset;
    int track;
    int record;
    int pick;
    pair_spec_t spec;
    longint window_end[4];
    logic [7:0] first_set;
    lag = 1.25;
    pairs = 4;
    first_set = 8'd10;
    figures_wanted = 1'b1;
    first_slot = slots_for_us(lag * 19.52 + 1.0);
    for (int g = 0; g < 4; g++) begin
      offset = g * 976;
      for (int i = 0; i < 8; i++) begin
        track = 8 * g + i;
        push_idle(track, first_slot + offset - PAIR_BITS - 64);
        push_unechoed_pair(track, first_set - 8'd2);
        for (int n = 0; n < pairs; n++) begin
          spec = clean_spec();
          case (n)
            0: if (i == g) spec.read_errors = 1;
            2: begin
              spec.read_errors = 1 + source.below(4);
              spec.burst = g;
            end
            3: if (i == g + 4) spec.echo_errors = 3 + source.below(3);
            default: begin
              pick = source.below(100);
              if (pick < 25)
                spec.read_errors = 1 + source.below(4);
              else if (pick < 45)
                spec.echo_errors = 3 + source.below(4);
              else if (pick < 70)
                spec.echo_errors = 1 + source.below(2);
            end
          endcase
          record = add_pair(track, first_slot + offset + n * PAIR_BITS + ((i == 1 && n >= 2) ? 4 : 0),
                            first_set + 8'(n), lag, spec);
          if (n == 1 && i == 0)
            window_end[g] = records[record].end_ps;
        end
      end
    end

    start_lanes();
    initial_reset();
    configure(1'b1, 4, 2342, 2, 32'hFFFF_FFFF);
    fork
      ahb_background(latest_end_ps());
      for (int g = 0; g < 4; g++)
        ready_window(window_end[g] - 1500 * 1000, window_end[g] + 1500 * 1000, READY_RANDOM, 80);
    join
    wait_until(latest_end_ps() + 1000 * 1000);
    ready_policy = READY_HIGH;
    core_cycles(64);

    // with req_ready low at random a request for set s + F can expire, so drops are allowed but must be counted
    check_counters(32'hFFFF_FFFF, -1);
    measure_bursts(4);
  endtask

  // -------- framing: lags, lost headers, truncation, old recordings, phase sweep

  task automatic test_framing();
    real lag[4];
    int pairs[4];
    longint first_slot;
    int track;
    int record;
    pair_spec_t spec;
    logic [7:0] first_set;
    lag = '{1.0, 3.0, 3.5, 2.0};
    pairs = '{4, 2, 2, 3};
    first_set = 8'd200;

    // rck periods 9.92 to 10.08 ns sweep each group's phase against clk_core
    rck_half_ps = '{4960, 4980, 5020, 5040};
    for (int g = 0; g < 4; g++) begin
      first_slot = longint'((lag[g] * 19.52 + 1.0) * 1000.0 * 1000.0 / real'(rck_half_ps[g]));
      for (int i = 0; i < 8; i++) begin
        track = 8 * g + i;
        push_idle(track, first_slot - PAIR_BITS - 16 - 4 * i);
        push_unechoed_pair(track, first_set - 8'd2);
        for (int n = 0; n < pairs[g]; n++) begin
          spec = clean_spec();
          if (g == 0 && (i == 2 && n == 2 || i == 7 && (n == 1 || n == 2)))
            spec.bad_sync = 1'b1;
          if (g == 0 && n == 3) begin
            spec.truncate_bits = 64 + 16 * 100;
            spec.stop_rck = (i == 0);
          end
          if (g == 0 && i == 5 && n == 1)
            spec.echo_errors = 2;
          if (g == 0 && i == 6 && n == 1)
            spec.read_errors = 3;
          // headers in the data: of the pair's own set, and of the next set,
          // whose echo has begun
          if (g == 0 && i == 3 && n == 1) begin
            spec.header_in_data = 301;
            spec.header_in_data_set = first_set + 8'(n);
          end
          if (g == 0 && i == 4 && n == 0) begin
            spec.header_in_data = 420;
            spec.header_in_data_set = first_set + 8'(n + 1);
          end
          if (g == 1 && i == 3 && n == 1)
            spec.truncate_bits = 64 + 16 * 50;
          if (g == 1 && i == 4 && n == 0)
            spec.echo_errors = 4;
          if (g == 2 && i == 0 && n == 1)
            spec.echo_errors = 1;
          if (g == 3 && i == 5 && n == 1)
            spec.old_header = 1'b1;
          if (g == 3 && i == 1 && n == 2)
            spec.read_errors = 5;
          record = add_pair(track, first_slot - 4 * i + n * PAIR_BITS, first_set + 8'(n), lag[g], spec);
        end
      end
    end

    start_lanes();
    initial_reset();
    configure(1'b1, 4, 2342, 3, 32'hFFFF_FFFF);
    fork
      ahb_background(latest_end_ps());
    join
    wait_until(latest_end_ps() + 3000 * 1000);
    core_cycles(64);
    check_counters(32'hFFFF_FFFF, 0);
  endtask

  function automatic longint slot_at(int group, longint time_ps);
    return (time_ps - rck_phase_ps[group] + rck_half_ps[group] - 1) / rck_half_ps[group];
  endfunction

  // Cycle that reads the FIFO entry holding a lane slot, after the initial
  // reset. Entry j holds the four slots from R(3 + 2j) and is written at
  // R(5 + 2j), where R1 is the first rising rck edge after rst_n rises.
  function automatic longint entry_read(int group, longint slot);
    longint first_rise;
    longint entry;
    first_rise = 0;
    while (slot_time(group, first_rise) <= release_time(RESET_END_PS))
      first_rise += 2;
    entry = (slot - first_rise - 4) / 4;
    return core_edge_after(slot_time(group, first_rise + 8 + 4 * entry)) + 1;
  endfunction

  // Echo words of a pair, one every 12 cycles from 1.05 pairs before its
  // readback. Slower than the line rate, so its last words come after the
  // pair opens.
  function automatic int add_late_echo_pair(int track, longint start_slot, logic [7:0] set_number,
                                            pair_spec_t spec);
    int group;
    longint echo_ps;
    group = track / 8;
    echo_ps = slot_time(group, start_slot) - longint'(1.05 * real'(PAIR_BITS * rck_half_ps[group]));
    return add_pair(track, start_slot, set_number, 1.05, spec, echo_ps, 12);
  endfunction

  // echo words of a pair, one every spacing cycles
  function automatic void push_fast_echo(int track, ref pair_bytes_t pair, input longint start_ps, input int spacing);
    echo_item_t item;
    int record;
    records.push_back(new_record(track, pair[4], KIND_NONE));
    record = records.size() - 1;
    for (int w = 0; w < ECHO_WORDS; w++) begin
      item.due = core_edge_after(start_ps) + w * spacing;
      item.word = echo_word(pair, w);
      item.index = w;
      item.record = record;
      echo_queue[track].push_back(item);
    end
  endfunction

  // Short pairs of one set that end at the given times and close by
  // time-out, each a failed pair with TRUNCATED and SYNDROME. The set is
  // echoed one word per cycle from echo_start_ps, and again 0.8 us after
  // each short pair, so that every one of them owes its verdict. With a
  // negative echo_start_ps no echo is sent and the short pairs carry the
  // pair last echoed on the track. Returns the record of the last one.
  function automatic int add_short_pairs(int track, logic [7:0] set_number, longint echo_start_ps,
                                         longint end_ps[$]);
    data_bytes_t data;
    pair_bytes_t pair;
    pair_record_t r;
    int group;
    longint last_slot;
    logic [31:0] slot;
    group = track / 8;
    random_data(source, data);
    build_pair(pair, set_number, 8'(track), data);
    if (echo_start_ps < 0)
      pair = echoed_pair[track];

    foreach (end_ps[k]) begin
      if (echo_start_ps >= 0)
        push_fast_echo(track, pair, (k == 0) ? echo_start_ps : end_ps[k - 1] + 800 * 1000, 1);
      last_slot = slot_at(group, end_ps[k]);
      push_idle(track, last_slot - 95);
      r = new_record(track, set_number, KIND_READ);
      r.syndrome = 1'b1;
      r.truncated = 1'b1;
      r.end_ps = slot_time(group, last_slot);
      records.push_back(r);
      for (int b = 0; b < 96; b++) begin
        slot = {24'(records.size()), 8'h0};
        slot[SLOT_DATA] = pair[b / 8][7 - b % 8];
        slot[SLOT_VALID] = 1'b1;
        slot[SLOT_LAST] = (b == 95);
        slot[SLOT_FIRST] = (b == 0);
        slot[SLOT_HEADER] = (b == 63);
        lane_queue[track].push_back(slot);
      end
    end
    return records.size() - 1;
  endfunction

  // -------- allocation: one set failing on every track, enable mask, row ageing, no free slot

  task automatic test_allocation();
    real lag;
    longint first_slot;
    int track;
    int record;
    pair_spec_t spec;
    logic [7:0] set_number;
    longint phase_end[4];
    longint case_start_ps;
    logic [31:0] value;
    bit error;
    int no_slot_before;
    longint queue_case_ps;
    lag = 1.1;
    first_slot = slots_for_us(lag * 19.52 + 1.0);
    for (int g = 0; g < 4; g++)
      for (int i = 0; i < 8; i++) begin
        track = 8 * g + i;
        push_idle(track, first_slot - PAIR_BITS - 16);
        push_unechoed_pair(track, 8'd30);
        for (int n = 0; n < 4; n++) begin
          spec = clean_spec();
          set_number = 8'd49 + 8'(n);
          case (n)
            0: begin
              if (track == 5 || track == 29)
                spec.read_errors = 2;
              if (track == 6)
                set_number = 8'd48;
            end
            1: spec.read_errors = 1 + source.below(3);
            2: if (track == 6) begin
              spec.read_errors = 1;
              set_number = 8'd49;
            end
            default: if (track < 20)
              spec.echo_errors = 1 + source.below(5);
          endcase
          if (track == 12)
            spec.echo_errors = 470;
          record = add_pair(track, first_slot + n * PAIR_BITS, set_number, lag, spec);
          if (track == 0)
            phase_end[n] = records[record].end_ps;
        end
      end

    // Short pairs for the protocol model cases, with only track 31 enabled:
    // set 99 fails on track 20, then set 100 on 18 tracks at once, so that the
    // late ones search from b + 1, and set 99 again on track 21. Then track 29
    // fails set 130 twice with every track enabled. The cases start 18 us
    // after the FLIGHT 15 case, so that its rows (sets 67 to 81) have aged
    // out, which takes 24 set times of 64 cycles (12.8 us).
    case_start_ps = phase_end[3] + 18000 * 1000;
    for (int t = 0; t < 22; t++)
      if (t != 12 && t != 13)
        void'(add_short_pairs(t, (t >= 20) ? 8'd99 : 8'd100, phase_end[3] + 1000 * 1000,
                        '{case_start_ps + ((t == 21) ? 4000 : (t == 20) ? 0 : 2000) * 1000}));
    void'(add_short_pairs(29, 8'd130, phase_end[3] + 1000 * 1000,
                    '{case_start_ps + 8000 * 1000, case_start_ps + 10000 * 1000}));

    // Sets 16 apart in consecutive cycles. Set 147 books 151/4, then set 163
    // on track 2 takes that row over for 167, since 151 is not after 163. Set
    // 147 again on track 3, granted in the next cycle, must find the row full
    // and take 152/4.
    void'(add_short_pairs(3, 8'd147, case_start_ps + 11000 * 1000,
                    '{case_start_ps + 14000 * 1000, case_start_ps + 16000 * 1000}));
    void'(add_short_pairs(2, 8'd163, case_start_ps + 11000 * 1000, '{case_start_ps + 16000 * 1000}));

    // Set 70 fails twice on track 12, the first pair closing after the cases
    // above. The second starts six set times after the first ends, so that
    // its echo trails the first pair's compare, and closes 42 set times later.
    spec = clean_spec();
    spec.read_errors = 1;
    spec.echo_errors = 470;
    void'(add_pair(12, slot_at(1, case_start_ps - 500 * 1000), 8'd70, lag, spec));
    void'(add_pair(12, next_slot(12) + 6 * 64 * core_period_ps / rck_half_ps[1], 8'd70, lag, spec));

    // Take-over at FLIGHT 1, where the first candidate is one set past the
    // failed one. Set 145 books 146/23, then set 161 on track 23 must take
    // that row over for 162/24, since 146 is not after 161.
    void'(add_short_pairs(22, 8'd145, case_start_ps + 19000 * 1000, '{case_start_ps + 22000 * 1000}));
    void'(add_short_pairs(23, 8'd161, case_start_ps + 19000 * 1000, '{case_start_ps + 24000 * 1000}));
    // The same on row 9, whose wrap test the netlist keeps apart from the
    // other rows': set 152 books 153/21, then set 168 on track 21 must take
    // that row over for 169/22.
    void'(add_short_pairs(20, 8'd152, case_start_ps + 19000 * 1000, '{case_start_ps + 22500 * 1000}));
    void'(add_short_pairs(21, 8'd168, case_start_ps + 19000 * 1000, '{case_start_ps + 24500 * 1000}));

    // Two failures of set 180 with only track 31 enabled and SET_TIME 8300.
    // The second one targets 185 and waits at the queue head while req_ready
    // is low, with its deadline passing 8,192 cycles ahead.
    queue_case_ps = slot_time(1, next_slot(12)) + 5000 * 1000;
    void'(add_short_pairs(24, 8'd180, queue_case_ps - 3000 * 1000, '{queue_case_ps}));
    void'(add_short_pairs(25, 8'd180, queue_case_ps - 3000 * 1000, '{queue_case_ps}));

    start_lanes();
    initial_reset();

    // track 5 fails with track 6 disabled: target track 7; track 29 wraps past 31 and 0
    configure(1'b1, 4, 64, 0, ~(32'h1 << 6) & ~(32'h1 << 30) & ~(32'h1 << 31) & ~32'h1);
    wait_until(phase_end[0] + 2000 * 1000);

    // every track fails set 50
    configure(1'b1, 7, 64, 0, 32'hFFFF_FFFF);
    wait_until(phase_end[1] + 2000 * 1000);

    // track 6 fails set 49 again: the row of set 53 has aged out, so track 7 is free
    configure(1'b1, 4, 64, 0, 32'hFFFF_FFFF);
    wait_until(phase_end[2] + 2000 * 1000);

    // twenty failures of set 52 for the fifteen slots of track 31
    configure(1'b1, 15, 64, 0, 32'h8000_0000);
    wait_until(phase_end[3] + 3000 * 1000);

    // Slots 103 to 118 of track 31 fill up. A late search never reaches the
    // live row of b, and no search takes over the row of b - 1 that set 99
    // holds, so three pairs of set 100 and the second pair of set 99 find no
    // slot.
    configure(1'b1, 4, 64, 0, 32'h8000_0000);
    ahb_read(ADDR_DROP_NO_SLOT, value, error);
    no_slot_before = int'(value);
    wait_until(case_start_ps + 6000 * 1000);
    ahb_read(ADDR_DROP_NO_SLOT, value, error);
    if (error || int'(value) != no_slot_before + 4)
      fail($sformatf("DROP_NO_SLOT went from %0d to %0d over the search window cases, expected 4 more",
                     no_slot_before, value));

    // Set 130 retags the row of 118 to 134 with track 30, and the second pair
    // must find track 31 free there.
    configure(1'b1, 4, 64, 0, 32'hFFFF_FFFF);

    // FLIGHT 1 only while sets 145, 152, 161 and 168 close
    wait_until(case_start_ps + 20000 * 1000);
    configure(1'b1, 1, 64, 0, 32'hFFFF_FFFF);
    wait_until(case_start_ps + 26000 * 1000);
    configure(1'b1, 4, 64, 0, 32'hFFFF_FFFF);

    // The row of set 74 ages out in 42 set times, so the second failure of
    // set 70 gets slot 74/13 again.
    wait_until(queue_case_ps - 3000 * 1000);
    configure(1'b1, 4, 8300, 0, 32'h8000_0000);
    wait_until(queue_case_ps - 1000 * 1000);
    ready_policy = READY_LOW;
    wait_until(queue_case_ps + 3000 * 1000);
    ready_policy = READY_HIGH;
    wait_until(latest_end_ps() + 1000 * 1000);
    core_cycles(64);
    expect_requests(24, 8'd180, 1);
    expect_requests(25, 8'd180, 1);
    expect_requests(23, 8'd161, 1);
    expect_requests(21, 8'd168, 1);
    check_counters(32'hFFFF_FFFF, -1);
  endtask

  // A case needs exactly one predicted pair of the given kind, so that a
  // change of the prediction cannot pass unseen.
  function automatic void expect_made(int track, logic [7:0] set_number, int kind);
    int seen;
    seen = 0;
    foreach (records[i])
      if (records[i].track == track && records[i].set_number == set_number && records[i].kind == kind
          && records[i].finalized && !records[i].maybe)
        seen++;
    if (seen != 1)
      fail($sformatf("track %0d set %0d: %0d expected verdicts of kind %0d, the case needs one", track, set_number,
                     seen, kind));
  endfunction

  function automatic void expect_requests(int track, logic [7:0] set_number, int count);
    int seen;
    seen = 0;
    foreach (records[i])
      if (records[i].track == track && records[i].set_number == set_number && records[i].matched)
        seen++;
    if (seen != count)
      fail($sformatf("track %0d set %0d left %0d requests, expected %0d", track, set_number, seen, count));
  endfunction

  // -------- backpressure: bursts with req_ready toggling, long stall with a flood

  // Echo-only pairs of consecutive sets, one round of a group's tracks
  // every FLOOD_ROUND cycles. The words of the eight tracks interleave, so
  // their headers are accepted in consecutive cycles, and from the fifth
  // round on every header retires set s - 4 as a missed pair.
  function automatic void add_flood(int track, longint start_ps, logic [7:0] first_set, int rounds);
    data_bytes_t data;
    pair_bytes_t pair;
    for (int n = 0; n < rounds; n++) begin
      random_data(source, data);
      build_pair(pair, first_set + 8'(n), 8'(track), data);
      push_fast_echo(track, pair, start_ps + (longint'(n) * FLOOD_ROUND + track % 8) * core_period_ps, 8);
    end
    echoed_pair[track] = pair;
  endfunction

  task automatic test_backpressure();
    real lag;
    longint first_slot;
    longint stop_slot;
    int track;
    int record;
    pair_spec_t spec;
    longint burst_end[4];
    longint flood_start_ps;
    longint flood_end_ps;
    longint stall_start_ps;
    longint probe_start_ps;
    int probes[$];
    logic [31:0] value;
    bit error;
    int rounds;
    logic [7:0] last_set;
    logic [7:0] stop_set;
    lag = 1.1;
    rounds = 24;
    last_set = 8'd121;
    flood_start_ps = 1000 * 1000;
    first_slot = slot_at(0, flood_start_ps) + slots_for_us(lag * 19.52);
    flood_end_ps = flood_start_ps + longint'(rounds) * FLOOD_ROUND * core_period_ps;
    stall_start_ps = flood_start_ps + longint'(5 * FLOOD_ROUND - 200) * core_period_ps;
    stop_slot = slot_at(3, flood_end_ps - 30000 * 1000);

    // The flood's first round is set 94, read back as the three bursts, so
    // round 4 retires nothing and the stall begins before round 5. Set 95 is
    // never echoed, so the readback ends there with no time-out pair and no
    // dead count. Track 31 has its own burst pair, echoed at the line rate.
    for (int g = 0; g < 4; g++)
      for (int i = 0; i < 8; i++) begin
        track = 8 * g + i;
        push_idle(track, first_slot - PAIR_BITS - 16);
        push_unechoed_pair(track, 8'd100);
        spec = clean_spec();
        spec.read_errors = 1 + source.below(2);
        spec.burst = (g < 2) ? g : 2;
        if (track == 31)
          record = add_pair(track, first_slot + 2400, 8'd180, lag, spec);
        else
          record = add_pair(track, first_slot + ((g == 1) ? 1200 : (g >= 2) ? 2400 : 0), 8'd94, lag, spec,
                            flood_start_ps + longint'(track % 8) * core_period_ps, 8);
        if (i == 0)
          burst_end[g] = records[record].end_ps;
        if (track != 31)
          add_flood(track, flood_start_ps + FLOOD_ROUND * core_period_ps, last_set + 8'd2 - 8'(rounds), rounds - 1);
      end

    // Track 31 reads on through the flood and stops at a pair boundary while
    // the queue is full. Its echo goes on for two sets, so the time-out makes
    // set s + 1 and the dead count set s + 2, and both are dropped.
    stop_set = 8'd180;
    while (next_slot(31) + PAIR_BITS <= stop_slot) begin
      stop_set++;
      void'(add_pair(31, next_slot(31), stop_set, 1.5, clean_spec()));
    end
    for (int n = 1; n <= 2; n++) begin
      void'(add_pair(31, next_slot(31), stop_set + 8'(n), 1.5, clean_spec()));
      silence_lane(31, next_slot(31) - PAIR_BITS);
    end

    // Lone short pairs of the flood's last set on tracks 16 to 30, which
    // still owes its verdict. They fall between the second and the third
    // retirement by the echo period, whose missed pairs come in bursts.
    probe_start_ps = flood_end_ps + 22000 * 1000;
    for (int k = 0; k < 15; k++)
      probes.push_back(add_short_pairs(16 + k, last_set, -1, '{probe_start_ps + k * 1000 * 1000}));

    // Tracks 0 to 15 read the last set as short pairs after the probes, so
    // the run ends with the third retirement by the echo period.
    for (int t = 0; t < 16; t++)
      void'(add_short_pairs(t, last_set, -1, '{probe_start_ps + 15000 * 1000}));

    start_lanes();
    initial_reset();
    configure(1'b1, 0, 64, 0, 32'hFFFF_FFFF);

    // a burst of 8 with req_ready toggling, one with a single low cycle, one of 16 toggling
    ready_window(burst_end[0] - 200 * 1000, burst_end[0] + 2000 * 1000, READY_TOGGLE, 50);
    measure_burst_rate(0, 1'b1);
    drop_at = requests_seen + 5;
    drop_done = 1'b0;
    ready_window(burst_end[1] - 200 * 1000, burst_end[1] + 2000 * 1000, READY_DROP_ONCE, 100);
    measure_burst_rate(1, 1'b0);
    ready_window(burst_end[2] - 200 * 1000, burst_end[2] + 2000 * 1000, READY_TOGGLE, 50);
    measure_burst_rate(2, 1'b1);

    // Stall through the flood with SET_TIME at its maximum, so that only
    // requests for the base set b expire, which is s + 5 for these missed
    // pairs. The bursts of missed pairs are granted one per cycle, so most
    // are allocated late and target b + 1, and the queue fills. One cycle of
    // req_ready makes room while the flood goes on. The allocation reference
    // is off until every row has aged.
    //
    // A burst holds the 31 missed pairs of one set, and the burst before
    // it leaves at least one slot in the row of b, so every pair finds its
    // slot in b or b + 1. The row of b + 1 last held b - 15, which is not
    // after s, so it is taken over. A later target read back from the queue
    // belongs to another entry, as when the upper queue bank mixes up its
    // rows. The bursts' rows age out first at SET_TIME 64, else track 31's
    // booking of 182 would hold row 6 through the flood.
    core_cycles(25 * 64);
    configure(1'b1, 0, 65535, 0, 32'hFFFF_FFFF);
    if (now_ps() > stall_start_ps)
      fail("the bursts' rows aged out after the stall was due");
    wait_until(stall_start_ps);
    ready_policy = READY_LOW;
    model_valid_from = NEVER;
    flood_targets = 1'b1;
    wait_until(flood_end_ps - 40000 * 1000);
    ready_policy = READY_PULSE;
    wait_until(flood_end_ps + 1000 * 1000);
    ready_policy = READY_HIGH;
    wait_until(flood_end_ps + 8000 * 1000);
    flood_targets = 1'b0;
    configure(1'b1, 0, 64, 0, 32'hFFFF_FFFF);
    core_cycles(25 * 64 + 16);
    model.clear();
    model_valid_from = cycle;
    ahb_read(ADDR_DROP_EXPIRED, value, error);
    if (error || value == 0)
      fail($sformatf("DROP_EXPIRED reads %0d after the stall", value));
    ahb_read(ADDR_DROP_QUEUE_FULL, value, error);
    if (error || value == 0)
      fail($sformatf("DROP_QUEUE_FULL reads %0d after the stall, so the queue never filled", value));

    // the stop met the full queue, so its two pairs are dropped
    expect_requests(31, stop_set + 8'd1, 0);
    expect_requests(31, stop_set + 8'd2, 0);
    for (int n = 1; n <= 2; n++)
      expect_made(31, stop_set + 8'(n), n == 1 ? KIND_BOUNDARY : KIND_DEAD);

    probe_counters(probes, 0);
    wait_until(latest_end_ps() + 1000 * 1000);
    core_cycles(64);
    check_counters(32'hFFFF_FFFF, -1);
  endtask

  // cycles with req_ready high and no transfer inside a burst
  task automatic measure_burst_rate(int burst, bit toggling);
    longint first;
    longint last;
    int count;
    int bubbles;
    first = -1;
    last = -1;
    count = 0;
    foreach (records[i])
      if (records[i].burst == burst && records[i].matched) begin
        count++;
        if (first < 0 || records[i].first_valid < first)
          first = records[i].first_valid;
        if (records[i].transfer_cycle > last)
          last = records[i].transfer_cycle;
      end
    if (count == 0) begin
      fail($sformatf("burst %0d gave no request", burst));
      return;
    end
    bubbles = 0;
    for (longint c = first; c <= last; c++)
      if (ready_ring[c % 4096] && !transfer_ring[c % 4096])
        bubbles++;
    $display("burst %0d: %0d requests in cycles %0d to %0d, %0d ready cycles without a transfer", burst, count,
             first, last, bubbles);
    if (!toggling && bubbles > 2)
      fail($sformatf("burst %0d: %0d cycles with req_ready high and no request", burst, bubbles));
    if (!toggling)
      $display("FIGURE drop_burst_idle_cycles %0d", bubbles);
    if (toggling && last - first > 2 * count + 8)
      fail($sformatf("burst %0d of %0d requests took %0d cycles with req_ready toggling", burst, count,
                     last - first));
    if (toggling)
      $display("FIGURE toggle_burst%0d_cycles %0.3f", burst, real'(last - first) / real'(count));
  endtask

  // -------- resets

  task automatic expect_registers(string when);
    expect_read(ADDR_CTRL, reg_ctrl, {"CTRL ", when});
    expect_read(ADDR_FLIGHT, reg_flight, {"FLIGHT ", when});
    expect_read(ADDR_SET_TIME, reg_set_time, {"SET_TIME ", when});
    expect_read(ADDR_THRESHOLD, reg_threshold, {"THRESHOLD ", when});
    expect_read(ADDR_TRACK_ENABLE, reg_track_enable, {"TRACK_ENABLE ", when});
  endtask

  // Two pipelined writes around the end of the AHB reset: the one sampled at
  // the second hclk edge after hresetn rises is still in reset and is
  // ignored, the next one is taken.
  task automatic release_ahb_reset(logic [31:0] flight);
    longint rise_ps;
    rise_ps = now_ps();
    hresetn = 1'b1;
    reset_register_images();
    wait_until(hclk_origin_ps + ((rise_ps - hclk_origin_ps) / hclk_period_ps + 1) * hclk_period_ps + 10);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ADDR_THRESHOLD;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hwdata = 32'h55;
    ahb_haddr = ADDR_FLIGHT;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = flight;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail("write in the first cycle after the AHB reset is not answered OKAY at once");
    @(negedge hclk);
    reg_flight = flight & 32'hF;
  endtask

  // Back-to-back STATUS reads, one in every hclk cycle, with rst_n falling
  // offset_ps after the falling hclk edge that drives read number lead.
  // Earlier reads give 0. CORE_RESET must show within four reads of the
  // fall, and every read that shows it must show CONFIG_BUSY as well.
  task automatic status_around_reset(int lead, int trail, longint offset_ps);
    logic [31:0] values[$];
    int first_reset;
    string text;
    for (int k = 0; k <= lead + trail; k++) begin
      @(negedge hclk);
      if (k > 0) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("STATUS read %0d around the core reset is not answered OKAY at once", k - 1));
        values.push_back(ahb_hrdata);
      end
      ahb_hsel = (k < lead + trail);
      ahb_htrans = (k < lead + trail) ? 2'b10 : 2'b00;
      ahb_haddr = ADDR_STATUS;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
      if (k == lead)
        fork
          begin
            #(real'(offset_ps) / 1000.0);
            assert_core_reset();
          end
        join_none
    end
    first_reset = -1;
    text = "";
    foreach (values[k]) begin
      text = {text, $sformatf(" %0h", values[k])};
      if (k < lead && values[k] !== 32'h0)
        fail($sformatf("STATUS read %0d before the core reset gives %08h", k, values[k]));
      if (first_reset < 0 && values[k][0] === 1'b1)
        first_reset = k;
      if (values[k][0] === 1'b1 && values[k] !== 32'h3)
        fail($sformatf("STATUS read %0d after rst_n falls gives %08h, CONFIG_BUSY must be 1 with CORE_RESET", k,
                       values[k]));
      if (first_reset >= 0 && values[k][0] !== 1'b1)
        fail($sformatf("STATUS read %0d gives %08h, CORE_RESET fell during the core reset", k, values[k]));
      if (k >= lead && first_reset < 0 && values[k] !== 32'h0 && values[k] !== 32'h2)
        fail($sformatf("STATUS read %0d after rst_n falls gives %08h", k, values[k]));
    end
    if (first_reset < 0 || first_reset > lead + 4)
      fail($sformatf("CORE_RESET shows in STATUS read %0d, rst_n fell in read %0d", first_reset, lead));
    $display("STATUS reads around the core reset (rst_n falls %0d ps into read %0d):%s", offset_ps, lead, text);
  endtask

  task automatic core_reset_pulse(int cycles);
    echo_junk = 1'b1;
    assert_core_reset();
    core_cycles(cycles);
    release_core_reset();
    wait (cycle >= core_accept_cycle);
    echo_junk = 1'b0;
  endtask

  task automatic test_reset();
    real lag;
    longint first_slot;
    longint offset;
    longint silent_from;
    longint reset_ps;
    int track;
    int record;
    pair_spec_t spec;
    longint pair_end[5];
    logic [31:0] value;
    bit error;
    int waits;
    bit aborted;
    lag = 1.1;
    first_slot = slots_for_us(lag * 19.52 + 1.5);
    for (int g = 0; g < 4; g++) begin
      offset = g * 976;
      for (int i = 0; i < 8; i++) begin
        track = 8 * g + i;
        push_idle(track, first_slot + offset - PAIR_BITS - 64);
        push_unechoed_pair(track, 8'd58);
        for (int n = 0; n < 5; n++) begin
          spec = clean_spec();
          if (i == 1 || i == 6)
            spec.read_errors = 1 + source.below(2);
          if (i == 3 && g < 3)
            spec.echo_errors = 2 + n % 3;
          if (track == 26 && n == 0)
            spec.truncate_bits = 1000;
          if (track == 27 || track == 26 && n >= 3)
            continue;
          silent_from = next_slot(track);
          record = add_pair(track, first_slot + offset + n * PAIR_BITS, 8'd60 + 8'(n), lag, spec);
          if (track == 26 && n >= 1)
            silence_lane(track, silent_from);
          if (track == 0)
            pair_end[n] = records[record].end_ps;
        end
      end
    end

    // Track 26 stops in set 60 and its echo ends with 62, which still owes
    // its verdict when the core reset comes. Track 27 is never read, and its
    // fast echo of 60 to 66 ends just before the reset, with 63 to 66 owed.
    // Set 62 is missed while hresetn has cleared ENABLE, so it is discarded.
    reset_ps = pair_end[1] + 2 * 976 * 5000 + 1500 * 1000;
    for (int n = 0; n < 7; n++)
      echo_only(27, 8'd60 + 8'(n), reset_ps - longint'(6 * 4 * ECHO_WORDS + 600 - 4 * ECHO_WORDS * n) * core_period_ps,
                4);
    start_lanes();

    // both resets, then an access in the first cycle after each
    power_up_reset();
    echo_junk = 1'b1;
    wait_until(400 * 1000);
    release_ahb_reset(32'h9);
    expect_registers("after the AHB reset");
    force_echo_track = 0;
    release_core_reset();
    wait (cycle >= core_accept_cycle);
    echo_junk = 1'b0;
    configure(1'b1, 5, 2342, 3, ~32'h0404_0404);

    // AHB reset alone in mid-traffic: the reset values reach the core, so reports stop
    wait_until(pair_end[1] + 1500 * 1000);
    hresetn = 1'b0;
    config_changed_cycle = cycle;
    config_settled_cycle = cycle + 1000;
    fork
      begin
        ahb_access(1'b1, ADDR_THRESHOLD, 32'h77, 3'd2, value, error, waits, aborted);
      end
    join_none
    hclk_cycles(20);
    release_ahb_reset(32'h9);
    expect_registers("after the AHB reset in traffic");
    wait_config();
    wait_until(pair_end[1] + 976 * 5000 + 2000 * 1000);
    configure(1'b1, 9, 2342, 3, ~32'h0000_4002);

    // core reset alone in mid-traffic
    wait_until(pair_end[1] + 2 * 976 * 5000 - 500 * 1000);
    ready_policy = READY_LOW;
    wait_until(reset_ps);
    if (req_valid !== 1'b1)
      fail("no request held in the output register before the core reset");
    echo_junk = 1'b1;
    status_around_reset(3, 10, core_period_ps / 4);
    expect_read(ADDR_STATUS, 32'h3, "STATUS in the core reset");
    ahb_access(1'b0, ADDR_FAIL_COUNT + 12'd4, 32'h0, 3'd2, value, error, waits, aborted);
    if (!error || waits > 4)
      fail($sformatf("counter read in the core reset: %s after %0d wait states", error ? "ERROR" : "OKAY", waits));
    ahb_write(ADDR_THRESHOLD, 32'h1);
    core_cycles(40);
    force_echo_track = 9;
    ready_policy = READY_HIGH;

    // Track 11 gets the start of a header several times over before its next
    // pair, which must be taken up as usual.
    false_start_track = 11;
    false_start = '{16'h1234, 16'h1ACF, 16'h1ACF, 16'h5555, 16'h1ACF, 16'hFC1D, 16'h1ACF, 16'hFC1D, 16'h5555,
                    16'h1ACF, 16'hFC1D, 16'h770B, 16'h1ACF, 16'hFC1D, 16'h770B, 16'h5555};
    release_core_reset();
    wait (cycle >= core_accept_cycle);
    echo_junk = 1'b0;

    // CORE_RESET reaches hclk through a synchronizer, so a read right at the release may still end in ERROR
    hclk_cycles(4);
    expect_read(ADDR_FAIL_COUNT + 12'd4, 32'h0, "FAIL_COUNT[1] after the core reset");
    wait_config();
    if (model.flight != 9 || core_threshold != 1)
      fail("configuration images lost over the core reset");

    wait_until(latest_end_ps() + 1000 * 1000);
    core_cycles(64);
    check_counters(32'hFFFF_FFFF, 0);

    // nothing owed at the core reset is reported after it
    expect_track(26, '{60, 61}, '{'h111, 'h19});
    expect_track(27, '{60, 61}, '{'h1D, 'h1D});
  endtask

  // random traffic and AHB writes before a reset
  task automatic random_activity(int microseconds);
    logic [31:0] value;
    bit error;
    echo_junk = 1'b1;
    for (int t = 0; t < 32; t++)
      repeat (microseconds * 200)
        lane_queue[t].push_back({30'h0, 1'(source.chance(80)), 1'(source.next())});
    repeat (microseconds * 4) begin
      case (source.below(4))
        0: ahb_write(ADDR_THRESHOLD, 32'(source.below(512)));
        1: ahb_write(ADDR_TRACK_ENABLE, source.next());
        2: ahb_read(ADDR_FAIL_COUNT + 12'(4 * source.below(32)), value, error);
        default: ahb_write(ADDR_FLIGHT, 32'(source.below(16)));
      endcase
    end
  endtask

  task automatic test_reset_sweep();
    real lag;
    longint first_slot;
    int track;
    int record;
    pair_spec_t spec;
    longint pair_end[3];
    logic [31:0] value;
    bit error;
    int waits;
    bit aborted;
    longint start_ps;
    start_lanes();
    initial_reset();

    // both resets at their minimum lengths from a random state
    random_activity(3);
    fork
      begin
        assert_core_reset();
        core_cycles(32);
        release_core_reset();
      end
      begin
        hresetn = 1'b0;
        hclk_cycles(16);
        hresetn = 1'b1;
        reset_register_images();
      end
    join
    hclk_cycles(2);
    wait (cycle >= core_accept_cycle);
    echo_junk = 1'b0;
    expect_registers("after both resets");
    wait_config();
    expect_read(ADDR_FAIL_COUNT + 12'd20, 32'h0, "FAIL_COUNT[5] after both resets");
    expect_read(ADDR_DROP_EXPIRED, 32'h0, "DROP_EXPIRED after both resets");

    // core reset in each cycle of a configuration transfer
    for (int k = 0; k < 24; k++) begin
      ahb_write(ADDR_THRESHOLD, 32'(k + 1));
      core_cycles(k);
      core_reset_pulse(32);
      wait_config();
      expect_read(ADDR_STATUS, 32'h0, "STATUS after the core reset");
      expect_read(ADDR_THRESHOLD, 32'(k + 1), "THRESHOLD after the core reset");
    end

    // STATUS in every hclk cycle around the start of a core reset, at eight phases of rst_n
    for (int k = 0; k < 8; k++) begin
      echo_junk = 1'b1;
      status_around_reset(3, 10, k * hclk_period_ps / 8);
      core_cycles(32);
      release_core_reset();
      wait (cycle >= core_accept_cycle);
      echo_junk = 1'b0;
      wait_config();
    end

    // core reset in each cycle of a counter read
    for (int k = 0; k < 12; k++) begin
      fork
        begin
          ahb_access(1'b0, ADDR_MISMATCH_COUNT + 12'(4 * k), 32'h0, 3'd2, value, error, waits, aborted);
          if (aborted || (!error && value != 0))
            fail($sformatf("counter read with the core reset %0d cycles in: %08h", k, value));
        end
        begin
          hclk_cycles(k);
          core_reset_pulse(32);
        end
      join
      wait_config();
    end

    // traffic for the probes
    lag = 1.1;
    start_ps = now_ps() + 2000 * 1000;
    first_slot = (start_ps - rck_phase_ps[0]) / 5000 + slots_for_us(lag * 19.52 + 1.0);
    for (int g = 0; g < 4; g++)
      for (int i = 0; i < 8; i++) begin
        track = 8 * g + i;
        push_idle(track, first_slot - 32);
        for (int n = 0; n < 3; n++) begin
          spec = clean_spec();
          if (track == 3 || track == 12 || track == 21 || track == 30)
            spec.read_errors = 2;
          if (track == 7)
            spec.echo_errors = 3;
          record = add_pair(track, first_slot + n * PAIR_BITS, 8'd90 + 8'(n), lag, spec);
          if (track == 0)
            pair_end[n] = records[record].end_ps;
        end
      end

    // AHB reset in each cycle of a counter read; the core goes on
    for (int k = 0; k < 12; k++) begin
      fork
        ahb_access(1'b0, ADDR_FAIL_COUNT + 12'(4 * k), 32'h0, 3'd2, value, error, waits, aborted);
        begin
          hclk_cycles(k);
          hresetn = 1'b0;
          hclk_cycles(16);
          hresetn = 1'b1;
          reset_register_images();
        end
      join
      hclk_cycles(2);
      expect_read(ADDR_FAIL_COUNT + 12'(4 * k), 32'h0, "counter after an AHB reset");
    end
    configure(1'b1, 11, 2342, 4, ~32'h0000_0010);
    wait_until(pair_end[0] + 1000 * 1000);

    // AHB reset in each cycle of a configuration transfer: the core ends with the reset values
    for (int k = 0; k < 24; k += 2) begin
      config_changed_cycle = cycle;
      config_settled_cycle = cycle + 1000;
      ahb_write(ADDR_FLIGHT, 32'(6 + k % 5));
      ahb_write(ADDR_CTRL, 32'h1);
      core_cycles(k);
      hresetn = 1'b0;
      hclk_cycles(16);
      hresetn = 1'b1;
      reset_register_images();
      hclk_cycles(2);
      wait_config();
      expect_registers("after an AHB reset in a configuration transfer");
    end
    wait_until(pair_end[1] + 1000 * 1000);
    configure(1'b1, 4, 2342, 0, 32'hFFFF_FFFF);
    wait_until(latest_end_ps() + 1000 * 1000);
    core_cycles(64);
    check_counters(32'hFFFF_FFFF, 0);
  endtask

  // Requests of a burst whose pairs closed together leave one per cycle in
  // grant order. Count-only reports never hold back a failed one, each
  // partition's tracks rotate, and with every partition busy any four
  // consecutive requests come from all four.
  task automatic check_burst_order(int burst, int base_latency, bit partitions_rotate);
    int order[$];
    int tracks[$];
    int expected;
    int position;
    int descents;
    int groups_seen;
    longint latest_cycle0;
    longint first_cycle0;
    pair_record_t r;
    expected = 0;
    latest_cycle0 = 0;
    foreach (records[i])
      if (records[i].burst == burst) begin
        expected++;
        if (records[i].cycle0 > latest_cycle0)
          latest_cycle0 = records[i].cycle0;
        if (records[i].matched) begin
          position = 0;
          while (position < order.size() && records[order[position]].first_valid < records[i].first_valid)
            position++;
          order.insert(position, i);
        end
      end
    if (expected == 0 || order.size() != expected) begin
      fail($sformatf("burst %0d has %0d requests for %0d failed pairs", burst, order.size(), expected));
      return;
    end

    foreach (order[k]) begin
      r = records[order[k]];
      if (r.first_valid > latest_cycle0 + base_latency + k)
        fail($sformatf("burst %0d: request %0d (track %0d set %0d) in cycle %0d, limit %0d", burst, k, r.track,
                       r.set_number, r.first_valid - latest_cycle0, base_latency + k));
    end

    // tracks of a partition that close together leave in rotation
    for (int g = 0; g < 4; g++) begin
      tracks.delete();
      first_cycle0 = -1;
      foreach (order[k])
        if (records[order[k]].group == g && (first_cycle0 < 0 || records[order[k]].cycle0 < first_cycle0))
          first_cycle0 = records[order[k]].cycle0;
      foreach (order[k])
        if (records[order[k]].group == g && records[order[k]].cycle0 == first_cycle0)
          tracks.push_back(records[order[k]].track % 8);
      descents = 0;
      for (int k = 1; k < tracks.size(); k++)
        if (tracks[k] < tracks[k - 1])
          descents++;
      if (descents > 1 || descents == 1 && tracks[tracks.size() - 1] > tracks[0])
        fail($sformatf("burst %0d: tracks of group %0d leave in order %p, not in rotation", burst, g, tracks));
    end

    if (partitions_rotate)
      for (int k = 0; k + 3 < order.size(); k++) begin
        groups_seen = 0;
        for (int j = 0; j < 4; j++)
          groups_seen |= 1 << records[order[k + j]].group;
        if (groups_seen != 15)
          fail($sformatf("burst %0d: requests %0d to %0d come from groups %04b", burst, k, k + 3, groups_seen));
      end
    $display("burst %0d: %0d requests in cycles %0d to %0d after the last cycle 0", burst, order.size(),
             records[order[0]].first_valid - latest_cycle0, records[order[order.size() - 1]].first_valid - latest_cycle0);
  endtask

  // Writes FLIGHT and cuts its transfer with hresetn after a few hclk cycles.
  // Until the reset values arrive the core may use the old or the new value.
  // They bring ENABLE 0, so pairs that close later must give no report.
  task automatic cut_transfer(longint start_ps, int delay, int new_flight);
    wait_until(start_ps);
    window_start_cycle = cycle;
    window_release_cycle = 64'h7FFF_FFFF_FFFF;
    window_end_cycle = 64'h7FFF_FFFF_FFFF;
    window_flights = '{model.flight, new_flight};
    window_requests = 0;
    ahb_write(ADDR_FLIGHT, 32'(new_flight));
    hclk_cycles(delay);
    hresetn = 1'b0;
    hclk_cycles(16);
    hresetn = 1'b1;
    window_release_cycle = cycle;
    window_end_cycle = cycle + 64;
    reset_register_images();
    hclk_cycles(2);
    wait_config();
    wait (cycle > window_end_cycle + 200);
    $display("cut transfer after %0d hclk cycles: %0d requests between the write and the reset values", delay,
             window_requests);
    if (window_requests == 0)
      fail("no request during the cut configuration transfer");
    window_flights.delete();
  endtask

  // Counter read cut by a core reset. A plain read of the same counter gives
  // its value and its wait states w, and the second read has rst_n fall a
  // quarter core cycle after the hclk edge before the one that would end it.
  // That is too late for CORE_RESET to turn the read into an ERROR, and the
  // holding register keeps its value through rst_n, so the read must give
  // ERROR or the value from before the reset.
  task automatic counter_read_cut(logic [11:0] address);
    logic [31:0] earlier;
    logic [31:0] value;
    bit error;
    int waits;
    int plain_waits;
    bit aborted;
    longint start_ps;
    longint fall_ps;
    string response;
    ahb_access(1'b0, address, 32'h0, 3'd2, earlier, error, plain_waits, aborted);
    if (aborted || error || earlier == 32'h0) begin
      fail($sformatf("counter %03h for the cut read reads %08h%s, expected a value above 0", address, earlier,
                     error ? " with ERROR" : ""));
      return;
    end
    fork
      ahb_access(1'b0, address, 32'h0, 3'd2, value, error, waits, aborted);
      begin
        @(negedge hclk);
        start_ps = now_ps();
        fall_ps = start_ps + hclk_period_ps / 2 + (plain_waits - 1) * hclk_period_ps + core_period_ps / 4;
        wait_until(fall_ps);
        assert_core_reset();
        core_cycles(32);
        release_core_reset();
      end
    join
    response = error ? "ERROR" : "OKAY";
    $display("counter %03h read with rst_n falling %0d ps after its start: %s %08h after %0d wait states",
             address, fall_ps - start_ps, response, value, waits);
    if (aborted || (!error && value !== earlier))
      fail($sformatf("counter %03h read cut by a core reset gives %08h, expected ERROR or %08h", address, value,
                     earlier));
    wait (cycle >= core_accept_cycle);
    wait_config();
    expect_read(address, 32'h0, "counter after the cut read");
  endtask

  // -------- dead track: the readback of one track dies in mid-pair and returns later

  // Replaces the lane bits of a record by idle slots, so only its echo is sent.
  function automatic void silence_lane(int track, longint from_slot, int bits = -1);
    for (longint k = from_slot; k < lane_queue[track].size() && (bits < 0 || k < from_slot + bits); k++)
      lane_queue[track][k] = 32'h0 | (source.next() & 32'h1);
  endfunction

  // Checks one dead track: the truncated set, then one dead pair per period
  // with a single period for all of them, then nothing.
  function automatic void check_dead_track(int track, logic [7:0] truncated_set, int dead_pairs, int echoed_dead);
    int truncated;
    int found;
    longint base;
    longint first_valid[$];
    logic [4:0] expected;
    bit fits[2];
    truncated = NO_RECORD;
    foreach (records[i])
      if (records[i].track == track && records[i].set_number == truncated_set && records[i].truncated
          && !records[i].header_lost)
        truncated = i;
    if (truncated == NO_RECORD || !records[truncated].matched) begin
      fail($sformatf("track %0d: no request for the truncated set %0d", track, truncated_set));
      return;
    end
    base = records[truncated].cycle0;
    if (records[truncated].seen_flags != 5'h11)
      fail($sformatf("track %0d set %0d: flags %02h, expected 11", track, truncated_set,
                     records[truncated].seen_flags));
    for (int k = 1; k <= dead_pairs; k++) begin
      found = NO_RECORD;
      foreach (records[i])
        if (records[i].track == track && records[i].set_number == truncated_set + 8'(k) && records[i].matched)
          found = i;
      if (found == NO_RECORD) begin
        fail($sformatf("track %0d: no request for dead set %0d", track, truncated_set + 8'(k)));
        return;
      end
      expected = (k <= echoed_dead) ? 5'h19 : 5'h1D;
      if (records[found].seen_flags != expected)
        fail($sformatf("track %0d dead set %0d: flags %02h, expected %02h", track, records[found].set_number,
                       records[found].seen_flags, expected));
      first_valid.push_back(records[found].first_valid);
    end

    // one period for every dead pair, and req_valid within the limit of each cycle 0
    fits = '{1'b1, 1'b1};
    for (int p = 0; p < 2; p++)
      foreach (first_valid[i])
        if (first_valid[i] <= base + (i + 1) * (PAIR_CYCLES + p)
            || first_valid[i] > base + (i + 1) * (PAIR_CYCLES + p) + LATENCY_LIMIT)
          fits[p] = 1'b0;
    if (!fits[0] && !fits[1])
      foreach (first_valid[i])
        fail($sformatf("track %0d dead set %0d: req_valid %0d cycles after the truncated pair's cycle 0 %0d",
                       track, truncated_set + 8'(i + 1), first_valid[i] - base, base));
    $display("track %0d: truncated set %0d cycle 0 at %0d, dead pairs presented in cycles %0p", track,
             truncated_set, base, first_valid);
    if (requests_by_track[track] != dead_pairs + 1)
      fail($sformatf("track %0d left %0d requests, expected %0d", track, requests_by_track[track], dead_pairs + 1));
  endfunction

  task automatic test_dead_track();
    real lag;
    real near_lag;
    longint first_slot;
    longint near_first;
    longint start_slot;
    longint silent_from;
    int track;
    int record;
    pair_spec_t spec;
    logic [7:0] first_set;
    logic [7:0] near_set;
    lag = 1.5;
    near_lag = 4.0 - 100.0 / real'(PAIR_BITS);
    first_set = 8'd16;
    near_set = 8'd40;
    first_slot = slots_for_us(lag * 19.52 + 1.0);

    // track 5 dies in set 18 and returns with set 22; track 13 also loses its echo after set 19
    for (int g = 0; g < 2; g++)
      for (int i = 0; i < 8; i++) begin
        track = 8 * g + i;
        push_idle(track, first_slot - PAIR_BITS - 16);
        push_unechoed_pair(track, first_set - 8'd2);
        for (int n = 0; n < 8; n++) begin
          spec = clean_spec();
          start_slot = first_slot + n * PAIR_BITS;
          if ((track == 5 || track == 13) && n == 2)
            spec.truncate_bits = 64 + 16 * 100;
          if (track == 13 && n >= 4) begin
            if (n >= 6) begin
              push_idle(track, start_slot);
              push_unechoed_pair(track, first_set + 8'(n));
            end
            continue;
          end
          silent_from = next_slot(track);
          record = add_pair(track, start_slot, first_set + 8'(n), lag, spec);
          if ((track == 5 || track == 13) && n >= 3 && n <= 5)
            silence_lane(track, silent_from);
        end
      end

    // Group 2 at a readback lag just under four pairs, sets 40 to 44. One
    // idle bit time before each pair moves its header's last bit to the next
    // place in a FIFO entry.
    near_first = slots_for_us(near_lag * 19.52 + 1.0);
    for (int i = 0; i < 8; i++) begin
      track = 16 + i;
      push_idle(track, near_first + 100 * i - PAIR_BITS - 16);
      push_unechoed_pair(track, near_set - 8'd2);
      for (int n = 0; n < 5; n++) begin
        spec = clean_spec();
        if ((i + n) % 3 == 0)
          spec.read_errors = 1;
        else if ((i + n) % 3 == 1)
          spec.echo_errors = 1 + 2 * (i % 2);
        void'(add_pair(track, near_first + 100 * i + n * (PAIR_BITS + 1), near_set + 8'(n), near_lag, spec));
      end
    end

    // Track 25 reads sets 40 to 44 with every sync mark corrupted, echoed at
    // the line rate, so every one of them is missed.
    start_slot = slots_for_us(lag * 19.52 + 2.0) + 150;
    push_idle(25, start_slot - PAIR_BITS - 16);
    push_unechoed_pair(25, near_set - 8'd2);
    for (int n = 0; n < 5; n++) begin
      spec = clean_spec();
      spec.bad_sync = 1'b1;
      record = add_pair(25, start_slot + n * PAIR_BITS, near_set + 8'(n), lag, spec);
      records[record].fixed_quiet = 1'b1;
    end

    // THRESHOLD 2 lies between group 2's echo-only differences of 1 and 3.
    // FLIGHT 5 because group 2 reads back almost four pairs late, so with 4
    // the echo of s + F has started when the verdict of s is given.
    start_lanes();
    initial_reset();
    configure(1'b1, 5, 2342, 2, 32'hFFFF_FFFF);
    wait_until(latest_end_ps() + 1000 * 1000);
    core_cycles(64);
    check_dead_track(5, first_set + 8'd2, 3, 3);
    check_dead_track(13, first_set + 8'd2, 1, 1);

    // exactly one request for each failed pair of group 2, no missed pair
    for (int t = 16; t < 24; t++)
      for (int n = 0; n < 5; n++)
        if ((t - 16 + n) % 3 == 0 || (t - 16 + n) % 3 == 1 && t % 2 == 1)
          expect_requests(t, near_set + 8'(n), 1);
    expect_track(25, '{40, 41, 42, 43, 44}, '{'h1D, 'h1D, 'h1D, 'h1D, 'h1D});
    check_counters(32'hFFFF_FFFF, 0);
  endtask

  // -------- slot reuse: bookings of sets up to four apart in flight together

  // FLIGHT 8 with only tracks 0 and 1 as targets. Tracks 11 and 23 lock at
  // set 145, so set 144 is missed when the header of 148 is accepted, on
  // track 23 0.3 pair after track 11. Track 11's miss books 155/0, its base
  // set s + 3 + F. The other 30 tracks fail set 146 about 0.1 pair later and
  // search 154 to 168, which hold 29 free slots, so one of them is dropped.
  // Track 23's miss then finds 155 to 168 full and must take 169/0.
  task automatic test_slot_reuse();
    real lag;
    longint first_slot;
    longint start_slot;
    longint silent_from;
    int record;
    pair_spec_t spec;
    logic [7:0] first_set;
    logic [31:0] value;
    bit error;
    lag = 1.1;
    first_set = 8'd144;
    first_slot = slots_for_us(lag * 19.52 + 1.0);
    for (int track = 0; track < 32; track++) begin
      if (track == 11 || track == 23) begin
        start_slot = first_slot + ((track == 23) ? PAIR_BITS * 3 / 10 : 0);
        for (int n = 0; n < 5; n++) begin
          silent_from = next_slot(track);
          record = add_pair(track, start_slot + n * PAIR_BITS, first_set + 8'(n), lag, clean_spec());
          if (n == 0)
            silence_lane(track, silent_from);
        end
      end else begin
        for (int n = 0; n < 3; n++) begin
          spec = clean_spec();
          if (n == 2)
            spec.read_errors = 1;
          record = add_pair(track, first_slot + n * PAIR_BITS, first_set + 8'(n), lag, spec);
        end
      end
    end

    start_lanes();
    initial_reset();
    configure(1'b1, 8, 2342, 0, 32'h0000_0003);
    wait_until(latest_end_ps() + 1000 * 1000);
    core_cycles(64);
    expect_made(11, first_set, KIND_MISSED);
    expect_made(23, first_set, KIND_MISSED);
    expect_requests(11, first_set, 1);
    expect_requests(23, first_set, 1);
    foreach (records[i])
      if (records[i].track == 23 && records[i].set_number == first_set && records[i].matched
          && records[i].seen_target != 8'd169)
        fail($sformatf("track 23 set %0d: target set %0d, expected 169", first_set, records[i].seen_target));

    check_counters(32'h0080_0803, 1);
    ahb_read(ADDR_DROP_NO_SLOT, value, error);
    if (error || value != 1)
      fail($sformatf("DROP_NO_SLOT reads %0d, expected 1", value));
  endtask

  // -------- arbitration: report order, waiting ages, configuration cut by hresetn

  // Lane delays in bit times. In the first burst tracks 0 and 28 close an
  // entry after the others. From the third pair on, group 0's tracks close
  // in four steps an entry apart (4 to 6, 2, 0, then 1, 3 and 7), so that
  // while group 3's burst holds the count-only reports back, track 2 and
  // track 0 wait together with the higher one older. In group 3's burst,
  // track 24 closes an entry after the seven others, waits four cycles and
  // is allocated at age 12.
  function automatic int lane_delay(int track, int n);
    if (n == 1)
      return (track == 0 || track == 28) ? 4 : 0;
    if (n < 2)
      return 0;
    case (track)
      0: return 8;
      1, 3, 7: return 12;
      2: return 4;
      default: ;
    endcase
    if (n < 3)
      return 0;
    case (track)
      24: return 4;
      default: return 0;
    endcase
  endfunction

  // A set at THRESHOLD 10 in which every track but two has 1 to 10
  // echo-only differences, and the failed pairs of tracks 13 and 20 close
  // two entries after the count-only pairs of their partitions, so their
  // reports find count-only reports ahead of them at the top.
  function automatic pair_spec_t count_only_spec(int track, ref longint start_slot);
    pair_spec_t spec;
    spec = clean_spec();
    if (behind_count_only(track)) begin
      spec.read_errors = 1;
      start_slot += 8;
    end else begin
      spec.echo_errors = 1 + source.below(10);
    end
    return spec;
  endfunction

  function automatic bit behind_count_only(int track);
    return track == 13 || track == 20;
  endfunction

  // A failed report that finds its top buffer full of count-only reports
  // still has the grant bound of the interface while fewer than four failed
  // reports wait, so its request leaves by the uncontended latency plus 3.
  // A single count-only report it passes on entry, which leaves the grant
  // wait alone.
  function automatic void check_behind_count_only(int failed[$], int limit);
    int latency;
    foreach (failed[k]) begin
      if (!records[failed[k]].matched) begin
        fail($sformatf("set %0d: no request for failed track %0d", records[failed[k]].set_number,
                       records[failed[k]].track));
        continue;
      end
      latency = int'(records[failed[k]].first_valid - records[failed[k]].cycle0);
      $display("set %0d: failed track %0d behind count-only reports, req_valid in cycle %0d after cycle 0 %0d",
               records[failed[k]].set_number, records[failed[k]].track, latency, records[failed[k]].cycle0);
      if (latency > limit)
        fail($sformatf("set %0d track %0d: req_valid in cycle %0d behind count-only reports, limit %0d",
                       records[failed[k]].set_number, records[failed[k]].track, latency, limit));
    end
  endfunction

  // In the sets after the cut transfers tracks 2, 13 and 20 fail together,
  // and every other track has 1 to 10 echo-only differences. The count-only
  // pairs of groups 0 to 2 end two entries before the failed ones and those
  // of group 3 three entries before. Group 3's reports then reach the top
  // first, so the round robin comes to group 3 just before the failed
  // reports come, and each of groups 0 to 2 has two count-only reports in
  // its buffer. The clock phase of the entries moves from set to set, and
  // in some sets one partition's buffer has room.
  function automatic bit fails_at_full_buffer(int track);
    return track == 2 || track == 13 || track == 20;
  endfunction

  function automatic void add_full_buffer_set(int track, longint set_slot, logic [7:0] set_number,
                                              ref int failed[$]);
    pair_spec_t spec;
    spec = clean_spec();
    if (fails_at_full_buffer(track)) begin
      spec.read_errors = 1;
      failed.push_back(add_pair(track, set_slot + 12, set_number, 1.5, spec));
    end else begin
      spec.echo_errors = 1 + source.below(10);
      void'(add_pair(track, set_slot + ((track < 24) ? 4 : 0), set_number, 1.5, spec));
    end
  endfunction

  // allocated by age 11, so the search starts at b
  function automatic void check_first_candidate(int failed[$]);
    pair_record_t r;
    foreach (failed[k]) begin
      r = records[failed[k]];
      if (r.matched && r.seen_target != r.set_number + 8'(r.seen_offset))
        fail($sformatf("set %0d track %0d: target set %0d, expected b = %0d", r.set_number, r.track, r.seen_target,
                       r.set_number + 8'(r.seen_offset)));
    end
  endfunction

  task automatic test_arbitration();
    real lag;
    longint first_slot;
    longint start_slot;
    int track;
    int record;
    int base_latency;
    pair_spec_t spec;
    longint pair_end[7];
    longint cut_start[2];
    logic [7:0] first_set;
    int common_phase;
    int behind_pairs[$];
    int passing_pair[$];
    int full_buffer_pairs[$];
    longint full_buffer_slot;
    lag = 1.1;
    first_set = 8'd20;

    // every group on one rck phase, so that their pairs close in the same cycle
    if (!$value$plusargs("rck_phase_ps=%d", common_phase))
      common_phase = 3590;
    for (int g = 0; g < 4; g++)
      rck_phase_ps[g] = common_phase;
    first_slot = slots_for_us(lag * 19.52 + 3.0);
    for (int g = 0; g < 4; g++)
      for (int i = 0; i < 8; i++) begin
        track = 8 * g + i;
        push_idle(track, first_slot - ((g == 3) ? 256 : 0) - PAIR_BITS - 16);
        push_unechoed_pair(track, first_set - 8'd2);
        for (int n = 0; n < 7; n++) begin
          spec = clean_spec();
          start_slot = first_slot + n * PAIR_BITS;
          start_slot += lane_delay(track, n);
          if (n == 4)
            spec = count_only_spec(track, start_slot);

          // Group 3 fails set 26 alone in place of set 20, track 24 an entry
          // late, onto rows that nothing has booked. It closes 256 bit times
          // ahead of the lone failure.
          if (g == 3 && n == 0) begin
            spec.read_errors = 1;
            void'(add_pair(track, first_slot - 256 + lane_delay(track, 6), first_set + 8'd6, lag, spec));
            continue;
          end
          case (n)
            0: if (track == 9)
              spec.read_errors = 2;
            // Group 3 sends a lone count-only report (track 24), which
            // waits at the top behind group 0's failed reports, so that
            // track 28's failed report arrives behind it and must go ahead.
            1: if ((g == 0 && (i >= 4 || i == 0)) || track == 28) begin
              spec.read_errors = 1;
              spec.burst = 0;
            end else if (g < 3 || track == 24) begin
              spec.echo_errors = 1 + source.below(2);
            end
            2: begin
              spec.read_errors = 1 + source.below(2);
              spec.burst = 1;
            end
            3: if (g == 3) begin
              spec.read_errors = 1;
              spec.burst = 2;
            end else if (i % 2 == 0 || track == 5) begin
              spec.echo_errors = 2;
            end
            4: ;
            default: begin
              spec.read_errors = 1;
              start_slot += 8 * track;
            end
          endcase
          record = add_pair(track, start_slot, first_set + 8'(n), lag, spec);
          if (track == 0)
            pair_end[n] = records[record].end_ps;
          if (n == 4 && behind_count_only(track))
            behind_pairs.push_back(record);
          if (n == 1 && track == 28)
            passing_pair.push_back(record);
          if (track == 6 && n >= 5)
            cut_start[n - 5] = records[record].end_ps;
        end
      end

    // Twelve sets from 28 at a lag of 1.5 pairs. Their readback starts 0.4
    // pair after set 26 ends, so that the echo of set 28 follows that of set
    // 26. Set 27 is never echoed, so the time-out in the gap makes no pair
    // and the tracks lock onto set 28 by the search.
    full_buffer_slot = first_slot + 7 * PAIR_BITS + 2 * PAIR_BITS / 5 + 320;
    for (int k = 0; k < 12; k++)
      for (int t = 0; t < 32; t++)
        add_full_buffer_set(t, full_buffer_slot + k * (PAIR_BITS + 12), first_set + 8'(8 + k), full_buffer_pairs);

    start_lanes();
    initial_reset();
    configure(1'b1, 6, 2342, 2, 32'hFFFF_FFFF);
    unselected_write(ADDR_THRESHOLD, 32'h1AB);
    expect_read(ADDR_THRESHOLD, 32'h2, "THRESHOLD after a write to another slave");

    // a lone failure gives the uncontended latency that the bursts build on
    wait_until(pair_end[0] + 1000 * 1000);
    base_latency = worst_latency;
    if (uncontended_seen == 0)
      fail("the lone failed pair gave no uncontended latency");

    // failed before count-only, rotation among tracks and partitions, ages past the limit
    wait_until(pair_end[3] + 1000 * 1000);
    check_burst_order(0, base_latency, 1'b0);
    check_burst_order(1, base_latency, 1'b1);
    check_burst_order(2, base_latency, 1'b0);
    $display("allocations at age %0d: %0d, at age %0d: %0d", LATENCY_LIMIT - 1, allocated_at_limit, LATENCY_LIMIT,
             allocated_past_limit);
    if (allocated_at_limit == 0 || allocated_past_limit == 0)
      fail("the bursts gave no allocation on both sides of the age limit");

    // track 28 passes the count-only report of track 24
    check_behind_count_only(passing_pair, base_latency + GRANT_WAIT_LIMIT);

    // failed reports behind count-only ones of their partitions
    configure(1'b1, 6, 2342, 10, 32'hFFFF_FFFF);
    wait_until(pair_end[4] + 1000 * 1000);
    check_behind_count_only(behind_pairs, base_latency + BEHIND_COUNT_ONLY_WAIT);

    // hresetn cuts a FLIGHT transfer while the pairs close four to five cycles apart
    cut_transfer(cut_start[0], 1, 11);
    configure(1'b1, 6, 2342, 2, 32'hFFFF_FFFF);
    cut_transfer(cut_start[1], 6, 11);

    // three partitions' failed reports, each at a buffer of two count-only reports
    configure(1'b1, 4, 2342, 10, 32'hFFFF_FFFF);
    wait_until(latest_end_ps() + 1000 * 1000);
    check_behind_count_only(full_buffer_pairs, base_latency + BEHIND_COUNT_ONLY_WAIT);
    check_first_candidate(full_buffer_pairs);
    core_cycles(64);
    check_counters(32'hFFFF_FFFF, 0);

    // the last read of FAIL_COUNT[24] meets a core reset
    counter_read_cut(ADDR_FAIL_COUNT + 12'd96);
  endtask

  // -------- refrepeat: a set number repeats two pairs later at a readback lag of 1.1 pairs

  // place (0 to 3) of lane slot k within its FIFO entry, with rst_n
  // released just after 400 ns
  function automatic int entry_position(int group, longint k);
    longint first_rise;
    first_rise = slot_at(group, 400 * 1000 + 1);
    if (first_rise % 2 != 0)
      first_rise++;
    return int'((k - first_rise - 4) % 4 + 4) % 4;
  endfunction

  // Entries by which the last pairs of groups 0 and 1 close late. Group 0
  // fails on every track and group 1 an entry later, behind its clean track
  // 7, so the two groups' failed reports leave in one run with no idle cycle.
  // Tracks 1 and 9 close later still and wait behind the others.
  function automatic int final_delay(int track);
    case (track)
      1, 8, 10, 11, 12, 13, 14: return 1;
      9: return 3;
      default: return 0;
    endcase
  endfunction

  task automatic test_refrepeat();
    real lag;
    longint first_slot;
    longint shift;
    longint start_slot;
    longint last_slot;
    int track;
    pair_spec_t spec;
    logic [7:0] sets[4];
    lag = 1.1;
    sets = '{8'd49, 8'd50, 8'd49, 8'd51};
    first_slot = slots_for_us(lag * 19.52 + 3.0);
    for (int g = 0; g < 4; g++)
      for (int i = 0; i < 8; i++) begin
        track = 8 * g + i;

        // Tracks start at every bit position of an entry. Tracks 1, 2 and 4
        // slip by one to three bits before their second pair, with the last
        // bit of the missed header in the second place of an entry.
        shift = i % 4;
        if (i == 1 || i == 2 || i == 4)
          shift = (5 - entry_position(g, first_slot + PAIR_BITS + 63)) % 4;
        push_idle(track, first_slot + shift - PAIR_BITS - 16);
        push_unechoed_pair(track, 8'd30);
        for (int n = 0; n < 4; n++) begin
          spec = clean_spec();
          if (i % 4 == 1)
            spec.echo_errors = 2;
          if (i % 4 == 2)
            spec.echo_errors = 1;
          if (i % 4 == 3 && n == 2)
            spec.read_errors = 1;
          if (n == 3 && (g == 0 || g == 1 && i != 7)) begin
            spec.read_errors = 1;
            spec.burst = 0;
          end
          if (n == 1 && (i == 1 || i == 2))
            spec.slip_bits = 1 + (g + i) % 3;
          if (n == 1 && i == 4)
            spec.slip_bits = 1 + g % 2;
          start_slot = first_slot + shift + n * PAIR_BITS;
          if (n == 3 && g < 2) begin
            last_slot = first_slot + n * PAIR_BITS + PAIR_BITS + 8;
            last_slot += (7 - entry_position(g, last_slot)) % 4 + 4 * final_delay(track);
            start_slot = last_slot - (PAIR_BITS - 1);
          end
          void'(add_pair(track, start_slot, sets[n], lag, spec));
        end
      end

    // the echo of the second set 49 overwrites slot 1 only behind the first one's compare
    start_lanes();
    initial_reset();
    configure(1'b1, 4, 2342, 1, 32'hFFFF_FFFF);
    wait_until(latest_end_ps() + 1000 * 1000);
    core_cycles(64);
    measure_bursts(1);
    check_counters(32'hFFFF_FFFF, 0);
  endtask

  // -------- stops: readback that stops, resumes or never locks while the echo goes on

  // The requests of one track against a list of sets and flags, in set
  // order. A flags value above 0xFF leaves SYNDROME open. A request of an
  // uncontended pair must come by cycle 12 and target its base set b.
  function automatic void expect_track(int track, int sets[$], int flags[$]);
    int found;
    int latency;
    logic [4:0] mask;
    if (requests_by_track[track] != sets.size())
      fail($sformatf("track %0d left %0d requests, expected %0d", track, requests_by_track[track], sets.size()));
    foreach (sets[k]) begin
      found = NO_RECORD;
      foreach (records[i])
        if (records[i].track == track && records[i].set_number == 8'(sets[k]) && records[i].matched)
          found = i;
      if (found == NO_RECORD) begin
        fail($sformatf("track %0d: no request for set %0d", track, sets[k]));
        continue;
      end
      mask = (flags[k] > 'hFF) ? 5'h1E : 5'h1F;
      if ((records[found].seen_flags & mask) != (5'(flags[k]) & mask))
        fail($sformatf("track %0d set %0d: flags %02h, expected %02h", track, sets[k], records[found].seen_flags,
                       flags[k] & 'h1F));
      latency = int'(records[found].first_valid - records[found].cycle0);
      if (!contended(found) && records[found].timed && !records[found].optional) begin
        if (latency < 1 || latency > LATENCY_LIMIT)
          fail($sformatf("track %0d set %0d: req_valid %0d cycles after cycle 0", track, sets[k], latency));
        if (records[found].seen_target != 8'(sets[k]) + 8'(records[found].seen_offset))
          fail($sformatf("track %0d set %0d: target set %0d, expected the base set %0d", track, sets[k],
                         records[found].seen_target, 8'(sets[k]) + 8'(records[found].seen_offset)));
      end
      $display("track %0d set %0d: flags %02h, req_valid %0d cycles after cycle 0 %0d, target %0d", track, sets[k],
               records[found].seen_flags, latency, records[found].cycle0, records[found].seen_target);
    end
  endfunction

  // marks the made pairs of a list of tracks and sets as one burst
  function automatic void tag_burst(int burst, int tracks[$], logic [7:0] set_number);
    foreach (tracks[k])
      foreach (records[i])
        if (records[i].track == tracks[k] && records[i].set_number == set_number && records[i].kind != KIND_READ
            && records[i].finalized)
          records[i].burst = burst;
  endfunction

  // Echo words of a pair whose readback never comes
  function automatic void echo_only(int track, logic [7:0] set_number, longint start_ps, int spacing);
    data_bytes_t data;
    pair_bytes_t pair;
    random_data(source, data);
    build_pair(pair, set_number, 8'(track), data);
    push_fast_echo(track, pair, start_ps, spacing);
  endfunction

  // A locked track reads three sets at the line rate, and the readback of
  // the third stops so that its time-out expires in cycle O + P - 1, where O
  // is that set's open and P the period between the last two opens. The
  // lane comes back about 500 cycles later with the header of the next set,
  // which must be read from its data, so the only verdict besides the clean
  // pairs is the truncated one. Returns the truncated pair's record.
  function automatic int add_period_end_stop(int track, longint first_slot, logic [7:0] first_set, real lag);
    int group;
    int kept;
    longint start;
    longint open_previous;
    longint open_stopped;
    longint target;
    pair_spec_t spec;
    int record;
    group = track / 8;
    kept = 0;

    // Entries are read 2 or 3 cycles apart, so try a few starts until the
    // read cycle of some last entry meets the target exactly.
    for (int shift = 0; shift < 16 && kept == 0; shift++) begin
      start = first_slot + shift;
      open_previous = entry_read(group, start + PAIR_BITS + 63);
      open_stopped = entry_read(group, start + 2 * PAIR_BITS + 63);
      target = 2 * open_stopped - open_previous - 1 - TIMEOUT_CYCLES;
      for (int bits = PAIR_BITS - 200; bits < PAIR_BITS && kept == 0; bits++)
        if (entry_read(group, start + 2 * PAIR_BITS + bits - 1) == target)
          kept = bits;
    end
    if (kept == 0) begin
      fail($sformatf("track %0d: no lane timing puts the time-out one cycle before the period end", track));
      return NO_RECORD;
    end

    push_idle(track, start - PAIR_BITS - 16);
    push_unechoed_pair(track, first_set - 8'd2);
    void'(add_pair(track, start, first_set, lag, clean_spec()));
    void'(add_pair(track, start + PAIR_BITS, first_set + 8'd1, lag, clean_spec()));
    spec = clean_spec();
    spec.truncate_bits = kept;
    record = add_pair(track, start + 2 * PAIR_BITS, first_set + 8'd2, lag, spec);
    void'(add_pair(track, start + 2 * PAIR_BITS + kept + slots_for_us(500 * 8.333 / 1000.0), first_set + 8'd3, lag,
                   clean_spec()));
    return record;
  endfunction

  // The truncated pair must have met the period end as planned, and only
  // it may leave a request.
  function automatic void check_period_end_stop(int record);
    int track;
    int previous;
    longint period;
    if (record == NO_RECORD)
      return;
    track = records[record].track;
    previous = NO_RECORD;
    foreach (records[i])
      if (records[i].track == track && records[i].set_number == records[record].set_number - 8'd1
          && records[i].open_cycle >= 0)
        previous = i;
    if (previous == NO_RECORD || records[record].open_cycle < 0) begin
      fail($sformatf("track %0d: the pairs before the stop were not opened", track));
      return;
    end
    period = records[record].open_cycle - records[previous].open_cycle;
    $display("track %0d: set %0d opened in cycle %0d, period %0d, time-out in cycle %0d", track,
             records[record].set_number, records[record].open_cycle, period, records[record].cycle0);
    if (records[record].cycle0 != records[record].open_cycle + period - 1)
      fail($sformatf("track %0d: time-out in cycle %0d, the case needs cycle %0d", track, records[record].cycle0,
                     records[record].open_cycle + period - 1));
    expect_track(track, '{int'(records[record].set_number)}, '{'h111});
  endfunction

  task automatic test_stops();
    real lag;
    longint first_slot;
    longint start_slot;
    longint silent_from;
    int track;
    int record;
    pair_spec_t spec;
    logic [7:0] first_set;
    int group0[$];
    int base_latency;
    longint valid_end_ps;
    longint header_slot;
    int gap;
    int timeout_pair;
    int relock_pair;
    int period_end_pair;
    lag = 1.5;
    first_set = 8'd40;
    first_slot = slots_for_us(lag * 19.52 + 1.0);

    // Group 0, at a lag of 2.5 pairs: every track stops at the boundary
    // after set 39, and the echo goes on to 41. The header of 38 is read
    // after the echo header of 40.
    start_slot = slots_for_us(2.5 * 19.52 + 1.0);
    for (int i = 0; i < 8; i++) begin
      push_idle(i, start_slot - PAIR_BITS - 16);
      push_unechoed_pair(i, first_set - 8'd6);
      for (int n = 0; n < 6; n++) begin
        silent_from = next_slot(i);
        void'(add_pair(i, start_slot + n * PAIR_BITS, first_set - 8'd4 + 8'(n), 2.5, clean_spec()));
        if (n >= 4)
          silence_lane(i, silent_from);
      end
      group0.push_back(i);
    end

    // group 1, a microsecond apart and away from group 0
    for (int i = 0; i < 8; i++) begin
      track = 8 + i;
      start_slot = first_slot + 200 * (i + 1);
      push_idle(track, start_slot - PAIR_BITS - 16);
      push_unechoed_pair(track, first_set - 8'd2);
      for (int n = 0; n < 7; n++) begin
        spec = clean_spec();
        silent_from = next_slot(track);
        case (i)
          0: begin
            // stop at the boundary after 43, echo on to 46
            record = add_pair(track, start_slot + n * PAIR_BITS, first_set + 8'(n), lag, spec);
            if (n >= 4)
              silence_lane(track, silent_from);
          end
          1: begin
            // stop 32 bits into the header of 44, echo on to 45
            if (n == 4)
              spec.truncate_bits = 32;
            if (n <= 5)
              record = add_pair(track, start_slot + n * PAIR_BITS, first_set + 8'(n), lag, spec);
            if (n == 5)
              silence_lane(track, silent_from);
          end
          2: begin
            // stop in mid-pair of 42 for good, echo on to 45
            if (n == 2)
              spec.truncate_bits = 2000;
            if (n <= 5)
              record = add_pair(track, start_slot + n * PAIR_BITS, first_set + 8'(n), lag, spec);
            if (n >= 3 && n <= 5)
              silence_lane(track, silent_from);
          end
          3, 4: begin
            // stop in 41, valid bits back in the middle of 43, read on from 44
            if (n == 1)
              spec.truncate_bits = (i == 3) ? 1664 : 3896;
            if (n == 5)
              spec.read_errors = 1;
            if (n <= 5)
              record = add_pair(track, start_slot + n * PAIR_BITS, first_set + 8'(n), lag, spec);
            if (n == 2)
              silence_lane(track, silent_from);
            if (n == 3) begin
              silence_lane(track, silent_from, (i == 3) ? 800 : 2000);
              for (longint k = silent_from; k < next_slot(track); k++)
                lane_queue[track][k] &= 32'h3;
            end
          end
          default: begin
            // echo and readback end together after 43
            if (n == 1 && i == 7)
              spec.read_errors = 1;
            if (n <= 3)
              record = add_pair(track, start_slot + n * PAIR_BITS, first_set + 8'(n), lag, spec);
          end
        endcase
      end
    end

    // Track 16 reads 40 and 41 at a lag of 3.2 pairs, then the first 63 bits
    // of the header of 44, while 42 and 43 are echoed and never read. The
    // time-out in the header makes 42, and the header's last bit comes in
    // the next cycle, so that the relock closes 43 as a dead pair one cycle
    // after the open of 42.
    start_slot = slots_for_us(3.2 * 19.52 + 1.0);
    push_idle(16, start_slot - PAIR_BITS - 16);
    push_unechoed_pair(16, first_set - 8'd2);
    for (int n = 0; n < 2; n++)
      void'(add_pair(16, start_slot + n * PAIR_BITS, first_set + 8'(n), 3.2, clean_spec()));
    for (int n = 2; n < 4; n++)
      echo_only(16, first_set + 8'(n),
                slot_time(2, start_slot) - longint'((3.2 - real'(n)) * real'(PAIR_BITS * rck_half_ps[2])), 8);
    record = add_pair(16, start_slot + 2 * PAIR_BITS, first_set + 8'd4, 1.2, clean_spec());
    header_slot = start_slot + 2 * PAIR_BITS + 62;
    gap = 4 * 26;
    while (entry_read(2, header_slot + gap + 1) - entry_read(2, header_slot) != TIMEOUT_CYCLES + 1)
      gap++;
    repeat (gap)
      lane_queue[16].insert(header_slot + 1, 32'h0);
    records[record].end_ps += gap * rck_half_ps[2];

    // Track 23 reads 41, and track 26 below reads 43, while the pair's own
    // echo is still under way.
    start_slot = first_slot + 1200;
    push_idle(23, start_slot - PAIR_BITS - 16);
    push_unechoed_pair(23, first_set - 8'd2);
    void'(add_pair(23, start_slot, first_set, lag, clean_spec()));
    spec = clean_spec();
    spec.read_errors = 1;
    void'(add_late_echo_pair(23, start_slot + PAIR_BITS, first_set + 8'd1, spec));

    // track 17 times out one cycle before its pair period ends
    period_end_pair = add_period_end_stop(17, first_slot + 600, first_set, lag);

    // group 3: a track that never sees a valid bit, and six that read 40 to
    // 43. Track 25 runs in the dead_track run.
    first_slot = slots_for_us(lag * 19.52 + 2.0);
    for (int n = 0; n < 6; n++)
      echo_only(24, first_set + 8'(n), 5000 * 1000 + n * 5 * ECHO_WORDS * core_period_ps, 5);
    for (int i = 2; i < 8; i++) begin
      track = 24 + i;
      push_idle(track, first_slot + 150 * i - PAIR_BITS - 16);
      push_unechoed_pair(track, first_set - 8'd2);
      for (int n = 0; n < 4; n++) begin
        spec = clean_spec();
        if (i >= 4 && n == i - 4)
          spec.read_errors = 2;
        if (i == 2 && n == 3)
          record = add_late_echo_pair(track, first_slot + 150 * i + n * PAIR_BITS, first_set + 8'(n), spec);
        else
          record = add_pair(track, first_slot + 150 * i + n * PAIR_BITS, first_set + 8'(n), lag, spec);
      end
    end

    // the dead and missed pairs after the last lane bit are owed verdicts
    valid_end_ps = last_valid_ps();
    start_lanes();
    initial_reset();
    configure(1'b1, 5, 2342, 2, 32'hFFFF_FFFF);
    wait_until(valid_end_ps + 1000 * 1000);
    settle_verdicts();
    core_cycles(64);

    // one pair per echoed set, each with its own kind of verdict
    base_latency = worst_latency > 0 ? worst_latency : 9;
    tag_burst(0, group0, first_set);
    tag_burst(1, group0, first_set + 8'd1);
    check_burst_order(0, base_latency, 1'b0);
    check_burst_order(1, base_latency, 1'b0);
    foreach (group0[k])
      expect_track(group0[k], '{40, 41}, '{'h118, 'h19});
    expect_track(8, '{44, 45, 46}, '{'h118, 'h19, 'h19});
    expect_track(9, '{44, 45}, '{'h118, 'h19});
    expect_track(10, '{42, 43, 44, 45}, '{'h111, 'h19, 'h19, 'h19});
    expect_track(11, '{41, 42, 43, 45}, '{'h111, 'h19, 'h19, 'h01});
    expect_track(12, '{41, 42, 43, 45}, '{'h111, 'h19, 'h19, 'h01});
    expect_made(11, first_set + 8'd3, KIND_DEAD);
    expect_made(12, first_set + 8'd3, KIND_DEAD);
    expect_track(13, '{}, '{});
    expect_track(14, '{}, '{});
    expect_track(15, '{41}, '{'h01});
    expect_track(24, '{40, 41, 42, 43, 44, 45}, '{'h1D, 'h1D, 'h1D, 'h1D, 'h1D, 'h1D});

    // time-out pair and relock in consecutive cycles
    expect_track(16, '{42, 43}, '{'h118, 'h19});
    expect_made(16, first_set + 8'd2, KIND_BOUNDARY);
    expect_made(16, first_set + 8'd3, KIND_DEAD);
    timeout_pair = NO_RECORD;
    relock_pair = NO_RECORD;
    foreach (records[i])
      if (records[i].track == 16 && records[i].kind == KIND_BOUNDARY)
        timeout_pair = i;
      else if (records[i].track == 16 && records[i].kind == KIND_DEAD)
        relock_pair = i;
    if (timeout_pair != NO_RECORD && relock_pair != NO_RECORD
        && records[relock_pair].cycle0 != records[timeout_pair].cycle0 + 1)
      fail($sformatf("track 16: relock in cycle %0d, the case needs the cycle after the time-out in %0d",
                     records[relock_pair].cycle0, records[timeout_pair].cycle0));
    expect_track(23, '{41}, '{'h01});
    expect_track(26, '{}, '{});
    check_period_end_stop(period_end_pair);
    check_counters(32'hFFFF_FFFF, 0);
  endtask

  // -------- scan: a core reset in scan mode in the middle of a burst, AHB on scan_clk

  task automatic scan_pulse(int count);
    repeat (count) begin
      #20;
      scan_clk = 1'b1;
      #20;
      scan_clk = 1'b0;
    end
  endtask

  // Both functional clocks are low when scan_mode moves, so the clock muxes
  // give no short pulse to the core or the AHB side.
  task automatic set_scan_mode(bit value);
    do begin
      @(negedge clk_core);
      #0.1;
    end while (hclk !== 1'b0);
    scan_mode = value;
  endtask

  task automatic scan_ahb_write(logic [11:0] address, logic [31:0] data);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    scan_pulse(1);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    if (ahb_hreadyout !== 1'b1)
      fail($sformatf("write of %03h on scan_clk takes wait states", address));
    scan_pulse(1);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("write of %03h on scan_clk is not answered OKAY", address));
  endtask

  task automatic scan_ahb_read(logic [11:0] address, logic [31:0] expected, string name);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    scan_pulse(1);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    #1;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== expected)
      fail($sformatf("%s on scan_clk reads %08h (ready %b, resp %b), expected %08h", name, ahb_hrdata,
                     ahb_hreadyout, ahb_hresp, expected));
    scan_pulse(1);
  endtask

  task automatic test_scan();
    real lag;
    longint first_slot;
    int track;
    int record;
    int first_record;
    pair_spec_t spec;
    longint burst_end;
    longint latest_cycle0;
    lag = 1.1;
    for (int g = 0; g < 4; g++)
      rck_phase_ps[g] = 3590;
    first_slot = slots_for_us(lag * 19.52 + 3.0);
    first_record = -1;
    for (int t = 0; t < 32; t++) begin
      push_idle(t, first_slot - PAIR_BITS - 16);
      push_unechoed_pair(t, 8'd38);
      spec = clean_spec();
      spec.read_errors = 1 + source.below(2);
      spec.echo_errors = t % 3;
      record = add_pair(t, first_slot, 8'd40, lag, spec);
      if (first_record < 0)
        first_record = record;
      burst_end = records[record].end_ps;
    end

    start_lanes();
    initial_reset();
    configure(1'b1, 6, 2342, 2, 32'hFFFF_FFFF);

    // requests pile up behind a held request register while the partitions still hold verdicts
    wait_until(burst_end - 1000 * 1000);
    ready_policy = READY_LOW;
    wait (records[records.size() - 1].finalized);
    latest_cycle0 = 0;
    for (int i = first_record; i < records.size(); i++)
      if (records[i].cycle0 > latest_cycle0)
        latest_cycle0 = records[i].cycle0;
    wait (cycle >= latest_cycle0 + 10);

    // rst_n in scan mode resets every domain at once, with no clock edge
    set_scan_mode(1'b1);
    assert_core_reset();
    #1;
    if (req_valid !== 1'b0)
      fail("req_valid stays high after rst_n falls in scan mode");
    #100;
    rst_n = 1'b1;
    scan_pulse(4);
    if (req_valid !== 1'b0)
      fail("req_valid rises after a core reset in scan mode");

    // the AHB side runs on scan_clk too
    scan_ahb_write(ADDR_THRESHOLD, 32'h5A);
    reg_threshold = 32'h5A;
    scan_ahb_read(ADDR_THRESHOLD, 32'h5A, "THRESHOLD");
    scan_ahb_read(ADDR_CTRL, 32'h1, "CTRL");
    scan_pulse(40);
    set_scan_mode(1'b0);
    core_accept_cycle = cycle + 2;
    last_core_reset_cycle = core_accept_cycle;
    ready_policy = READY_HIGH;

    // nothing from before the reset may be reported or counted
    wait_config();
    expect_registers("after the core reset in scan mode");
    expect_read(ADDR_STATUS, 32'h0, "STATUS after the core reset in scan mode");
    core_cycles(200);
    check_counters(32'hFFFF_FFFF, 0);
  endtask


  // a failing run stops 5 us after its first error
  initial begin : early_stop
    wait (errors > 0);
    #5000;
    finish_run();
  end

  initial begin : main
    int watchdog_us;
    errors = 0;
    records.delete();
    for (int t = 0; t < 32; t++) begin
      lane_queue[t].delete();
      echo_queue[t].delete();
      lane_data[t] = 1'b0;
      lane_valid[t] = 1'b0;
      slot_now[t] = 32'h0;
      echo_resync[t] = 1'b1;
    end
    for (int g = 0; g < 4; g++) begin
      rck_level[g] = 1'b0;
      rise_count[g] = 0;
      we_valid[g] = 1'b0;
      we_data[g] = 16'h0;
      we_track[g] = 3'h0;
    end
    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    req_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    core_accept_cycle = 64'h7FFF_FFFF_FFFF;
    last_core_reset_cycle = 0;
    core_reset_assert_cycle = -1;
    core_enable = 1'b0;
    core_threshold = 0;
    config_settled_cycle = 0;
    config_changed_cycle = 0;
    ready_policy = READY_HIGH;
    ready_percent = 100;
    presented = 1'b0;
    present_cycle = 0;
    present_data = 40'h0;
    last_ready_low_cycle = -1000;
    requests_seen = 0;
    uncontended_seen = 0;
    worst_latency = 0;
    worst_rewrite = 0.0;
    bursts_measured = 0;
    check_stale = 1'b1;
    model_valid_from = 0;
    figures_wanted = 1'b0;
    force_echo_track = -1;
    echo_junk = 1'b0;
    false_start.delete();
    false_start_track = -1;
    allocated_at_limit = 0;
    allocated_past_limit = 0;
    flood_targets = 1'b0;
    window_flights.delete();
    window_start_cycle = 0;
    window_release_cycle = 0;
    window_end_cycle = 0;
    window_requests = 0;
    foreach (valid_history[i])
      valid_history[i] = 1'b0;
    foreach (counter_waits[i])
      counter_waits[i] = 0;
    best_latency = 1000;
    reset_register_images();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // A hanging run ends a quarter past its usual length, which keeps
    // mutant runs short.
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      case (test_name)
        "allocation": watchdog_us = WATCHDOG_ALLOCATION;
        "backpressure": watchdog_us = WATCHDOG_BACKPRESSURE;
        "dead_track": watchdog_us = WATCHDOG_DEAD_TRACK;
        "stops": watchdog_us = WATCHDOG_STOPS;
        "arbitration": watchdog_us = WATCHDOG_ARBITRATION;
        "reset": watchdog_us = WATCHDOG_RESET;
        "scan": watchdog_us = WATCHDOG_SCAN;
        default: watchdog_us = WATCHDOG_OTHER;
      endcase
    verbose = $test$plusargs("verbose");
    source = new(seed);
    model = new();
    owed = new();
    stop_dead_counts();
    if (self_test(source) != 0)
      errors++;

    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        $display("BENCH FAIL watchdog after %0d us in test %s", watchdog_us, test_name);
        $finish;
      end
    join_none

    start_clocks();
    case (test_name)
      "workload": test_workload();
      "framing": test_framing();
      "allocation": test_allocation();
      "slot_reuse": test_slot_reuse();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "reset_sweep": test_reset_sweep();
      "arbitration": test_arbitration();
      "refrepeat": test_refrepeat();
      "scan": test_scan();
      "dead_track": test_dead_track();
      "stops": test_stops();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    finish_run();
  end

endmodule
