Lavender-RWV interface
======================

This document gives what is seen at the ports of both levels, the tape format
on the lanes, the report and request formats and the AHB-Lite registers. It is
written so that a testbench can be built from it alone. Sizes and clocks are
derived in the specification (Lavender-RWV specification, sections "Clocks"
and "Sizing").

Conventions
-----------

All control inputs are sampled on the rising edge of their clock. A
valid/ready port transfers in every rising edge of clk_core in which both
valid and ready are high. A port that drives valid keeps valid and its data
stable until the transfer. Bit vectors are little-endian (bit 0 is the LSB).
Set numbers count modulo 256, and set arithmetic (s + F and so on) is modulo
256 too. Track t of group g is global track 8g + t.

Tape format
-----------

Each track carries an unbroken sequence of pairs. A pair is 488 bytes
(3,904 bits): an 8-byte header and 480 data bytes.

.. list-table:: Header
   :header-rows: 1

   * - bytes
     - field
     - value
   * - 0 to 3
     - sync mark
     - 0x1ACFFC1D, byte 0 = 0x1A
   * - 4
     - set number
     - 0 to 255
   * - 5
     - track number
     - 0 to 31 (global track)
   * - 6 to 7
     - header check
     - CRC-16 over bytes 4 and 5, byte 6 is the high byte

The header check is CRC-16/CCITT-FALSE: polynomial 0x1021, initial value
0xFFFF, no reflection, no final XOR, taken over byte 4 then byte 5.

Data byte 2k (k = 0 to 239) is symbol k of codeword A and byte 2k+1 is
symbol k of codeword B. Both are RS(240,234) over GF(256) with primitive
polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D), alpha = 0x02 and generator
roots alpha^0 to alpha^5. Symbol 0 is the highest-order coefficient of the
received polynomial, so syndrome j is
S_j = r_0 alpha^(239 j) + r_1 alpha^(238 j) + ... + r_239.
A codeword is good when S_0 to S_5 are all zero.

Bits go MSB first. On the lanes, bit 7 of byte 0 of the header is the first
bit of a pair. In the stream of valid bits, pairs follow each other with no
gap, so a sync mark starts exactly 3,904 valid bits after the previous one.

Readback lanes
--------------

Each track has one data lane ``rd_data[t]`` and one valid lane
``rd_valid[t]``, double data rate on its group's rck. A bit is taken on each
rising and each falling edge of rck, the rising-edge bit first. A bit counts
only where its valid lane is high on the same edge. The lanes are
center-aligned: data and valid are stable from 1.1 ns before to 1.1 ns after
each rck edge at the pins. At 100 MHz a track carries 200 Mbit/s and a pair
takes 19.52 us, or 2,342 clk_core cycles.

The lanes of one group may carry the tracks at any phase to each other. rck
may stop at any time, which leaves the open pairs truncated (see "Verdicts").

Write-echo stream
-----------------

Each group has one write-echo port on clk_core: ``we<g>_data[15:0]``,
``we<g>_track[2:0]`` and ``we<g>_valid``. It carries each track's stream as
written, header included, as 16-bit words aligned to the pair start (the first
byte in bits 15:8). A pair is 244 words: 4 header words and 240 data words,
data word k holding byte pair k (byte 2k in bits 15:8). The words of the eight
tracks interleave freely, at most one word per clk_core cycle, and a word is
taken in every cycle in which ``we<g>_valid`` is high. There is no ready: the
port never stalls.

The partition holds four written pairs per track (slots 0 to 3, slot = set
mod 4). After a core reset the echo writer finds each track's next header
again, so an echo stream that restarts at a pair boundary is taken up at once
and a partial pair is ignored. The readback of a pair must start between one
and just under four pairs after its echo starts (the readback lag). Exactly,
the last bit of the header of set s must reach the lanes at least 100 ns
before the first word of the echo of set s + 4 reaches the echo port. With
one echoed pair per pair time, that allows a lag of up to 4 pairs less
0.42 us (78.1 us at the nominal rate). A written copy is lost word by word as
the echo of set s+4 overwrites slot s mod 4.

