// Bank wrappers: read data two cycles after the request, held until the next read
`timescale 1ns/1ps
module rwv_bank_tb;

  logic        clk = 1'b0;
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [8:0]  address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;
  logic [31:0] queue_read_data;

  rwv_bank dut (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  rwv_queue_bank dut_queue (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data[31:0]),
    .read_data(queue_read_data)
  );

  always #(25.0 / 6.0) clk = ~clk;

  logic [63:0] memory [512];
  int          errors = 0;
  int          reads = 0;
  int          latency = 2;

  // A read requested in cycle k shows from cycle k + latency until the next
  // read's data arrive.
  typedef struct {
    int          cycle;
    logic [63:0] data;
  } read_t;

  read_t       read_log [$];
  logic [63:0] expected_data = '0;
  bit          expected_known = 1'b0;

  initial begin
    void'($value$plusargs("latency=%d", latency));
    for (int address_index = 0; address_index < 16; address_index++) begin
      memory[address_index] = '0;
    end
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);

      while (read_log.size() != 0 && read_log[0].cycle <= cycle - latency) begin
        expected_data = read_log.pop_front().data;
        expected_known = 1'b1;
      end
      if (expected_known && (read_data !== expected_data || queue_read_data !== expected_data[31:0])) begin
        if (errors < 10) begin
          $display("ERROR %0t read_data %h/%h expected %h", $realtime, read_data, queue_read_data, expected_data);
        end
        errors++;
      end

      // The first 16 cycles write every address once.
      enable = cycle < 16 || $urandom_range(3) != 0;
      write = cycle < 16 || $urandom_range(1) == 1;
      address = cycle < 16 ? 9'(cycle) : 9'($urandom_range(15));
      write_data = {$urandom, $urandom};

      if (enable && !write) begin
        read_log.push_back('{cycle, memory[address]});
        reads++;
      end
      if (enable && write) begin
        memory[address] = write_data;
      end
    end
    $display("reads %0d", reads);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL errors %0d", errors);
    end
    $finish;
  end

endmodule
