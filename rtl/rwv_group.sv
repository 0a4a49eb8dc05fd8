// Partition rwv_group: capture, FIFOs, framers, syndrome engines, echo banks,
// comparator and verdict for the eight tracks of one group.
module rwv_group
  import rwv_pkg::*;
(
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       rck,
  input  logic [7:0] rd_data,
  input  logic [7:0] rd_valid,
  input  logic [15:0] we_data,
  input  logic [2:0] we_track,
  input  logic       we_valid,
  output logic       rpt_valid,
  input  logic       rpt_ready,
  output logic [7:0] rpt_set,
  output logic [2:0] rpt_track,
  output logic [8:0] rpt_mismatch,
  output logic [5:0] rpt_flags,
  output logic [3:0] rpt_age,
  input  logic       cfg_enable,
  input  logic [8:0] cfg_threshold,
  input  logic [1:0] group_id,
  input  logic       scan_clk,
  input  logic       scan_en,
  input  logic       scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  // Scan chains are stitched by the flow, so scan_in has no RTL load.
  input  logic [3:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0] scan_out
);

  assign scan_out = '0;

  // rck clocks, scan_clk in shift mode
  logic rck_clk;
  logic rck_inverted;
  logic rck_fall_clk;

  rwv_clock_mux u_rck_mux (
    .clk0(rck),
    .clk1(scan_clk),
    .sel(scan_mode),
    .clk_out(rck_clk)
  );

  rwv_clock_inv u_rck_inv (
    .clk_in(rck),
    .clk_out(rck_inverted)
  );

  rwv_clock_mux u_rck_fall_mux (
    .clk0(rck_inverted),
    .clk1(scan_clk),
    .sel(scan_mode),
    .clk_out(rck_fall_clk)
  );

  // local resets
  logic core_rst_n;
  logic rck_rst_n;

  rwv_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  rwv_reset_sync u_rck_reset_sync (
    .clk(rck_clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rck_rst_n)
  );

  // lane capture
  logic            entry_write;
  logic [7:0][7:0] entry_data;

  rwv_lane_capture u_lane_capture (
    .rck_clk(rck_clk),
    .rck_fall_clk(rck_fall_clk),
    .rst_n(rck_rst_n),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .entry_write(entry_write),
    .entry_data(entry_data)
  );

  // elastic FIFOs
  logic [7:0][7:0] fifo_data;
  logic [7:0]      fifo_empty;
  logic [7:0]      fifo_pop;
  // verilator lint_off UNUSEDSIGNAL
  // wr_full is checked inside each FIFO by its own assertion.
  logic [7:0]      fifo_full;
  // verilator lint_on UNUSEDSIGNAL

  rwv_elastic_fifo #(
    .WIDTH(8),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo0 (
    .wr_clk(rck_clk),
    .wr_rst_n(rck_rst_n),
    .wr_en(entry_write),
    .wr_data(entry_data[0]),
    .wr_full(fifo_full[0]),
    .rd_clk(clk_core),
    .rd_rst_n(core_rst_n),
    .rd_en(fifo_pop[0]),
    .rd_data(fifo_data[0]),
    .rd_empty(fifo_empty[0]),
    .scan_en(scan_en)
  );

  rwv_elastic_fifo #(
    .WIDTH(8),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo1 (
    .wr_clk(rck_clk),
    .wr_rst_n(rck_rst_n),
    .wr_en(entry_write),
    .wr_data(entry_data[1]),
    .wr_full(fifo_full[1]),
    .rd_clk(clk_core),
    .rd_rst_n(core_rst_n),
    .rd_en(fifo_pop[1]),
    .rd_data(fifo_data[1]),
    .rd_empty(fifo_empty[1]),
    .scan_en(scan_en)
  );

  rwv_elastic_fifo #(
    .WIDTH(8),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo2 (
    .wr_clk(rck_clk),
    .wr_rst_n(rck_rst_n),
    .wr_en(entry_write),
    .wr_data(entry_data[2]),
    .wr_full(fifo_full[2]),
    .rd_clk(clk_core),
    .rd_rst_n(core_rst_n),
    .rd_en(fifo_pop[2]),
    .rd_data(fifo_data[2]),
    .rd_empty(fifo_empty[2]),
    .scan_en(scan_en)
  );

  rwv_elastic_fifo #(
    .WIDTH(8),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo3 (
    .wr_clk(rck_clk),
    .wr_rst_n(rck_rst_n),
    .wr_en(entry_write),
    .wr_data(entry_data[3]),
    .wr_full(fifo_full[3]),
    .rd_clk(clk_core),
    .rd_rst_n(core_rst_n),
    .rd_en(fifo_pop[3]),
    .rd_data(fifo_data[3]),
    .rd_empty(fifo_empty[3]),
    .scan_en(scan_en)
  );

  rwv_elastic_fifo #(
    .WIDTH(8),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo4 (
    .wr_clk(rck_clk),
    .wr_rst_n(rck_rst_n),
    .wr_en(entry_write),
    .wr_data(entry_data[4]),
    .wr_full(fifo_full[4]),
    .rd_clk(clk_core),
    .rd_rst_n(core_rst_n),
    .rd_en(fifo_pop[4]),
    .rd_data(fifo_data[4]),
    .rd_empty(fifo_empty[4]),
    .scan_en(scan_en)
  );

  rwv_elastic_fifo #(
    .WIDTH(8),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo5 (
    .wr_clk(rck_clk),
    .wr_rst_n(rck_rst_n),
    .wr_en(entry_write),
    .wr_data(entry_data[5]),
    .wr_full(fifo_full[5]),
    .rd_clk(clk_core),
    .rd_rst_n(core_rst_n),
    .rd_en(fifo_pop[5]),
    .rd_data(fifo_data[5]),
    .rd_empty(fifo_empty[5]),
    .scan_en(scan_en)
  );

  rwv_elastic_fifo #(
    .WIDTH(8),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo6 (
    .wr_clk(rck_clk),
    .wr_rst_n(rck_rst_n),
    .wr_en(entry_write),
    .wr_data(entry_data[6]),
    .wr_full(fifo_full[6]),
    .rd_clk(clk_core),
    .rd_rst_n(core_rst_n),
    .rd_en(fifo_pop[6]),
    .rd_data(fifo_data[6]),
    .rd_empty(fifo_empty[6]),
    .scan_en(scan_en)
  );

  rwv_elastic_fifo #(
    .WIDTH(8),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo7 (
    .wr_clk(rck_clk),
    .wr_rst_n(rck_rst_n),
    .wr_en(entry_write),
    .wr_data(entry_data[7]),
    .wr_full(fifo_full[7]),
    .rd_clk(clk_core),
    .rd_rst_n(core_rst_n),
    .rd_en(fifo_pop[7]),
    .rd_data(fifo_data[7]),
    .rd_empty(fifo_empty[7]),
    .scan_en(scan_en)
  );

  // framer events
  logic [7:0]      pair_open;
  logic [7:0][7:0] pair_set;
  logic [7:0]      pair_header_lost;
  logic [7:0]      pair_reference;
  logic [7:0]      byte_next;
  logic [7:0]      byte_valid;
  logic [7:0][7:0] byte_index;
  logic [7:0][7:0] byte_a;
  logic [7:0][7:0] byte_b;
  logic [7:0]      pair_close;
  logic [7:0]      pair_truncated;
  logic [7:0]      pair_quiet;
  logic [7:0]      open_claim;
  logic [7:0][7:0] open_set;

  // echo writer
  logic [7:0][3:0]      tag_owed;
  logic [7:0]           miss_valid;
  logic [7:0][7:0]      miss_set;
  logic [7:0]           miss_taken;
  logic [7:0][3:0]      tag_valid;
  logic [7:0][3:0][7:0] tag_set;
  logic [7:0][3:0]      tag_load;
  logic [7:0][3:0][5:0] echo_words;
  logic [3:0]           bank_write;
  logic [3:0][8:0]      bank_write_address;
  logic [3:0][63:0]     bank_write_data;

  rwv_echo_writer u_echo_writer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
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
    .bank_write_data(bank_write_data),
    .pair_open(pair_open),
    .pair_set(pair_set),
    .open_claim(open_claim),
    .open_set(open_set),
    .tag_owed(tag_owed),
    .miss_valid(miss_valid),
    .miss_set(miss_set),
    .miss_taken(miss_taken)
  );

  // framers

  rwv_framer u_framer0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .track_number({group_id, 3'd0}),
    .entry_data(fifo_data[0]),
    .entry_empty(fifo_empty[0]),
    .entry_pop(fifo_pop[0]),
    .tag_valid(tag_valid[0]),
    .tag_set(tag_set[0]),
    .tag_owed(tag_owed[0]),
    .pair_open(pair_open[0]),
    .pair_set(pair_set[0]),
    .pair_header_lost(pair_header_lost[0]),
    .pair_reference(pair_reference[0]),
    .byte_next(byte_next[0]),
    .byte_valid(byte_valid[0]),
    .byte_index(byte_index[0]),
    .byte_a(byte_a[0]),
    .byte_b(byte_b[0]),
    .pair_close(pair_close[0]),
    .pair_truncated(pair_truncated[0]),
    .pair_quiet(pair_quiet[0]),
    .open_claim(open_claim[0]),
    .open_set(open_set[0])
  );

  rwv_framer u_framer1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .track_number({group_id, 3'd1}),
    .entry_data(fifo_data[1]),
    .entry_empty(fifo_empty[1]),
    .entry_pop(fifo_pop[1]),
    .tag_valid(tag_valid[1]),
    .tag_set(tag_set[1]),
    .tag_owed(tag_owed[1]),
    .pair_open(pair_open[1]),
    .pair_set(pair_set[1]),
    .pair_header_lost(pair_header_lost[1]),
    .pair_reference(pair_reference[1]),
    .byte_next(byte_next[1]),
    .byte_valid(byte_valid[1]),
    .byte_index(byte_index[1]),
    .byte_a(byte_a[1]),
    .byte_b(byte_b[1]),
    .pair_close(pair_close[1]),
    .pair_truncated(pair_truncated[1]),
    .pair_quiet(pair_quiet[1]),
    .open_claim(open_claim[1]),
    .open_set(open_set[1])
  );

  rwv_framer u_framer2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .track_number({group_id, 3'd2}),
    .entry_data(fifo_data[2]),
    .entry_empty(fifo_empty[2]),
    .entry_pop(fifo_pop[2]),
    .tag_valid(tag_valid[2]),
    .tag_set(tag_set[2]),
    .tag_owed(tag_owed[2]),
    .pair_open(pair_open[2]),
    .pair_set(pair_set[2]),
    .pair_header_lost(pair_header_lost[2]),
    .pair_reference(pair_reference[2]),
    .byte_next(byte_next[2]),
    .byte_valid(byte_valid[2]),
    .byte_index(byte_index[2]),
    .byte_a(byte_a[2]),
    .byte_b(byte_b[2]),
    .pair_close(pair_close[2]),
    .pair_truncated(pair_truncated[2]),
    .pair_quiet(pair_quiet[2]),
    .open_claim(open_claim[2]),
    .open_set(open_set[2])
  );

  rwv_framer u_framer3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .track_number({group_id, 3'd3}),
    .entry_data(fifo_data[3]),
    .entry_empty(fifo_empty[3]),
    .entry_pop(fifo_pop[3]),
    .tag_valid(tag_valid[3]),
    .tag_set(tag_set[3]),
    .tag_owed(tag_owed[3]),
    .pair_open(pair_open[3]),
    .pair_set(pair_set[3]),
    .pair_header_lost(pair_header_lost[3]),
    .pair_reference(pair_reference[3]),
    .byte_next(byte_next[3]),
    .byte_valid(byte_valid[3]),
    .byte_index(byte_index[3]),
    .byte_a(byte_a[3]),
    .byte_b(byte_b[3]),
    .pair_close(pair_close[3]),
    .pair_truncated(pair_truncated[3]),
    .pair_quiet(pair_quiet[3]),
    .open_claim(open_claim[3]),
    .open_set(open_set[3])
  );

  rwv_framer u_framer4 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .track_number({group_id, 3'd4}),
    .entry_data(fifo_data[4]),
    .entry_empty(fifo_empty[4]),
    .entry_pop(fifo_pop[4]),
    .tag_valid(tag_valid[4]),
    .tag_set(tag_set[4]),
    .tag_owed(tag_owed[4]),
    .pair_open(pair_open[4]),
    .pair_set(pair_set[4]),
    .pair_header_lost(pair_header_lost[4]),
    .pair_reference(pair_reference[4]),
    .byte_next(byte_next[4]),
    .byte_valid(byte_valid[4]),
    .byte_index(byte_index[4]),
    .byte_a(byte_a[4]),
    .byte_b(byte_b[4]),
    .pair_close(pair_close[4]),
    .pair_truncated(pair_truncated[4]),
    .pair_quiet(pair_quiet[4]),
    .open_claim(open_claim[4]),
    .open_set(open_set[4])
  );

  rwv_framer u_framer5 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .track_number({group_id, 3'd5}),
    .entry_data(fifo_data[5]),
    .entry_empty(fifo_empty[5]),
    .entry_pop(fifo_pop[5]),
    .tag_valid(tag_valid[5]),
    .tag_set(tag_set[5]),
    .tag_owed(tag_owed[5]),
    .pair_open(pair_open[5]),
    .pair_set(pair_set[5]),
    .pair_header_lost(pair_header_lost[5]),
    .pair_reference(pair_reference[5]),
    .byte_next(byte_next[5]),
    .byte_valid(byte_valid[5]),
    .byte_index(byte_index[5]),
    .byte_a(byte_a[5]),
    .byte_b(byte_b[5]),
    .pair_close(pair_close[5]),
    .pair_truncated(pair_truncated[5]),
    .pair_quiet(pair_quiet[5]),
    .open_claim(open_claim[5]),
    .open_set(open_set[5])
  );

  rwv_framer u_framer6 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .track_number({group_id, 3'd6}),
    .entry_data(fifo_data[6]),
    .entry_empty(fifo_empty[6]),
    .entry_pop(fifo_pop[6]),
    .tag_valid(tag_valid[6]),
    .tag_set(tag_set[6]),
    .tag_owed(tag_owed[6]),
    .pair_open(pair_open[6]),
    .pair_set(pair_set[6]),
    .pair_header_lost(pair_header_lost[6]),
    .pair_reference(pair_reference[6]),
    .byte_next(byte_next[6]),
    .byte_valid(byte_valid[6]),
    .byte_index(byte_index[6]),
    .byte_a(byte_a[6]),
    .byte_b(byte_b[6]),
    .pair_close(pair_close[6]),
    .pair_truncated(pair_truncated[6]),
    .pair_quiet(pair_quiet[6]),
    .open_claim(open_claim[6]),
    .open_set(open_set[6])
  );

  rwv_framer u_framer7 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .track_number({group_id, 3'd7}),
    .entry_data(fifo_data[7]),
    .entry_empty(fifo_empty[7]),
    .entry_pop(fifo_pop[7]),
    .tag_valid(tag_valid[7]),
    .tag_set(tag_set[7]),
    .tag_owed(tag_owed[7]),
    .pair_open(pair_open[7]),
    .pair_set(pair_set[7]),
    .pair_header_lost(pair_header_lost[7]),
    .pair_reference(pair_reference[7]),
    .byte_next(byte_next[7]),
    .byte_valid(byte_valid[7]),
    .byte_index(byte_index[7]),
    .byte_a(byte_a[7]),
    .byte_b(byte_b[7]),
    .pair_close(pair_close[7]),
    .pair_truncated(pair_truncated[7]),
    .pair_quiet(pair_quiet[7]),
    .open_claim(open_claim[7]),
    .open_set(open_set[7])
  );

  // Syndrome engine arbitration. A byte pair requests an engine in the cycle
  // before its byte_valid and waits in symbol_waiting until granted. The
  // grant is registered, so the engines read the framer's byte registers in
  // the next cycle, and eight tracks are served before the framer can load a
  // track's next byte pair. Byte pair 239 only goes to the verdict compares.
  logic [7:0] symbol_request;
  logic [7:0] symbol_waiting;
  logic [7:0] symbol_grant;
  logic [7:0] symbol_update;
  logic [7:0] symbol_first;
  logic       update_first;

  assign symbol_request = symbol_waiting | byte_next;

  rwv_arbiter #(
    .WIDTH(8)
  ) u_syndrome_arbiter (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .request(symbol_request),
    .advance(1'b1),
    .grant(symbol_grant)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      symbol_waiting <= '0;
      symbol_update <= '0;
      symbol_first <= '0;
      update_first <= 1'b0;
    end else begin
      symbol_update <= symbol_grant;
      update_first <= |(symbol_grant & symbol_first);
      for (int track = 0; track < 8; track++) begin
        if (pair_open[track]) begin
          symbol_waiting[track] <= 1'b0;
          symbol_first[track] <= 1'b1;
        end else begin
          symbol_waiting[track] <= symbol_request[track] && !symbol_grant[track];
          if (symbol_grant[track]) begin
            symbol_first[track] <= 1'b0;
          end
        end
      end
    end
  end

  // granted byte pair
  logic [7:0] symbol_a;
  logic [7:0] symbol_b;

  always_comb begin
    symbol_a = '0;
    symbol_b = '0;
    for (int track = 0; track < 8; track++) begin
      if (symbol_update[track]) begin
        symbol_a = symbol_a | byte_a[track];
        symbol_b = symbol_b | byte_b[track];
      end
    end
  end

  logic [7:0][5:0][7:0] syndrome_a;
  logic [7:0][5:0][7:0] syndrome_b;

  rwv_syndrome u_syndrome_a (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .update(symbol_update),
    .update_first(update_first),
    .symbol(symbol_a),
    .state(syndrome_a)
  );

  rwv_syndrome u_syndrome_b (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .update(symbol_update),
    .update_first(update_first),
    .symbol(symbol_b),
    .state(syndrome_b)
  );

  // A byte pair of a track never finds the previous one still waiting, and
  // the update for byte pair 238 is done before byte pair 239 is compared.
  for (genvar track = 0; track < 8; track++) begin : g_check
    engine_keeps_up: assert property (@(posedge clk_core) disable iff (!core_rst_n)
      !(byte_next[track] && symbol_waiting[track]));

    engine_state_final: assert property (@(posedge clk_core) disable iff (!core_rst_n)
      !(byte_valid[track] && pair_close[track] && !pair_truncated[track]
        && (symbol_waiting[track] || symbol_update[track])));
  end

  // echo banks
  logic [3:0]       port_enable;
  logic [3:0]       port_write;
  logic [3:0][8:0]  port_address;
  logic [3:0][63:0] port_write_data;
  logic [3:0][63:0] port_read_data;

  rwv_bank u_bank0 (
    .clk(clk_core),
    .enable(port_enable[0]),
    .write(port_write[0]),
    .address(port_address[0]),
    .write_data(port_write_data[0]),
    .read_data(port_read_data[0])
  );

  rwv_bank u_bank1 (
    .clk(clk_core),
    .enable(port_enable[1]),
    .write(port_write[1]),
    .address(port_address[1]),
    .write_data(port_write_data[1]),
    .read_data(port_read_data[1])
  );

  rwv_bank u_bank2 (
    .clk(clk_core),
    .enable(port_enable[2]),
    .write(port_write[2]),
    .address(port_address[2]),
    .write_data(port_write_data[2]),
    .read_data(port_read_data[2])
  );

  rwv_bank u_bank3 (
    .clk(clk_core),
    .enable(port_enable[3]),
    .write(port_write[3]),
    .address(port_address[3]),
    .write_data(port_write_data[3]),
    .read_data(port_read_data[3])
  );

  // comparator
  logic [7:0][8:0] close_count;
  logic [7:0][1:0] close_added;
  logic [7:0]      close_reference;

  rwv_comparator u_comparator (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pair_open(pair_open),
    .pair_set(pair_set),
    .pair_reference(pair_reference),
    .pair_close(pair_close),
    .byte_valid(byte_valid),
    .byte_index(byte_index),
    .byte_a(byte_a),
    .byte_b(byte_b),
    .tag_valid(tag_valid),
    .tag_set(tag_set),
    .tag_load(tag_load),
    .echo_words(echo_words),
    .bank_write(bank_write),
    .bank_write_address(bank_write_address),
    .bank_write_data(bank_write_data),
    .port_enable(port_enable),
    .port_write(port_write),
    .port_address(port_address),
    .port_write_data(port_write_data),
    .port_read_data(port_read_data),
    .close_count(close_count),
    .close_added(close_added),
    .close_reference(close_reference)
  );

  // verdict and report port
  rwv_verdict u_verdict (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pair_close(pair_close),
    .pair_truncated(pair_truncated),
    .pair_quiet(pair_quiet),
    .pair_set(pair_set),
    .pair_header_lost(pair_header_lost),
    .byte_a(byte_a),
    .byte_b(byte_b),
    .syndrome_a(syndrome_a),
    .syndrome_b(syndrome_b),
    .close_count(close_count),
    .close_added(close_added),
    .close_reference(close_reference),
    .miss_valid(miss_valid),
    .miss_set(miss_set),
    .miss_taken(miss_taken),
    .cfg_enable(cfg_enable),
    .cfg_threshold(cfg_threshold),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_set(rpt_set),
    .rpt_track(rpt_track),
    .rpt_mismatch(rpt_mismatch),
    .rpt_flags(rpt_flags),
    .rpt_age(rpt_age)
  );

endmodule
