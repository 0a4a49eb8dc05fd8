Lavender-RWV microarchitecture
==============================

This document fixes the units of both levels, their instance names and the
signals between them. The ports of the two levels, the formats and the
registers are in the Lavender-RWV interface document. All modules are in
``rtl/``, one module per file, named as the module. Shared constants are in
``rtl/rwv_pkg.sv`` (package ``rwv_pkg``).

Shared constants
----------------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - use
   * - FIFO_DEPTH
     - 8
     - elastic FIFO entries per track (power of two, 8 or 16; 4 is below the
       safe depth)
   * - PAIR_BITS
     - 3904
     - valid bits per pair
   * - DATA_PAIRS
     - 240
     - byte pairs per pair (codeword length)
   * - SYNC_MARK
     - 32'h1ACFFC1D
     -
   * - TRUNCATE_CYCLES
     - 64
     - clk_core cycles without a valid bit that close an open pair
   * - REPORT_LIMIT
     - 12
     - the latency limit used by the allocator's age rule

Wrappers
--------

Clock gates, clock muxes, synchronizers and SRAMs are used only through these
wrappers. The clock wrappers instantiate kit cells so that synthesis keeps
them.

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - behaviour
   * - rwv_sync #(WIDTH=1)
     - clk, rst_n, d[WIDTH-1:0], q[WIDTH-1:0]
     - two flops in series per bit, asynchronous reset to 0
   * - rwv_reset_sync
     - clk, rst_in_n, scan_mode, rst_out_n
     - asserts with rst_in_n, releases on the second rising clk edge after
       rst_in_n rises (an rwv_sync with d = 1). With scan_mode = 1, rst_out_n
       = rst_in_n, so that shifting never resets a domain
   * - rwv_clock_mux
     - clk0, clk1, sel, clk_out
     - clk_out = sel ? clk1 : clk0 (sg13g2_mux2_2)
   * - rwv_clock_inv
     - clk_in, clk_out
     - clk_out = ~clk_in (sg13g2_inv_2)
   * - rwv_clock_gate
     - clk, enable, test_enable, gclk
     - latch-based gate (sg13g2_slgcp_1, GATE = enable, SCE = test_enable);
       gclk pulses in the cycles in which enable was high at the rising edge.
       test_enable is scan_en
   * - rwv_bank
     - clk, enable, write, address[8:0], write_data[63:0], read_data[63:0]
     - RM_IHPSG13_1P_512x64_c2_bm_bist as ``u_sram``, A_DLY tied 1, A_BM all
       ones, BIST pins tied off. The request (enable, write, address,
       write_data) is taken at the rising edge that ends the request cycle k;
       read_data is valid from a register at the macro pins in cycle k+2 and
       holds until the next read's data
   * - rwv_queue_bank
     - clk, enable, write, address[8:0], write_data[31:0], read_data[31:0]
     - RM_IHPSG13_1P_512x32_c2_bm_bist as ``u_sram``, otherwise as rwv_bank

Partition rwv_group
-------------------

Clocking. ``u_rck_mux`` (rwv_clock_mux, sel = scan_mode) gives rck_clk from
rck and scan_clk. ``u_rck_inv`` and ``u_rck_fall_mux`` give rck_fall_clk =
scan_mode ? scan_clk : ~rck, so that the falling-edge capture flops are
rising-edge flops on an inverted branch and shift on scan_clk like every other
flop. The core logic runs on the clk_core pin directly (the top muxes it).
``u_core_reset_sync`` (clk_core) and ``u_rck_reset_sync`` (rck_clk) make the
two local resets from rst_n.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - connects
   * - u_lane_capture
     - rwv_lane_capture
     - rck_clk, rck_fall_clk, rck_rst_n, rd_data, rd_valid; gives
       entry_write and entry_data[t][7:0] = {data[3:0], valid[3:0]} per track,
       bit 3 the first in time (rising-edge bit of the first rck cycle),
       bit 2 its falling-edge bit, bits 1 and 0 those of the second cycle.
       entry_write pulses every second rck_clk cycle from reset release
   * - u_fifo0 .. u_fifo7
     - rwv_elastic_fifo #(WIDTH=8, DEPTH=FIFO_DEPTH)
     - write: wr_clk, wr_rst_n, wr_en, wr_data, wr_full (wr_full is for
       assertions and a sticky overflow flag only). Read: rd_clk, rd_rst_n,
       rd_en, rd_data, rd_empty. rd_data is the entry at the read pointer,
       rd_empty comes from the two-stage synchronized write pointer, and an
       entry is popped in each cycle with rd_en high. scan_en goes to the
       storage clock gate
   * - u_framer0 .. u_framer7
     - rwv_framer
     - pops its FIFO whenever it is not empty (the pop cycle is cycle 0 for
       the last entry), keeps lock and the flywheel, and gives the byte-pair
       and pair events below. Reads the echo tags of its track for header
       acceptance
   * - u_syndrome_a, u_syndrome_b
     - rwv_syndrome
     - one engine per codeword, per-track premultiplied state
   * - u_echo_writer
     - rwv_echo_writer
     - write-echo registers, header search per track, word packing, bank
       writes, tags
   * - u_bank0 .. u_bank3
     - rwv_bank
     - bank b holds slot b of all eight tracks at address {track, word},
       words 0 to 59
   * - u_comparator
     - rwv_comparator
     - bank port arbitration (writes first), per-track prefetch and compare
   * - u_verdict
     - rwv_verdict
     - per-track verdict, pending verdict, report register