An echo header is accepted when its four words have been taken: the sync mark,
the set and track word whose track field is the port's global track, and a
right header check. It is accepted in the second clk_core cycle after the
cycle that takes its check word (word 3).

Verdicts
--------

Every pair whose echo header was accepted since the last core reset gets
exactly one verdict, whether its readback arrives, arrives in part, stops or
never locks. A set that was never echoed gets none. The framer of each track
finds the pairs in its readback and gives most of the verdicts. A pair that
the framer never opened gets its verdict from the echo side as a missed pair.

Owed verdicts. A pair owes its verdict from its echo header's acceptance
until the framer opens a pair of its set, or until it is reported as missed.
A core reset clears every debt, so pairs echoed before it get no verdict.

A pair passes when all twelve syndromes are zero, its header was read, its
written copy is held, and its mismatched byte count is at most
``THRESHOLD``. Any other pair fails. A passing pair with no mismatched byte
gives no report. A passing pair with mismatched bytes gives a count-only
report. A failed pair gives a failed report.

Header acceptance. While a track is unlocked, the framer searches every bit
position for the sync mark and takes a header whose check is right, whose
track number equals the lane's global track, and whose set number is held in
one of the track's four echo tags. It is then locked. After a core reset the
search starts from an all-zero bit history. While locked, it expects
the next sync mark exactly 3,904 valid bits after the previous one. If the
mark, the check, the track number or the tag test fails there, the pair is
still opened at that bit, with set number previous + 1 and the flag
HEADER_LOST, and it closes at its expected last bit. While a pair opened by
count is open, the framer searches every other bit position (a pair opened
from an accepted header is not searched). A header accepted there
(all four tests)
closes the open pair at once as truncated, and a new pair starts at the found
header. When the found header has the open pair's own set number, as after a
slip of a few bits, it replaces the open pair: that pair is closed without a
verdict, and the new pair gives the set's verdict. A set is opened by count (previous + 1 with HEADER_LOST) only while it
owes its verdict. When the header fails at the expected bit and set
previous + 1 owes nothing (it was never echoed, or its verdict was given), no
pair is opened and the track is unlocked.

Quiet pairs. A pair opened from an accepted header whose set owes nothing is
framed as usual but gives no verdict. This happens when a readback comes back
to a set after its verdict was given, for instance after its slot was retired
by the echo period while the tag still holds it.

Truncation. A pair that receives no valid bit for 64 clk_core cycles is closed
as truncated (flag TRUNCATED), and the track is unlocked. When a locked track
times out between pairs (at a pair boundary or inside a header) and set
previous + 1 owes its verdict, that pair is opened and closed at once with the
flags HEADER_LOST and TRUNCATED (and SYNDROME, as for any truncated pair).
When it owes nothing, no pair is made, as at
the end of a recording whose echo and readback stop together.

Dead track. Once a locked track has had a pair closed as truncated by the
time-out, the framer goes on counting pair periods. A quiet pair that the
time-out closes starts the count too. Each time a pair period
has passed since the last such pair, it opens and closes one pair numbered
previous + 1 with the flags HEADER_LOST and TRUNCATED (and SYNDROME, as for
any truncated pair), provided that set owes its verdict. Its reference
follows the tag test of that set number, and its mismatch count is 0. Cycle 0
of such a pair is the cycle in which its period ends, so the k-th one has its
cycle 0 exactly k periods after cycle 0 of the truncated pair. The count ends
at the first set that owes nothing, at a relock or at ``rst_n``. Valid bits
that come back without a header do not end it. Whether a header that a
time-out interrupts is joined across the gap is not specified. When the
search accepts a
header of a set one to three sets after previous + 1, set previous + 1 is
closed in that cycle as a dead pair, since the readback came back in its
middle, and the found header opens the next pair a cycle later. The pair
period is the number of clk_core cycles between the last two pair opens of the
locked track that lie one pair apart, counted between the reads of the FIFO
entries that hold the two headers' last bits. It is 2,342 or 2,343 at the
nominal rate, and a dead pair's cycle 0 can fall one cycle before the count
gives. If
the track has opened only one pair since it locked, 2,342 is used, except
after a relock that ends a dead-track count, which keeps the period measured
before the count. Periods
longer than 4,096 cycles count as 4,096.

