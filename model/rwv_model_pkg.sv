// Reference model of the Lavender-RWV block, as seen at the ports of rwv_top
// Functions that touch no class state carry Verilator's no_inline_task
// comment. Inlined at each call site, they made the bench's C++ ten times
// larger, and one file of it took most of an hour to compile.
package rwv_model_pkg;

  localparam int PAIR_BYTES = 488;
  localparam int PAIR_BITS = 3904;
  localparam int DATA_BYTES = 480;
  localparam int CODE_SYMBOLS = 240;
  localparam int MESSAGE_SYMBOLS = 234;
  localparam int PARITY_SYMBOLS = 6;
  localparam int ECHO_WORDS = 244;
  localparam int ROWS = 16;
  localparam int TRACKS = 32;
  localparam int LATENCY_LIMIT = 12;
  localparam int LAST_SET_OFFSET = 14;
  localparam int PAIR_CYCLES = 2342;
  localparam int TIMEOUT_CYCLES = 64;
  localparam int ECHO_PERIOD_LIMIT = 4095;
  localparam int ECHO_SLACK = 256;
  localparam logic [5:0] MISSED_FLAGS = 6'h3D;

  // flag bits
  localparam int FLAG_SYNDROME = 0;
  localparam int FLAG_MISMATCH = 1;
  localparam int FLAG_NO_REFERENCE = 2;
  localparam int FLAG_HEADER_LOST = 3;
  localparam int FLAG_TRUNCATED = 4;
  localparam int FLAG_FAILED = 5;

  typedef logic [7:0] pair_bytes_t[PAIR_BYTES];
  typedef logic [7:0] data_bytes_t[DATA_BYTES];
  typedef logic [7:0] codeword_t[CODE_SYMBOLS];
  typedef logic [7:0] syndromes_t[PARITY_SYMBOLS];

  // GF(256) over x^8 + x^4 + x^3 + x^2 + 1

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    /*verilator no_inline_task*/
    logic [7:0] product;
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= a;
      a = a[7] ? ((a << 1) ^ 8'h1D) : (a << 1);
    end
    return product;
  endfunction

  function automatic logic [7:0] alpha_power(int exponent);
    /*verilator no_inline_task*/
    logic [7:0] result;
    result = 8'h01;
    exponent = exponent % 255;
    if (exponent < 0)
      exponent += 255;
    for (int i = 0; i < exponent; i++)
      result = gf_mul(result, 8'h02);
    return result;
  endfunction

  // generator coefficients, g[6] = 1 is the leading term
  function automatic void generator(output logic [7:0] g[PARITY_SYMBOLS + 1]);
    /*verilator no_inline_task*/
    logic [7:0] root;
    foreach (g[k])
      g[k] = 8'h00;
    g[0] = 8'h01;
    for (int j = 0; j < PARITY_SYMBOLS; j++) begin
      root = alpha_power(j);
      for (int k = PARITY_SYMBOLS; k > 0; k--)
        g[k] = g[k - 1] ^ gf_mul(g[k], root);
      g[0] = gf_mul(g[0], root);
    end
  endfunction

  // RS(240,234) systematic encoder

  function automatic void rs_encode(ref codeword_t codeword);
    /*verilator no_inline_task*/
    logic [7:0] g[PARITY_SYMBOLS + 1];
    logic [7:0] remainder[PARITY_SYMBOLS];
    logic [7:0] feedback;
    generator(g);
    foreach (remainder[k])
      remainder[k] = 8'h00;
    for (int i = 0; i < MESSAGE_SYMBOLS; i++) begin
      feedback = codeword[i] ^ remainder[PARITY_SYMBOLS - 1];
      for (int k = PARITY_SYMBOLS - 1; k > 0; k--)
        remainder[k] = remainder[k - 1] ^ gf_mul(feedback, g[k]);
      remainder[0] = gf_mul(feedback, g[0]);
    end
    for (int k = 0; k < PARITY_SYMBOLS; k++)
      codeword[MESSAGE_SYMBOLS + k] = remainder[PARITY_SYMBOLS - 1 - k];
  endfunction

  // symbol 0 is the highest-order coefficient
  function automatic void rs_syndromes(ref codeword_t codeword, output syndromes_t syndromes);
    /*verilator no_inline_task*/
    logic [7:0] root;
    for (int j = 0; j < PARITY_SYMBOLS; j++) begin
      root = alpha_power(j);
      syndromes[j] = 8'h00;
      for (int i = 0; i < CODE_SYMBOLS; i++)
        syndromes[j] = gf_mul(syndromes[j], root) ^ codeword[i];
    end
  endfunction

  function automatic bit codeword_good(ref codeword_t codeword);
    /*verilator no_inline_task*/
    syndromes_t syndromes;
    rs_syndromes(codeword, syndromes);
    foreach (syndromes[j])
      if (syndromes[j] != 8'h00)
        return 1'b0;
    return 1'b1;
  endfunction

  // both codewords of a pair's data bytes
  function automatic bit data_good(ref data_bytes_t data);
    /*verilator no_inline_task*/
    codeword_t codeword_a;
    codeword_t codeword_b;
    for (int k = 0; k < CODE_SYMBOLS; k++) begin
      codeword_a[k] = data[2 * k];
      codeword_b[k] = data[2 * k + 1];
    end
    return codeword_good(codeword_a) && codeword_good(codeword_b);
  endfunction

  // CRC-16/CCITT-FALSE

  function automatic logic [15:0] crc16_update(logic [15:0] crc, logic [7:0] data);
    /*verilator no_inline_task*/
    crc ^= {data, 8'h00};
    for (int i = 0; i < 8; i++)
      crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    return crc;
  endfunction

  function automatic logic [15:0] header_check(logic [7:0] set_number, logic [7:0] track);
    /*verilator no_inline_task*/
    logic [15:0] crc;
    crc = crc16_update(16'hFFFF, set_number);
    return crc16_update(crc, track);
  endfunction

  // pair and header

  function automatic void build_header(ref pair_bytes_t pair, input logic [7:0] set_number, input logic [7:0] track);
    /*verilator no_inline_task*/
    logic [15:0] check;
    check = header_check(set_number, track);
    pair[0] = 8'h1A;
    pair[1] = 8'hCF;
    pair[2] = 8'hFC;
    pair[3] = 8'h1D;
    pair[4] = set_number;
    pair[5] = track;
    pair[6] = check[15:8];
    pair[7] = check[7:0];
  endfunction

  function automatic void build_pair(ref pair_bytes_t pair, input logic [7:0] set_number, input logic [7:0] track,
                                     ref data_bytes_t data);
    /*verilator no_inline_task*/
    build_header(pair, set_number, track);
    for (int i = 0; i < DATA_BYTES; i++)
      pair[8 + i] = data[i];
  endfunction

  function automatic logic [15:0] echo_word(ref pair_bytes_t pair, input int index);
    /*verilator no_inline_task*/
    return {pair[2 * index], pair[2 * index + 1]};
  endfunction

  // random source, xorshift32

  class random_source;
    logic [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E3779B9;
      if (state == 0)
        state = 32'h1;
      repeat (8)
        void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // two random RS codewords interleaved into 480 data bytes
  function automatic void random_data(random_source source, ref data_bytes_t data);
    codeword_t codeword_a;
    codeword_t codeword_b;
    for (int k = 0; k < MESSAGE_SYMBOLS; k++) begin
      codeword_a[k] = 8'(source.next());
      codeword_b[k] = 8'(source.next());
    end
    rs_encode(codeword_a);
    rs_encode(codeword_b);
    for (int k = 0; k < CODE_SYMBOLS; k++) begin
      data[2 * k] = codeword_a[k];
      data[2 * k + 1] = codeword_b[k];
    end
  endfunction

  // request format

  function automatic logic [39:0] make_request(logic [7:0] target_set, logic [4:0] target_track,
                                               logic [7:0] failed_set, logic [4:0] failed_track,
                                               logic [8:0] mismatches, logic [4:0] flags);
    /*verilator no_inline_task*/
    return {target_set, target_track, failed_set, failed_track, mismatches, flags};
  endfunction

  function automatic string request_text(logic [39:0] request);
    /*verilator no_inline_task*/
    return $sformatf("target %0d/%0d failed %0d/%0d mismatches %0d flags %02h",
                     request[39:32], request[31:27], request[26:19], request[18:14], request[13:5], request[4:0]);
  endfunction

  // Occupancy table of the rewrite scheduler. Row ages are kept as the set
  // times elapsed at the last retag, since the set-time divider's phase is
  // not visible at the ports; a row ages out 24 set times after its retag,
  // and a look-up within one set time of that edge is counted as ambiguous.
  // Set times are summed over changes of SET_TIME.
  class allocation_model;
    logic [31:0] row_tracks[ROWS];
    logic [7:0] row_tag[ROWS];
    real row_retag[ROWS];
    bit row_used[ROWS];
    int flight;
    int set_time;
    real elapsed_sets;
    longint elapsed_cycle;
    logic [31:0] track_enable;
    int ambiguous;

    function new();
      flight = 4;
      set_time = 2342;
      elapsed_sets = 0.0;
      elapsed_cycle = 0;
      track_enable = 32'hFFFF_FFFF;
      clear();
    endfunction

    function real set_times(longint cycle);
      return elapsed_sets + real'(cycle - elapsed_cycle) / real'(set_time);
    endfunction

    function void change_set_time(int value, longint cycle);
      elapsed_sets = set_times(cycle);
      elapsed_cycle = cycle;
      set_time = value;
    endfunction

    function void clear();
      for (int r = 0; r < ROWS; r++) begin
        row_tracks[r] = 32'h0;
        row_tag[r] = 8'h00;
        row_retag[r] = 0.0;
        row_used[r] = 1'b0;
      end
      ambiguous = 0;
    endfunction

    function int effective_flight();
      return (flight % 16 == 0) ? 1 : flight % 16;
    endfunction

    function bit row_aged(int row, longint cycle);
      real age;
      if (!row_used[row])
        return 1'b1;
      age = set_times(cycle) - row_retag[row];
      if (age > 23.0 && age < 25.0)
        ambiguous++;
      return age >= 24.0;
    endfunction

    // A row holds set x while its tag is x and it has not aged out
    function bit row_holds(int row, logic [7:0] set_number, longint cycle);
      return row_tag[row] == set_number && !row_aged(row, cycle);
    endfunction

    // Set x may take over a row that has aged out, or one that holds x - 16
    // when x - 16 is not after the failed set, which has been written.
    function bit row_empty(int row, logic [7:0] set_number, logic [7:0] failed_set, longint cycle);
      if (row_aged(row, cycle))
        return 1'b1;
      return row_tag[row] == set_number - 8'd16 && 8'(set_number - failed_set) <= 8'd16;
    endfunction

    // missed pairs (flags 0x3D) start from s + 3 + F, at least s + 5
    function int base_offset(logic [4:0] flags);
      if (flags[FLAG_NO_REFERENCE] && flags[FLAG_HEADER_LOST] && flags[FLAG_TRUNCATED])
        return (effective_flight() == 1) ? 5 : effective_flight() + 3;
      return effective_flight();
    endfunction

    function logic [7:0] first_candidate(logic [7:0] failed_set, int age, logic [4:0] flags = 5'h00);
      return failed_set + 8'(base_offset(flags)) + ((age + 1 <= LATENCY_LIMIT) ? 8'd0 : 8'd1);
    endfunction

    // Every deadline then lies within 14 set times of its allocation, before
    // the row can age out.
    function logic [7:0] last_searched(logic [7:0] failed_set, logic [4:0] flags = 5'h00);
      return failed_set + 8'(base_offset(flags)) + 8'(LAST_SET_OFFSET);
    endfunction

    // first free slot from the first candidate set
    function bit search(logic [7:0] failed_set, int failed_track, int age, longint cycle,
                        output logic [7:0] target_set, output int target_track,
                        input logic [4:0] flags = 5'h00);
      logic [7:0] start;
      logic [7:0] span;
      logic [31:0] taken;
      int row;
      int u;
      start = first_candidate(failed_set, age, flags);
      target_set = start;
      target_track = 0;
      span = last_searched(failed_set, flags) - start;
      for (int i = 0; i <= int'(span); i++) begin
        target_set = start + 8'(i);
        row = int'(target_set[3:0]);
        if (row_empty(row, target_set, failed_set, cycle))
          taken = 32'h0;
        else if (row_holds(row, target_set, cycle))
          taken = row_tracks[row];
        else
          taken = 32'hFFFF_FFFF;
        for (int k = 1; k < TRACKS; k++) begin
          u = (failed_track + k) % TRACKS;
          if (!taken[u] && track_enable[u]) begin
            target_track = u;
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    function void mark(logic [7:0] target_set, int target_track, longint cycle);
      int row;
      row = int'(target_set[3:0]);
      if (!row_holds(row, target_set, cycle)) begin
        row_tag[row] = target_set;
        row_tracks[row] = 32'h0;
        row_retag[row] = set_times(cycle);
        row_used[row] = 1'b1;
      end
      row_tracks[row][target_track] = 1'b1;
    endfunction

    function bit slot_taken(logic [7:0] target_set, int target_track, longint cycle);
      int row;
      row = int'(target_set[3:0]);
      return row_holds(row, target_set, cycle) && row_tracks[row][target_track];
    endfunction

    // commit deadline of a request, in clk_core cycles
    function longint deadline(longint allocation_cycle, int age, logic [7:0] failed_set, logic [7:0] target_set,
                              logic [4:0] flags = 5'h00);
      logic [7:0] distance;
      distance = target_set - failed_set - 8'(base_offset(flags));
      return allocation_cycle + longint'(LATENCY_LIMIT - age - 1) + longint'(distance) * longint'(set_time);
    endfunction
  endclass

  // Owed verdicts as the echo side keeps them. Each track has four slots
  // (set mod 4) with the echo tag and whether its set still owes a verdict.
  // A header retires the set its slot held, and an echo that stops retires
  // one slot per echo period plus ECHO_SLACK cycles, starting with the slot
  // the next header would take. The period is measured only between two
  // headers with no such retirement between them.
  class owed_model;
    bit owed[TRACKS][4];
    int tag[TRACKS][4];
    longint last_accept[TRACKS];
    longint period[TRACKS];
    bit running[TRACKS];
    int next_slot[TRACKS];
    longint due[TRACKS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int t = 0; t < TRACKS; t++) begin
        for (int k = 0; k < 4; k++) begin
          owed[t][k] = 1'b0;
          tag[t][k] = -1;
        end
        last_accept[t] = -1;
        period[t] = PAIR_CYCLES;
        running[t] = 1'b0;
        next_slot[t] = 0;
        due[t] = 64'h7FFF_FFFF_FFFF;
      end
    endfunction

    // tag test of the framer
    function bit held(int track, logic [7:0] set_number);
      return tag[track][set_number[1:0]] == int'(set_number);
    endfunction

    function bit owes(int track, logic [7:0] set_number);
      return held(track, set_number) && owed[track][set_number[1:0]];
    endfunction

    // an open of the set takes its verdict; returns whether it was owed
    function bit take(int track, logic [7:0] set_number);
      if (!owes(track, set_number))
        return 1'b0;
      owed[track][set_number[1:0]] = 1'b0;
      return 1'b1;
    endfunction

    function bit any_owed();
      for (int t = 0; t < TRACKS; t++)
        for (int k = 0; k < 4; k++)
          if (owed[t][k])
            return 1'b1;
      return 1'b0;
    endfunction

    // Accepted header. Returns the set retired as missed, or -1.
    function int accept(int track, logic [7:0] set_number, longint cycle);
      int slot;
      int missed;
      slot = int'(set_number[1:0]);
      missed = owed[track][slot] ? tag[track][slot] : -1;
      owed[track][slot] = 1'b1;
      tag[track][slot] = int'(set_number);
      if (running[track])
        period[track] = (cycle - last_accept[track] > ECHO_PERIOD_LIMIT) ? ECHO_PERIOD_LIMIT
                                                                         : cycle - last_accept[track];
      running[track] = 1'b1;
      last_accept[track] = cycle;
      next_slot[track] = (slot + 1) % 4;
      due[track] = cycle + period[track] + ECHO_SLACK;
      return missed;
    endfunction

    // Echo time-out, in a cycle with no accepted header. Returns the set
    // retired as missed, or -1. The retired slot's tag stays.
    function int time_out(int track, longint cycle, output int slot);
      int missed;
      slot = -1;
      if (cycle != due[track])
        return -1;
      slot = next_slot[track];
      missed = owed[track][slot] ? tag[track][slot] : -1;
      owed[track][slot] = 1'b0;
      next_slot[track] = (slot + 1) % 4;
      running[track] = 1'b0;
      due[track] = cycle + period[track] + ECHO_SLACK;
      return missed;
    endfunction
  endclass

  // A header found during a dead count one to three sets past the set in
  // progress closes that set as a dead pair.
  function automatic bit relock_closes(logic [7:0] found_set, logic [7:0] in_progress);
    /*verilator no_inline_task*/
    logic [7:0] ahead;
    ahead = found_set - in_progress;
    return ahead >= 8'd1 && ahead <= 8'd3;
  endfunction

  // expected report of a pair from what was written and what was read
  function automatic logic [5:0] verdict_flags(bit syndrome, int mismatches, int threshold, bit no_reference,
                                               bit header_lost, bit truncated);
    /*verilator no_inline_task*/
    logic [5:0] flags;
    flags = 6'h00;
    flags[FLAG_SYNDROME] = syndrome;
    flags[FLAG_MISMATCH] = !no_reference && mismatches > threshold;
    flags[FLAG_NO_REFERENCE] = no_reference;
    flags[FLAG_HEADER_LOST] = header_lost;
    flags[FLAG_TRUNCATED] = truncated;
    flags[FLAG_FAILED] = |flags[4:0];
    return flags;
  endfunction

  // model self-test, returns the number of errors
  function automatic int self_test(random_source source);
    int errors;
    data_bytes_t data;
    codeword_t codeword;
    syndromes_t syndromes;
    logic [15:0] crc;
    string text;
    int position;
    logic [7:0] error_value;
    errors = 0;

    // CRC check value of "123456789"
    text = "123456789";
    crc = 16'hFFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc16_update(crc, text[i]);
    if (crc != 16'h29B1) begin
      $display("BENCH FAIL model CRC-16 check value %04h, expected 29b1", crc);
      errors++;
    end

    // alpha has order 255
    if (alpha_power(255) != 8'h01 || alpha_power(8) != 8'h1D || alpha_power(1) != 8'h02) begin
      $display("BENCH FAIL model GF(256) powers");
      errors++;
    end

    // encode, then every syndrome is zero
    for (int trial = 0; trial < 4; trial++) begin
      random_data(source, data);
      if (!data_good(data)) begin
        $display("BENCH FAIL model encoded pair has non-zero syndromes");
        errors++;
      end
      for (int k = 0; k < CODE_SYMBOLS; k++)
        codeword[k] = data[2 * k];
      position = source.below(CODE_SYMBOLS);
      error_value = 8'(1 + source.below(255));
      codeword[position] ^= error_value;
      rs_syndromes(codeword, syndromes);
      if (syndromes[0] == 0 || syndromes[1] == 0 || syndromes[5] == 0) begin
        $display("BENCH FAIL model one byte error left a zero syndrome");
        errors++;
      end
    end

    // the all-zero message has a zero codeword
    foreach (codeword[k])
      codeword[k] = 8'h00;
    codeword[MESSAGE_SYMBOLS - 1] = 8'h01;
    rs_encode(codeword);
    if (!codeword_good(codeword)) begin
      $display("BENCH FAIL model unit message does not encode to a codeword");
      errors++;
    end
    return errors;
  endfunction

endpackage
