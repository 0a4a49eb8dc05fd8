// Unit testbench of rwv_error_counters against a behavioural model
`timescale 1ns/1ps

module rwv_error_counters_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        report_event = 1'b0;
  logic [4:0]  report_track = '0;
  logic        report_failed = 1'b0;
  logic [8:0]  report_mismatch = '0;
  logic        drop_no_slot = 1'b0;
  logic        drop_queue_full = 1'b0;
  logic        drop_expired = 1'b0;
  logic        count_read = 1'b0;
  logic [6:0]  count_select = '0;
  logic [15:0] count_data;

  rwv_error_counters dut (.*);

  always #4.1665 clk = ~clk;

  // model
  int model [67];
  int errors = 0;
  int checks = 0;
  logic        expect_valid = 1'b0;
  logic [15:0] expected = '0;
  logic [6:0]  expected_select = '0;

  function automatic int saturate(input int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  function automatic int model_value(input logic [6:0] select);
    return (select < 7'd67) ? model[select] : 0;
  endfunction

  // Drive one cycle at the falling edge. The expected read value is taken
  // from the model before this cycle's events, as the port promises.
  task automatic cycle(input logic event_valid, input int track, input logic failed,
                       input int mismatch, input logic [2:0] drops, input logic read,
                       input logic [6:0] select);
    @(negedge clk);
    if (expect_valid) begin
      checks++;
      if (count_data !== expected) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR select %0d: count_data %h, expected %h at %0t", expected_select,
                   count_data, expected, $time);
        end
      end
    end
    report_event = event_valid;
    report_track = 5'(track);
    report_failed = failed;
    report_mismatch = 9'(mismatch);
    {drop_no_slot, drop_queue_full, drop_expired} = drops;
    count_read = read;
    count_select = select;
    expect_valid = read;
    expected = 16'(model_value(select));
    expected_select = select;
    if (event_valid) begin
      if (failed) begin
        model[track] = saturate(model[track] + 1);
      end
      model[32 + track] = saturate(model[32 + track] + mismatch);
    end
    if (drops[2]) model[64] = saturate(model[64] + 1);
    if (drops[1]) model[65] = saturate(model[65] + 1);
    if (drops[0]) model[66] = saturate(model[66] + 1);
  endtask

  task automatic reset_all();
    @(negedge clk);
    rst_n = 1'b0;
    foreach (model[i]) model[i] = 0;
    expect_valid = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic read_everything();
    for (int s = 0; s < 128; s++) begin
      cycle(1'b0, 0, 1'b0, 0, 3'b000, 1'b1, 7'(s));
    end
  endtask

  initial begin
    int seed;
    int track;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    reset_all();

    // random traffic with reads that meet reports on the same track
    for (int i = 0; i < 200000; i++) begin
      track = $urandom_range(31);
      cycle($urandom_range(3) != 0, track, $urandom_range(1) == 1,
            ($urandom_range(3) == 0) ? 480 : $urandom_range(480),
            3'($urandom_range(7)), $urandom_range(1) == 1,
            ($urandom_range(1) == 1) ? 7'(track + 32 * $urandom_range(1))
                                     : 7'($urandom_range(127)));
    end
    read_everything();

    // saturation: one track and all drop counters pushed past 0xFFFF
    for (int i = 0; i < 70000; i++) begin
      cycle(1'b1, 17, 1'b1, 480, 3'b111, i % 97 == 0, 7'(17 + 32 * (i % 2)));
    end
    read_everything();
    if (model[17] != 65535 || model[49] != 65535 || model[64] != 65535) begin
      errors++;
      $display("ERROR saturation not reached by the model");
    end

    // reset clears every counter
    reset_all();
    read_everything();
    cycle(1'b0, 0, 1'b0, 0, 3'b000, 1'b0, 7'd0);

    $display("FIGURE counter_read_checks %0d", checks);
    if (errors == 0) begin
      $display("PASS rwv_error_counters_tb");
    end else begin
      $display("FAIL rwv_error_counters_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
