AHB registers and error counters
================================

The register port is split by clock domain. ``rwv_ahb_regs`` holds the
AHB-Lite slave, the configuration registers and the hclk side of both
handshakes. Two small modules hold the core side: ``rwv_config_shadow``
(instance ``u_config_shadow``) with the shadow registers, and
``rwv_counter_fetch`` (instance ``u_counter_fetch``) with the counter read
request and its holding register. ``rwv_error_counters`` sits beside it at
the top on clk_core.

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - contents
   * - ``rwv_ahb_regs``
     - hclk
     - address decode, response registers, CTRL to TRACK_ENABLE, STATUS,
       configuration holding register, both request flops, three
       ``rwv_sync`` (core running, configuration acknowledge, counter
       acknowledge)
   * - ``rwv_config_shadow``
     - clk_core
     - request synchronizer, shadow registers, configuration acknowledge
   * - ``rwv_counter_fetch``
     - clk_core
     - request synchronizer, ``count_read`` pulse, counter holding register,
       counter acknowledge
   * - ``rwv_error_counters``
     - clk_core
     - 32 failed-pair, 32 mismatched-byte and three drop counters, read
       register

AHB slave
---------

``hrdata``, ``hreadyout`` and ``hresp`` all come from registers, because the
AHB budget leaves only about 8 ns of the 16.7 ns hclk period on each side.
A transfer is taken in an address phase with ``hsel``, ``hready`` and
``htrans[1]`` high. The read data of a configuration or status register is
registered at the end of the address phase, so the data phase needs no wait
state. IDLE and BUSY transfers are not taken and see the idle response, which
is a zero-wait OKAY.

The response registers also hold the data-phase state. (``hreadyout``,
``hresp``) is (1, 0) for OKAY, (0, 0) while a counter read waits, (0, 1) in
the first ERROR cycle and (1, 1) in the second.

A read whose address phase meets the data phase of a write to the same
register returns the written value. We build the read data from the
registers' next values, which adds one mux level behind ``hwdata``. Likewise a
STATUS read right behind a configuration write already shows CONFIG_BUSY.

A size other than word gives ERROR whatever the address. A word transfer to
an address that is not word-aligned is taken as an unlisted address: it reads
0 and ignores writes, with OKAY. Fields that a register does not have read
as 0 and ignore writes. FLIGHT reads back as written, 0 included. The core
takes 0 as 1 at the shadow load, so that ``cfg_flight`` comes straight from
a register. SET_TIME is not clamped, and a value below 64 is passed on as it
is.

Configuration transfer
----------------------

Every write to CTRL, FLIGHT, SET_TIME, THRESHOLD or TRACK_ENABLE sets a
pending flag. The hclk side runs four phases:

.. list-table::
   :header-rows: 1

   * - phase
     - request
     - leaves when
   * - IDLE
     - 0
     - a transfer is pending, the core is seen running and the acknowledge is
       low. The pending flag clears and the load flag is set
   * - LOAD
     - 0
     - after two cycles, to REQUEST (back to IDLE if the core is seen in
       reset). The holding register loads from the configuration registers
       at the end of the first
   * - REQUEST
     - 1
     - the acknowledge is high, or the core is seen in reset
   * - RELEASE
     - 0
     - the acknowledge is low

The holding register has no reset. Its load enable is a flop of its own
(``config_load``), set in the cycle after the start and cleared by
``hresetn``, so a reset can only stop a load. The start condition is decoded
from the phase, the pending flag and the core status, which ``hresetn``
clears with some skew between them, and it can pulse while the reset falls.
That pulse reaches only flops that the same reset holds. The holding register
loads one cycle before the request rises, so an ``hresetn`` that falls on the
load edge can disturb the holding register only while the request is still
low, and one that falls on the request edge finds the holding register
already settled. The core loads all
shadows in the cycle its synchronized request rises. Its acknowledge is the
request delayed by one cycle, so it rises on the edge that loads the shadows.
A write that comes while a transfer runs keeps the flag set and is sent by
the next transfer.

The pending flag is also set in every cycle in which the synchronized core
status says the core is in reset, and a transfer never starts then. After a
core reset the whole configuration is therefore sent once the status shows
the core running. The synchronizer is cleared by ``hresetn`` as well, and the
pending flag resets to 1, so the same path resends the reset values after an
AHB reset. A core reset during REQUEST drops the request at once, so the core
leaves its reset with the request low.

