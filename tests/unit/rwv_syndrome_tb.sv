// Unit test of rwv_syndrome against RS(240,234) codewords built in software
module rwv_syndrome_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] update = '0;
  logic update_first = 1'b0;
  logic [7:0] symbol = '0;
  logic [7:0][5:0][7:0] state;

  always #4 clk = ~clk;

  rwv_syndrome dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .update(update),
    .update_first(update_first),
    .symbol(symbol),
    .state(state)
  );

  // GF(256) over 0x11D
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

  function automatic logic [7:0] gf_pow_alpha(input int power);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < power; i++) value = gf_mul(value, 8'h02);
    return value;
  endfunction

  logic [7:0] generator [7];
  logic [7:0] codeword [8][240];
  int errors = 0;

  // g(x) = (x + 1)(x + alpha)...(x + alpha^5), index = power of x
  task automatic build_generator();
    logic [7:0] next [7];
    for (int i = 0; i < 7; i++) generator[i] = 8'h00;
    generator[0] = 8'h01;
    for (int root = 0; root < 6; root++) begin
      logic [7:0] alpha_root;
      alpha_root = gf_pow_alpha(root);
      for (int i = 0; i < 7; i++) begin
        next[i] = gf_mul(generator[i], alpha_root);
        if (i > 0) next[i] = next[i] ^ generator[i-1];
      end
      for (int i = 0; i < 7; i++) generator[i] = next[i];
    end
  endtask

  // systematic encoder, symbol 0 is the highest-order coefficient
  task automatic encode(input int track);
    logic [7:0] parity [6];
    for (int i = 0; i < 6; i++) parity[i] = 8'h00;
    for (int k = 0; k < 234; k++) begin
      logic [7:0] feedback;
      codeword[track][k] = 8'($urandom);
      feedback = codeword[track][k] ^ parity[0];
      for (int i = 0; i < 5; i++) parity[i] = parity[i+1] ^ gf_mul(feedback, generator[5-i]);
      parity[5] = gf_mul(feedback, generator[0]);
    end
    for (int i = 0; i < 6; i++) codeword[track][234 + i] = parity[i];
  endtask

  function automatic logic [7:0] software_syndrome(input int track, input int j);
    logic [7:0] sum;
    logic [7:0] alpha_j;
    sum = 8'h00;
    alpha_j = gf_pow_alpha(j);
    for (int k = 0; k < 240; k++) sum = gf_mul(sum, alpha_j) ^ codeword[track][k];
    return sum;
  endfunction

  // feed symbols 0 to 238 of all eight tracks, interleaved at random
  task automatic run_engines();
    int next_symbol [8];
    int remaining;
    for (int t = 0; t < 8; t++) next_symbol[t] = 0;
    remaining = 8 * 239;
    while (remaining > 0) begin
      int track;
      track = $urandom_range(7);
      @(negedge clk);
      if (next_symbol[track] < 239 && $urandom_range(3) != 0) begin
        update = 8'(1 << track);
        update_first = next_symbol[track] == 0;
        symbol = codeword[track][next_symbol[track]];
        next_symbol[track]++;
        remaining--;
      end else begin
        update = '0;
        update_first = 1'b0;
        symbol = 8'($urandom);
      end
    end
    @(negedge clk);
    update = '0;
    update_first = 1'b0;
    @(negedge clk);
  endtask

  task automatic check(input string label, input logic [7:0] corrupted);
    for (int t = 0; t < 8; t++) begin
      logic all_zero;
      all_zero = 1'b1;
      for (int j = 0; j < 6; j++) begin
        logic [7:0] expected;
        logic [7:0] measured;
        expected = software_syndrome(t, j);
        measured = state[t][j] ^ codeword[t][239];
        if (measured != expected) begin
          $display("FAIL %s track %0d S%0d engine %02x software %02x", label, t, j, measured, expected);
          errors++;
        end
        all_zero = all_zero && state[t][j] == codeword[t][239];
      end
      if (all_zero == corrupted[t]) begin
        $display("FAIL %s track %0d all syndromes zero = %0d, corrupted = %0d", label, t, all_zero, corrupted[t]);
        errors++;
      end
    end
  endtask

  initial begin
    logic [7:0] corrupted;
    build_generator();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int round = 0; round < 4; round++) begin
      for (int t = 0; t < 8; t++) encode(t);
      for (int t = 0; t < 8; t++) begin
        for (int j = 0; j < 6; j++) begin
          if (software_syndrome(t, j) != 8'h00) begin
            $display("FAIL encoder track %0d S%0d = %02x", t, j, software_syndrome(t, j));
            errors++;
          end
        end
      end

      // flip one byte on a random half of the tracks, the last symbol included
      corrupted = round == 0 ? 8'h00 : 8'($urandom);
      for (int t = 0; t < 8; t++) begin
        if (corrupted[t]) begin
          int position;
          position = t == 3 ? 239 : $urandom_range(239);
          codeword[t][position] = codeword[t][position] ^ 8'($urandom_range(255, 1));
        end
      end
      if ($test$plusargs("break")) corrupted = 8'h00;

      run_engines();
      check($sformatf("round %0d", round), corrupted);
    end

    if (errors != 0) begin
      $fatal(1, "rwv_syndrome: %0d errors", errors);
    end
    $display("PASS rwv_syndrome: 32 codewords, engine state matches software syndromes");
    $finish;
  end

endmodule
