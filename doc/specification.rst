Lavender-RWV specification
==========================

Lavender-RWV checks every codeword pair that a 32-track tape drive writes, by
reading it back a few pairs later, and schedules a rewrite on another track
when a pair fails. It is built in two levels on IHP SG13G2 at 120 MHz. The
partition ``rwv_group`` handles one group of eight tracks and is hardened
once and placed four times (``u_group0`` to ``u_group3``, group g holding
tracks 8g to 8g+7). The top ``rwv_top`` holds the four partitions, the
rewrite scheduler with its two queue banks, and the AHB-Lite register port.

What is seen at the ports (tape format, lanes, write echo, verdicts, reports,
requests, registers and resets) is specified in the Lavender-RWV interface
document. The units, their instance names and the signals between them are in
the Lavender-RWV microarchitecture document. This document gives the
operation, the sizes and margins and how they were derived, the floorplan and
the clocking.

Operation
---------

Each track's readback arrives on one data lane and one valid lane, double
data rate on its group's forwarded clock rck. The capture flops take a bit on
each edge, and every second rck cycle the four bits of one track, with their
valid bits, are written into that track's elastic FIFO. The FIFO carries them
into clk_core.

The framer of each track pops its FIFO whenever it holds an entry, drops the
invalid bits, finds the sync mark and checks the header. It then counts the
480 data bytes of the pair and hands each byte pair (one symbol of codeword A
and one of codeword B) to the syndrome engines and the comparator. Once
locked, it expects the next sync mark exactly 3,904 bits on, and while each
header is found there it looks for no other, so a valid header inside the
data is taken as data. A failed header at that point still opens a pair,
numbered previous + 1 and flagged, so that a lost mark is reported when the
pair would have ended and not a pair later, and the search for a header
starts again until one is found.

Two syndrome engines, one per codeword, update six syndromes each for the
track that a round-robin arbiter picks, one byte per cycle. The state is kept
premultiplied (T = (T + r) alpha^j), so after 239 symbols a syndrome is zero
exactly when T equals the last symbol. The last byte pair of every track is
therefore checked by compares in the verdict stage without waiting for an
engine, and eight tracks that end together get their verdicts together.

The write-echo stream of each group is registered, each track's header is
found, four 16-bit words are packed into one 64-bit word, and the word is
written into bank (set mod 4) at address {track, word}. The comparator
prefetches the written words of each track and counts the readback bytes that
differ. The verdict stage combines the syndromes, the mismatch count, whether
the written copy was held, and the framer's flags, and it keeps one pending
verdict per track for the report port.

At the top the report arbiter takes one report per cycle, failed reports
first. The allocator searches the occupancy table for the first free slot at
least one flight delay ahead on another enabled track and marks it in the same
cycle, so that the next cycle's search sees it. The request goes straight to
the request register when the queue is empty. Otherwise it waits in the
rewrite queue, which drops it at the head once its target set has been
committed.

Every echoed pair gets exactly one verdict. The echo side knows what was
written and the framer knows what was read, so the two share the work. The
echo writer marks each tagged pair as owing a verdict, and the framer clears
the mark when it opens a pair of that set. When the readback stops, the
framer goes on counting pair periods and closes one failed pair for each set
that still owes a verdict, which keeps the timing of a readback that it has
seen. A pair that the framer never opens, because the track never locked or
the readback came back after it, is reported by the echo writer when its
slot is retagged by set s + 4, or when the echo of its track stops. The
interface document gives the rules ("Verdicts").

Example. Track 13 (group 1, track 5) fails in set 40 with F = 4. The report
leaves the partition in cycle 4 with age 4 and is granted in cycle 6. The
allocator finds row 44 mod 16 = 12 empty for set 44, rotates it to start at
track 14, and takes slot (44, 14) in cycle 8. ``req_valid`` rises in cycle 9
with target set 44 and track 14.

Line rate and engine load
-------------------------

At 100 MHz DDR one track carries 200 Mbit/s, so a pair of 488 bytes
(3,904 bits) takes 19.52 us, or 2,342 clk_core cycles. A partition sees eight
pairs in that time, and the engines, at one byte pair per cycle, are busy
1,920 of the 2,342 cycles (82%). One byte pair of a track takes 16 bits, or
9.6 clk_core cycles at the line rate, so a waiting byte pair is always served
before the next one of its track arrives, and byte pair 239 finds the state of
byte pair 238 final.

Latency
-------

Cycle 0 is the clk_core cycle in which the FIFO entry holding the pair's last
data bit is popped. The plan, with no other report competing and the queue
empty:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - the popped entry is registered in the framer
   * - 2
     - last byte pair complete, last-symbol syndrome compares and last
       mismatch compare, per track, verdict formed
   * - 3
     - verdict registered
   * - 4
     - partition report register drives ``rpt_*`` (age 4)
   * - 5
     - top input register
   * - 6
     - arbiter grant
   * - 7
     - allocation preparation from the grant alone (candidate rows, masks,
       deadline base)
   * - 8
     - allocation preparation against the table, then allocation, table
       marked
   * - 9
     - request register drives ``req_valid``

