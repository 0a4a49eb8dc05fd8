// Echo writer with two interleaved tracks: header search, tags, bank words
`timescale 1ns/1ps
module rwv_echo_writer_tb;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [15:0]          we_data = '0;
  logic [2:0]           we_track = '0;
  logic                 we_valid = 1'b0;
  logic [1:0]           group_id = 2'd2;
  logic [7:0][3:0]      tag_valid;
  logic [7:0][3:0][7:0] tag_set;
  logic [7:0][3:0]      tag_load;
  logic [7:0][3:0][5:0] echo_words;
  logic [3:0]           bank_write;
  logic [3:0][8:0]      bank_write_address;
  logic [3:0][63:0]     bank_write_data;

  rwv_echo_writer dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .we_data(we_data),
    .we_track(we_track),
    .we_valid(we_valid),
    .group_id(group_id),
    .tag_valid(tag_valid),
    .tag_set(tag_set),
    .tag_load(tag_load),
    .echo_words(echo_words),
    .bank_write(bank_write),
    .bank_write_address(bank_write_address),
    .bank_write_data(bank_write_data)
  );

  always #(25.0 / 6.0) clk = ~clk;

  function automatic logic [15:0] header_check(input logic [7:0] set, input logic [7:0] track);
    logic [15:0] crc;
    logic [15:0] message;
    crc = 16'hFFFF;
    message = {set, track};
    for (int i = 15; i >= 0; i--) begin
      crc = (crc[15] ^ message[i]) ? ({crc[14:0], 1'b0} ^ 16'h1021) : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  // One echo word with what the writer must do with it. accept marks word 3
  // of a header that must be taken.
  typedef struct {
    logic [15:0] word;
    bit          accept;
    logic [7:0]  set;
  } echo_word_t;

  typedef struct {
    logic [3:0]  bank;
    logic [8:0]  address;
    logic [63:0] data;
  } bank_word_t;

  echo_word_t stream [8][$];
  bank_word_t expected_writes [8][$];
  logic [7:0] expected_tag [8][4];
  bit         expected_tag_valid [8][4];

  function automatic logic [15:0] random_word();
    logic [15:0] word;
    do begin
      word = 16'($urandom);
    end while (word == 16'h1ACF);
    return word;
  endfunction

  task automatic add_garbage(int track, int count);
    echo_word_t entry;
    for (int i = 0; i < count; i++) begin
      entry.word = random_word();
      entry.accept = 1'b0;
      entry.set = '0;
      stream[track].push_back(entry);
    end
  endtask

  // A pair with its header. With good = 0 the header is broken as given by
  // fault (1: check, 2: track number, 3: second mark word) and its data must
  // be ignored. A good pair carries a fake header inside its data.
  task automatic add_pair(int track, logic [7:0] set, bit good, int fault);
    echo_word_t entry;
    logic [7:0]  global_track;
    logic [15:0] words [244];
    logic [63:0] packed_word;
    bank_word_t  bank_word;

    global_track = {3'b000, group_id, 3'(track)};
    words[0] = 16'h1ACF;
    words[1] = 16'hFC1D;
    words[2] = {set, global_track};
    words[3] = header_check(set, global_track);
    if (!good && fault == 1) begin
      words[3] = words[3] ^ 16'h0100;
    end
    if (!good && fault == 2) begin
      words[2] = {set, global_track + 8'd1};
      words[3] = header_check(set, global_track + 8'd1);
    end
    if (!good && fault == 3) begin
      words[1] = 16'hFC1C;
    end
    for (int i = 4; i < 244; i++) begin
      words[i] = random_word();
    end
    if (good) begin
      words[100] = 16'h1ACF;
      words[101] = 16'hFC1D;
      words[102] = {set + 8'd1, global_track};
      words[103] = header_check(set + 8'd1, global_track);
    end

    for (int i = 0; i < 244; i++) begin
      entry.word = words[i];
      entry.accept = good && i == 3;
      entry.set = set;
      stream[track].push_back(entry);
    end

    if (good) begin
      for (int w = 0; w < 60; w++) begin
        packed_word = {words[4 + 4 * w], words[5 + 4 * w], words[6 + 4 * w], words[7 + 4 * w]};
        bank_word.bank = 4'b0001 << set[1:0];
        bank_word.address = {3'(track), 6'(w)};
        bank_word.data = packed_word;
        expected_writes[track].push_back(bank_word);
      end
    end
  endtask

  // echo_words model, updated from what the bench sees on the write port
  int model_words [8][4];
  bit model_valid [8][4];
  int model_slot [8];
  bit model_load [8][4];
  int errors = 0;
  int writes_seen = 0;
  int accepts_seen = 0;
  bit corrupt;

  task automatic fail(string message);
    if (errors < 10) begin
      $display("ERROR %0t %s", $realtime, message);
    end
    errors++;
  endtask

  // word on the port, driven with the stimulus, and the same word two
  // registers later, where the writer acts on it
  echo_word_t port_word;
  echo_word_t input_word;
  int         input_track;
  bit         input_valid = 1'b0;
  echo_word_t registered_word;
  int         registered_track;
  bit         registered_valid = 1'b0;
  int         previous_track;
  bit         previous_valid = 1'b0;
  int         back_to_back = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      // outputs of the cycle that ends here
      for (int t = 0; t < 8; t++) begin
        for (int s = 0; s < 4; s++) begin
          if (tag_valid[t][s] !== model_valid[t][s]) begin
            fail($sformatf("tag_valid[%0d][%0d] %0b expected %0b", t, s, tag_valid[t][s], model_valid[t][s]));
          end
          if (model_valid[t][s] && tag_set[t][s] !== expected_tag[t][s]) begin
            fail($sformatf("tag_set[%0d][%0d] %0d expected %0d", t, s, tag_set[t][s], expected_tag[t][s]));
          end
          if (tag_load[t][s] !== model_load[t][s]) begin
            fail($sformatf("tag_load[%0d][%0d] %0b expected %0b", t, s, tag_load[t][s], model_load[t][s]));
          end
          model_load[t][s] = 1'b0;
          if (echo_words[t][s] !== 6'(model_valid[t][s] ? model_words[t][s] : 0)) begin
            fail($sformatf("echo_words[%0d][%0d] %0d expected %0d", t, s, echo_words[t][s], model_words[t][s]));
          end
        end
      end

      if (bank_write != 0) begin
        bank_word_t expected;
        int         track;
        int         bank;
        writes_seen++;
        bank = -1;
        for (int b = 0; b < 4; b++) begin
          if (bank_write[b]) begin
            if (bank >= 0) begin
              fail("two banks written in one cycle");
            end
            bank = b;
          end
        end
        track = int'(bank_write_address[bank][8:6]);
        if (expected_writes[track].size() == 0) begin
          fail($sformatf("unexpected write to bank %0d address %0h", bank, bank_write_address[bank]));
        end else begin
          expected = expected_writes[track].pop_front();
          if (bank_write !== expected.bank || bank_write_address[bank] !== expected.address
              || bank_write_data[bank] !== expected.data) begin
            fail($sformatf("write bank %b address %0h data %h, expected %b %0h %h", bank_write,
                           bank_write_address[bank], bank_write_data[bank], expected.bank,
                           expected.address, expected.data));
          end
          model_words[track][bank]++;
        end
      end

      // acceptance takes effect at this edge
      if (registered_valid && registered_word.accept) begin
        accepts_seen++;
        if (previous_valid && previous_track == registered_track) begin
          back_to_back++;
        end
        model_valid[registered_track][registered_word.set[1:0]] = 1'b1;
        model_load[registered_track][registered_word.set[1:0]] = !$test$plusargs("miss_load");
        model_words[registered_track][registered_word.set[1:0]] = 0;
        expected_tag[registered_track][registered_word.set[1:0]] = registered_word.set;
      end
    end
    previous_valid = registered_valid;
    previous_track = registered_track;
    registered_valid = rst_n && input_valid;
    registered_word = input_word;
    registered_track = input_track;
    input_valid = rst_n && we_valid;
    input_word = port_word;
    input_track = int'(we_track);
  end

  // stimulus
  initial begin
    int cycles;
    int pick;
    int run_length;
    bit burst;
    bit sent;
    echo_word_t entry;

    corrupt = $test$plusargs("corrupt");
    burst = $test$plusargs("burst");

    // track 3 (global 19): garbage, sets 250 and 251, a bad check at 252,
    // then 253 to 3 across the wrap of the set number and the slots, and 2
    // once more
    add_garbage(3, 13);
    add_pair(3, 8'd250, 1'b1, 0);
    add_pair(3, 8'd251, 1'b1, 0);
    add_pair(3, 8'd252, 1'b0, 1);
    for (int s = 253; s < 260; s++) begin
      add_pair(3, 8'(s), 1'b1, 0);
    end
    add_pair(3, 8'd2, 1'b1, 0);

    // track 6 (global 22): a false start on the mark, a header with the
    // wrong track number, a broken mark, then sets 7 to 12
    add_garbage(6, 5);
    entry.word = 16'h1ACF;
    entry.accept = 1'b0;
    entry.set = '0;
    stream[6].push_back(entry);
    add_pair(6, 8'd6, 1'b0, 2);
    add_pair(6, 8'd6, 1'b0, 3);
    for (int s = 7; s < 13; s++) begin
      add_pair(6, 8'(s), 1'b1, 0);
    end

    if (corrupt) begin
      stream[6][1000].word = stream[6][1000].word ^ 16'h0040;
    end

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    cycles = 0;
    run_length = 0;
    while ((stream[3].size() != 0 || stream[6].size() != 0) && cycles < 20000) begin
      @(negedge clk);
      // with +burst a track keeps the port for a run of up to 300 words,
      // with no idle cycle
      if (!burst) begin
        pick = $urandom_range(9);
      end else if (run_length == 0) begin
        pick = $urandom_range(1) * 4;
        run_length = $urandom_range(1, 300);
      end else begin
        run_length--;
      end
      sent = 1'b0;
      we_valid = 1'b0;
      if (pick < 4 && stream[3].size() != 0) begin
        entry = stream[3].pop_front();
        we_track = 3'd3;
        sent = 1'b1;
      end else if (pick < 8 && stream[6].size() != 0) begin
        entry = stream[6].pop_front();
        we_track = 3'd6;
        sent = 1'b1;
      end
      if (sent) begin
        we_data = entry.word;
        we_valid = 1'b1;
        port_word = entry;
      end else begin
        we_data = 16'($urandom);
        we_track = 3'($urandom);
      end
      @(posedge clk);
      cycles++;
    end
    @(negedge clk);
    we_valid = 1'b0;
    repeat (8) @(posedge clk);

    for (int t = 0; t < 8; t++) begin
      if (expected_writes[t].size() != 0) begin
        fail($sformatf("track %0d: %0d bank words never written", t, expected_writes[t].size()));
      end
    end
    $display("accepted headers %0d (%0d with words 2 and 3 back to back), bank writes %0d, cycles %0d",
             accepts_seen, back_to_back, writes_seen, cycles);
    if (accepts_seen != 16 || writes_seen != 16 * 60) begin
      fail("wrong number of headers or writes");
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL errors %0d", errors);
    end
    $finish;
  end

endmodule
