// Unit test of rwv_framer with bit streams built in the testbench
module rwv_framer_tb;

  import rwv_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] entry_data = '0;
  logic entry_empty = 1'b1;
  logic entry_pop;
  logic [3:0] tag_valid = 4'hF;
  logic [3:0][7:0] tag_set = {8'd7, 8'd6, 8'd5, 8'd4};
  logic pair_open;
  logic [7:0] pair_set;
  logic pair_header_lost;
  logic pair_reference;
  logic byte_valid;
  logic [7:0] byte_index;
  logic [7:0] byte_a;
  logic [7:0] byte_b;
  logic pair_close;
  logic pair_truncated;

  localparam logic [4:0] TRACK = 5'd13;

  always #4 clk = ~clk;

  rwv_framer dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .track_number(TRACK),
    .entry_data(entry_data),
    .entry_empty(entry_empty),
    .entry_pop(entry_pop),
    .tag_valid(tag_valid),
    .tag_set(tag_set),
    .pair_open(pair_open),
    .pair_set(pair_set),
    .pair_header_lost(pair_header_lost),
    .pair_reference(pair_reference),
    .byte_valid(byte_valid),
    .byte_index(byte_index),
    .byte_a(byte_a),
    .byte_b(byte_b),
    .pair_close(pair_close),
    .pair_truncated(pair_truncated)
  );

  function automatic logic [15:0] crc16(input logic [15:0] message);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 15; i >= 0; i--) begin
      crc = (crc[15] ^ message[i]) ? ({crc[14:0], 1'b0} ^ 16'h1021) : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  // stream under test, one entry per bit, and the pair whose last bit it is
  logic stream [$];
  int   last_of [$];
  string expected [$];
  string observed [$];
  int   close_due [$];
  int   errors = 0;
  int   cycle = 0;
  int   pair_count = 0;
  int   last_pop [int];

  task automatic push_bits(input logic [7:0] value, input int count = 8);
    for (int i = count - 1; i >= 0; i--) begin
      stream.push_back(value[i]);
      last_of.push_back(-1);
    end
  endtask

  // one pair; bad_mark flips a sync-mark bit, data_bytes < 480 cuts it short
  task automatic push_pair(input logic [7:0] set, input logic bad_mark, input logic expect_good,
                           input logic expect_reference, input int data_bytes = 480,
                           input int open_set = -1);
    logic [7:0] data [480];
    logic [15:0] check;
    int id;
    check = crc16({set, 3'b000, TRACK});
    push_bits(SYNC_MARK[31:24]);
    push_bits(SYNC_MARK[23:16] ^ (bad_mark ? 8'h04 : 8'h00));
    push_bits(SYNC_MARK[15:8]);
    push_bits(SYNC_MARK[7:0]);
    push_bits(set);
    push_bits({3'b000, TRACK});
    push_bits(check[15:8]);
    push_bits(check[7:0]);
    for (int i = 0; i < 480; i++) data[i] = 8'($urandom);
    for (int i = 0; i < data_bytes; i++) push_bits(data[i]);
    id = pair_count++;
    expected.push_back($sformatf("open %0d %0d %0d", open_set < 0 ? set : open_set, !expect_good, expect_reference));
    for (int k = 0; 2 * k + 1 < data_bytes; k++) begin
      expected.push_back($sformatf("byte %0d %02x %02x", k, data[2 * k], data[2 * k + 1]));
    end
    if (data_bytes == 480) begin
      last_of[$] = id;
      close_due.push_back(id);
      expected.push_back($sformatf("close 0 %0d %0d", open_set < 0 ? set : open_set, !expect_good));
    end else begin
      close_due.push_back(-1);
      expected.push_back($sformatf("close 1 %0d %0d", open_set < 0 ? set : open_set, !expect_good));
    end
  endtask

  // entries: present with probability entry_rate percent, bits valid with valid_rate
  int entry_rate = 45;
  int valid_rate = 90;

  always @(negedge clk) begin
    if (rst_n && stream.size() > 0 && $urandom_range(99) < entry_rate) begin
      logic [3:0] data;
      logic [3:0] valid;
      data = 4'($urandom);
      valid = '0;
      for (int i = 3; i >= 0; i--) begin
        if (stream.size() > 0 && $urandom_range(99) < valid_rate) begin
          valid[i] = 1'b1;
          data[i] = stream.pop_front();
          if (last_of[0] >= 0) last_pop[last_of[0]] = cycle;
          void'(last_of.pop_front());
        end
      end
      entry_data = {data, valid};
      entry_empty = 1'b0;
    end else begin
      entry_data = 8'($urandom) & 8'hF0;
      entry_empty = $urandom_range(1);
    end
  end

  // monitor: bytes, then opens, then closes within one cycle
  int last_valid_cycle = 0;
  int closes = 0;
  int open_at [$];
  int close_at [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!entry_empty && entry_data[3:0] != 4'h0) last_valid_cycle <= cycle;
    if (byte_valid) observed.push_back($sformatf("byte %0d %02x %02x", byte_index, byte_a, byte_b));
    if (pair_open) begin
      observed.push_back($sformatf("open %0d %0d %0d", pair_set, pair_header_lost, pair_reference));
      open_at.push_back(cycle);
    end
    if (pair_close) begin
      int id;
      close_at.push_back(cycle);
      observed.push_back($sformatf("close %0d %0d %0d", pair_truncated, pair_set, pair_header_lost));
      id = closes < close_due.size() ? close_due[closes] : -2;
      if (id >= 0 && !pair_truncated && (!last_pop.exists(id) || last_pop[id] != cycle - 2)) begin
        $display("FAIL pair %0d closed in cycle %0d, last bit popped in cycle %0d", id, cycle,
                 last_pop.exists(id) ? last_pop[id] : -1);
        errors++;
      end
      if (pair_truncated && id == -1 && cycle - last_valid_cycle != TRUNCATE_CYCLES + 2) begin
        $display("FAIL truncated close %0d cycles after the last valid bit", cycle - last_valid_cycle);
        errors++;
      end
      closes++;
    end
  end

  task automatic compare(input string label);
    int count;
    count = expected.size() > observed.size() ? expected.size() : observed.size();
    for (int i = 0; i < count; i++) begin
      string want;
      string got;
      want = i < expected.size() ? expected[i] : "(none)";
      got = i < observed.size() ? observed[i] : "(none)";
      if (want != got) begin
        $display("FAIL %s event %0d: expected '%s', observed '%s'", label, i, want, got);
        errors++;
        break;
      end
    end
    $display("%s: %0d events expected, %0d observed", label, expected.size(), observed.size());
    expected.delete();
    observed.delete();
    close_due.delete();
    open_at.delete();
    close_at.delete();
    closes = 0;
  endtask

  task automatic settle();
    wait (stream.size() == 0);
    repeat (TRUNCATE_CYCLES + 20) @(posedge clk);
  endtask

  // After a locked track's stream stops, a pair with the next set number,
  // HEADER_LOST and TRUNCATED must open and close every pair period, counted
  // from the truncated close. The period is the one between the last two
  // opens, or 2,342 cycles when the track opened only one pair since it
  // locked.
  task automatic expect_dead(input int first_set, input int count, input logic measured);
    int truncated_at;
    int period;
    int opens [$];
    int first;
    wait (stream.size() == 0);
    repeat (TRUNCATE_CYCLES + 20) @(posedge clk);
    truncated_at = close_at[$];
    foreach (open_at[i]) begin
      if (open_at[i] < truncated_at) opens.push_back(open_at[i]);
    end
    period = measured ? opens[$] - opens[$-1] : 2342;
    if ($test$plusargs("wrong_period")) period++;
    for (int k = 0; k < count; k++) begin
      logic [7:0] set;
      set = 8'(first_set + k);
      expected.push_back($sformatf("open %0d 1 %0d", set, tag_valid[set[1:0]] && tag_set[set[1:0]] == set));
      expected.push_back($sformatf("close 1 %0d 1", set));
      close_due.push_back(-3);
    end
    repeat (truncated_at + count * period + period / 2 - cycle) @(posedge clk);
    first = close_at.size() - count;
    for (int k = 1; k <= count; k++) begin
      int at;
      at = first + k - 1 >= 0 ? close_at[first + k - 1] : -1;
      if (at != truncated_at + k * period) begin
        $display("FAIL dead pair %0d closed in cycle %0d, expected %0d (period %0d)", k, at,
                 truncated_at + k * period, period);
        errors++;
      end
    end
  endtask

  task automatic garbage(input int count);
    for (int i = 0; i < count; i++) begin
      stream.push_back(1'($urandom));
      last_of.push_back(-1);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // lock, two good pairs, a corrupted mark, a good pair, a pair whose set is
    // not tagged, then the stream stops in its data
    garbage(100);
    push_pair(8'd4, 1'b0, 1'b1, 1'b1);
    push_pair(8'd5, 1'b0, 1'b1, 1'b1);
    push_pair(8'd6, 1'b1, 1'b0, 1'b1);
    push_pair(8'd7, 1'b0, 1'b1, 1'b1);
    push_pair(8'd8, 1'b0, 1'b0, 1'b0, 125);
    settle();
    compare("stream A");

    // same at full rate with every bit valid
    entry_rate = 100;
    valid_rate = 100;
    garbage(37);
    push_pair(8'd4, 1'b0, 1'b1, 1'b1);
    push_pair(8'd5, 1'b1, 1'b0, 1'b1);
    push_pair(8'd6, 1'b0, 1'b1, 1'b1);
    settle();
    compare("stream B");
    if ($test$plusargs("break")) expected.push_back("open 9 9 9");

    // a slipped bit: the expected header fails, the pair is opened by count
    // and then closed as truncated when the real header is found
    for (int slip = 1; slip <= 10; slip++) begin
      entry_rate = slip > 5 ? 100 : 45;
      valid_rate = slip > 5 ? 100 : 85;
      garbage(23);
      push_pair(8'd4, 1'b0, 1'b1, 1'b1);
      garbage(slip > 5 ? slip - 5 : slip);
      expected.push_back("open 5 1 1");
      expected.push_back("close 1 5 1");
      close_due.push_back(-3);
      push_pair(8'd5, 1'b0, 1'b1, 1'b1);
      settle();
      compare($sformatf("slip %0d", slip));
    end

    // The valid bits stop for good inside set 6. Sets 7, 8 and 9 follow as
    // dead pairs (only set 7 is tagged), then the bits come back and the
    // track relocks on set 5.
    for (int rate = 0; rate < 2; rate++) begin
      entry_rate = rate == 0 ? 45 : 100;
      valid_rate = rate == 0 ? 90 : 100;
      garbage(41);
      push_pair(8'd4, 1'b0, 1'b1, 1'b1);
      push_pair(8'd5, 1'b0, 1'b1, 1'b1);
      push_pair(8'd6, 1'b0, 1'b1, 1'b1, 200);
      expect_dead(7, 3, 1'b1);
      garbage(30);
      push_pair(8'd5, 1'b0, 1'b1, 1'b1);
      settle();
      compare($sformatf("dead track %0d", rate));
    end

    // the stream stops inside a header, one pair after a lock
    entry_rate = 45;
    valid_rate = 85;
    push_pair(8'd6, 1'b0, 1'b1, 1'b1);
    push_bits(SYNC_MARK[31:24]);
    push_bits(SYNC_MARK[23:16], 3);
    expected.push_back("open 7 1 1");
    expected.push_back("close 1 7 1");
    close_due.push_back(-1);
    expect_dead(8, 1, 1'b0);
    compare("stop in header");

    if (errors != 0) begin
      $fatal(1, "rwv_framer: %0d errors", errors);
    end
    $display("PASS rwv_framer");
    $finish;
  end

endmodule