Missed pairs. When the echo writer accepts a header of set s + 4, the slot of
set s is retired. If set s still owes its verdict, it is reported as a missed
pair: flags SYNDROME, NO_REFERENCE, HEADER_LOST and TRUNCATED (FAILED set,
``rpt_flags`` 0x3D), mismatch count 0. A header that retags a slot with the
same set number, as when a set is echoed again, retires the earlier echo in
the same way, so each echo of the set gets its verdict. Cycle 0 of a missed pair is the cycle
of its retirement, here the cycle in which the header of set s + 4 is
accepted. A readback within the lag bound is always opened before its slot
retires. One that comes later is not framed, since its header no longer
passes the tag test, and its pair is the missed one. The echo writer also keeps each
track's echo period, the number of clk_core cycles between its last two
accepted headers (2,342 until there are two, at most 4,095). When 256 cycles
more than that period pass with no header, the slot that the next header
would have taken is retired in the same way, and the next one after each
further period plus 256 cycles, until a header comes. The 256 cycles allow for
echo words of the other tracks that delay a header. This gives the last four
pairs of a recording their verdicts when their readback never comes. The
period is measured again only between two headers with no such retirement
between them. A missed pair goes to the report port like any verdict, so its
request leaves by cycle 9 with no other report waiting.

Known limit. A retirement that comes within a few cycles of another one on the
same track, while the first missed pair still waits for the report register,
loses a verdict. It needs an echo that skips set numbers just as its echo
period runs out, and an assertion in the RTL flags it.

Reference. The written copy of set s on track t is held while the echo tag of
slot s mod 4 holds s when the pair's header is accepted, and no word of that
slot that the comparator has not yet used is overwritten before the pair
closes. A pair without its written copy has the flag NO_REFERENCE and a
mismatch count of 0.

Mismatches. Every data byte is compared with the written byte. The count is
0 to 480. A pair that closes early counts the byte pairs that it received in
full. Whether a byte pair received in part, or a byte of a header found in its
data, is counted is not specified.

Disable. While ``cfg_enable`` (register CTRL.ENABLE) is 0, verdicts are
discarded and no report is made. Framing and echo tracking go on.

Report flags (``rpt_flags``, and the low five bits in ``req_data``):

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - SYNDROME
     - a syndrome of codeword A or B is not zero
   * - 1
     - MISMATCH
     - the mismatch count is above THRESHOLD
   * - 2
     - NO_REFERENCE
     - the written copy was not held
   * - 3
     - HEADER_LOST
     - the pair was opened by count, without a good header
   * - 4
     - TRUNCATED
     - the pair closed early
   * - 5
     - FAILED
     - any of bits 0 to 4; 0 marks a count-only report

A truncated pair always carries SYNDROME, and MISMATCH as its partial data
give it.

Latency
-------

Cycle 0 of a verdict depends on how its pair ended:

.. list-table::
   :header-rows: 1

   * - pair
     - cycle 0
   * - read to its last bit
     - the cycle in which the FIFO entry holding its last data bit is read
   * - cut by a header found in its data
     - the cycle in which the entry holding that header's last bit is read
   * - truncated by the time-out, or made by a time-out between pairs
     - the cycle in which the time-out expires, 64 cycles after the read of
       the last entry that held a valid bit
   * - dead pair due by count
     - the cycle in which its pair period ends
   * - dead pair closed by a relock
     - the cycle in which the entry holding the found header's last bit is
       read
   * - missed pair
     - the cycle of its slot's retirement

