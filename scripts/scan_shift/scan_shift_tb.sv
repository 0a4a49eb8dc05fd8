// Shift a pattern through every scan chain and watch the reset pins
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SCAN_PERIOD = 40.0;
  localparam int PATTERN = 256;

  // scan_clk, and the functional clocks left running behind their muxes
  logic scan_clk = 1'b0;
  logic [7:0] functional_clock = '0;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  for (genvar index = 0; index < 8; index++) begin : g_clock
    initial begin
      #(1.3 + 0.7 * index);
      forever #(4.0 + 0.5 * index) functional_clock[index] = ~functional_clock[index];
    end
  end

  `include "hookup.svh"

  // pattern per chain from a 31-bit LFSR
  logic [PATTERN-1:0] pattern [CHAINS];
  initial begin
    logic [30:0] lfsr;
    lfsr = 31'h2545_F491;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        pattern[chain][bit_index] = lfsr[0];
      end
  end

  // reset pins: all high before the shift, and no edge during it
  bit shifting = 1'b0;
  int reset_events = 0;
  logic [RESET_NETS-1:0] reset_before;

  always @(reset_pins) if (shifting) begin
    for (int index = 0; index < RESET_NETS; index++)
      if (reset_pins[index] !== reset_before[index]) begin
        if (reset_events < 10)
          $display("FAIL %.1f ns: reset net %s went %b -> %b", $realtime, reset_name(index),
                   reset_before[index], reset_pins[index]);
        reset_events++;
      end
    reset_before = reset_pins;
  end

  int first_out [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int failures = 0;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_out[chain] = -1;
      mismatches[chain] = 0;
    end

    // Two scan_clk cycles open the latch-based clock gates. scan_in is X
    // until the pattern starts, so these edges shift in nothing that counts.
    repeat (2) @(posedge scan_clk);
    @(negedge scan_clk);
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] > longest) longest = length[chain];
    for (int index = 0; index < RESET_NETS; index++)
      if (reset_pins[index] !== 1'b1) begin
        if (failures < 10)
          $display("FAIL before the shift: reset net %s is %b", reset_name(index), reset_pins[index]);
        failures++;
      end
    reset_before = reset_pins;
    shifting = 1'b1;

    // Bit b enters before rising edge b and must show at scan_out after
    // rising edge b + length - 1. Flops start at X and are never reset, so
    // scan_out stays X until the first bit arrives.
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = cycle - length[chain] + 1;
        if (first_out[chain] < 0 && !$isunknown(scan_out[chain]))
          first_out[chain] = cycle + 1;
        if (bit_index >= 0 && bit_index < PATTERN
            && scan_out[chain] !== (pattern[chain][bit_index] ^ inverted[chain])) begin
          if (mismatches[chain] < 3)
            $display("FAIL chain %0d: bit %0d came out as %b", chain, bit_index, scan_out[chain]);
          mismatches[chain]++;
        end
      end
    end
    shifting = 1'b0;

    $display("");
    $display("chain   netlist length   first bit out after   pattern bits wrong");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d   %14d   %19d   %18d", chain, length[chain], first_out[chain], mismatches[chain]);
      if (first_out[chain] != length[chain] || mismatches[chain] != 0) failures++;
    end
    $display("reset pin edges during the shift: %0d on %0d nets watched", reset_events, RESET_NETS);
    if (failures + reset_events == 0)
      $display("SCAN PASS: %0d chains, %0d scan_clk cycles", CHAINS, longest + PATTERN);
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