The limit is 12 cycles, because the formatter commits each set's track map
that far ahead. The plan of the architecture had the allocation in cycle 7,
but its search did not fit one cycle at the slow corner once placed, so a
second preparation stage was added and three cycles are left for registers
that the long top wires may need. A report that waits carries its age, and the allocator starts
one set later when the request can no longer leave by cycle 12.

Elastic FIFO depth
------------------

An entry holds two rck cycles, so entries are written every 20 ns. The round
trip of one entry's pointer is: the write at rck edge E; two clk_core
synchronizer stages (the entry is popped in the cycle that starts at the
second clk_core edge after E, at most 25 ns after E); the read pointer's
update one cycle later (at most 33.3 ns); two rck synchronizer stages (at most
53.3 ns). With one more cycle on each side for a synchronizer that resolves
late, the slot is free to the writer at most about 72 ns after E. In that time
the writer makes at most four more writes, so four entries are enough only
with no margin at all, and a round trip of over 80 ns fills them. The
smallest safe depth is five entries, which covers a round trip of up to
100 ns. Gray-coded pointers need a power of two, so FIFO_DEPTH is 8 at the
least. It is the partition's sizing parameter (8 or 16) and is set in
``rwv_pkg``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - uncertainty (setup, hold)
     - notes
   * - clk_core
     - top port ``clk_core``
     - 8.333 ns
     - 0.25 ns, 0.05 ns
     - muxed with scan_clk once at the top, then to every partition's
       ``clk_core`` pin
   * - rck0 to rck3
     - top ports, partition port ``rck``
     - 10 ns, both edges used
     - 0.2 ns
     - muxed with scan_clk inside each partition beside its pin
   * - hclk
     - top port ``hclk``
     - 16.667 ns
     - 0.5 ns
     - AHB only, muxed with scan_clk at the top
   * - scan_clk
     - port ``scan_clk`` at both levels
     - 40 ns
     - 0.25 ns, 0.05 ns
     - shift mode only