With no other report competing, the queue empty and ``req_ready`` high,
``req_valid`` for the pair's rewrite is high by cycle 12. The design gives
cycle 9 (Lavender-RWV specification, "Latency"). Every kind reaches the
allocator at the same age. A missed pair is counted from the echo of s + 4, so
its first candidate lies three sets further on (see "Allocation").

Seen from the ports, cycle 0 is found as follows. The capture logic gathers
two rck cycles (four bit times) into one FIFO entry. The rck domain leaves
reset on the second rising rck edge after ``rst_n`` rises (R2, counting R1 as
the first), and the first entry holds the bits taken at R3, the falling edge
after it, R4 and the falling edge after that. Entries then follow each other
every two rck cycles, whether or not their bits are valid, so entry j is
written at R(5 + 2j).
An entry is written at the rising rck edge that ends its second rck cycle (E).
Its write pointer passes two clk_core synchronizer stages, at the first two
rising clk_core edges after E (C1, C2), and the entry is read in the cycle
that starts at C2. That cycle is cycle 0. Since a pair is 976 entries of four
bits, a stream whose valid bits start at an entry boundary and have no gaps
puts every pair's last bit in the last bit time of an entry.

Partition rwv_group ports
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - clk_core
     - in
     - 1
     -
     - core clock, 120 MHz
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low; reaches the rck domain through a synchronizer
   * - rck
     - in
     - 1
     -
     - forwarded readback clock, 100 MHz DDR
   * - rd_data, rd_valid
     - in
     - 8, 8
     - rck, both edges
     - readback lanes of tracks 8g to 8g+7 (bit t = track 8g + t)
   * - we_data, we_track, we_valid
     - in
     - 16, 3, 1
     - clk_core
     - write-echo stream
   * - rpt_valid, rpt_ready
     - out, in
     - 1, 1
     - clk_core
     - report port, valid/ready
   * - rpt_set
     - out
     - 8
     - clk_core
     - set number of the pair
   * - rpt_track
     - out
     - 3
     - clk_core
     - track within the group
   * - rpt_mismatch
     - out
     - 9
     - clk_core
     - mismatched bytes, 0 to 480
   * - rpt_flags
     - out
     - 6
     - clk_core
     - flags as above
   * - rpt_age
     - out
     - 4
     - clk_core
     - clk_core cycles since cycle 0 of the pair, saturating at 15
   * - cfg_enable
     - in
     - 1
     - clk_core
     - verdicts are reported while 1
   * - cfg_threshold
     - in
     - 9
     - clk_core
     - mismatch threshold
   * - group_id
     - in
     - 2
     - static
     - g, tied at the top
   * - scan_clk, scan_en, scan_mode
     - in
     - 1 each
     -
     - scan clock and controls
   * - scan_in, scan_out
     - in, out
     - 4, 4
     - scan_clk
     - four scan chains

The partition drives the report port from a register. It holds one pending
verdict per track. Failed verdicts are sent before count-only ones, and among
equals the lowest track number waiting longest goes first (round robin). A
report's age counts on while it waits. A count-only report that waits for
``rpt_ready`` is an exception to the valid/ready rule: a failed verdict takes
its place on the port, and the count-only report is sent later.
``rpt_ready`` may be low for any time, and a verdict that finds its track's
pending verdict still unsent replaces it
and is lost (the top keeps ``rpt_ready`` low for at most a few cycles, so this
does not arise in use).