STATUS.CONFIG_BUSY is 1 while the flag is set, in LOAD and REQUEST, and
during the data phase of a configuration write. It therefore stays 1
throughout a core reset and until the resend after it has arrived, so a
STATUS read in a core reset gives 0x3. We chose this so that CONFIG_BUSY at 0
always means that the core uses the values read from the registers. A status
that dropped the resend while the core is in reset would read 0 for the two
or three hclk cycles after the core leaves reset, before the hclk side has
seen it leave, and a poll of CONFIG_BUSY alone would end too early.

With the handshake idle, the shadows change at most 3 hclk cycles plus 3
clk_core cycles after the data phase of the write (about 75 ns). A write that
finds a transfer under way waits for its round trip first, which can take
about 9 hclk cycles plus 9 clk_core cycles in all.

Counter reads
-------------

A counter read raises the counter request at the end of its address phase,
if the handshake is idle, and holds ``hreadyout`` low. The core reads the
counter on the rise of the synchronized request, loads the holding register
in the next cycle and then raises its acknowledge. When the synchronized
acknowledge reaches hclk, the holding register goes into ``hrdata`` and the
request falls. The holding register has no reset, so that a core reset that
falls while hclk takes the value cannot change it under the sampling flops.
A counter read that follows straight behind another waits for the first
handshake to return to idle. A lone read takes 4 wait states and one straight
behind another 8. Because hclk and clk_core are asynchronous, now and then
the acknowledge just misses an hclk edge and a read takes one more, so the
range is 4 to 9.

The synchronized core status ends a waiting read. Once it shows the core in
reset, the read gets the two-cycle ERROR, even if the acknowledge arrives in
the same cycle, and the request falls. The handshake then returns to IDLE
through RELEASE, because a core in reset holds its acknowledge low. A counter
read in an address phase that already sees the core in reset gets ERROR with
no request at all.

After ``hresetn`` the status synchronizer reads "core in reset" for two
cycles whatever the core does. A two-flop delay line that ``hresetn`` also
clears marks when the status is valid. Until then a counter read waits
rather than taking ERROR, and STATUS.CORE_RESET reads 0. This keeps a counter
read in the first cycle after an AHB reset from failing.

Error counters
--------------

The granted report, the three drop events and the read request all come
from registers at the top. One report comes per cycle. In the cycle of the
report, the failed-pair and mismatched-byte counters of its track are read
through two 32-way muxes into a stage register, together with the report and
a one-hot write enable. In the next cycle the sums are formed from the stage
register and written back. A report of the same track in that next cycle
takes the sums instead of the stale counters, and a read of the staged track
takes them through a last mux before the read register. A read that meets a
report in the same cycle therefore returns the value from before that report
and after every earlier one, as the interface requires.

The mismatch add is a 9-bit add of the low counter bits and the report count
beside an incrementer of the upper 7 bits. The carry out of the low add
selects the incremented upper bits, and a carry out of an all-ones upper part
saturates the counter. Selects 67 to 127 read 0. The AHB side never sends
them.

We checked the paths with a quick placement of each module alone (Yosys and
ABC, then OpenROAD global placement and ``repair_design``, slow corner, no
clock tree, 1 ns input delay on the core inputs). These figures are
estimates, since the clock skew of the untreated clock net (0.8 ns) is
counted in full.

.. list-table::
   :header-rows: 1

   * - module
     - path
     - slack
   * - ``rwv_error_counters``
     - stage register to counters and read register
     - 0.94 ns
   * - ``rwv_error_counters``
     - report inputs to stage register
     - 3.31 ns
   * - ``rwv_error_counters``
     - ``count_select`` to read register (a crossing, bounded by the
       constraints in the real flow)
     - 0.64 ns
   * - ``rwv_ahb_regs``
     - AHB inputs (8.3 ns input delay) to the response registers
     - 4.48 ns
   * - ``rwv_ahb_regs``
     - clk_core side
     - 5.31 ns

