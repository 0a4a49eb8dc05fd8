// Comparator of the readback bytes with the written copy in the echo banks.
// Each track holds the bank word in use and the next one, and one read per
// cycle is issued for the partition, round robin over the tracks, behind the
// echo writes. The written copy is lost when the echo overwrites a word that
// the pair has not read, or when a byte pair waits longer than one byte pair
// time for its word. A closing pair's result, last compare included, is
// given in the close cycle itself.
module rwv_comparator
  import rwv_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [7:0]           pair_open,
  input  logic [7:0][7:0]      pair_set,
  input  logic [7:0]           pair_reference,
  input  logic [7:0]           pair_close,
  input  logic [7:0]           byte_valid,
  input  logic [7:0][7:0]      byte_index,
  input  logic [7:0][7:0]      byte_a,
  input  logic [7:0][7:0]      byte_b,
  input  logic [7:0][3:0]      tag_valid,
  input  logic [7:0][3:0][7:0] tag_set,
  input  logic [7:0][3:0]      tag_load,
  input  logic [7:0][3:0][5:0] echo_words,
  input  logic [3:0]           bank_write,
  input  logic [3:0][8:0]      bank_write_address,
  input  logic [3:0][63:0]     bank_write_data,
  output logic [3:0]           port_enable,
  output logic [3:0]           port_write,
  output logic [3:0][8:0]      port_address,
  output logic [3:0][63:0]     port_write_data,
  input  logic [3:0][63:0]     port_read_data,
  output logic [7:0][8:0]      close_count,
  output logic [7:0][1:0]      close_added,
  output logic [7:0]           close_reference
);

  localparam int BANK_WORDS = DATA_PAIRS / 4;

  // track to bank
  logic [7:0]      want;
  logic [7:0][1:0] slot;
  logic [7:0][5:0] issued;
  logic [7:0]      epoch;

  // read port to track
  logic [7:0]  grant;
  logic        load;
  logic        issue;
  logic [2:0]  request_track;
  logic        request_epoch;
  logic        return_valid;
  logic [2:0]  return_track;
  logic        return_lsb;
  logic        return_epoch;
  logic [63:0] return_data;

  for (genvar track = 0; track < 8; track++) begin : g_track
    logic             open;
    logic             reference;
    logic             pending;
    logic             requested;
    logic [5:0]       consumed;
    logic [8:0]       count;
    logic [1:0]       word_valid;
    logic [1:0][63:0] words;

    assign slot[track] = pair_set[track][1:0];

    // slot still holds this pair's copy
    logic retag;
    logic own_copy;
    logic held;

    assign retag = tag_load[track][slot[track]];
    assign held = own_copy && !retag && tag_valid[track][slot[track]]
                  && tag_set[track][slot[track]] == pair_set[track];

    // byte pair compare
    logic        active;
    logic        word_lsb;
    logic [1:0]  word_position;
    logic        word_ready;
    logic [15:0] written;
    logic        compare;
    logic        overrun;
    logic [1:0]  mismatches;
    logic [8:0]  count_next;

    assign active = open && reference;
    assign word_lsb = byte_index[track][2];
    assign word_position = byte_index[track][1:0];
    assign word_ready = word_valid[word_lsb];
    assign overrun = byte_valid[track] && pending;
    assign compare = active && (byte_valid[track] || pending) && word_ready && !overrun;

    always_comb begin
      case (word_position)
        2'd0: written = words[word_lsb][63:48];
        2'd1: written = words[word_lsb][47:32];
        2'd2: written = words[word_lsb][31:16];
        default: written = words[word_lsb][15:0];
      endcase
    end

    assign mismatches = 2'(byte_a[track] != written[15:8]) + 2'(byte_b[track] != written[7:0]);
    assign count_next = compare ? count + 9'(mismatches) : count;

    // overwrite of a word not read yet
    logic       write_here;
    logic [8:0] write_address;
    logic       overwrite;

    assign write_here = bank_write[slot[track]];
    assign write_address = bank_write_address[slot[track]];
    assign overwrite = open && !held && write_here && write_address[8:6] == 3'(track)
                       && write_address[5:0] >= issued[track];

    // reads issued and returned for this pair
    logic       issue_hit;
    logic [1:0] return_hit;

    assign issue_hit = issue && request_track == 3'(track) && request_epoch == epoch[track];

    always_comb begin
      return_hit = '0;
      if (return_valid && return_track == 3'(track) && return_epoch == epoch[track]) begin
        return_hit[return_lsb] = 1'b1;
      end
    end

    // next word wanted
    assign want[track] = active && !requested && issued[track] < 6'(BANK_WORDS)
                         && issued[track] <= consumed + 6'd1
                         && (!held || echo_words[track][slot[track]] > issued[track]);

    // pair state
    logic reference_next;
    logic pending_next;

    assign reference_next = reference && !overwrite && !overrun;
    assign pending_next = active && !overrun && (byte_valid[track] ? !word_ready : pending && !compare);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        open <= 1'b0;
        own_copy <= 1'b0;
        reference <= 1'b0;
        pending <= 1'b0;
        requested <= 1'b0;
        issued[track] <= '0;
        consumed <= '0;
        count <= '0;
        word_valid <= '0;
        epoch[track] <= 1'b0;
      end else if (pair_open[track]) begin
        open <= !pair_close[track];
        own_copy <= !retag;
        reference <= pair_reference[track];
        pending <= 1'b0;
        requested <= 1'b0;
        issued[track] <= '0;
        consumed <= '0;
        count <= '0;
        word_valid <= '0;
        epoch[track] <= !epoch[track];
      end else begin
        if (pair_close[track]) begin
          open <= 1'b0;
        end
        if (retag) begin
          own_copy <= 1'b0;
        end
        reference <= reference_next;
        pending <= pending_next;
        count <= count_next;

        if (issue_hit) begin
          requested <= 1'b0;
          issued[track] <= issued[track] + 1'b1;
        end else if (load && grant[track]) begin
          requested <= 1'b1;
        end

        if (compare && word_position == 2'd3) begin
          consumed <= consumed + 1'b1;
        end

        for (int lsb = 0; lsb < 2; lsb++) begin
          if (return_hit[lsb]) begin
            word_valid[lsb] <= 1'b1;
          end else if (compare && word_position == 2'd3 && word_lsb == 1'(lsb)) begin
            word_valid[lsb] <= 1'b0;
          end
        end
      end
    end

    // word registers, each gated by its returning read
    for (genvar lsb = 0; lsb < 2; lsb++) begin : g_word
      logic        word_clk;
      logic [63:0] word;

      rwv_clock_gate u_gate (
        .clk(clk),
        .enable(return_hit[lsb]),
        .test_enable(scan_en),
        .gclk(word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          word <= '0;
        end else begin
          word <= return_data;
        end
      end

      assign words[lsb] = word;
    end

    // Result of a pair closing in this cycle, the last compare included. The
    // count and the bytes added now are kept apart, so that the verdict can
    // test the sum against the threshold without waiting for the adder.
    assign close_count[track] = pair_open[track] ? '0 : count;
    assign close_added[track] = pair_open[track] || !compare ? 2'd0 : mismatches;
    assign close_reference[track] = pair_open[track] ? pair_reference[track] : reference_next && !pending_next;

    count_in_range: assert property (@(posedge clk) disable iff (!rst_n) count <= 9'(2 * DATA_PAIRS));
  end

  // One read per cycle over all banks is far more than the tracks need (one
  // word per four byte pairs each), and it lets every word register load
  // from one return bus.
  logic       request_valid;
  logic [1:0] request_bank;
  logic [5:0] request_word;
  logic [2:0] grant_track;

  always_comb begin
    grant_track = '0;
    for (int track = 0; track < 8; track++) begin
      if (grant[track]) begin
        grant_track = 3'(track);
      end
    end
  end

  rwv_arbiter #(
    .WIDTH(8)
  ) u_read_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(want),
    .advance(load),
    .grant(grant)
  );

  // Echo writes take the port first. A read waits in the request register
  // until its bank is free, and only an issued read counts as read.
  assign issue = request_valid && !bank_write[request_bank];
  assign load = (!request_valid || issue) && |want;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_bank <= '0;
      request_track <= '0;
      request_word <= '0;
      request_epoch <= 1'b0;
    end else if (load) begin
      request_valid <= 1'b1;
      request_bank <= slot[grant_track];
      request_track <= grant_track;
      request_word <= issued[grant_track];
      request_epoch <= epoch[grant_track];
    end else if (issue) begin
      request_valid <= 1'b0;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      port_enable[bank] = bank_write[bank] || request_valid && request_bank == 2'(bank);
      port_write[bank] = bank_write[bank];
      port_address[bank] = bank_write[bank] ? bank_write_address[bank] : {request_track, request_word};
      port_write_data[bank] = bank_write_data[bank];
    end
  end

  // read data two cycles after the issue
  logic       issued_valid;
  logic [1:0] issued_bank;
  logic [2:0] issued_track;
  logic       issued_lsb;
  logic       issued_epoch;
  logic [1:0] return_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_bank <= '0;
      issued_track <= '0;
      issued_lsb <= 1'b0;
      issued_epoch <= 1'b0;
      return_valid <= 1'b0;
      return_bank <= '0;
      return_track <= '0;
      return_lsb <= 1'b0;
      return_epoch <= 1'b0;
    end else begin
      issued_valid <= issue;
      issued_bank <= request_bank;
      issued_track <= request_track;
      issued_lsb <= request_word[0];
      issued_epoch <= request_epoch;
      return_valid <= issued_valid;
      return_bank <= issued_bank;
      return_track <= issued_track;
      return_lsb <= issued_lsb;
      return_epoch <= issued_epoch;
    end
  end

  assign return_data = port_read_data[return_bank];

endmodule