Top rwv_top ports
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - clk_core, rst_n
     - in
     - 1, 1
     -
     - core clock and core reset (active low, asynchronous assertion)
   * - hclk, hresetn
     - in
     - 1, 1
     -
     - AHB clock, 60 MHz, and AHB reset (active low)
   * - rck0 to rck3
     - in
     - 1 each
     -
     - forwarded readback clocks, group g on rck<g>
   * - rd_data, rd_valid
     - in
     - 32, 32
     - rck<t/8>, both edges
     - readback lanes, bit t = track t
   * - we0_data to we3_data
     - in
     - 16 each
     - clk_core
     - write-echo words of group g
   * - we0_track to we3_track
     - in
     - 3 each
     - clk_core
     - track within the group
   * - we0_valid to we3_valid
     - in
     - 1 each
     - clk_core
     - word valid
   * - req_valid, req_ready
     - out, in
     - 1, 1
     - clk_core
     - rewrite request to the formatter, valid/ready
   * - req_data
     - out
     - 40
     - clk_core
     - the request, see below
   * - ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - ahb_hrdata, ahb_hreadyout, ahb_hresp
     - out
     - 32, 1, 1
     - hclk
     - AHB-Lite slave outputs
   * - scan_clk, scan_en, scan_mode
     - in
     - 1 each
     -
     - scan clock and controls
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - scan_clk
     - sixteen scan chains

In functional mode ``scan_mode`` and ``scan_en`` are 0. In shift mode both are
1, every flop is clocked by ``scan_clk``, and ``rst_n`` and ``hresetn`` must
be held high.

Rewrite request
---------------

.. list-table:: ``req_data``
   :header-rows: 1

   * - bits
     - field
   * - 39:32
     - target set
   * - 31:27
     - target track (0 to 31)
   * - 26:19
     - failed set
   * - 18:14
     - failed track (0 to 31)
   * - 13:5
     - mismatch count
   * - 4:0
     - failure flags (report flags 4:0)

``req_valid`` and ``req_data`` come from a register and hold until taken.
Requests leave in the order in which they were allocated.

Allocation
----------

The scheduler keeps an occupancy table of 16 rows, row r for the sets whose
number is r modulo 16, with 32 track bits, an 8-bit set tag and an age in set
times. The age of every row counts up by one each ``SET_TIME`` clk_core cycles
(a free-running divider that ``rst_n`` clears), saturates at 24 and restarts
at 0 when the row is retagged. A row whose age is 24 has aged out. A new
SET_TIME applies to the count in progress: the ages step when the count
reaches it, at once if the count has passed it.

Failed reports are granted one per cycle. For a failed pair of set s on global
track t, with age a (in clk_core cycles since cycle 0) in the cycle of its
allocation:

#. The base set b is s + F, where F is ``FLIGHT``. For a missed pair (flags
   0x3D) it is s + 3 + F, and at least s + 5: its cycle 0 is the acceptance
   of the echo of s + 4, as for a readback of s + 3 at lag 0, and s + 4 is
   already being written. The first candidate set is x0 = b if a + 1 <= 12,
   else b + 1.
#. For x = x0, x0 + 1, ..., b + 14 (15 sets for a report in time, 14 for a
   late one), row x mod 16 is free for x when it has aged out, or when its
   tag is x - 16 and x - 16 is not after s. It holds x when its tag is x and
   it has not aged out. Any other row counts as full. A slot (x, u) is free
   when its row is free for x or holds x with bit u at 0, u is not t, and u
   is set in ``TRACK_ENABLE``.
#. In the first x that has a free slot, the track u chosen is the first free
   one in the order t+1, t+2, ..., 31, 0, ..., t-1.
#. The slot is marked in the same cycle. A row that was free for x is
   retagged to x, cleared, given age 0 and then marked.

A framer verdict of set s comes about L + 1 pairs after the echo of s
began, where L is the track's readback lag in pairs, so FLIGHT must exceed
L + 1 for s + F to be a set whose writing has not started. The reset value
4 serves lags below 3 pairs.

Set s has been echoed, so a set x - 16 that is not after s has been written
and its bookings are spent. A row that holds any other set keeps it until it
ages out, which is at least 23 set times and one cycle after its retag. The
search ends at b + 14, so the deadline of a request that retags a row lies at
most 14 set times and 3 cycles after the retag. A later booking of the same
set from a track that reads back k pairs later carries a deadline up to k
set times later, so bookings outlive no row while the tracks read back
within 7 pairs of each other.

