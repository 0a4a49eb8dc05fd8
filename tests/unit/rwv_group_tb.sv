`timescale 1ns/1ps
// Partition test of rwv_group: eight tracks in phase, known faults, report check
module rwv_group_tb;

  import rwv_pkg::*;

  logic        clk_core = 1'b0;
  logic        rck = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  rd_data = '0;
  logic [7:0]  rd_valid = '0;
  logic [15:0] we_data = '0;
  logic [2:0]  we_track = '0;
  logic        we_valid = 1'b0;
  logic        rpt_valid;
  logic        rpt_ready = 1'b1;
  logic [7:0]  rpt_set;
  logic [2:0]  rpt_track;
  logic [8:0]  rpt_mismatch;
  logic [5:0]  rpt_flags;
  logic [3:0]  rpt_age;
  logic        cfg_enable = 1'b1;
  logic [8:0]  cfg_threshold = '0;
  logic [3:0]  scan_out;

  localparam logic [1:0] GROUP = 2'd1;
  localparam int PAIRS = 5;
  localparam int FIRST_SET = 250;
  localparam real PAIR_NS = 3904.0 * 5.0;

  always #4.1667 clk_core = ~clk_core;
  always #5 rck = ~rck;

  rwv_group dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .rck(rck),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .we_data(we_data),
    .we_track(we_track),
    .we_valid(we_valid),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_set(rpt_set),
    .rpt_track(rpt_track),
    .rpt_mismatch(rpt_mismatch),
    .rpt_flags(rpt_flags),
    .rpt_age(rpt_age),
    .cfg_enable(cfg_enable),
    .cfg_threshold(cfg_threshold),
    .group_id(GROUP),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out)
  );

  // GF(256) over 0x11D and the RS(240,234) generator
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  logic [7:0] generator [7];

  task automatic build_generator();
    logic [7:0] next [7];
    logic [7:0] root;
    for (int i = 0; i < 7; i++) generator[i] = 8'h00;
    generator[0] = 8'h01;
    root = 8'h01;
    for (int r = 0; r < 6; r++) begin
      for (int i = 0; i < 7; i++) begin
        next[i] = gf_mul(generator[i], root);
        if (i > 0) next[i] = next[i] ^ generator[i-1];
      end
      for (int i = 0; i < 7; i++) generator[i] = next[i];
      root = gf_mul(root, 8'h02);
    end
  endtask

  function automatic logic [15:0] header_check(input logic [15:0] message);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 15; i >= 0; i--) begin
      crc = (crc[15] ^ message[i]) ? ({crc[14:0], 1'b0} ^ 16'h1021) : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  // With +repeat_set pair 2 carries the set of pair 0 again, in the same slot
  bit repeat_set = 1'b0;

  function automatic int set_of(input int pair);
    return (repeat_set && pair == 2) ? FIRST_SET % 256 : (FIRST_SET + pair) % 256;
  endfunction

  // pairs as read back and as written, per track and pair
  logic [7:0] readback [8][PAIRS][488];
  logic [7:0] written [8][PAIRS][488];

  task automatic build_pair(input int track, input int pair);
    logic [7:0] codeword [2][240];
    logic [7:0] set;
    logic [15:0] check;
    set = 8'(set_of(pair));
    check = header_check({set, 3'b000, GROUP, 3'(track)});
    for (int c = 0; c < 2; c++) begin
      logic [7:0] parity [6];
      for (int i = 0; i < 6; i++) parity[i] = 8'h00;
      for (int k = 0; k < 234; k++) begin
        logic [7:0] feedback;
        codeword[c][k] = 8'($urandom);
        feedback = codeword[c][k] ^ parity[0];
        for (int i = 0; i < 5; i++) parity[i] = parity[i+1] ^ gf_mul(feedback, generator[5-i]);
        parity[5] = gf_mul(feedback, generator[0]);
      end
      for (int i = 0; i < 6; i++) codeword[c][234 + i] = parity[i];
    end
    readback[track][pair][0] = SYNC_MARK[31:24];
    readback[track][pair][1] = SYNC_MARK[23:16];
    readback[track][pair][2] = SYNC_MARK[15:8];
    readback[track][pair][3] = SYNC_MARK[7:0];
    readback[track][pair][4] = set;
    readback[track][pair][5] = {3'b000, GROUP, 3'(track)};
    readback[track][pair][6] = check[15:8];
    readback[track][pair][7] = check[7:0];
    for (int k = 0; k < 240; k++) begin
      readback[track][pair][8 + 2*k] = codeword[0][k];
      readback[track][pair][9 + 2*k] = codeword[1][k];
    end
    for (int i = 0; i < 488; i++) written[track][pair][i] = readback[track][pair][i];
  endtask

  // faults and the reports they give, as "track set flags mismatch"
  string expected [$];
  string observed [$];
  int    stop_bit [8] = '{default: -1};
  int    threshold = 0;
  bit    dead_track = 1'b0;

  task automatic plant_faults();
    // a read byte differs: syndrome and one mismatch
    readback[2][2][8 + 100] ^= 8'h40;
    expected.push_back($sformatf("2 %0d %02x 1", set_of(2), threshold > 0 ? 8'h21 : 8'h23));

    // two written bytes differ: mismatch, or count-only at a threshold of 2
    if (!dead_track) begin
      written[5][3][8 + 333] ^= 8'h01;
      written[5][3][8 + 334] ^= 8'h01;
      expected.push_back($sformatf("5 %0d %02x 2", (FIRST_SET + 3) % 256, threshold > 1 ? 8'h00 : 8'h22));
    end

    // both written bytes of the last byte pair differ
    written[4][0][8 + 478] ^= 8'h80;
    written[4][0][8 + 479] ^= 8'h80;
    expected.push_back($sformatf("4 %0d %02x 2", FIRST_SET % 256, threshold > 1 ? 8'h00 : 8'h22));

    // a corrupted sync mark: header lost only
    readback[6][1][1] ^= 8'h10;
    expected.push_back($sformatf("6 %0d 28 0", (FIRST_SET + 1) % 256));

    // Track 7 stops inside the data of pair 3: truncated with syndrome. The
    // next set follows as a dead pair, and the run ends about 0.1 pair
    // periods (2.3 us) before a second one would close.
    stop_bit[7] = 3 * 3904 + 64 + 16 * 77 + 5;
    expected.push_back($sformatf("7 %0d 31 0", (FIRST_SET + 3) % 256));
    expected.push_back($sformatf("7 %0d 39 0", (FIRST_SET + 4) % 256));

    // With +dead_track track 5 stops inside pair 1 while its echo goes on,
    // and the run is one pair longer. Sets 252 to 254 are dead pairs with
    // their written copy, and 255 was never echoed. Track 7 gets set 255 too.
    if (dead_track) begin
      stop_bit[5] = 3904 + 64 + 16 * 100 + 9;
      expected.push_back($sformatf("5 %0d 31 0", (FIRST_SET + 1) % 256));
      for (int pair = 2; pair <= PAIRS; pair++) begin
        expected.push_back($sformatf("5 %0d %s 0", (FIRST_SET + pair) % 256, pair < PAIRS ? "39" : "3d"));
      end
      expected.push_back($sformatf("7 %0d 3d 0", (FIRST_SET + 5) % 256));
    end
  endtask

  // echo: word w of a pair at w word times after the pair's start, the words
  // of the eight tracks in consecutive cycles
  realtime start_ns;
  real     lag_pairs = 1.5;
  real     word_ns = 80.0;

  initial begin : echo
    @(posedge rst_n);
    repeat (4) @(posedge clk_core);
    start_ns = $realtime + 200.0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int w = 0; w < 244; w++) begin
        while ($realtime < start_ns + pair * PAIR_NS + w * word_ns) @(posedge clk_core);
        for (int track = 0; track < 8; track++) begin
          @(negedge clk_core);
          we_valid = 1'b1;
          we_track = 3'(track);
          we_data = {written[track][pair][2*w], written[track][pair][2*w + 1]};
        end
        if (word_ns >= 80.0) begin
          @(negedge clk_core);
          we_valid = 1'b0;
        end
      end
      @(negedge clk_core);
      we_valid = 1'b0;
    end
  end

  // readback: one bit per rck edge on every lane, lag_pairs after the echo
  initial begin : lanes
    int bit_number;
    @(posedge rst_n);
    #1000;
    while ($realtime < start_ns + lag_pairs * PAIR_NS) @(posedge rck);
    for (bit_number = 0; bit_number < PAIRS * 3904; bit_number++) begin
      @(rck);
      #2.5;
      for (int track = 0; track < 8; track++) begin
        int pair;
        int position;
        pair = bit_number / 3904;
        position = bit_number % 3904;
        rd_valid[track] = stop_bit[track] < 0 || bit_number < stop_bit[track];
        rd_data[track] = readback[track][pair][position / 8][7 - position % 8];
      end
    end
    @(rck);
    #2.5;
    rd_valid = '0;
  end

  // Reports. With rpt_ready high and the port free, a report leaves two
  // cycles after its pair's close with age 4; a waiting one carries the
  // cycles it waited.
  int   cycle = 0;
  int   close_cycle [8];
  bit   close_truncated [8];
  int   errors = 0;
  int   previous_report = -2;
  logic random_ready = 1'b0;

  always @(negedge clk_core) begin
    if (random_ready) rpt_ready = $urandom_range(99) < 60;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    // dead pairs follow each other at the measured pair period, 2,342 or
    // 2,343 cycles at this line rate
    for (int track = 0; track < 8; track++) begin
      if (dut.pair_close[track]) begin
        if (dut.pair_truncated[track] && close_truncated[track]
            && (cycle - close_cycle[track] < 2342 || cycle - close_cycle[track] > 2343)) begin
          $display("FAIL track %0d: truncated closes %0d cycles apart", track, cycle - close_cycle[track]);
          errors++;
        end
        close_cycle[track] = cycle;
        close_truncated[track] = dut.pair_truncated[track];
      end
    end
    if (rpt_valid && rpt_ready) begin
      int waited;
      waited = cycle - close_cycle[rpt_track];
      observed.push_back($sformatf("%0d %0d %02x %0d", rpt_track, rpt_set, rpt_flags, rpt_mismatch));
      $display("report track %0d set %0d flags %02x mismatch %0d age %0d", rpt_track, rpt_set,
               rpt_flags, rpt_mismatch, rpt_age);
      if (rpt_age != 4'(waited + 2 > 15 ? 15 : waited + 2)
          || !random_ready && previous_report != cycle - 1 && waited != 2) begin
        $display("FAIL report of track %0d: age %0d, %0d cycles after the close", rpt_track, rpt_age, waited);
        errors++;
      end
      previous_report = cycle;
    end
  end

  initial begin
    #(20 * PAIR_NS);
    $fatal(1, "rwv_group: watchdog");
  end

  initial begin
    void'($value$plusargs("lag=%f", lag_pairs));
    void'($value$plusargs("threshold=%d", threshold));
    random_ready = $test$plusargs("random_ready");
    repeat_set = $test$plusargs("repeat_set");
    dead_track = $test$plusargs("dead_track");
    cfg_threshold = 9'(threshold);
    build_generator();
    for (int track = 0; track < 8; track++) begin
      for (int pair = 0; pair < PAIRS; pair++) build_pair(track, pair);
    end
    plant_faults();
    // An echo faster than the line rate at a lag just under four pairs
    // overwrites set FIRST_SET before it is read, so those pairs lose their
    // written copy.
    if ($test$plusargs("fast_echo")) begin : fast_echo
      string kept [$];
      word_ns = 8 * 8.3333;
      foreach (expected[i]) begin
        if (expected[i].substr(0, 4) != $sformatf("4 %0d", FIRST_SET)) kept.push_back(expected[i]);
      end
      expected = kept;
      for (int track = 0; track < 8; track++) expected.push_back($sformatf("%0d %0d 24 0", track, FIRST_SET));
    end
    if ($test$plusargs("disable")) begin
      cfg_enable = 1'b0;
      expected.delete();
    end
    if ($test$plusargs("break")) expected.push_back("0 0 00 0");

    repeat (40) @(posedge clk_core);
    rst_n = 1'b1;
    #((PAIRS + lag_pairs + (dead_track ? 1 : 0)) * PAIR_NS + 5000.0);

    expected.sort();
    observed.sort();
    if (expected.size() != observed.size()) begin
      $display("FAIL %0d reports expected, %0d observed", expected.size(), observed.size());
      errors++;
    end
    foreach (expected[i]) begin
      if (i >= observed.size() || expected[i] != observed[i]) begin
        $display("FAIL expected report '%s', observed '%s'", expected[i],
                 i < observed.size() ? observed[i] : "(none)");
        errors++;
        break;
      end
    end
    if (errors != 0) begin
      $fatal(1, "rwv_group: %0d errors", errors);
    end
    $display("PASS rwv_group: %0d reports, lag %.2f pairs", observed.size(), lag_pairs);
    $finish;
  end

endmodule