A first version that read, added and wrote back in the cycle of the report
missed by 1.95 ns. The track select fans out to 32 x 16 mux inputs and the
sum fans back out to 32 counters, and the two buffer trees took about 4 ns
of the cycle. The stage register puts them in different cycles. The counters
come to about 5,800 cells, most of them the 1,088 counter flops with their
enable muxes and the two read muxes.

Reset lengths
-------------

Both handshakes are idle in both reset states, because the request, the
acknowledge and every synchronizer flop reset to 0 and neither holding
register is involved in the idle condition. A reset of one side therefore
needs to last only until the other side has settled:

* ``rst_n`` must stay low until the hclk side has seen the core in reset and
  dropped both requests, so that the core leaves reset with its request
  synchronizers low. This takes three hclk cycles for the synchronizer and
  one for the request flop, 67 ns or 8 clk_core cycles.
* ``hresetn`` must stay low until the core has seen the request fall and
  dropped its acknowledge, so that the acknowledge synchronizers start from a
  true 0. This takes four clk_core cycles, 33 ns or 2 hclk cycles.

The minimum lengths of the interface (32 clk_core cycles and 16 hclk cycles,
both 267 ns) cover this with a wide margin. The unit testbench uses exactly
those lengths.

Assertions
----------

The Yosys SystemVerilog frontend takes only plain Boolean bodies in
concurrent assertions, so each invariant is written as one cycle condition:
the holding register loads only in LOAD with the request and acknowledge low,
the configuration request flop matches the REQUEST phase, the counter request
is high only while a read waits, no address phase is taken while it is high,
the shadows load only on a request rise, and the counter holding register
loads only before the acknowledge rises. The unit testbench adds the checks
that span cycles: the holding register does not change between a request
rise and the shadow load, nor while either side of the handshake is busy,
and the shadows always hold one complete configuration.

Unit tests
----------

``tests/unit/run_registers.sh`` builds both unit testbenches with Verilator
and runs the counter testbench with two seeds and the register testbench at
five clock phases. The register testbench connects ``rwv_ahb_regs`` and
``rwv_error_counters`` as the top does and checks every counter read against
a model taken at the core's read cycle.

.. list-table::
   :header-rows: 1

   * - test
     - checks
   * - reset_values
     - reset values, zero-wait reads in the first cycle after both resets,
       resend of the reset values
   * - write_readback
     - field masks, FLIGHT of 0, shadows equal to the registers once
       CONFIG_BUSY is 0
   * - size_error
     - every size but word gives the two-cycle ERROR, nothing written
   * - unmapped
     - unlisted and unaligned addresses, writes to read-only registers
   * - idle_busy
     - IDLE and BUSY with ``hsel`` high are a zero-wait OKAY and write nothing
   * - hready_gating
     - an address phase is taken only with ``hready`` high, and only once
   * - counter_read
     - 300 counter reads under random report and drop traffic
   * - pipelined
     - read after write, STATUS behind a write, back-to-back counter reads, a
       write behind a counter read
   * - config_busy
     - writes during transfers, the last values win, transfer latency
   * - core_reset_held
     - ``rst_n`` low: CORE_RESET, counter reads end with ERROR after one wait
       state, writes are taken and sent after the reset
   * - core_reset_in_read
     - ``rst_n`` for 32 cycles from each of 40 clk_core cycles of a counter
       read: OKAY with the right value or ERROR within 12 wait states, then a
       read of the cleared counter and the configuration resent
   * - ahb_reset_in_transfer
     - ``hresetn`` for 16 cycles from each of 24 hclk cycles and four points
       within the cycle, during five configuration writes and their
       transfers: the shadows hold an old or a new complete configuration,
       the reset values only after the reset ends, and end with the reset
       values
   * - ahb_reset_skew
     - ``hresetn`` with reset-tree skew, modelled by forces, in four
       transfers whose request the core's synchronizer holds: the phase,
       request and pending flops and one register field reach their reset
       values 0.2 ns before an hclk edge and the rest 0.2 ns after it. The
       holding register must not change and the shadows must take the
       transfer's complete configuration
   * - ahb_reset_in_read
     - ``hresetn`` from each of 16 hclk cycles of a counter read, then a
       counter read in the first cycle after the reset
   * - both_resets
     - both resets together from 20 points of busy traffic
