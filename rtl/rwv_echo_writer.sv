// Write-echo tracking for the eight tracks of a group.
// Each word is registered, classified against the header fields in a second
// register stage, and then advances its track's header search. Once a header
// is accepted, the slot of set mod 4 is retagged and the 240 data words that
// follow are packed four at a time into bank words, written to bank (set mod 4)
// at {track, word}. The next header is expected right after them.
// Each tagged pair owes a verdict until the framer opens a pair of its set.
// When its slot is retagged, or its track's echo has stopped for a period,
// a pair that still owes one is passed to the verdict stage as missed.
module rwv_echo_writer
  import rwv_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [15:0]          we_data,
  input  logic [2:0]           we_track,
  input  logic                 we_valid,
  input  logic [1:0]           group_id,
  output logic [7:0][3:0]      tag_valid,
  output logic [7:0][3:0][7:0] tag_set,
  output logic [7:0][3:0]      tag_load,
  output logic [7:0][3:0][5:0] echo_words,
  output logic [3:0]           bank_write,
  output logic [3:0][8:0]      bank_write_address,
  output logic [3:0][63:0]     bank_write_data,
  input  logic [7:0]           pair_open,
  input  logic [7:0][7:0]      pair_set,
  input  logic [7:0]           open_claim,
  input  logic [7:0][7:0]      open_set,
  output logic [7:0][3:0]      tag_owed,
  output logic [7:0]           miss_valid,
  output logic [7:0][7:0]      miss_set,
  input  logic [7:0]           miss_taken
);

  localparam int BANK_WORDS = DATA_PAIRS / 4;

  typedef enum logic [2:0] {
    SEEK_MARK_HIGH,
    SEEK_MARK_LOW,
    SEEK_ID,
    SEEK_CHECK,
    DATA
  } track_state_t;

  // CRC-16/CCITT-FALSE over the set and track bytes
  function automatic logic [15:0] header_check(input logic [7:0] set, input logic [7:0] track);
    logic [15:0] crc;
    logic [15:0] message;
    crc = 16'hFFFF;
    message = {set, track};
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (crc[15] ^ message[bit_index]) begin
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc = {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // input registers
  logic        in_valid;
  logic [2:0]  in_track;
  logic [15:0] in_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_track <= '0;
      in_word <= '0;
    end else begin
      in_valid <= we_valid;
      in_track <= we_track;
      in_word <= we_data;
    end
  end

  // per-track state
  track_state_t [7:0]      state;
  logic [7:0][7:0]         candidate_set;
  logic [7:0][7:0]         word_count;
  logic [7:0][1:0]         current_slot;
  logic [7:0][5:0]         written_words;
  logic [7:0][47:0]        pack;

  // word classification
  logic        word_valid;
  logic [2:0]  word_track;
  logic [15:0] word;
  logic        is_mark_high;
  logic        is_mark_low;
  logic        is_track;
  logic        is_check;
  logic [7:0]  in_track_id;
  logic [7:0]  check_set;

  // The header check is compared one stage ahead, against the set of the
  // track's last word 2. When that word is still in the classified stage,
  // its set is taken from there, because candidate_set loads only at the
  // end of the cycle.
  assign in_track_id = {3'b000, group_id, in_track};
  assign check_set = (word_valid && word_track == in_track) ? word[15:8] : candidate_set[in_track];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_track <= '0;
      word <= '0;
      is_mark_high <= 1'b0;
      is_mark_low <= 1'b0;
      is_track <= 1'b0;
      is_check <= 1'b0;
    end else begin
      word_valid <= in_valid;
      word_track <= in_track;
      word <= in_word;
      is_mark_high <= in_word == SYNC_MARK[31:16];
      is_mark_low <= in_word == SYNC_MARK[15:0];
      is_track <= in_word[7:0] == in_track_id;
      is_check <= in_word == header_check(check_set, in_track_id);
    end
  end

  // header search and word count
  track_state_t [7:0] state_next;
  logic [7:0]         load_set;
  logic [7:0]         accept;
  logic [7:0]         data_word;

  always_comb begin
    for (int track = 0; track < 8; track++) begin
      state_next[track] = state[track];
      load_set[track] = 1'b0;
      accept[track] = 1'b0;
      data_word[track] = 1'b0;

      if (word_valid && word_track == 3'(track)) begin
        case (state[track])
          SEEK_MARK_HIGH: begin
            if (is_mark_high) begin
              state_next[track] = SEEK_MARK_LOW;
            end
          end
          SEEK_MARK_LOW: begin
            if (is_mark_low) begin
              state_next[track] = SEEK_ID;
            end else if (!is_mark_high) begin
              state_next[track] = SEEK_MARK_HIGH;
            end
          end
          SEEK_ID: begin
            if (is_track) begin
              state_next[track] = SEEK_CHECK;
              load_set[track] = 1'b1;
            end else if (is_mark_high) begin
              state_next[track] = SEEK_MARK_LOW;
            end else begin
              state_next[track] = SEEK_MARK_HIGH;
            end
          end
          SEEK_CHECK: begin
            if (is_check) begin
              state_next[track] = DATA;
              accept[track] = 1'b1;
            end else if (is_mark_high) begin
              state_next[track] = SEEK_MARK_LOW;
            end else begin
              state_next[track] = SEEK_MARK_HIGH;
            end
          end
          default: begin
            data_word[track] = 1'b1;
            if (word_count[track] == 8'(DATA_PAIRS - 1)) begin
              state_next[track] = SEEK_MARK_HIGH;
            end
          end
        endcase
      end
    end
  end

  // bank word completion
  logic        word_complete;
  logic [63:0] complete_data;
  logic [8:0]  complete_address;

  assign word_complete = |data_word && word_count[word_track][1:0] == 2'd3;
  assign complete_data = {pack[word_track], word};
  assign complete_address = {word_track, word_count[word_track][7:2]};

  // write request
  logic [3:0]  write_bank;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic        write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= '0;
    end else begin
      write_bank <= '0;
      if (word_complete) begin
        write_bank[current_slot[word_track]] <= 1'b1;
      end
    end
  end

  rwv_clock_gate u_write_gate (
    .clk(clk),
    .enable(word_complete),
    .test_enable(scan_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_address <= complete_address;
      write_data <= complete_data;
    end
  end

  // The four banks share one address and data register because at most one
  // bank word completes per cycle.
  assign bank_write = write_bank;
  assign bank_write_address = {4{write_address}};
  assign bank_write_data = {4{write_data}};

  // track registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {8{SEEK_MARK_HIGH}};
      candidate_set <= '0;
      word_count <= '0;
      current_slot <= '0;
      written_words <= '0;
    end else begin
      state <= state_next;
      for (int track = 0; track < 8; track++) begin
        if (load_set[track]) begin
          candidate_set[track] <= word[15:8];
        end

        if (accept[track]) begin
          word_count[track] <= '0;
        end else if (data_word[track]) begin
          word_count[track] <= word_count[track] + 1'b1;
        end

        if (accept[track]) begin
          current_slot[track] <= candidate_set[track][1:0];
        end

        if (accept[track]) begin
          written_words[track] <= '0;
        end else if (|write_bank && write_address[8:6] == 3'(track)) begin
          written_words[track] <= written_words[track] + 1'b1;
        end
      end
    end
  end

  // packing registers
  for (genvar track = 0; track < 8; track++) begin : g_pack
    logic        pack_clk;
    logic [47:0] pack_words;

    rwv_clock_gate u_pack_gate (
      .clk(clk),
      .enable(data_word[track]),
      .test_enable(scan_en),
      .gclk(pack_clk)
    );

    always_ff @(posedge pack_clk or negedge rst_n) begin
      if (!rst_n) begin
        pack_words <= '0;
      end else begin
        pack_words <= {pack_words[31:0], word};
      end
    end

    assign pack[track] = pack_words;
  end

  // Slot tags. tag_load marks the first cycle of every new tag, because a
  // header that repeats the slot's set number leaves tag_set unchanged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_set <= '0;
      tag_load <= '0;
    end else begin
      tag_load <= '0;
      for (int track = 0; track < 8; track++) begin
        if (accept[track]) begin
          tag_valid[track][candidate_set[track][1:0]] <= 1'b1;
          tag_set[track][candidate_set[track][1:0]] <= candidate_set[track];
          tag_load[track][candidate_set[track][1:0]] <= 1'b1;
        end
      end
    end
  end

  // A word of the slot being written counts once its bank write has been
  // issued, so the comparator reads it no earlier than the cycle after.
  // Every other tagged slot holds a complete pair.
  always_comb begin
    for (int track = 0; track < 8; track++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (!tag_valid[track][slot]) begin
          echo_words[track][slot] = '0;
        end else if (current_slot[track] == 2'(slot)) begin
          echo_words[track][slot] = written_words[track];
        end else begin
          echo_words[track][slot] = 6'(BANK_WORDS);
        end
      end
    end
  end

  // Owed verdicts. A slot is retired when a new header retags it, or when
  // the track's echo period has passed by 256 cycles with no header, which
  // retires the slot after the last one in set order. The retired set waits
  // one cycle in miss_set, because a framer open claimed in that cycle
  // still takes it, and then goes to the verdict stage.
  localparam int PAIR_CYCLES = 2342;
  localparam int PERIOD_SLACK = 255;

  for (genvar track = 0; track < 8; track++) begin : g_owed
    logic [3:0]  owed;
    logic        retire;
    logic        check;
    logic        missed;
    logic [7:0]  missed_set;
    logic [3:0]  opened;
    logic [12:0] echo_idle;
    logic [11:0] echo_period;
    logic        echo_running;
    logic [1:0]  virtual_slot;
    logic        echo_due;
    logic [1:0]  retire_slot;
    logic        cancel;

    always_comb begin
      for (int slot = 0; slot < 4; slot++) begin
        opened[slot] = tag_valid[track][slot]
                       && (pair_open[track] && pair_set[track] == tag_set[track][slot]
                           || open_claim[track] && open_set[track] == tag_set[track][slot]);
      end
    end

    assign echo_due = !accept[track] && echo_idle == 13'(echo_period) + 13'(PERIOD_SLACK);
    assign retire_slot = accept[track] ? candidate_set[track][1:0] : virtual_slot;
    assign retire = (accept[track] || echo_due) && owed[retire_slot] && !opened[retire_slot];
    assign cancel = pair_open[track] && pair_set[track] == missed_set
                    || open_claim[track] && open_set[track] == missed_set;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        echo_idle <= '0;
        echo_period <= 12'(PAIR_CYCLES);
        echo_running <= 1'b0;
        virtual_slot <= '0;
      end else if (accept[track]) begin
        echo_idle <= '0;
        if (echo_running) begin
          echo_period <= echo_idle[12] || &echo_idle[11:0] ? '1 : echo_idle[11:0] + 1'b1;
        end
        echo_running <= 1'b1;
        virtual_slot <= candidate_set[track][1:0] + 1'b1;
      end else if (echo_due) begin
        echo_idle <= '0;
        echo_running <= 1'b0;
        virtual_slot <= virtual_slot + 1'b1;
      end else begin
        echo_idle <= echo_idle + 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        owed <= '0;
      end else begin
        for (int slot = 0; slot < 4; slot++) begin
          if (accept[track] && candidate_set[track][1:0] == 2'(slot)) begin
            owed[slot] <= 1'b1;
          end else if (opened[slot] || echo_due && virtual_slot == 2'(slot)) begin
            owed[slot] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        check <= 1'b0;
        missed <= 1'b0;
        missed_set <= '0;
      end else begin
        check <= retire;
        if (retire) begin
          missed_set <= tag_set[track][retire_slot];
        end

        if (check && !cancel) begin
          missed <= 1'b1;
        end else if (miss_taken[track]) begin
          missed <= 1'b0;
        end
      end
    end

    assign tag_owed[track] = owed;
    assign miss_valid[track] = missed;
    assign miss_set[track] = missed_set;

    // The verdict stage takes a missed pair within a few cycles, and slots
    // retire a pair time apart.
    miss_not_lost: assert property (@(posedge clk) disable iff (!rst_n)
      !(retire && (check || missed)));
  end

  written_words_in_range: assert property (@(posedge clk) disable iff (!rst_n) written_words[word_track] <= 6'(BANK_WORDS));

  word_count_in_range: assert property (@(posedge clk) disable iff (!rst_n) word_count[word_track] <= 8'(DATA_PAIRS));

endmodule