The falling-edge capture flops are rising-edge flops on an inverted branch
of rck, muxed again with scan_clk, so that in shift mode every flop shifts on
the rising edge of scan_clk. All three functional clocks are asynchronous to
each other. Crossings are bounded by set_max_delay with a hold false path,
never by clock groups.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` and
``scan_en`` are 1, every flop runs on scan_clk, each reset synchronizer passes
its input straight through, and ``rst_n`` and ``hresetn`` are held high, so
that a 0 shifted into a synchronizer cannot clear a domain.

Resets
------

``rst_n`` resets the core of both levels and, through a synchronizer in each
rck domain, the capture and FIFO write logic. ``hresetn`` resets the AHB side
alone. Both assert at once and release through a two-stage synchronizer in
each domain. The interface document gives what each reset does and the
minimum lengths. They come from the handshakes:

* ``rst_n`` must last until the hclk side has seen the core in reset (three
  hclk cycles, 50 ns) and one four-phase round trip has returned both
  handshakes to idle (about 150 ns). 32 clk_core cycles (267 ns) cover this.
* ``hresetn`` must last until the core has seen the request fall and dropped
  its acknowledge (three clk_core cycles). 16 hclk cycles (267 ns) are used,
  the same time as ``rst_n``.

The configuration crosses as one transfer from a holding register that
``hresetn`` does not clear and that is loaded only while the handshake is
idle. The counter values cross back the same way through a holding register
that ``rst_n`` does not clear. A reset that falls during a transfer therefore
leaves the receiving side with either the old or the new value, never a mix.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - count
     - size (um)
   * - ``u_group*/u_bank0`` to ``u_bank3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 16
     - 784.48 x 191.34
   * - ``u_rewrite_queue/u_queue_bank0``, ``u_queue_bank1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 2
     - 416.64 x 191.34

Bank b of a partition holds slot b (sets with set mod 4 = b) of all eight
tracks, 60 words of 64 bits per track. The read access is 6.42 to 6.60 ns at
the slow corner, 6.8 to 6.9 ns with the 5% derate, against 8.333 ns less
0.25 ns of uncertainty and about 0.3 ns of setup, so the read data are
registered in flops at the macro pins with nothing in between. The macro clock
may be set early by up to 0.3 ns (within the 0.7 ns skew) to help that path.
The hold time that this costs on the inputs (A_DIN needs 1.05 ns at the slow
corner) is budgeted in hold buffers on the 76 driven inputs of each bank
(64 data, 9 address, 3 control; the byte mask is tied). The figures rest on
the kit's Liberty views of the macros, which are characterized at the slow,
typical and fast corners.

The rewrite queue keeps eight entries in flops ahead of 512 entries in the
two queue banks side by side, so a burst of eight passes at one per cycle,
and the single-port SRAM, used only when the flops overflow, sustains half a
rewrite per cycle.

Floorplan
---------

The partition was planned at about 1,960 x 980 um (2:1), from 52%
utilization at the floorplan with the scan netlist. The logic came out larger
than planned, and the same rule applied to the first synthesis of the full RTL
gives 2,248.32 x 1,134.00 um (run record rwv_group placement, run 1). The four banks take about a third of the core
and sit in two rows whose pins face one central logic band. The lower row is
mirrored (pins up) just above a south strip, and the upper row is unmirrored
(pins down) near the north edge. A west column of about 330 um beside both
rows is kept free of macros.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - south strip, west
     - ``rck``, the lanes, the rck muxes, the capture flops and the FIFO write
       sides, next to the rck pin
   * - south strip, east of the lanes
     - the write-echo input registers
   * - west column
     - the FIFO read sides and the framers, and the route from the south
       strip to the band and the north pins
   * - central band
     - syndrome engines, comparator, echo writer and bank read registers
       along both rows of pins
   * - north strip
     - report and configuration registers, ``clk_core`` entry and scan pins

The partition's south pins follow the channel block's order: west to east,
the lanes of tracks 7 down to 0 (``rd_data[t]`` then ``rd_valid[t]``) with
``rck`` between tracks 4 and 3, then ``we_data``, ``we_track`` and
``we_valid``.

The top die holds the four partitions in a row along the south edge, group 3
at the west, with 40 um channels between them and a north strip. The queue
banks sit in that strip 960 um apart on either side of its middle, pins down
towards the top logic, which lies under the request and AHB pins in the middle
of the north edge. The gap holds the AHB registers, their read multiplexer and
the hold delay cells that the AHB ports need; at 480 um it filled once release
1.2 added the configuration holding register, and the AHB read path missed
setup (run records release_1_2_signoff_1 and release_1_2_signoff_2). The plan had a strip of about 250 um and a die of about
8,120 x 1,270 um. The top logic came out at more than twice its estimate, and
spread along a 250 um strip its allocator paths crossed 4 mm of wire, so the
strip is 500 um tall and the top logic is held to a block 2,400 um wide
(run record rwv_top placement, run 2). With the partition's outline this gives
a die of 9,273.60 x 1,674.12 um.

Clock trees
-----------

The core tree starts at the north pin, goes through the scan mux at the top
and along the north strip to the four partitions' north pins, and inside each
partition down the west column into the band, the banks and the south strip.
Insertion is at most 5.1 ns to any flop or macro, and skew at most 0.7 ns
across the hierarchy, measured flat. The top trunk runs on wide,
double-spaced Metal4 and Metal5 from the middle of the north edge.

The rck capture tree is kept apart from the rest of the rck domain: the pin,
the mux and one or two buffers reach the 32 capture flops within 1.0 ns, and
each lane's input buffer is a delay cell, placed with its capture flops by the
lane pins. The plan was data about 0.15 ns before the clock, with 0.3 ns to
either end of the 0.4 ns window. Routed, the data arrive after the clock, by
+0.06 to +0.26 ns at the slow corner and +0.04 to +0.11 ns at the fast
corner (top route 4, own lane report), which leaves at least 0.14 ns to the
late end of the window. The FIFO storage hangs on a deeper branch of the same
clock.

Power
-----

Partitions route signals on Metal1 to Metal5. Their grid has Metal1 rails,
horizontal Metal5 straps that cross the banks' vertical Metal4 supply pins,
and vertical TopMetal1 straps that carry the block's supply pins. The top
routes signals on Metal1 to Metal5 too and joins the partitions and its own
grid with horizontal TopMetal2. The 3% static drop is shared out as 2% in the
partition and 1% at the top, since the two add.

Scan and size
-------------

Every flop becomes a scan flop (sg13g2_sdfrbp). A partition has four chains of
about 1,460 flops (1,460, 1,460, 1,460 and 1,458 after routing), and top chain k runs through partition k/4's chain k mod 4
and then a segment of the top's own flops. Lockup latches join domains, and
no chain ends on a synchronizer's first stage. The estimates were 16,000 cells
per partition and 10,000 at the top, about 74,000 placed. The first synthesis
of the full partition gave 42,862 cells (33,430 without the buffers that ABC
leaves), with 5,590 flops, and the top's own logic about 19,200. Most of the
partition's flops are in the comparator's word registers, the echo writer's
packing registers and the two syndrome engines. FIFO_DEPTH was set from that
count: 8 is the nearest accepted depth to the estimate (16 adds about 550
flops), and it is also the smallest safe one. The counts of each synthesis are
in the run records.

The partition's ``group_id`` pins are tied at the top and are timed as static
inputs.

Protocol models
---------------

The rewrite scheduling is the drive's replay rule, so it was model-checked in
Murphi before the top's RTL, at the smallest size at which requests collide.
The models, their results and the decisions they forced are in the
Lavender-RWV protocol models document.

Known limits
------------

* A report's age saturates at 15 cycles, so a request whose report waited
  longer carries a deadline later than its set's commit by the excess.
* Deadlines are kept modulo 2^24 clk_core cycles, so a request held in the
  queue for more than 2^23 cycles (69.9 ms) is misjudged.
* Two slot retirements of one track within a few cycles, which need an echo
  that skips set numbers just as its echo period runs out, lose one missed
  pair. An assertion in the echo writer flags it.
