// AHB-Lite register slave on hclk with the two handshakes into clk_core.
// Configuration and status accesses finish with zero wait states from
// registered outputs. Every configuration write marks a transfer pending, and
// an idle handshake then copies the whole configuration into a holding
// register that hresetn does not clear and raises a four-phase request that
// the core answers by loading its shadows. Counter reads hold hreadyout low
// while a second four-phase handshake fetches the value from the core, and
// end with ERROR once the core is seen in reset.
module rwv_ahb_regs
  import rwv_pkg::*;
(
  // AHB-Lite slave
  input  logic        hclk,
  // verilator lint_off SYNCASYNCNET
  // The assertions sample the asynchronous reset as an ordinary signal.
  input  logic        hresetn,
  // verilator lint_on SYNCASYNCNET
  input  logic        hsel,
  input  logic [11:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  // IDLE and BUSY get the same zero-wait OKAY, so htrans[0] is not needed.
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // core side
  input  logic        clk_core,
  input  logic        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  // Kept for the top's port list. Both resets are held inactive in shift,
  // so the handshakes need no test-mode logic.
  input  logic        scan_mode,
  // verilator lint_on UNUSEDSIGNAL
  output logic        cfg_enable,
  output logic [3:0]  cfg_flight,
  output logic [15:0] cfg_set_time,
  output logic [8:0]  cfg_threshold,
  output logic [31:0] cfg_track_enable,
  output logic        count_read,
  output logic [6:0]  count_select,
  input  logic [15:0] count_data
);

  // core status seen from hclk
  logic core_running;
  logic config_ack;
  logic count_ack;
  logic config_acknowledge;
  logic count_acknowledge;

  rwv_sync #(
    .WIDTH(1)
  ) u_core_running_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(rst_n),
    .q(core_running)
  );

  rwv_sync #(
    .WIDTH(1)
  ) u_config_ack_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(config_acknowledge),
    .q(config_ack)
  );

  rwv_sync #(
    .WIDTH(1)
  ) u_count_ack_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(count_acknowledge),
    .q(count_ack)
  );

  // The synchronized core status is 0 for two cycles after hresetn whatever
  // the core does. This delay line matches it, so that a counter read in
  // those cycles waits instead of taking the core for being in reset.
  logic [1:0] status_settle;
  logic       status_valid;
  logic       core_in_reset;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_settle <= 2'b00;
    end else begin
      status_settle <= {status_settle[0], 1'b1};
    end
  end

  assign status_valid = status_settle[1];
  assign core_in_reset = status_valid && !core_running;

  // address decode
  logic       address_ctrl;
  logic       address_flight;
  logic       address_set_time;
  logic       address_threshold;
  logic       address_track_enable;
  logic       address_status;
  logic       address_counter;
  logic [6:0] counter_index;

  always_comb begin
    address_ctrl = 1'b0;
    address_flight = 1'b0;
    address_set_time = 1'b0;
    address_threshold = 1'b0;
    address_track_enable = 1'b0;
    address_status = 1'b0;
    address_counter = 1'b0;
    counter_index = {2'b00, haddr[6:2]};

    case (haddr)
      12'h000: address_ctrl = 1'b1;
      12'h004: address_flight = 1'b1;
      12'h008: address_set_time = 1'b1;
      12'h00C: address_threshold = 1'b1;
      12'h010: address_track_enable = 1'b1;
      12'h014: address_status = 1'b1;
      12'h020: begin
        address_counter = 1'b1;
        counter_index = 7'd64;
      end
      12'h024: begin
        address_counter = 1'b1;
        counter_index = 7'd65;
      end
      12'h028: begin
        address_counter = 1'b1;
        counter_index = 7'd66;
      end
      default: begin
        if (haddr[1:0] == 2'b00 && haddr[11:7] == 5'b00010) begin
          address_counter = 1'b1;
        end
        if (haddr[1:0] == 2'b00 && haddr[11:7] == 5'b00100) begin
          address_counter = 1'b1;
          counter_index = {2'b01, haddr[6:2]};
        end
      end
    endcase
  end

  // address phase
  logic accept;
  logic size_error;
  logic counter_read_accept;

  assign accept = hsel && hready && htrans[1] && hreadyout;
  assign size_error = hsize != 3'd2;
  assign counter_read_accept = accept && !size_error && !hwrite && address_counter;

  // data phase of a write
  logic write_ctrl;
  logic write_flight;
  logic write_set_time;
  logic write_threshold;
  logic write_track_enable;
  logic config_write;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_ctrl <= 1'b0;
      write_flight <= 1'b0;
      write_set_time <= 1'b0;
      write_threshold <= 1'b0;
      write_track_enable <= 1'b0;
    end else begin
      write_ctrl <= accept && !size_error && hwrite && address_ctrl;
      write_flight <= accept && !size_error && hwrite && address_flight;
      write_set_time <= accept && !size_error && hwrite && address_set_time;
      write_threshold <= accept && !size_error && hwrite && address_threshold;
      write_track_enable <= accept && !size_error && hwrite && address_track_enable;
    end
  end

  assign config_write = write_ctrl || write_flight || write_set_time || write_threshold
                        || write_track_enable;

  // configuration registers
  logic        reg_enable;
  logic [3:0]  reg_flight;
  logic [15:0] reg_set_time;
  logic [8:0]  reg_threshold;
  logic [31:0] reg_track_enable;

  // Values after this cycle's write. A read whose address phase meets the
  // data phase of a write to the same register returns the new value.
  logic        next_enable;
  logic [3:0]  next_flight;
  logic [15:0] next_set_time;
  logic [8:0]  next_threshold;
  logic [31:0] next_track_enable;

  assign next_enable = write_ctrl ? hwdata[0] : reg_enable;
  assign next_flight = write_flight ? hwdata[3:0] : reg_flight;
  assign next_set_time = write_set_time ? hwdata[15:0] : reg_set_time;
  assign next_threshold = write_threshold ? hwdata[8:0] : reg_threshold;
  assign next_track_enable = write_track_enable ? hwdata : reg_track_enable;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      reg_enable <= 1'b0;
      reg_flight <= DEFAULT_FLIGHT;
      reg_set_time <= DEFAULT_SET_TIME;
      reg_threshold <= DEFAULT_THRESHOLD;
      reg_track_enable <= DEFAULT_TRACK_ENABLE;
    end else begin
      reg_enable <= next_enable;
      reg_flight <= next_flight;
      reg_set_time <= next_set_time;
      reg_threshold <= next_threshold;
      reg_track_enable <= next_track_enable;
    end
  end

  // configuration transfer
  typedef enum logic [1:0] {
    CONFIG_IDLE,
    CONFIG_LOAD,
    CONFIG_REQUEST,
    CONFIG_RELEASE
  } config_phase_t;

  config_phase_t config_phase;
  logic          config_pending;
  logic          config_request;
  logic          config_start;
  logic          config_load;
  logic          config_busy;

  // A core in reset keeps the transfer pending, so the whole configuration
  // is sent again once the core is seen running. After hresetn the status
  // starts at 0, which covers the resend after the AHB side's own reset.
  assign config_start = config_phase == CONFIG_IDLE && config_pending && core_running
                        && !config_ack;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      config_pending <= 1'b1;
    end else begin
      config_pending <= (config_pending && !config_start) || config_write || !core_running;
    end
  end

  // LOAD lasts two cycles. The holding register loads at the end of the
  // first, and the request rises at the end of the second.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      config_phase <= CONFIG_IDLE;
      config_request <= 1'b0;
      config_load <= 1'b0;
    end else begin
      config_load <= config_start;
      case (config_phase)
        CONFIG_IDLE: begin
          if (config_start) begin
            config_phase <= CONFIG_LOAD;
          end
        end
        CONFIG_LOAD: begin
          if (!core_running) begin
            config_phase <= CONFIG_IDLE;
          end else if (!config_load) begin
            config_phase <= CONFIG_REQUEST;
            config_request <= 1'b1;
          end
        end
        CONFIG_REQUEST: begin
          if (config_ack || !core_running) begin
            config_phase <= CONFIG_RELEASE;
            config_request <= 1'b0;
          end
        end
        default: begin
          if (!config_ack) begin
            config_phase <= CONFIG_IDLE;
          end
        end
      endcase
    end
  end

  // The core's reset and the resend after it count as busy, so that 0
  // always means the shadows hold what the registers read. The pending
  // flag takes the reset a cycle late, so the reset status counts itself.
  assign config_busy = config_pending || config_write || config_phase == CONFIG_LOAD
                       || config_phase == CONFIG_REQUEST || core_in_reset;

  // Holding register, loaded one cycle before the request rises. hresetn
  // must not clear it: the core may be loading from it when hresetn falls.
  // The gap to the request means that a reset meeting the load edge can
  // only leave the request low. The load enable is the flop config_load
  // alone, which a reset can only clear. config_start is decoded from flops
  // that hresetn clears with some skew between them, so it can pulse while
  // the reset falls, and must not reach an unreset register.
  logic        hold_enable;
  logic [3:0]  hold_flight;
  logic [15:0] hold_set_time;
  logic [8:0]  hold_threshold;
  logic [31:0] hold_track_enable;

  always_ff @(posedge hclk) begin
    if (config_load) begin
      hold_enable <= reg_enable;
      hold_flight <= reg_flight;
      hold_set_time <= reg_set_time;
      hold_threshold <= reg_threshold;
      hold_track_enable <= reg_track_enable;
    end
  end

  rwv_config_shadow u_config_shadow (
    .clk(clk_core),
    .rst_n(rst_n),
    .request(config_request),
    .hold_enable(hold_enable),
    .hold_flight(hold_flight),
    .hold_set_time(hold_set_time),
    .hold_threshold(hold_threshold),
    .hold_track_enable(hold_track_enable),
    .acknowledge(config_acknowledge),
    .cfg_enable(cfg_enable),
    .cfg_flight(cfg_flight),
    .cfg_set_time(cfg_set_time),
    .cfg_threshold(cfg_threshold),
    .cfg_track_enable(cfg_track_enable)
  );

  // counter read handshake
  typedef enum logic [1:0] {
    COUNT_IDLE,
    COUNT_REQUEST,
    COUNT_RELEASE
  } count_phase_t;

  count_phase_t count_phase;
  logic         count_request;
  logic         count_waiting;
  logic         count_start;
  logic [15:0]  count_hold;

  // (hreadyout, hresp) = (0, 0) only while a counter read waits
  assign count_waiting = !hreadyout && !hresp;

  assign count_start = count_phase == COUNT_IDLE && !count_ack && status_valid && core_running
                       && (counter_read_accept || count_waiting);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      count_phase <= COUNT_IDLE;
      count_request <= 1'b0;
    end else begin
      case (count_phase)
        COUNT_IDLE: begin
          if (count_start) begin
            count_phase <= COUNT_REQUEST;
            count_request <= 1'b1;
          end
        end
        COUNT_REQUEST: begin
          if (count_ack || core_in_reset) begin
            count_phase <= COUNT_RELEASE;
            count_request <= 1'b0;
          end
        end
        default: begin
          if (!count_ack) begin
            count_phase <= COUNT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      count_select <= '0;
    end else if (counter_read_accept) begin
      count_select <= counter_index;
    end
  end

  rwv_counter_fetch u_counter_fetch (
    .clk(clk_core),
    .rst_n(rst_n),
    .request(count_request),
    .acknowledge(count_acknowledge),
    .hold(count_hold),
    .count_read(count_read),
    .count_data(count_data)
  );

  // read data
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (address_ctrl) begin
      register_value[0] = next_enable;
    end
    if (address_flight) begin
      register_value[3:0] = next_flight;
    end
    if (address_set_time) begin
      register_value[15:0] = next_set_time;
    end
    if (address_threshold) begin
      register_value[8:0] = next_threshold;
    end
    if (address_track_enable) begin
      register_value = next_track_enable;
    end
    if (address_status) begin
      register_value[1:0] = {config_busy, core_in_reset};
    end
  end

  // response
  logic        next_ready;
  logic        next_error;
  logic [31:0] next_rdata;

  always_comb begin
    next_ready = 1'b1;
    next_error = 1'b0;
    next_rdata = '0;

    if (count_waiting) begin
      if (core_in_reset) begin
        next_ready = 1'b0;
        next_error = 1'b1;
      end else if (count_phase == COUNT_REQUEST && count_ack) begin
        next_rdata = {16'h0000, count_hold};
      end else begin
        next_ready = 1'b0;
      end
    end else if (!hreadyout) begin
      // second cycle of ERROR
      next_error = 1'b1;
    end else if (accept) begin
      if (size_error || (counter_read_accept && core_in_reset)) begin
        next_ready = 1'b0;
        next_error = 1'b1;
      end else if (counter_read_accept) begin
        next_ready = 1'b0;
      end else if (!hwrite) begin
        next_rdata = register_value;
      end
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      hreadyout <= next_ready;
      hresp <= next_error;
      hrdata <= next_rdata;
    end
  end

  // handshake invariants
  holding_loads_when_idle: assert property (@(posedge hclk) disable iff (!hresetn)
    !config_load || (config_phase == CONFIG_LOAD && !config_request && !config_ack));

  config_request_in_phase: assert property (@(posedge hclk) disable iff (!hresetn)
    config_request == (config_phase == CONFIG_REQUEST));

  count_request_while_waiting: assert property (@(posedge hclk) disable iff (!hresetn)
    !count_request || (count_waiting && count_phase == COUNT_REQUEST));

  select_steady_in_request: assert property (@(posedge hclk) disable iff (!hresetn)
    !count_request || !counter_read_accept);

endmodule