A later allocation in the next cycle sees the mark. After ``rst_n`` every row
has aged out. A failed pair with no free
slot in its search window is dropped and counted in DROP_NO_SLOT. A failed pair
that finds the queue full is dropped and counted in DROP_QUEUE_FULL, and
marks nothing. Count-only reports allocate nothing.

Each request carries a deadline: the cycle by which set x is committed, which
is the allocation cycle plus (12 - a - 1) plus (x - b) times SET_TIME
clk_core cycles. A queued request is presented on ``req_valid`` only if its
deadline has not passed in the first cycle of its presentation. Otherwise it
is dropped at the head of the queue and counted in DROP_EXPIRED, one request
per cycle, also while ``req_ready`` is low. Once presented, a request holds
until it is taken, even past its deadline. A request that takes the bypass
of an empty queue is not tested, so one allocated at age 11 for b is
presented in cycle 12, one cycle past its deadline, as the latency rule
allows. The request register is reloaded in every cycle in which ``req_ready``
takes a request and another one waits, so a burst loses no cycle after
``req_ready`` drops, and with ``req_ready`` high every other cycle one request
leaves per two cycles.

FLIGHT and TRACK_ENABLE are read in the arbiter's grant cycle and SET_TIME in
the cycle after the allocation, so a request that meets a configuration change
may see it one cycle late. When no slot is free, the drop counts in
DROP_NO_SLOT whether or not the queue is full. Deadlines are kept modulo
2^24 cycles, so a request held for more than 2^23 cycles (69.9 ms) is
misjudged; this is an accepted limit.

The queue holds 520 requests: 8 in flops and 512 in the queue banks. It can
report full a few entries early while the bank part is full and a flop entry
waits for its refill, because a new request must not pass older ones. A
request left in the request register while ``req_ready`` stays low for about
256 set times names a live set again; the formatter must discard a request
for a set it has already committed. With the
queue empty, a request reaches ``req_valid`` in the cycle after its
allocation.

Report arbitration
------------------

The top takes each partition's reports into two buffers of two entries,
one for failed reports and one for count-only reports, and only the head of
each buffer competes. A failed report therefore never waits behind a
count-only one. ``rpt_ready`` comes from a register and is high while both
buffers have room, so a partition can still send one report per cycle.
When a failed report waits on the port, ``rpt_ready`` rises in the next
cycle as soon as the failed buffer has room, whatever the count-only buffer
holds. One report is granted per cycle over all four partitions: failed
reports before count-only ones, round robin among partitions of equal kind.
The time from ``rpt_valid`` to grant is at most four cycles for a failed
report when fewer than four failed reports wait. The failed reports counted here are the report itself
and every other one that waits at some time during its wait, since a later
report of another partition can be granted first in the round robin. The
top counts a report's age on from ``rpt_age`` in four bits, saturating at
15, so the deadline of a report that waited more than 15 cycles in all is
later than its set's real commit by the excess.

Error counters
--------------

Each track t has a failed-pair counter, incremented by each failed report of
track t, and a mismatched-byte counter, increased by the mismatch count of
every report of track t (failed or count-only). Both are 16 bits and
saturate at 0xFFFF. The three drop counters are 16 bits and saturate.
``rst_n`` clears all counters. Counters are read over AHB. A report and a
counter read that meet in one cycle both take effect: the read returns the
value from before the report.

AHB-Lite registers
------------------