Framer events (per track t, clk_core, registered in the framer):

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - pair_open, pair_set[7:0], pair_header_lost, pair_reference
     - a pair starts (pulse), with its set number, the HEADER_LOST flag and
       whether the tag of slot set mod 4 held the set when it opened
   * - byte_valid, byte_index[7:0], byte_a[7:0], byte_b[7:0]
     - byte pair index 0 to 239 of the open pair is complete (pulse). Index
       239 is the last byte pair
   * - pair_close, pair_truncated
     - the pair is closed (pulse), in the cycle of byte pair 239 for a full
       pair. A truncated close may come with no byte pair
   * - byte_next
     - a byte pair will be complete in the next cycle, which raises the
       engine request a cycle early so that the grant can be registered
   * - pair_quiet
     - the open pair gives no verdict at its close, because its set owed
       none when it opened. Registered with pair_open
   * - open_claim, open_set[7:0]
     - a pair was opened or an open was deferred in the last cycle, for set
       open_set (the framer's last set). The echo writer clears that set's
       owed bit

The framer registers each entry that it pops, so byte pair 239 and
pair_close are seen in cycle 2 of the latency table, and the last compares,
the twelve syndrome compares and the verdict are all made in that cycle. The
pair attributes (set, HEADER_LOST, reference) hold from pair_open to the next
one. Within one cycle the order is byte pair, open, close, and an open that
would follow a close in the same cycle goes out one cycle later. The relock
search runs while unlocked and during a HEADER_LOST pair.

Syndrome engines. Each engine keeps T_j[t] (j = 0 to 5, t = 0 to 7, 8 bits
each). A round-robin arbiter (``rwv_arbiter``) in rwv_group picks one track
per cycle among those with a byte pair 0 to 238 waiting, with a registered
grant, and both engines update that track: T_j = (T_j + r) alpha^j, taking 0
in place of the stored state for byte pair 0 of a pair, so that the state of
the last pair survives for its compares. Byte pair 239 is not sent
to the engines. In the cycle of the last byte pair the verdict compares
T_j[t] with the last symbol for each j (twelve 8-bit compares per track); a
syndrome is zero when T_j equals the last symbol. A waiting byte pair is
served within eight cycles, and byte pair 239 comes at least eight cycles
after byte pair 238, so the state is final by then (an assertion checks it).
A truncated pair counts SYNDROME as set.

Echo writer to comparator and framer (per track t and slot b):

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - tag_valid[t][b], tag_set[t][b][7:0]
     - slot b of track t holds set tag_set; set when the echo header of that
       set is found, before any of its words is written
   * - echo_words[t][b][5:0]
     - bank words of the tagged set written so far (0 to 60), cleared at the
       retag
   * - tag_owed[t][b]
     - the set in slot b still owes its verdict. Set with the tag, cleared by
       a framer open of the set (pair_open or open_claim) or when the slot
       retires
   * - miss_valid[t], miss_set[t][7:0]
     - a missed pair of set miss_set waits for the verdict stage, which
       answers with miss_taken[t]
   * - bank_write[b], bank_write_address[b][8:0], bank_write_data[b][63:0]
     - write request to bank b, from registers. At most one per cycle over
       all banks

Comparator. It makes one bank read per cycle for the whole partition, behind
the echo writer's writes, onto one return bus. For each track it holds the
bank word in use and prefetches the next one, and compares byte_a and byte_b with the written bytes as each byte
pair comes, keeping a mismatch count (0 to 480). A word can be read only once
the echo has written it. The reference of a pair is lost when its slot is
retagged and the echo then writes a word that the comparator has not yet
read, which is detected at the bank write port. A byte pair that has to wait
more than one byte-pair time for its word gives NO_REFERENCE. The last byte
pair's compare is done per track in the close cycle, and the comparator hands
the verdict the count before that compare and the compare's own result, so
that the threshold test does not wait for the adder.

Owed verdicts. The echo writer keeps per track an owed bit for each slot, the
echo period (cycles between the last two accepted headers, 12 bits), a
13-bit count of cycles since the last header or retirement, the slot that the
next header would take, and one missed-pair register. A slot retires when a
header retags it, or when the count reaches the period plus 255, which
retires the slot that the next header would take. If the retiring set still
owes its verdict, its set number moves to the missed-pair register. It waits
there one cycle, in which a framer claim of that set (decided in the
retirement cycle) cancels it, and then it is offered to the verdict stage.
The framer tests a set for an owed verdict with its tag and owed bit, and
with its own claim of the last cycle, because the echo writer clears the bit
a cycle after the claim.

Verdict. In cycle 2 the verdict for track t is formed from the twelve last
compares, the mismatch count against cfg_threshold, the reference and the
framer flags, and it is registered in cycle 3 as the track's pending verdict.
The report register takes the oldest waiting failed verdict (ties to the
lower track), else the oldest count-only one, and drives rpt_* from cycle 4.
A missed pair of the track is loaded into the pending register in a cycle with
no pair_close of that track and with the register empty, with
the flags 0x3D and a mismatch count of 0, so it leaves with rpt_age = 4 when
nothing waits. A quiet pair's close loads nothing.
When cfg_enable falls, the pending verdicts are cleared, and a report already
in the report register stays until it is taken. Age counts from
cycle 0 (the report leaves with rpt_age = 4 when nothing waits).

Top rwv_top
-----------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - connects
   * - u_core_clock_mux, u_ahb_clock_mux
     - rwv_clock_mux
     - core_clk = scan_mode ? scan_clk : clk_core, ahb_clk likewise from hclk.
       core_clk drives every partition's clk_core pin
   * - u_core_reset_sync, u_ahb_reset_sync
     - rwv_reset_sync
     - core_rst_n, ahb_rst_n. Partitions get the rst_n port and synchronize
       it themselves
   * - u_group0 .. u_group3
     - rwv_group
     - group_id tied to g; scan chain k of the top enters partition k/4 as its
       chain k mod 4
   * - u_report_arbiter
     - rwv_report_arbiter
     - failed and count-only buffers of two entries per partition, registered
       rpt_ready, one grant per cycle, failed first, round robin. Ages of
       failed reports count on while waiting
   * - u_allocator
     - rwv_allocator
     - occupancy table and one-cycle search and mark
   * - u_rewrite_queue
     - rwv_rewrite_queue
     - eight flop entries, then ``u_queue_bank0`` (bits 31:0) and
       ``u_queue_bank1`` (bits 63:32), deadline drop at the head
   * - u_request_port
     - rwv_request_port
     - req_valid and req_data from registers
   * - u_ahb_regs
     - rwv_ahb_regs
     - AHB-Lite slave, configuration registers and transfer, counter read
       handshake, STATUS; contains ``u_config_shadow`` (rwv_config_shadow,
       the core's shadow registers) and ``u_counter_fetch``
       (rwv_counter_fetch, the core side of the counter read)
   * - u_error_counters
     - rwv_error_counters
     - per-track and drop counters

Configuration outputs of rwv_ahb_regs (clk_core, from the shadow registers):
cfg_enable, cfg_flight[3:0] (0 read as 1), cfg_set_time[15:0],
cfg_threshold[8:0], cfg_track_enable[31:0].

Counter read port between rwv_ahb_regs (core side) and rwv_error_counters:
count_read (pulse), count_select[6:0] and count_data[15:0], valid in the
cycle after count_read. Select 0 to 31 is FAIL_COUNT[t], 32 to 63
MISMATCH_COUNT[t-32], 64 DROP_NO_SLOT, 65 DROP_QUEUE_FULL, 66 DROP_EXPIRED.

Counter events into rwv_error_counters (clk_core, one cycle each):
report_event, report_track[4:0], report_failed, report_mismatch[8:0] (the
granted report), and drop_no_slot, drop_queue_full, drop_expired.

Clock-domain crossings. The configuration goes from hclk to clk_core as one
transfer: the hclk side loads a holding register, which hresetn does not
clear, only while its four-phase handshake is idle, then raises a request.
The core loads its shadows from the holding register when the synchronized
request rises, and acknowledges. Counter values come back the same way
through a core-side holding register that rst_n does not clear. A
synchronized copy of the core reset (CORE_RESET) ends a counter read with
ERROR at once. Both handshakes are idle in both domains' reset states.