The port is an AHB-Lite slave on hclk with 12 address bits. Only word
transfers (``ahb_hsize`` = 2) to word-aligned addresses are defined. Any other
size gives an ERROR response (two cycles, ``ahb_hreadyout`` low in the first).
Addresses not listed read as 0 and ignore writes, with a zero-wait OKAY
response.
Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0x0
     - bit 0 ENABLE
   * - 0x004
     - FLIGHT
     - RW
     - 0x4
     - bits 3:0 F, 1 to 15 (0 is taken as 1)
   * - 0x008
     - SET_TIME
     - RW
     - 0x926 (2342)
     - bits 15:0, clk_core cycles per set, 64 or more
   * - 0x00C
     - THRESHOLD
     - RW
     - 0x0
     - bits 8:0
   * - 0x010
     - TRACK_ENABLE
     - RW
     - 0xFFFFFFFF
     - bit t enables track t as a rewrite target
   * - 0x014
     - STATUS
     - RO
     -
     - bit 0 CORE_RESET (the core is in reset), bit 1 CONFIG_BUSY (a
       configuration transfer is under way or waiting)
   * - 0x020
     - DROP_NO_SLOT
     - RO
     - 0
     - bits 15:0
   * - 0x024
     - DROP_QUEUE_FULL
     - RO
     - 0
     - bits 15:0
   * - 0x028
     - DROP_EXPIRED
     - RO
     - 0
     - bits 15:0
   * - 0x100 + 4t
     - FAIL_COUNT[t]
     - RO
     - 0
     - bits 15:0, t = 0 to 31
   * - 0x200 + 4t
     - MISMATCH_COUNT[t]
     - RO
     - 0
     - bits 15:0, t = 0 to 31

Configuration and status registers answer with zero wait states. Counter
registers (0x020 to 0x028, 0x100 to 0x17C, 0x200 to 0x27C) are read from the
core through a request and acknowledge handshake: ``ahb_hreadyout`` stays low
until the value arrives, 4 to 9 wait states. Unused bits of every register
read as 0. A word access to an address that is not word-aligned is treated as
an unlisted address. FLIGHT reads back the value written, and the core takes
0 as 1. A counter read while
the core is in reset, or one during which the core enters reset, ends at once
with an ERROR response.

Configuration transfer. Every write to CTRL, FLIGHT, SET_TIME, THRESHOLD or
TRACK_ENABLE starts a transfer of the whole configuration into the core's
shadow registers. A write during a transfer is sent by the next transfer. The
core uses the new values from the cycle after the transfer arrives, which is
at most 12 clk_core cycles plus 4 hclk cycles after the write's data phase
when no transfer is under way, and up to 9 hclk and 9 clk_core cycles more
when one is. CONFIG_BUSY is 1 from the write until the core holds the values
and falls at most three hclk cycles after that, when no other write or reset
keeps it. It stays 1 while the core is in reset and until the resend after the
reset has arrived. CORE_RESET follows ``rst_n`` two to three hclk cycles
late, so a counter read in the first four hclk cycles after the core's reset
ends can still end with ERROR.
After either reset ends, the whole configuration is sent again, so the core's
shadows always end equal to the AHB registers. The core's shadows reset to the
register reset values.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - meanwhile
   * - rst_n
     - 32 clk_core cycles
     - partitions (capture and FIFO write sides through their own
       synchronizer once rck runs), scheduler, queue, counters, shadows
     - ``req_valid`` is low. AHB configuration writes are taken and sent
       after the reset. Counter reads end with ERROR, but a read whose
       last two hclk cycles meet the assertion of ``rst_n`` can end OKAY
       with the value taken before the reset, since the reset reaches
       the hclk side through a two-flop synchronizer. STATUS reads give
       CORE_RESET = 1 (0 in the first two hclk cycles after the AHB side's
       reset ends)
   * - hresetn
     - 16 hclk cycles
     - AHB registers (back to reset values) and the hclk side of both
       handshakes
     - The core goes on with its shadows. After the reset ends, the reset
       values are sent to the core
   * - both
     - as above
     - everything
     -

Both resets assert asynchronously and release through synchronizers. A reset
held for its minimum length clears every pipeline and handshake behind it
whatever their state. No port takes a transfer while the logic behind it is in
reset: ``req_valid`` and ``rpt_valid`` are low, write-echo words and lane bits
are ignored, and AHB answers as stated above. The first clk_core cycle after
the core's synchronized reset ends (two clk_core cycles after ``rst_n`` rises)
accepts write-echo words, and the first hclk cycle after the AHB side's reset
ends (two hclk cycles after ``hresetn`` rises) accepts a transfer.
