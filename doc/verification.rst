Lavender-RWV verification
=========================

The top-level testbench ``rwv_tb`` (``tb/rwv_tb.sv``) drives rwv_top only at
its ports and checks every result against the reference model in
``model/rwv_model_pkg.sv``. Both were written from the Lavender-RWV interface
document alone. The model holds the GF(256) arithmetic, the RS(240,234)
encoder and syndromes, the CRC-16/CCITT-FALSE header check, the pair and
header builder, the expected flags of a pair, the request format, the
occupancy table of the scheduler with its first-candidate rule and deadlines,
and the owed verdicts of the echo side (the four slots of each track, the
echo period and the retirements that make missed pairs).
The bench runs the model's self-test at the start of every run (CRC check
value 0x29B1 of "123456789", encode then zero syndromes, one flipped byte
gives non-zero syndromes).

The same bench signs off the partition. Its sign-off runs six of the twelve
runs and finds rwv_group as ``rwv_tb.dut.u_group0`` (and the three other
instances).

The bench is built with Verilator (``--binary --timing``) from the design
files and then ``model/rwv_model_pkg.sv`` and ``tb/rwv_tb.sv``, in that
order. Each run is selected by ``+test=NAME`` with ``+seed=N``, and
``+period_ns`` sets the clk_core period (8.333 ns). ``+verbose`` lists every
expected report and every request. A run passes when its last line is
``BENCH PASS``. Every error prints a line starting with ``BENCH FAIL``. A
failing run stops 5 us after its first error, and a watchdog ends a run that
goes on for about a quarter longer than it should (``+watchdog_us`` sets
another limit).

Clocks and stimulus
-------------------

clk_core runs at 8.333 ns and hclk at twice that, with every hclk edge on a
clk_core falling edge, so the AHB side never samples on a core edge. The four
rck clocks run at 10 ns, a quarter period apart (1.113, 3.613, 6.113 and
8.613 ns). Lane data change a quarter period before each rck edge, so they
are centered on both edges, and a group's data change falls on the next
group's edge. This keeps the number of simulator time steps low, which
makes the runs about 1.6 times faster. ``+hclk_ps`` gives hclk another
period (16.5 ns in the backpressure and sweep runs), so that the two clocks
slide past each other and a counter read meets every phase.

Every pair is built from random messages encoded into two valid RS codewords,
with a correct header. A pair can then be changed on the tape side (byte
errors, so the syndromes and the compare both fail), on the echo side only
(the tape holds a good codeword but the written copy differs, so only the
compare fails), in its sync mark, in its header (an old recording with a
valid header of set s - 100, whose echo is never sent), cut short, moved
by a slip of one to three bits (see "Slips"), or given a whole valid header
inside its data, which a framer locked on the expected header must not
take. The bench knows the expected
flags and mismatch count of every pair before the run starts.

The framing run uses rck periods of 9.92, 9.96, 10.04 and 10.08 ns, so that
every phase against clk_core is passed through many times. Before its first
real pair each track carries one pair whose set was never echoed, which the
framer must not accept.

The write-echo words of a pair are paced at the line rate (16 bit times per
word) and start a chosen lag before the pair's readback. Pairs that are
echoed but never read, and short pairs, have their words sent one every one
to eight cycles. The four echo ports
pick the most overdue track in every cycle. When the core enters reset, each
track's echo stream drops the rest of the pair it was sending and starts again
at the next pair boundary, because a partial pair after a reset cannot be
aligned by the echo writer. While the core is in reset the ports carry random
words with valid high, which must be ignored.

All inputs are driven at the falling edge of their clock, and all outputs are
sampled there, so the bench has no races with the design's rising edges.
``ahb_hready`` is tied to ``ahb_hreadyout``.

Both resets start high, and both clocks start low. Gate simulation starts
every flop from a random value or from all ones. A reset that starts low has
no falling edge, and Verilator then applies an asynchronous reset only at a
clock edge, where the flop sees the reset level. In the release 1.1 bench
both resets fall 24 ns after time zero, once clk_core, hclk and every rck
have risen at least twice, so that the design's reset synchronizers have
risen as well and their outputs fall with the resets. That edge clears every
flop behind them as the reset level does in silicon, also a flop whose clock
is gated off during reset. Until the resets fall, the design runs from its
initial state, so the bench turns the design's assertions off and checks no
port before then. Every assertion in the RTL is also disabled while its
reset is asserted. The release 1.0 bench lowers both resets at time zero,
which gives no edge behind a synchronizer whose output starts low (see
"Known misses").

How cycle 0 is measured
-----------------------

The bench counts the rising rck edges of each group from the rising edge of
rst_n (R1, R2 and so on, zero while rst_n is low). A bit driven at rising edge
Rk or at the falling edge after it belongs to FIFO entry j = (k - 3) / 2,
which is written at rising edge R(5 + 2j). The bench notes that edge for the
last bit of every pair and takes cycle 0 as the clk_core cycle that starts at
the second rising clk_core edge strictly after it. Times are kept in whole
picoseconds, and ``+period_ns`` is taken to the nearest picosecond (8.333 ns
gives 8,333 ps). The current time is read into a ``real`` before it is
converted, because inside the conversion the simulator reads ``$realtime`` as
the whole-nanosecond ``$time``. For a truncated pair the same rule gives the
read cycle of the last entry holding a valid bit, and cycle 0 is 64 cycles
later. Latency is the first cycle in which ``req_valid`` is high with the
pair's request minus cycle 0. Edges that fall on the same picosecond are
resolved as "not after".

Pairs that have no lane bits of their own take their cycle 0 from the same
sources. A pair made by a time-out between pairs has it 64 cycles after the
read cycle of the last entry that held a valid bit. A dead pair due by count
has it k periods after cycle 0 of the truncated pair, and one closed by a
relock in the read cycle of the entry that holds the found header's last bit.
A missed pair has it in the cycle in which its slot is retired, which is two
cycles after the cycle in which the bench drives the check word of the
retiring header, or the echo period plus 256 cycles after the track's last
accepted header or retirement.

As an example, if rst_n rises at 400.0 ns and rck0 rises at 401.1, 411.1,
421.1 ns and so on, R2 is at 411.1 ns. The first entry holds the bits at
421.1, 426.1, 431.1 and 436.1 ns and is written at 441.1 ns. With clk_core
rising at 441.0, 449.3 and 457.7 ns, C1 is 449.3 ns and cycle 0 starts at
457.7 ns.

The design gives ``req_valid`` in cycle 9 for an uncontended failed pair (it
allocates in cycle 8). The bench does not rely on this number. It measures the
uncontended latency of each run, checks it against the limit of 12, and builds
the burst checks on the measured value. A failed pair is counted as
uncontended when no other report is expected within 16 cycles of its cycle 0,
req_valid was low in cycle 0 and req_ready stayed high from cycle 0 on. The
worst one of the workload run is printed as ``FIGURE fail_latency_cycles``.

Owed verdicts
-------------

Every pair whose echo header is accepted owes one verdict, and the bench
keeps the debts as the echo side does. The model's ``owed_model`` holds each
track's four slots with their tags and debts, the echo period and the next
retirement. The bench feeds it three kinds of event: an accepted echo header
(two cycles after the cycle in which its check word is driven), an open (the
read cycle of the entry that holds a header's last bit, or the expected
header position of a count open) and the close of a pair read to its last
bit. It takes the events of each cycle three cycles late, when every event
of that cycle is known, in the order opens, closes, headers, then the echo
time-out, the dead count and the time-out between pairs.

From these the bench predicts the 1.1 verdicts:

- An open of a set that owes its verdict takes it. A pair opened from a good
  header whose set owes nothing is quiet and must give no report. A count
  open (lost sync mark or a header that fails the tag test) of a set that owes
  nothing opens no pair, and the track is unlocked.
- A header of the set just opened by count, found a few bits on (a slip),
  replaces the count-opened pair, which gives no report, and the slipped
  pair gives the set's verdict.
- A locked track that times out between pairs or inside a header makes a pair
  of set previous + 1 if that set owes its verdict (HEADER_LOST and
  TRUNCATED), and then counts pair periods as after a truncated pair.
- A dead count makes one pair per period while the next set owes its
  verdict, with flags 0x19 in the request, and ends at the first set that
  owes nothing, at a header accepted by the search or at a core reset. Valid
  bits without a header do not end it. A header one to three sets past the
  set in progress closes that set as a dead pair in the header's read cycle.
- An accepted header of set s + 4 retires set s, and an echo that stops
  retires one slot per echo period plus 256 cycles, starting with the slot
  the next header would take. A retired set that still owes its verdict is a
  missed pair, with flags 0x1D in the request and no mismatches.
- A core reset clears every debt, count and pending event.

An open and a retirement of the same set within 6 cycles of each other, and
a dead pair that falls due within 6 cycles of a relock, may go either way.
Both outcomes are then optional. None of the directed cases comes that
close. At the end of each run the bench waits until no set owes a verdict
(at most five echo periods) before it reads the counters, and fails the run
if one is still owed.

Checks
------

Every request is matched to the oldest expected failed pair of the same set
and track whose deadline still allows it. The bench then checks:

- the mismatch count and flags exactly. SYNDROME is not checked on a pair
  truncated in its data, whose partial syndromes are not defined, nor on a
  pair made by a time-out between pairs, for which the interface names only
  HEADER_LOST and TRUNCATED. It is checked on dead and missed pairs
- that the target track is not the failed track and is set in TRACK_ENABLE,
  and that the target set lies within b to b + 14, where b is the base set
  of the interface (s + F, and for a missed pair s + 3 + F and at least
  s + 5)
- that a request presented after cycle 12 with the port free does not target
  set b
- that the request enters the output register no later than one cycle after
  its deadline, cycle 0 + 11 + (x - b) x SET_TIME
- the exact target against the occupancy table. When req_ready has been high
  for 20 cycles the request was allocated in the cycle before it appeared, so
  its age a is known and the single expected target is checked. Otherwise
  both first-candidate sets are allowed
- that req_valid and req_data hold until the transfer, that req_valid is
  low while the core is in reset, and that no request of a pair read before
  a core reset appears after it
- that every counter read that ends OKAY takes 4 to 8 wait states

Two rules of the scheduler are checked on every request without the
model's search, so they hold whatever order the search takes. First, a slot
must not be given again while its set is still to be committed. A set is
committed by the time its echo header is accepted on any track, and for a
pair that the framer closed also by the request's deadline. A missed pair's
cycle 0 comes four pairs after its own echo, so its deadline is not used,
and its booking lasts until the echo or until 15 set times after the first
live booking of the set. A core reset ends every booking. Second, a request
must not name a set whose echo header was accepted on the failed track after
the failed pair's own echo header and by the cycle in which the request is
presented, because that set is already being written. Other tracks are not
used for this, since some runs echo them with sets out of step with the
failed track. This needs the allocation cycle, so it is checked only when
req_ready was high for the 20 cycles before and since the failed pair's
cycle 0. A request that waited in the queue through a stall is not checked,
because the backpressure run holds its flood's requests far longer than its
SET_TIME of 65535 suggests.

The model keeps row ages in set times summed over every change of SET_TIME,
so a row booked at SET_TIME 64 has aged out when SET_TIME later goes to 8300.
A look-up within one set time of the age limit is counted as ambiguous and
printed, since the divider's phase is not visible.

When several pairs close in the same cycle, their requests must leave one
per cycle in grant order. The i-th request of such a burst (counting from 0)
must be presented no later than the run's uncontended latency plus i after
the latest cycle 0 of the burst, which holds only if count-only reports never
hold back a failed one. Within a partition the tracks of a burst that close
in the same cycle must leave in rotation (ascending track numbers starting
anywhere), and while all four partitions have failed reports waiting, any
four consecutive requests must come from four different partitions. As an
example, with the lone failure at latency 9 and 32 tracks failing together,
the last request is due by cycle 40.

The interface allows a failed report at most four cycles from ``rpt_valid``
to its grant while fewer than four failed reports wait, and this also holds
for a report that finds its top buffer full of count-only reports. A lone
failed report is granted in the cycle after its ``rpt_valid`` (the grant is
registered in cycle 6), so such a request must come by the uncontended
latency plus 3 (cycle 12). It is then allocated by age 11, so it must target
b. The arbitration run checks the latency in set 24, where tracks 13 and 20
fail alone in their partitions behind count-only reports, and the latency
and the target in sets 28 to 39, where groups 0 to 2 each have a failed
report waiting at a buffer of two count-only reports.
A failed report never stands behind a count-only report at the top, which
leaves only the grant wait of at most four cycles. In the
arbitration run's first burst, track 28 of set 21 meets track 24's
count-only report while group 0's failed reports are being granted, so its
``req_valid`` must come by the uncontended latency plus 4 (cycle 13).

The report arbiter asserts two rules of each partition's report port in the
RTL (Lavender-RWV interface, the pass rule and the flag table): a report
carries a failure or a mismatched byte, since a passing pair with no
mismatched byte gives none, and FAILED is set exactly when one of flag bits
0 to 4 is. The bench reads only the top's ports, so the rules stand as
assertions of rwv_report_arbiter, which every run of the bench checks. In
sign-off's mutant runs of the partition the top's modules are simulated as
written, with their assertions; in the top's mutant runs the mutated top
modules lose theirs. A mutant that sets ``close_added`` for track 7 in
rwv_verdict gives count-only reports with no mismatched byte for clean
pairs of track 7, which change no port of the top; in a scratch copy of the
RTL with that change the workload run stops at 44,983 ns on the first of
these assertions (run record release_1_3_signoff_2).

The rpt_age of the partitions is seen through the first candidate set. The
bench counts the requests allocated at age 11 (which must target b) and
at age 12 (which must target b + 1), and the arbitration run fails if
either count is zero.

While a configuration transfer is cut by hresetn, a request allocated
between the write and the release of hresetn may use the old or the new
FLIGHT, and from the release on also the reset value 4. The bench takes the
value whose reference target the request meets, and fails the request if
none does. Pairs that close from 16 cycles before the release to 64 cycles
after it are optional, and later ones must give no report because the
reset value of ENABLE is 0.

At the end of a run every counter is read over AHB and compared with the sum
over the expected reports since the last core reset. The number of failed
pairs that left no request must equal the sum of the three drop counters.
Where drops are allowed, the sum must lie between that number and that number
plus the optional failed pairs that left no request, so that a verdict lost
before the queue still fails the run. In
the framing, reset and sweep runs, where req_ready stays high, every failed
pair must have left a request. A request for set b allocated with little
slack can expire legitimately when req_ready is low, so the workload and
backpressure runs allow drops as long as they are counted. Pairs that end
while the configuration is changing or around a core reset may or may not be
reported. They are marked optional, and if reported they are checked in full.

The burst rate is the number of cycles from the first ``req_valid`` of a
burst to its last transfer, divided by the number of requests less one, with
req_ready high throughout. The worst burst of the workload run is printed as
``FIGURE rewrite_cycles``.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it does and checks
     - covers
   * - ``+test=workload +seed=1``
     - All 32 tracks at full rate with the echo leading by 1.25 pairs, groups
       a quarter pair apart, THRESHOLD 2, background AHB reads. Four pairs
       per track: one failing track per group (each track position once over
       the run), random failures and count-only pairs with req_ready high 80%
       of the time, all eight tracks of each group failing together. From
       the third pair on, track 1 of every group runs one FIFO entry late, so
       in the group's burst it waits behind the seven others and its report
       leaves at age 15. All requests, all counters, latency and burst
       figures
     - workload, R1, R11, R12
   * - ``+test=framing +seed=2``
     - Readback lags of 1, 3, 3.5 and 2 pairs with the rck periods swept.
       Corrupted sync marks on two pairs in a row (HEADER_LOST, sets
       previous + 1 and + 2, latency), a lane going quiet in mid-pair and
       rck0 stopped for 2 us in mid-pair (TRUNCATED), an old recording in
       place of a pair whose echo was not sent (set previous + 1 owes
       nothing, so no pair is opened, no report is made and the next header
       is found by the search), THRESHOLD 3 with count-only pairs and a
       syndrome failure below the threshold. Track 4's first pair carries
       the header of the next set (already being echoed) at data byte 420,
       and track 3's second pair the header of its own set at data byte
       301: the locked framer expects headers only 3,904 bits apart, so
       both pairs pass. Every other pair must pass
     - R2, R7, R12, R13, old recording, headers in data
   * - ``+test=allocation +seed=3``
     - SET_TIME 64. Track 5 fails with track 6 disabled (target track 7), and
       track 29 with tracks 30, 31 and 0 disabled. Set 50 fails on all 32
       tracks at once with F = 7. Set 49 fails again on track 6 after 36 set
       times, when the row of set 53 has aged out (target track 7 again).
       Twenty failures of set 52 with only track 31 enabled and F = 15 take
       the fifteen slots of the window, and DROP_NO_SLOT counts the rest.
       Track 12 carries 470 echo-only differences in every pair, so
       MISMATCH_COUNT[12] ends above 2,560. Then, once the rows of the
       FLIGHT 15 case have aged out, the search window cases of the protocol
       models, a take-over of a row with older marks, a double retag and a
       take-over at FLIGHT 1 (see below). A set that fails twice on one
       track is echoed again 0.8 us after its first short pair, so that the
       second one owes its verdict too. Set 70 fails twice on track 12, 42
       set times apart, and both must get slot 74/13. Last, the queue head
       case at SET_TIME 8300 (see below)
     - R3, R8, enable mask, DROP_NO_SLOT, row age, search window, retags
   * - ``+test=backpressure +seed=4 +hclk_ps=16500``
     - SET_TIME 64 and FLIGHT 0 (taken as 1). The first round of the flood (set
       94) is read back as bursts of 8 and 16 with req_ready toggling every
       cycle, and one of 8 with a single low cycle. Once the bursts' rows have
       aged out, SET_TIME goes to 65535 and req_ready is held low for about 310
       us, with one high cycle near the end, while 31 tracks echo sets 99 to
       121 with no readback, one round of eight pairs per group every 1,952
       cycles (see "Full queue"). From the sixth round on, each round gives 31
       missed pairs, about 590 in all, and the queue fills, so DROP_QUEUE_FULL
       must count. Track 31 reads on through the flood and stops at a pair
       boundary while the queue is full, with its echo going on for two sets:
       its time-out pair and dead pair must be dropped. After release about 470
       queued requests leave, each checked for its failed pair, flags, window
       and deadline. DROP_EXPIRED must count, and every failed pair must be
       counted in FAIL_COUNT and either leave or be counted as a drop. Sets 119
       and 120 are then missed by the echo period after the table has aged at
       SET_TIME 64, and these pairs are checked against the model again. Last,
       the counter reads beside reports (see below)
     - R6, R11, queue banks, full queue, a stop meeting a full queue,
       counter read port
   * - ``+test=reset +seed=5``
     - Both resets, then a write sampled at the second hclk edge after
       hresetn rises (ignored), one at the third (taken), and an echo pair
       starting in the first cycle that takes echo words. hresetn alone in
       mid-traffic (registers back to reset values, reports stop because
       ENABLE is 0). rst_n alone in mid-traffic with a request held in the
       output register (req_ready low): STATUS is read in every hclk cycle
       around the start of the reset (see "STATUS around a core reset"), a
       counter read ends with ERROR, a write taken during the
       reset is then used by the core, counters are cleared, no request comes
       from before the reset, an echo pair starts in the first cycle, and
       the tracks relock. After this reset, track 11's echo carries sixteen
       words of false header starts ahead of its next pair, which must be
       taken up as usual. Track 26 stops in mid-pair of set 60 and track 27
       is never read (see "Stops"), so both owe verdicts when rst_n falls,
       and none of these may be reported after it
     - R4, resets in traffic, first access after each reset, echo header
       search, a stop meeting a core reset, CONFIG_BUSY
   * - ``+test=reset_sweep +seed=6 +hclk_ps=16500``
     - From random traffic and AHB writes, both resets at their minimum
       lengths together. rst_n (32 cycles) started in each of 24 clk_core
       cycles of a configuration transfer and in each of 12 hclk cycles of a
       counter read. hresetn (16 cycles) in each of 12 hclk cycles of a
       counter read, and in every second clk_core cycle of a configuration
       transfer. STATUS in every hclk cycle around eight core resets, with
       rst_n falling at eight phases of hclk. Afterwards the registers,
       STATUS and the core's behaviour (no reports with ENABLE 0, then targets
       and flags with the reset values of FLIGHT, TRACK_ENABLE and THRESHOLD)
       are checked
     - R4, resets at minimum length, hresetn during a configuration
       transfer, CONFIG_BUSY
   * - ``+test=arbitration +seed=7 +rck_phase_ps=1113``
     - All groups on one rck phase (``+rck_phase_ps``, 1.113 ns here, which
       puts an entry's write edge 0.1 ns after a clk_core edge) with FLIGHT 6
       and THRESHOLD 2. Group 3 starts with set 26 in place of set 20 and
       fails alone, with track 24 an entry after the seven others, onto rows
       that nothing has booked yet. It closes 256 bit times before the lone
       failure on track 9, which gives the uncontended latency. Then group 0
       fails on tracks 4 to 7 and, an entry later, track 0, while tracks 1
       to 3 and all of groups 1 and 2 send count-only reports. Group 3 sends
       one count-only report (track 24) and, an entry later, a failed one
       (track 28), which must pass it at the top and leave by cycle 13. All
       32 tracks fail together, with group 0's tracks spread over four
       entries.
       Group 3 fails while the others send count-only reports, with track 24
       an entry after the seven others, so that it waits four cycles and is
       allocated at age 12. Meanwhile group 0's count-only reports of tracks
       4 to 6, then 2, then 0 an entry apart wait behind the failed ones, so
       tracks 2 and 0 wait together with the higher one older. Burst order
       and latency, allocations at ages 11 and 12. Set 24 at THRESHOLD 10
       gives count-only reports with 1 to 10 echo-only differences on every
       track but 13 and 20, whose failed pairs close two entries after the
       others, and their requests must come by cycle 12. A write with ``ahb_hsel``
       low must be ignored. Two FLIGHT writes (6 to 11) are cut by hresetn
       after 1 and 6 hclk cycles while 32 failures close about 5 cycles
       apart. Their pairs follow a gap of 8t bit times on track t, so on
       tracks 14 to 31 the gap is longer than 64 cycles: the time-out makes
       the pair by count (HEADER_LOST and TRUNCATED) and the pair read after
       the gap is quiet.
       Last, sets 28 to 39 at FLIGHT 4 and THRESHOLD 10, read back 1.5 pairs
       behind their echo after a gap of 0.4 pair (set 27 is never echoed, so
       the time-out in the gap makes no pair). In every set tracks 2, 13 and
       20 fail together with one byte error. The other tracks have 1 to 10
       echo-only differences and end two entries (groups 0 to 2) or three
       entries (group 3) before them, so group 3 is granted just before the
       failed reports arrive and groups 0 to 2 each hold two count-only
       reports at the top. The clock phase of the entries moves from set to
       set, and in sets 28 and 38 one of these buffers has room. Every
       request of the failed pairs must come by cycle 12 and target b
     - report arbitration, failed reports behind count-only ones, three
       failed reports at full buffers, rpt_age, hresetn during a transfer,
       a write edge close to a clk_core edge
   * - ``+test=refrepeat +seed=8``
     - Sets 49, 50, 49 and 51 on every track with the echo leading by 1.1
       pairs and THRESHOLD 1, with two, one or no echo-only differences per
       track and a tape error on the second set 49 of every fourth track.
       Every pair must keep its reference. The tracks start at every bit
       position of a FIFO entry, and tracks 1, 2 and 4 of every group slip
       before their second pair, which must then give its own verdict (see
       "Slips"). Set 51 fails on every track
       of group 0 and, an entry later, on group 1's tracks but its clean
       track 7, with tracks 1 and 9 later still. Their 15 requests must
       leave one per cycle, and tracks 1 and 9 are allocated past the age
       limit after waiting six cycles or more in their partitions
     - reference rule for a repeated set number, slips, byte alignment,
       long waits in a partition
   * - ``+test=scan +seed=9``
     - All 32 tracks fail set 40 together on one rck phase, with req_ready
       low so that requests wait in the queue. Ten cycles after the last
       cycle 0, while the partitions still hold verdicts, scan_mode rises
       with both functional clocks low and rst_n falls. req_valid must fall
       with no clock edge. rst_n rises in scan mode, and with scan_en at 0 a
       write and two reads over AHB are clocked by scan_clk alone. After 40
       more scan_clk cycles the bench returns to functional mode. No request
       and no count may come from the pairs before the reset, THRESHOLD must
       hold the value written on scan_clk, and STATUS and every counter must
       read 0 apart from the new configuration
     - scan clock muxes, reset synchronizer bypass
   * - ``+test=dead_track +seed=10``
     - Tracks 5 and 13 die in mid-pair of set 18 and return at set 22, track
       13 with its echo stopped after set 19 (see "Dead tracks"). Groups 2
       and 3 are not needed for this, so they carry two cases of the stops
       table with THRESHOLD 2 and FLIGHT 5: group 2 at a readback lag of 4
       pairs less 0.5 us, and track 25, whose sync marks are all corrupted while its
       echo runs (see "Stops")
     - dead track, lag bound, missed pairs
   * - ``+test=stops +seed=11``
     - Readback that stops at a pair boundary on one track and on all eight
       tracks of group 0, inside a header, in mid-pair for good, and in
       mid-pair with valid bits back in the middle of a later set. A time-out
       one cycle before the pair period ends. A track
       that never sees a valid bit while its echo runs. Echo and readback
       that end together. Every echoed set gets one verdict of the kind the
       interface gives it (see "Stops")
     - time-out between pairs, dead count, relock during a dead count,
       time-out at the period end, missed pairs
   * - ``+test=slot_reuse +seed=12``
     - FLIGHT 8, THRESHOLD 0 and only tracks 0 and 1 enabled, readback 1.1
       pairs behind the echo. Tracks 11 and 23 are echoed with sets 144 to
       148, have no valid bits in 144 and lock at 145, track 23 0.3 pair
       behind track 11. Set 144 is missed on both when 148 is accepted, and
       track 11's miss books 155/0 (s + 3 + F). The other 30 tracks are
       echoed with 144 to 146 and fail 146 about 0.1 pair after that miss.
       Their window 154 to 168 holds 29 free slots, so DROP_NO_SLOT must
       read exactly 1. Track 23's miss then finds 155 to 168 full and must
       take 169/0
     - slot bookings of sets four apart

The partition's sign-off runs workload, framing, reset, refrepeat, dead_track
and stops.

Slips
-----

A slip is a few extra valid bits on a lane just before a header, as when a
bit is read twice. The framer misses the header where it expects it and
opens a pair by count (set previous + 1, HEADER_LOST). The header found one
to three bits later has that pair's own set number, so it replaces the pair:
the count-opened pair closes with no report, and the slipped pair gives the
set's verdict and must pass or fail on its own data and written copy. So
must every later pair on the new bit alignment.

In the refrepeat run each track's pairs start at their own bit position
within a FIFO entry, so that every alignment of a byte pair against an entry
occurs. Tracks 1, 2 and 4 of every group slip by one to three bits before
set 50, from a start that puts the missed header's last bit in the second
place of an entry. With a slip of one or two bits the found header ends in
the same entry as the missed one, and with three bits in the next entry.

Dead tracks
-----------

When a pair is truncated by the time-out, or made by a time-out between
pairs, the bench starts counting pair periods for its track, as the framer
does. The k-th dead pair has set number s + k, the flags SYNDROME,
HEADER_LOST and TRUNCATED, a mismatch count of 0 and the reference of its
set, and its cycle 0 is k periods after cycle 0 of the first pair. It is
made only while set s + k owes its verdict. The count ends at the first set
that owes nothing, at a header that the search accepts, or at a core reset.

The period is the distance between the bench's opens of the last two pairs
since lock, each timed by the read cycle of the entry that holds the pair's
first bit, or 2,342 cycles if only one pair was seen. Periods above 4,096
count as 4,096. Dead pairs whose period is not 2,342 or 2,343 (a gap in the
valid bits before the truncated pair) are optional and not timed.

The dead-track run checks the rule directly. Groups 0 and 1 carry sets 16 to
23 at rck 10.00 ns with the echo leading by 1.5 pairs. Track 5 reads sets 16
and 17 clean, and its valid lane falls for good after bit 1,664 of set 18 and
rises again at the first header bit of set 22. Track 5 must leave exactly
four requests: set 18 with flags 0x11, then sets 19 to 21 with flags 0x19,
whose ``req_valid`` must come 1 to 12 cycles after cycle 0 of set 18 plus
k x P, with one P (2,342 or 2,343) for all three. Track 13 does the same, but
its echo stops after set 19, so it must leave exactly two requests: set 18
with 0x11 and set 19 with 0x19. Set 20 was never echoed, so the count ends
there, and the pairs of sets 22 and 23 on its lane have no echo and must give
nothing. Every request also goes through the common checks, so its target
follows the allocation rule.

Stops
-----

The stops run (``+test=stops +seed=11``) gathers the cases in which the
readback of a track stops, comes back or never starts while its echo goes
on. FLIGHT is 5 and THRESHOLD 2, and req_ready stays high. Each case names
the requests that its track must leave, in set order, and for a pair with no
other report within 16 cycles ``req_valid`` must come 1 to 12 cycles after its
cycle 0 and target its base set b. The flags below are those of the request,
and SYNDROME is left open on pairs truncated in their data (0x11) and on pairs
made by a time-out between pairs (0x18).

Two cases of the table, group 2 (tracks 16 to 23) and track 25, run in the
dead_track run, whose groups 2 and 3 are otherwise idle. They keep their lane
and echo timing there, and that run has FLIGHT 5 and THRESHOLD 2. Placed in
the stops run, group 2 would set its length, and track 25 would then do so,
since its last missed pair comes four echo periods after its last header.
The stops run waits for the last valid lane bit and then for every owed
verdict, and not for the nominal end of the silenced pairs. Tracks 16, 17
and 23 of group 2 carry cases of their own in the stops run.

.. list-table::
   :header-rows: 1

   * - tracks
     - case
     - requests
   * - 0 to 7
     - At a lag of 2.5 pairs all eight tracks of group 0 read sets 36 to 39
       and stop at the same pair boundary, and the echo goes on to 41. The
       eight time-out pairs of set 40 close in one cycle, and so do the eight
       dead pairs of 41 one period later, and each burst must leave one
       request per cycle from the lone failure's latency on
     - 40 (0x18), 41 (0x19) on every track
   * - 8
     - Sets 40 to 43 read, stop at the boundary, echo on to 46
     - 44 (0x18), 45 and 46 (0x19)
   * - 9
     - Stop 32 bits into the header of 44, echo on to 45
     - 44 (0x18), 45 (0x19)
   * - 10
     - Stop after bit 2,000 of set 42 for good, echo on to 45
     - 42 (0x11), 43 to 45 (0x19)
   * - 11
     - Stop after bit 1,664 of 41, valid bits back 800 bits into 43, before
       its dead pair is due, then 44 and 45 read (45 with a tape error). The
       returning bits must not end the count
     - 41 (0x11), 42 and 43 by count (0x19), 45 (0x01)
   * - 12
     - Stop after bit 3,896 of 41, valid bits back 2,000 bits into 43. The
       header of 44 is found about 18 cycles before the dead pair of 43 is
       due, so it closes 43 as a dead pair
     - 41 (0x11), 42 by count and 43 by the relock (0x19), 45 (0x01)
   * - 13, 14
     - Echo and readback end together after set 43, all clean
     - none
   * - 15
     - The same, with a tape error in 41
     - 41 (0x01)
   * - 17
     - Sets 40 and 41 read, then 42 stops so that its time-out expires in
       cycle O + P - 1 (O its open, P the period between the opens of 41
       and 42). The lane returns about 500 cycles later with the header of
       43, which must be read from its data, and no dead pair may come. The
       run checks that the time-out met that cycle
     - 42 (0x11)
   * - 16 to 23
     - Lag of 4 pairs less 0.5 us, which leaves 0.19 us between the last
       header bit of set s and the first echo word of s + 4. Five sets with
       tape errors, echo-only differences under and over the threshold and
       clean pairs. One idle bit time before each pair moves its header's
       last bit through all four places of a FIFO entry
     - exactly one request for each failed pair, no missed pair
   * - 24
     - No valid bit at all. The echo sends sets 40 to 45 at one word every
       five cycles (a 1,220-cycle echo period)
     - 40 and 41 when 44 and 45 are accepted, 42 to 45 by the echo period,
       all 0x1D
   * - 25
     - Sets 40 to 44 read with every sync mark corrupted, echo at the line
       rate
     - 40 to 44 (0x1D), the last four an echo period plus 256 cycles
       apart
   * - 26 to 31
     - Sets 40 to 43 read, tape errors on one pair of tracks 28 to 31
     - the failed pairs only

Every other echoed set must be read without a report, and the counters must
match at the end. Two more stops are placed in other runs. In the reset run
track 26 stops after bit 1,000 of set 60 with its echo going on to 62, and
track 27 is never read while a fast echo (one word every four cycles) sends
sets 60 to 66 ending just before rst_n falls. Track 26 must leave 60 (0x11)
and the dead pair of 61 (0x19), and track 27 the missed pairs of 60 and 61.
Set 62 of track 27 is missed while hresetn has cleared ENABLE, so it is
discarded, and sets 62 of track 26 and 63 to 66 of track 27, still owed when
rst_n falls, must never be reported. In the backpressure run track 31 stops
at a pair boundary while the queue is full (see "Full queue").

STATUS around a core reset
--------------------------

The reset run and the reset sweep read STATUS back to back, one read in
every hclk cycle, from three cycles before rst_n falls to ten after. rst_n
falls a quarter core cycle after an hclk falling edge in the reset run, and
at eight phases an eighth of an hclk period apart in the reset sweep, where
hclk slides against clk_core. The reads before the fall must give 0, every
read that shows CORE_RESET must show CONFIG_BUSY as well (0x3), CORE_RESET
must show within four reads of the fall and stay, and between the fall and
CORE_RESET a read may give 0 or 0x2.

Protocol model counterexamples and scheduler cases
--------------------------------------------------

The counterexamples of the protocol models in ``model/murphi/`` are directed
cases of the allocation and backpressure runs, checked against the
interface's present rules. Every search ends at b + 14, so an in-time
report searches 15 sets and a late one 14, and the reference model searches
the same window. The cases start 18 us after the allocation run's FLIGHT 15
case, so that the rows it booked (sets 67 to 81) have aged out. A row tagged
with another set stays full until then unless that set is x - 16 and not
after s.

Late search and previous-set row. With F = 4, SET_TIME 64 and only track 31
enabled, short pairs close by time-out: set 99 on track 20, two microseconds
later set 100 on 18 tracks at once, and two microseconds after that set 99 on
track 21. Track 20 takes slot 103/31. The 18 reports of set 100 are granted
one per cycle, so the later ones are allocated past the age limit and search
from 105. Together they fill 104 to 118, and three find no slot. A late
search that went on to 119 or 120 would take over the row of 103 or of the
live 104, and the model would see a request it does not expect. The second
pair of set 99 searches 103 to 117 and must find nothing, because the row of
103 still holds the first booking. DROP_NO_SLOT must grow by exactly 4 over
these cases. Every request is checked for its exact target, since req_ready
stays high.

Retag with old marks. Then, with every track enabled, track 29 fails set 130
twice. Its first candidate 134 shares the row of 118, which holds track 31.
Set 118 is 134 - 16 and not after 130, so the first pair takes the row over
and takes 134/30, and the second must take 134/31. A retag that kept the old
marks would give 134/0.

Double retag. Set 147 fails on track 3 and books 151/4 in row 7. Two
microseconds later set 163 on track 2 and set 147 on track 3 close together
and are allocated in consecutive cycles. The first takes row 7 over for 167,
since 151 is not after 163, and takes 167/3. The second finds the row tagged
167, which it may not take over, and must take 152/4. A search that used the
row as it stood before the retag would give 151/5.

Take-over at FLIGHT 1. With F = 1 and every track enabled, set 145 fails on
track 22 and books 146/23 in row 2. Two microseconds later set 161 fails on
track 23. Its first candidate 162 shares row 2, and 146 is 162 - 16 and not
after 161, so the row is taken over and the request must be 162/24. In the
other take-over cases the first candidate lies four or more sets past the
failed one. A search that refused the row would give 163/24. FLIGHT goes
back to 4 before the second pair of set 70 closes.

Queue head deadline. With SET_TIME 8300, F = 4 and only track 31 enabled,
set 180 fails on tracks 24 and 25 in the same cycle while req_ready is low
for 4 us. The first request (184/31) waits in the output register and the
second (185/31, deadline about 8,300 cycles ahead) at the head of the queue,
where its deadline passes 8,192 cycles ahead. Both must leave once req_ready
rises.

Full queue. Since every verdict needs an accepted echo header, and a group's
echo port carries one word per cycle, the four ports give at most one verdict
per 61 cycles, and about 32,000 cycles are needed to fill the 520 entries.
The flood of the backpressure run therefore uses missed pairs. Each of 31
tracks echoes a new set in every round of 1,952 cycles, with the words of a
group's tracks interleaved so that their headers are accepted in eight
consecutive cycles. The flood starts 1 us after time zero. Its first round
(set 94) is read back on tracks 0 to 30 at lags of 1.1 to 1.7 pairs and
gives the three bursts, so the port time that the bursts need is spent
inside the flood. Set 95 is never echoed, so these readbacks end with no
time-out pair and no dead count, which would otherwise take the flood's
debts one period at a time. The next rounds carry sets 99 to 121, and from
the sixth round on each header retires the set echoed four rounds before. The 31 missed pairs of a round are granted one per cycle, so most are
allocated late and target b + 1 (b is s + 5 at FLIGHT 0), whose deadline
lies a SET_TIME of 65535 cycles ahead, and the few that target b expire at
the head of the queue.
One cycle of req_ready makes room for a single entry about three rounds
before the end. The interface states that the queue may report full a few
entries early and that a pair that finds it full is dropped into
DROP_QUEUE_FULL and marks nothing, so the bench requires DROP_QUEUE_FULL to
count and every failed pair to leave either a request with its own data or
a drop. Track 31 reads sets 181 on through the flood and stops at a pair
boundary in round 23 of 24, when the queue has been full for about a round,
with its echo going on for two sets. Its time-out pair and its dead pair, one
period later, must leave no request, and they must be counted in
FAIL_COUNT[31] and in the drops.

Failed verdict held over a set time. This needs ``rpt_ready`` held low for a
whole pair, which only a partition testbench can do. At the top the
partitions' reports wait at most about 32 cycles (all tracks failing at
once), and the arbitration and scan runs check that none of them is lost.

The short row age limit is not tested. The interface keeps a limit of 24
set times, and a case that books a row just before a divider step and again
at the end of the set time 14 later needs the divider's phase, which the
ports do not show.

Counter reads beside reports
----------------------------

At the end of the backpressure run, tracks 16 to 30 each send one short pair
of set 121, the last set of the flood, which still owes its verdict, 1 us
apart and between two bursts of missed pairs from the echo period, so every
report is counted alone. Tracks 0 to 15 then read set 121 as short pairs in
one burst, and the run ends with the third retirement by the echo period. For the k-th of them the bench starts a read of the counter of
track k (16 lower) k / 2 cycles after its cycle 0. Together with hclk
sliding against clk_core, this sweeps the read's core cycle over the cycle
in which the report is counted. Each read must give
track k's own value. FAIL_COUNT is read unless the two tracks' values could
be mistaken for each other, and then MISMATCH_COUNT.

Report grant bound
------------------

The Lavender-RWV interface (Report arbitration) allows at most four cycles
from ``rpt_valid`` to grant for a failed report when fewer than four failed
reports wait. We prove this for rwv_report_arbiter alone with SymbiYosys, in
``tests/formal/report_bound/``. The harness ``rwv_report_bound`` drives the
four report ports and watches one failed report chosen by the solver. Its
partition, set and track are free inputs that stay fixed for the run, and the
``watch`` input marks its first valid cycle. The report is found again on
``grant_*`` by its group (``grant_track[4:3]``), track and set, with FAILED
set. Since the registered grant shows one cycle after the selection, the
property is that ``grant_valid`` carries the watched report no later than five
cycles after its first valid cycle. An uncontended failed report shows after
two.

A failed report waits from its first valid cycle to the cycle in which it is
selected. "Fewer than four wait" is read over the whole wait: the watched
report and every failed report whose wait overlaps its own are at most three.
The harness counts them at the ports, from the failed reports on the ports
and those taken but not yet granted when the watched report arrives, plus
every failed report that arrives while it waits.

The environment is that of the partition report port:

- ``rst_n`` is low in the first cycle and high after it, and ``rpt_valid`` is
  low during reset.
- A report stays on its port (valid, same fields) until ``rpt_valid`` and
  ``rpt_ready`` are high together. A count-only report that waits may be
  replaced by a failed report.
- A valid report carries a failure or a mismatched byte, and its FAILED
  flag is set exactly when one of flag bits 0 to 4 is: the port rules that
  the arbiter asserts on its inputs. The arbiter reads only FAILED to tell
  the two kinds apart, and treats a count-only report the same whatever its
  count, so these assumptions remove no order of grants. Without them the
  ``bmc`` task fails on the arbiter's own assertions of these rules.
- Set, track, mismatch count and age are free otherwise, and so is all
  count-only traffic.
- While the watched report waits, no other failed report of its partition,
  set and track is in the arbiter or arrives on its port.

``run.sh`` takes an output folder under ``build/`` and runs three tasks of
``report_bound.sby`` with yices. It prints one PASS or FAIL line and exits
non-zero on a failure, a missing tool or an undecided proof.

.. list-table::
   :header-rows: 1

   * - task
     - mode
     - shows
   * - ``bmc``
     - BMC, 12 cycles from reset
     - the bound and the arbiter's own assertions, with the harness alone
   * - ``prove``
     - k-induction, depth 6
     - the same in every reachable state
   * - ``reach``
     - cover, 10 cycles
     - a watched report that shows exactly at the limit, so the
       assumptions leave the worst case reachable
   * - ``moment``
     - cover, 10 cycles
     - the per-moment reading below (not run by ``run.sh``)

The induction needs helper invariants, which the harness asserts when
INVARIANTS is defined and which are proved with the rest. The count of
failed reports taken and not yet granted must equal the entries of the
failed buffers plus a failed grant in the output register, and no buffer may
hold more than two entries. With three more (the same count for the watched
identity, the watch timer between 1 and 5, and the overlap count covering
every failed report still waiting), depth 6 is enough instead of 8. The
helpers name the buffer registers (``failed_entry``, ``failed_count`` and
``count_count``), so the ``prove`` task reads only an arbiter with these
buffers, while ``bmc`` runs on any arbiter with these ports.

The per-moment reading (at most three failed reports waiting in each cycle)
is not met by a round robin among four partitions, and the ``moment`` task
covers a report that shows six cycles after its first valid cycle. In its
witness the watched report arrives at partition 3 in the first cycle after
reset, while ``rpt_ready`` is still low, and enters its buffer one cycle
later. Failed reports arriving at partitions 0, 1 and 2 in the next three
cycles each win the round robin before it, with at most three waiting at any
time.

On the arbiter in the tree ``run.sh`` ends ``PASS report_bound: bmc 12
cycles, k-induction at depth 6, grant at the limit covered, in 4 s``, and
the ``moment`` cover is reached in cycle 6 (run record
release_1_3_signoff_2).

The reset is taken as synchronous by the tool, so a reset in the middle of
a run is not covered. Only the arbiter is checked. The order in which a
partition sends its reports is not used, so the proof holds for any traffic
that keeps the port rule.

Coverage
--------

Both levels are measured by the sign-off's coverage check over the runs of
their own list. Before the runs of this version were added, the top reached
98.67% of lines (1,334 of 1,352) and 98.14% of branches (474 of 483), and the
partition 97.49% of lines (621 of 637) and 96.09% of branches (221 of 230),
in ``signoff run ... --only design,bench,coverage --out build/verif/t_cov``
and ``build/verif/g_cov``. The runs below were made with the bench of
release 1.0, and in them the top's coverage check gave no figure, because
the backpressure run then failed on a design assertion. Coverage and the
mutant draw have not been run with the bench of release 1.1 or on the 1.1
RTL.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - run
   * - rwv_top
     - not judged
     - not judged
     - ``signoff run signoff/rwv_top.toml --only design,bench,coverage,mutants --out build/verif/t_final``
   * - rwv_group
     - see the run
     - see the run
     - ``signoff run signoff/rwv_group.toml --only design,bench,coverage,mutants --out build/verif/g_final``

What is left is listed in ``coverage/uncovered.txt`` of each run. At the top
these are the saturation of a mismatch counter at 0xFFFF, which needs about
2.6 ms of readback, and the default arm of the counter select for select
codes above 66, which no counter address produces. No exclusion is used.

The echo writer's header search is reached by the false starts of the reset
run, the deferred open of a relocked pair by the slips, and the grant of a
lower track behind an older higher one by the late tracks of the workload
and refrepeat runs.

Mutants
-------

Each level draws 30 mutants over all modules and 20 more in control logic.
The bars are 26 of 30 and 14 of 20. The figures below come from the
complete sign-off runs of ``make signoff`` at commit a675d68
(``make_signoff_1``), with the bench of that commit. At the top two
control mutants (a queue bank's idle pins, scan mode) were set aside by
rule and redrawn; at the partition one mutant was proved equivalent and one
was set aside.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - run
   * - rwv_top
     - 26 of 30
     - 17 of 20
     - complete sign-off run of rwv_top in ``make_signoff_1``
   * - rwv_group
     - 26 of 30
     - 19 of 20
     - complete sign-off run of rwv_group in ``make_signoff_1``
   * - rwv_top, release 1.1
     - 24 of 30 (bar 26, failed)
     - 18 of 20
     - ``--only mutants`` of the CI trial ``ci_trial_2`` on the first 1.1
       bench
   * - rwv_top, release 1.1
     - 26 of 30
     - 20 of 20
     - ``--only mutants`` run ``mutants_1_1`` (runs/release_1_1_mutants.rst)
       on the 1.1 bench with the cases below
   * - rwv_top, release 1.3, three-entry buffers
     - 27 of 30
     - 19 of 20
     - ``--only lock,design,bench,coverage,mutants`` on commit d07bb1c's RTL
       and the 1.3 bench (release_1_3_signoff_1)
   * - rwv_top, release 1.3
     - 27 of 30
     - 19 of 20
     - ``--only lock,design,bench,coverage,mutants`` on the 1.3 RTL and
       bench (release_1_3_signoff_2). Survivors: the syndrome state and
       falling-edge capture resets, the read arbiter pointer bit and the
       framer's decision flag, all described below
   * - rwv_group, release 1.3
     - 26 of 30
     - 19 of 20
     - sign-off of rwv_group-1.3 with ``--record`` (release_1_3_signoff_1)
   * - rwv_group, release 1.3, split buffers (commit 80a9a20)
     - 25 of 30 (bar 26, failed)
     - 19 of 20
     - sign-off of rwv_group-1.3 with the release bars; the new RTL draws
       new mutants, and mutant 0 (``close_added`` set for track 7) survived
       (release_1_3_signoff_2)
   * - rwv_group, release 1.3
     - 26 of 30
     - 19 of 20
     - sign-off of rwv_group-1.3 with the release bars on commit cbe38dc,
       whose report arbiter asserts the report-port rules; survivors 12, 22,
       23, 24 and 93 in control, not analysed (release_1_3_signoff_2)

Release 1.1's RTL changes the draw. The first 1.1 bench caught 24 of 30,
two short of the bar. Four of the six survivors are release 1.0's, read
from the RTL below: ``track_state`` and ``data_fall`` that are never reset,
``above_next`` of a comparator's read arbiter, and ``head_valid`` of the
report arbiter. The other two, and two control survivors, now have cases.

Only the bench changed, so the mutants run of the 1.1 top draws the same 30
and 20 mutants as the CI trial ``ci_trial_2``. The queue bank's catch was
first shown in a scratch copy of the 1.1 RTL with the mutation applied by
hand, and the other three are the catches of the full ``--only mutants`` run
``mutants_1_1``, in which the unchanged RTL passes every run. That run
caught 26 of 30 (bar 26) and all 20 in control logic (bar 14), each of the
four in the run named below. Nothing
fails under the row ``rwv_top-1.1:mutants:all`` any more, so the row is
removed from signoff/pending.

- ``u_rewrite_queue.u_queue_bank1.address[6]`` stuck at 0 at pin A_ADDR
  (all modules). Bank 1 holds bits 63 to 32 of each queue entry, which are
  the deadline and the target set, so the target set of a request does pass
  through it. With bit 6 stuck, the entries at bank addresses with bit 6
  clear are overwritten by the entries 64 places later before they are read.
  Only a queue that holds more than 64 entries in the banks shows this, and
  the backpressure run is the only one that fills the banks. Its flood
  retires the 31 pairs of one set in each burst, and the burst before leaves
  at least one slot in the row of b, so every missed pair of the flood
  targets b or b + 1. The run now checks this for every request of a
  missed pair that leaves while the queue is full or draining. With the
  mutation it fails at the first drained request from a bank address with
  bit 6 clear, ``missed pair of the flood past s + F + 1: target 103/12
  failed 99/11 mismatches 0 flags 1d``.
- ``u_group2.u_comparator.g_track[7].own_copy`` stuck at 0 (all modules),
  and ``own_copy && !retag && tag_valid`` stuck at 0 in ``held`` of
  ``u_group3.u_comparator.g_track[2]`` (control). Both leave ``held`` at 0
  for one track, which matters only while the echo of the pair being read
  back still writes its own slot. The interface bounds only the start of the
  readback against the start of the echo, so the last pair of a recording
  may be read back while its echo is still under way. In the stops run
  track 23 reads set 41 and track 26 reads set 43 with their echo sent one
  word every 12 cycles from 1.05 pairs ahead, slower than the line rate, so
  that the last 40 words arrive after the pair opens. Track 23's pair has one
  read error and must give SYNDROME with one mismatch, and track 26's pair is
  clean. Without ``held`` the late words count as an overwrite of the
  written copy, and the pairs fail with NO_REFERENCE. With track 23's
  ``own_copy`` stuck the stops run fails with ``request target 46/24 failed
  41/23 mismatches 0 flags 05, expected mismatches 1 flags 01``, and with
  track 26's ``held`` term stuck with ``request for no failed pair: target
  48/27 failed 43/26 mismatches 0 flags 04``.
- ``claimed_set == set_number`` stuck at 1 in ``next_expected`` of
  ``u_group2.u_framer0`` (control). The claim of an open is the set just
  opened, and a count always opens the set after it, so the compare is never
  true and the mutant clears ``next_expected`` in every cycle after an open.
  That cycle reads ``next_expected`` only when a dead count is running and
  the search accepts a header of a later set. In the stops run track 16
  reads 40 and 41, then only the first 63 bits of the header of 44, and 42
  and 43 are echoed and never read. The time-out inside the header makes
  the pair of 42, and the header's last bit is placed so that its entry is
  read in the next cycle. The relock must then close 43 as a dead pair in
  the same cycle, and the run checks that the two pairs come one cycle
  apart. The function ``entry_read`` finds the number of idle bit times
  from the entry timing after the initial reset. With the mutation 43 is
  not closed by the relock and is reported as missed when its slot retires,
  and the stops run fails with ``request target 48/17 failed 43/16
  mismatches 0 flags 1d, expected mismatches 0 flags 19``.

Mutants that earlier runs left alive are now caught by these cases:

- A retag that used the row as it stood before a retag in the cycle before
  (allocator, row 7): the double retag of the allocation run.
- A lost bit 13 in the queue head's deadline margin: the queue head case at
  SET_TIME 8300.
- A grant of track 0 beside an older pending track 2 (verdict of group 0):
  the count-only reports of group 0 that wait behind group 3's burst in the
  arbitration run, which merge into one report and leave track 0's
  mismatches uncounted.
- The staged counter read that ignores bit 4 of the track: the counter reads
  beside reports of the backpressure run.
- A lost set increment on a missed header (framer of track 7): the two
  corrupted sync marks in a row of the framing run.
- The pending age of track 1 that wraps at 8: tracks 1 and 9 of the
  refrepeat run, which wait six cycles or more and must be allocated past
  the age limit.
- A report from a clean pair with its reference (track 7): the count-only
  report holds group 1's failed reports behind it, and the refrepeat run's
  15 requests no longer leave one per cycle.
- The framer's search after a missed header, its set increment with bit 7
  forced and its choice of the data window on a relock: the slips.
- The framer's search armed after every cycle without a header decision
  (``else if (decision)`` of ``search_armed`` inverted), so that a locked
  track relocks on any header it meets. The headers inside the data of the
  framing run: with the mutation the header of set 201 in track 4's pair
  of set 200 cuts that pair short, and the framing run fails with
  ``request for no failed pair: target 204/5 failed 200/4 mismatches 0
  flags 11``. With track 4's case left out, the header of set 201 in
  track 3's own pair of set 201 starts a new pair of that set in the data,
  and the run fails with ``request for no failed pair: target 205/4 failed
  201/3 mismatches 178 flags 13``.
- Bit 2 of a report age in the verdict's grant mux of group 3. The stuck bit
  is in the mux stage of track 1, so only a report of track 24 taken at a
  pending age of 4 to 7 leaves the partition 4 cycles too young. In the
  arbitration run's third burst track 24 is taken at age 7, but the row of
  s + F was already full from the second burst, and the search went on to
  the slot that s + F + 1 gives anyway. Group 3 therefore starts the run
  with a burst of its own (set 26, F = 6) in place of set 20, again with
  track 24 an entry late, onto rows that nothing has booked yet. Track 24 is allocated at age 12 and must
  take 33/25, and the mutant gives 32/25.
- The counter fetch's value flag stuck at 1. The holding register then
  loads the counter port in every cycle, and rst_n clears that port, so a
  read whose acknowledge has already crossed when the core enters reset
  returns 0. The arbitration run ends with two reads of FAIL_COUNT[24]. The
  first gives the value and the number of wait states, and in the second
  rst_n falls a quarter core cycle after the hclk edge before the one that
  ends the read, too late for CORE_RESET to turn it into an ERROR. It must end with ERROR or with the
  first read's value, because the holding register keeps its value through
  rst_n (Lavender-RWV specification, section Resets). The design gives OKAY
  with the value, and the mutant OKAY with 0.

The top's draw on the release 1.2 RTL caught 25 of 30 over all modules in
CI (ci_release_1_2_1). Two of its five survivors then got cases, and
sign-off's run on release_1_2_signoff_2's top caught 26 of 30 and 19 of 20
in control: the report arbiter's overtake mutant is caught, but the
allocator's ``grant_written`` mutant (survivor 7) still survives, although
the same change in a hand-mutated copy fails the allocation run (below).
Sign-off's mutant 7 passed that case: its netlist unrolls the test
``grant_start_set[3:0] <= grant_set[3:0]`` once for each of the 16 rows,
and the mutation sits in the copy of row 9 alone, while the case's
take-over is on row 2 (with ``+signoff_mutant=7`` and ``+verbose`` the run
still gave 162/24 for set 161 of track 23). The allocation run now has the
same take-over on row 9: set 152 of track 20 books 153/21, and set 168 of
track 21 must take that row over for 169/22. Sign-off's mutant bench of
release_1_2_signoff_2, built again with this bench, fails with mutant 7
(``target 171/22 failed 168/21 ... reference target 169/22 (age 8)``) and
passes without it, and sign-off's bench on the RTL passes 21 of 21 items
(51 s of runs). Sign-off's mutants check in a CI run on a fresh clone of
fa48ff3 (ci_trial_4) then caught 27 of 30 on the top, mutant 7 among them,
and 19 of 20 in control.
Sign-off's other survivors on that top are the three below and, in control,
the framer's decision flag stuck at 0 after ``bit_valid && !relock``
(``u_group1.u_framer5``), which was not analysed. We showed each catch in a scratch
copy of the RTL with the mutation switched on by a plusarg and the RTL's
assertions left out, as the mutant runs leave them out. The report
arbiter's ``failed_at_head`` assertion would otherwise stop the run first.
With the mutation off every run passes. A full mutants run has not been
made with these cases. The other three survivors are the lost resets of a
syndrome state and of a falling-edge capture flop and the read arbiter
pointer bit, described below. With the pointer bit inverted, a byte pair
of group 3 waited at most 5 cycles for its word in the arbitration run,
against 3 without it and about 9.6 cycles to the next byte pair.

- ``count[p] == 2'd1`` stuck at 0 in ``overtake`` of the report arbiter's
  buffer for partition 3. A failed report pushed behind a single count-only
  head, with no pop in that cycle, then stays behind it. In the
  arbitration run's first burst track 24 sends a count-only report and
  track 28, an entry later, a failed one, while group 0's failed reports
  hold the grant. With the mutation track 28 waits until the count-only
  heads of groups 1 to 3 have gone, and the run fails with ``set 21 track
  28: req_valid in cycle 14 behind count-only reports, limit 13``. The
  design gives cycle 9.
- Bit 1 of the failed set stuck at 1 in the allocator's test
  ``grant_start_set[3:0] <= grant_set[3:0]``, which decides whether the
  rows from the first candidate to the failed set's row wrap
  (``grant_written``). It shows only when the first candidate is one or
  two sets past the failed one and bit 1 of the failed set is 0. No row is
  then taken as written, so a take-over is refused. Every earlier
  take-over case ran at FLIGHT 4 or more. The take-over at FLIGHT 1 of the
  allocation run fails with ``target 163/24 failed 161/23 mismatches 0
  flags 11, reference target 162/24 (age 8)``.

The survivors change nothing that the ports can show, or only what the
interface leaves open:

- A lost reset on the syndrome state of a track. Byte pair 0 of every pair
  starts the state from zero in place of the stored value, and a truncated
  pair carries SYNDROME whatever its state, so the reset value never
  reaches a verdict.
- A lost reset on a falling-edge data capture flop. Its value is replaced at
  the first falling rck edge, before the first entry is written, and it
  counts only where its valid flop, which is reset, is high.
- An inverted bit in the comparator's read arbiter pointer (track 6 of
  group 3). Track 6 is then passed over until tracks 0 to 5 and 7 are
  served, so it waits at most one more round of eight reads. Each track
  holds its next word about 38 cycles before it needs it, and with the echo
  at least one pair ahead of the readback, as the interface requires, every
  word is written long before its bytes arrive. Only an echo that falls
  behind the readback would show the order, and the interface does not
  define that case.
- In releases 1.0 to 1.2, a lost reset on the valid flag of a report
  buffer head at the top. A flag that is set when rst_n falls keeps itself
  set through the reset, because the head is granted in every cycle and the
  count wraps. After the reset
  the buffer grants four all-zero count-only reports, which allocate
  nothing and add 0 to the mismatch counter of the partition's track 0.
  They also move the round robin pointer, so the first contention after
  the reset may start at another partition. The interface does not fix
  where the round robin starts, so the bench does not test it.
- The rck clock mux of the partition stuck on rck in scan mode. It shows
  only in how lanes are sampled while scan_mode is 1, which the interface
  does not define.
- The comparator's ``held`` stuck at 0 (top, control draw,
  ``rtl/rwv_comparator.sv`` line 77, in ``u_group2``), read from the RTL
  and not tested: a write into the bank of the pair's own slot, in its
  track's words not read yet, then counts as an overwrite, and reads no
  longer wait for the echo's words. Both need the echo of the pair that is
  being read back to be still under way. With the echo at least one pair
  ahead, as the interface requires, it writes the next pair's slot, which
  is another bank.
- The comparator's word flag that is not cleared after a word's last byte
  pair (partition). The next word is always read long before its bytes
  arrive unless the echo falls behind the readback of its own pair.
- The framer's history clock gate enable stuck at 1, and its data window
  test that ignores the lock. The history does not change without a valid
  bit, and the position is 0 whenever the track is unlocked.

Three more survivors of ``make_signoff_1`` are now analysed. Two were
caught by the stops run, and the third has no counterpart in release 1.1.
Each catch was shown in a scratch copy of the 1.1 RTL, with the mutation
switched on by a plusarg for the one track it sits on, built like the bench
at ``-O0``. With the mutation off the stops run passes there.

- Top, control: the framer's ``decision_good`` inverted at a header decision
  (line 192 of the 1.0 framer, ``u_group2.u_framer0``, track 16). The
  mutation sits in one of the four copies of the bit loop, so it acts only
  on a header whose last bit falls in one place of a FIFO entry, and every
  earlier run put track 16's headers in the last place. A good header at
  the expected bit is then taken as lost, so its pair is opened by count
  with HEADER_LOST, and a failed one is taken as good. The group 2 case of
  the stops table moves group 2's headers through all four places. With the
  inversion in place 0, 1, 2 or 3 the stops run failed, for place 0 with
  ``request for no failed pair: target 46/17 failed 41/16 mismatches 1 flags
  08``. The case now runs in the dead_track run with the same lane and echo
  timing, and the catch has not been repeated there.
- Top, control: bit 2 of the echo writer's ``tag_set`` update stuck at 1 in
  its condition (line 291 of the 1.0 echo writer, ``u_group0``, bit 19 of
  one track's tags, which is bit 3 of the tag of slot 2). That bit then
  follows bit 3 of every header candidate of the track, so the tag of a set
  s of slot 2 changes when a later header differs from s in bit 3. Before
  the header of s is read this needs the echo of s + 2, that is a readback
  lag over two pairs, with s + 2 a multiple of 8. Group 0 ran at lags of 1
  to 1.5 pairs in every earlier run. The stops run reads group 0 at 2.5
  pairs through set 38. With the bit stuck on track 3 the run fails with
  ``request for no failed pair: target 51/4 failed 46/3 mismatches 0 flags
  1d``, since the echo side holds set 46 in slot 2 and reports it missed.
  All eight tracks of group 0 carry the same sets, so the case covers the
  track of the drawn mutant whichever it is.
- Partition, control: the framer's ``bit_count == 3'd0`` in the logic of
  ``u_framer7.dead_open`` stuck at 1 (line 256 of the 1.0 framer). In 1.0
  the term kept a dead pair from being made in the cycle in which an entry
  with valid bits is read, because the valid bits ended the count a cycle
  later, and the mutant makes that one dead pair. The 1.0 interface ended
  the count at a valid bit on the lane, which reaches the framer two to
  three cycles later through the FIFO crossing, so it did not fix a dead
  pair due in the read cycle of the returning bit, and the 1.0 bench made
  such pairs optional. The 1.1 interface keeps the count through valid bits
  without a header, and the 1.1 framer has no such term, so the mutant has
  no counterpart in 1.1.

Run time
--------

The eleven runs take 1,831 us of simulated time together in
``build/bench_trim_1``, against 1,999 us in ``build/bench_final11b`` and
1,444 us for the ten runs of release 1.0. The backpressure run is still the
longest. Its queue needs about 520 failed verdicts while req_ready is low,
and every verdict needs 244 echo words on its group's port, so the stall
alone takes at least 264 us (see "Full queue"). Every other run starts with a
readback lag of at least one pair (19.5 us) and ends with the 67 counter
reads, which take about 10 us at 4 to 8 wait states each.

The time was cut in these places:

- The backpressure flood starts 1 us after time zero, and its first round is
  read back as the three bursts. The last set of the flood is read as short
  pairs, so the run ends with the third retirement by the echo period.
- The allocation run's set 70 pairs follow track 12's fourth pair and overlap
  the search window cases, which start 6 us after the fourth pairs.
- The arbitration run's group 3 burst of set 26 takes the place of set 20.
- Group 2 and track 25 of the stops table run in the dead_track run, and the
  stops run waits for the last valid lane bit.
- The first echo starts 1 us after time zero in the workload, framing,
  allocation and dead_track runs, and 1.5 us after it in the reset run.
  Groups 0 and 1 of the stops run start 2 us earlier. The arbitration,
  refrepeat and scan runs keep their timing against clk_core.
- Most runs wait 1 us after the last lane bit before the counter reads, and
  the framing run keeps 3 us for its stopped rck.

On the sign-off build (``-O1``) the runs took 44.2 s in all in ``signoff run
signoff/rwv_top.toml --only design,bench -j 4 --out build/bench_trim_1``,
which ran beside the partition's build and the layout jobs, at a load
average of 10 to 12. Repeated from their .cmd files three at a time under
the same load, the runs of ``build/bench_trim_1`` took 41.2 s and 38.1 s,
and those of ``build/bench_final11b`` 46.3 s and 46.4 s. The six runs of the
partition take 877 us and took 19.7 s in ``signoff run
signoff/rwv_group.toml --only design,bench -j 2 --out
build/bench_trim_group``, against 917 us and 19.2 s in
``build/bench_final11g``.

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - wall time
   * - ``+test=workload +seed=1``
     - 130 us
     - 2.9 s
   * - ``+test=framing +seed=2``
     - 122 us
     - 4.7 s
   * - ``+test=allocation +seed=3``
     - 179 us
     - 3.8 s
   * - ``+test=backpressure +seed=4 +hclk_ps=16500``
     - 441 us
     - 10.2 s
   * - ``+test=reset +seed=5``
     - 147 us
     - 3.5 s
   * - ``+test=reset_sweep +seed=6 +hclk_ps=16500``
     - 132 us
     - 3.6 s
   * - ``+test=refrepeat +seed=8``
     - 115 us
     - 3.3 s
   * - ``+test=arbitration +seed=7 +rck_phase_ps=1113``
     - 176 us
     - 3.0 s
   * - ``+test=scan +seed=9``
     - 58 us
     - 1.2 s
   * - ``+test=dead_track +seed=10``
     - 198 us
     - 4.3 s
   * - ``+test=stops +seed=11``
     - 165 us
     - 3.9 s

The wall times are those of ``build/bench_trim_1``, where the arbitration
run took 156 us. Set 24 with its count-only reports adds one pair time to
that run, so the eleven runs take 1,851 us once they pass. Sets 28 to 39
add 242 us, and the arbitration run then takes 418 us. Run alone one after
the other on one machine, it took 3.2 s before them and 8.3 s with them. In
``build/so_1`` the arbitration and stops runs fail on the release 1.1 RTL
and stop 5 us after their first error (at 128 us and 97 us), and the eleven
runs took 51 s in all at a load average of 9 to 10, against 46 s for the
unchanged bench in ``build/so_0`` at a load average of 12 to 13.

The slot_reuse run's last pair ends at about 126 us. On the 1.1 RTL the run
stops at 90 us, after 3.0 s. In
``build/so_1`` (``signoff run signoff/rwv_top.toml --only design,bench
--out build/so_1 -j 2``) the twelve runs took 52 s in all at a load average
of about 9, with dead_track and backpressure stopped early by their
failures. The eleven runs of the bench before these checks took 51 s under
the same load in ``build/so_base``.

Results
-------

.. list-table::
   :header-rows: 1

   * - run folder
     - RTL
     - result
   * - ``build/signoff/s18-top-function``
     - release 1.3, a failed and a count-only buffer per partition
     - all twelve top runs pass (bench 21 of 21 items, 47 s of runs beside
       the top's layout). In the arbitration run set 24 gives cycles
       11 and 10, and sets 28 to 39 give cycles 10, 11 and 12 to tracks 20,
       2 and 13 (9, 10 and 11 in sets 28 and 38), all with target b
       (release_1_3_signoff_2)
   * - ``build/so_report_bound``
     - release 1.2 with a report arbiter that takes a failed report waiting
       at two count-only reports into a third buffer entry
     - all twelve top runs pass (bench 21 of 21 items, 44 s of runs at a
       load average of about 4). In the arbitration run set 24 gives cycles
       11 and 10, and sets 28 to 39 give cycles 10, 11 and 12 to tracks 20,
       2 and 13 (9, 10 and 11 in sets 28 and 38), all with target b
   * - ``build/so_report_bound_base``
     - release 1.2, with the checks of the full buffers
     - arbitration fails with ``set 29 track 20: req_valid in cycle 13
       behind count-only reports, limit 12`` and ``set 29 track 20: target
       set 34, expected b = 33``, and the same for sets 30 to 37 and 39. Set
       24 gives cycles 10 and 11 and passes. The other eleven runs pass
   * - ``build/so_report_bound_1_1``
     - release 1.2 with the release 1.1 report arbiter, the arbitration run
       alone from a scratch copy of the bench that does not stop after its
       first error
     - set 21 fails as before (cycle 14, limit 13), set 24 fails with ``set
       24 track 13: req_valid in cycle 14 behind count-only reports, limit
       12`` (track 20 in cycle 16), and sets 28 to 39 give requests as
       late as cycle 17
   * - ``build/so_top_1``, ``build/so_group_1``
     - release 1.2 (release 1.1 with the five mends), and the bench that
       follows them
     - all twelve top runs and all six partition runs pass (bench 21 of 21
       and 11 of 11 items). The top runs took 61 s and the partition runs
       27 s, at a load average of 8 to 9 with both levels building together
   * - ``build/so_1`` of the slot checks
     - release 1.1, with the checks of booked slots and written targets
     - slot_reuse fails with ``slot 152/0 given again, still booked by the
       request presented in cycle 9530: target 152/0 failed 144/23
       mismatches 0 flags 1d``. dead_track fails with ``target set 44
       already echoed when the request is presented in cycle 9741: target
       44/26 failed 40/25 mismatches 0 flags 1d`` (track 25's missed pair at
       FLIGHT 4), and backpressure with ``target set 101 already echoed``
       for the flood's missed pairs of set 99 at FLIGHT 1 from cycle 47,108.
       The other 9 runs pass
   * - ``build/so_1`` of the arbitration and stops cases
     - release 1.1, the RTL under review, with the cases of set 24 in the
       arbitration run and track 17 in the stops run
     - arbitration fails with ``set 24 track 13: req_valid in cycle 19
       behind count-only reports, limit 15`` (track 20 gives cycle 15), and
       stops with ``request for no failed pair: target 48/18 failed 43/17
       mismatches 0 flags 19``, the dead pair of 43 made one cycle after
       the time-out of 42. The other nine runs pass
   * - ``build/bench_trim_1``
     - release 1.1, the RTL under review
     - all 11 runs pass, DROP_QUEUE_FULL 65, DROP_EXPIRED 94 in the
       backpressure run, uncontended latency 9
   * - ``build/bench_trim_group``
     - release 1.1, partition configuration
     - all 6 runs pass
   * - ``build/bench_final11b``
     - release 1.1, the RTL under review
     - all 11 runs pass with the earlier run timing, DROP_QUEUE_FULL 96,
       DROP_EXPIRED 93 in the backpressure run, uncontended latency 9
   * - ``build/bench_final11g``
     - release 1.1, partition configuration
     - all 6 runs pass
   * - ``build/bench_final11``
     - an earlier state of the 1.1 framer
     - refrepeat fails on slips within one FIFO entry (see "Known misses"),
       the other 10 runs pass
   * - ``build/bench_final10``
     - release 1.0
     - workload and scan pass, the other 9 runs fail on 1.1 rules
   * - ``build/bench_base10``
     - release 1.0, with the release 1.0 bench
     - all 10 runs pass
   * - ``build/bench_power_up``
     - release 1.1, with the resets falling at 24 ns
     - all 11 runs pass, and so do the same 11 runs from Verilator's
       random initial state (``+verilator+rand+reset+2``) with seeds 2
       to 5

The first failure of each run on release 1.0 (``build/bench_final10``):

.. list-table::
   :header-rows: 1

   * - run
     - first failure
   * - framing
     - ``request for no failed pair: target 205/30 failed 201/29 mismatches
       0 flags 0c``, the old recording opened by count although set 201
       was never echoed
   * - allocation
     - ``request for no failed pair: target 104/21 failed 100/20 mismatches
       0 flags 1d``, a dead pair of a set that was never echoed
   * - backpressure
     - ``DROP_QUEUE_FULL reads 0 after the stall, so the queue never
       filled``, since 1.0 makes no missed pairs
   * - reset
     - ``STATUS read 5 after rst_n falls gives 00000001, CONFIG_BUSY must be
       1 with CORE_RESET`` in cycle 8,999
   * - reset_sweep
     - the same in cycle 2,107
   * - refrepeat
     - ``request for no failed pair: target 54/2 failed 50/1 mismatches 0
       flags 19``, the count-opened pair of a slip
   * - arbitration
     - ``request target 30/15 failed 24/14 mismatches 1 flags 01, expected
       mismatches 0 flags 19``, no pair made by the time-out between pairs
   * - dead_track
     - ``request for no failed pair: target 24/14 failed 20/13 mismatches 0
       flags 1d``, track 13's dead pair of set 20, never echoed
   * - stops
     - ``request for no failed pair: target 51/10 failed 46/9 mismatches 0
       flags 1d``, track 9's dead pair of set 46, never echoed

Known misses
------------

No run fails on the RTL of ``build/bench_final11b`` and ``build/bench_trim_1``.

Slips within one FIFO entry failed on an earlier state of the 1.1 framer. In
``+test=refrepeat +seed=8`` of ``build/bench_final11`` the framer reported
the pair that it had opened by count before a slip, with ``request for no
failed pair: target 54/2 failed 50/1 mismatches 0 flags 19`` in cycle 5,329
and the same for set 50 of tracks 10, 17, 25, 4, 12, 18, 28 and 20 in cycles
5,330 to 5,337. These are the nine tracks whose slip of one or two bits puts
the found header's last bit in the same FIFO entry as the missed one. The
interface has the found header replace the count-opened pair, which then
gives no verdict. Tracks 2, 9 and 26, whose three-bit slips put the found
header in the next entry, gave no such request. Release 1.0 gives the same
first line (``build/bench_final10``). The framer of ``build/bench_final11b``
passes the run.

The earlier miss of ``+test=backpressure +seed=4 +hclk_ps=16500`` on the
allocator's assertion at line 599 is gone. With the release 1.0 bench the run
passes on release 1.0's RTL, as do the other nine runs
(``build/bench_base10``). With this bench it passes on release 1.1's RTL
(``build/bench_final11b``), and on release 1.0's RTL it fails only because 1.0
makes no missed pairs, so the queue never fills (``build/bench_final10``). No
design assertion fires in any of these runs.

Reset from a random initial state. In release_1_1_signoff_3 the top's
gate-level run of ``+test=stops +seed=11`` failed on both netlists with
Verilator's random initial state 2 (``request for no failed pair: target
42/5 failed 37/4 mismatches 477 flags 03``) and passed with all ones and
with random states 1 and 3. The RTL bench of that run fails the same way
with random seed 295 (``target 41/4 failed 36/3 mismatches 479``), and
passes with the 398 other seeds from 2 to 400. Framer 3 of group 0 kept
the random content of its header history through the first reset and,
four valid bits into the readback of an unechoed pair, locked onto a
header of set 36 made of it. Its history is clocked through a clock gate
that is off while no valid bits arrive, and the core reset reaches it
through the partition's reset synchronizer, whose output started low. With
no falling edge, Verilator applies the reset only at a clock edge, and the
gated clock gave none. In silicon the reset level clears the flop, so the
RTL is not changed. The release 1.1 bench now lowers both resets at 24 ns
(see "Clocks and stimulus") and passes that seed (``build/bench_power_up``).
The release 1.0 bench keeps its start, so its gate-level runs can miss this
way as well, although its sign-off runs passed with the initial states
that they used.

Counter reads of 9 wait states. The interface allows 4 to 9 wait states
for a counter read, and a read straight behind another takes 9 when the
acknowledge just misses an hclk edge. The bench still fails any read
outside 4 to 8, so a run whose hclk and clk_core phases drift onto that
case would fail on a correct design. No run of the sign-off bench has met
it.

Unit benches of the partition core. ``tests/unit/run_partition_core.sh``
fails five runs on release 1.1's RTL and on release 1.2's alike: the framer
bench (seeds 1 to 3) does not drive the echo writer's owed marks, and the
group bench's ``+dead_track`` runs (with and without ``+random_ready``)
expect release 1.0's dead pairs. These benches are outside the sign-off
bench and CI, and were not brought up to release 1.1.

CONFIG_BUSY at the start of a core reset. Release 1.0 raised CONFIG_BUSY one
hclk cycle after CORE_RESET. The STATUS reads around a core reset (see
"STATUS around a core reset") catch it in the reset run and the reset sweep
(``build/bench_final10``, first failures above). Release 1.1 passes both runs
(``build/bench_final11b``). There every read with CORE_RESET gives 0x3, and
CORE_RESET shows two or three reads after the fall.

What is not checked
-------------------

- Whether the arbitration run's sets 28 to 39 meet three full buffers at
  the top. The bench sees this only through the requests, and the round
  robin's position in each set depends on the arbiter's timing. Ten of the
  twelve sets meet it on the release 1.2 arbiter and on the one with a
  third buffer entry.
- The order of reports that do not close in the same cycle, and the order
  among count-only reports, which leave no request.
- Whether a request that waited in the queue through a req_ready stall
  names a set that is already being written. Only its deadline is checked.
- The report ports of the partitions are seen only through requests and
  counters. A passing pair with no mismatch must give no report, and only a
  partition testbench sees one that does.
- The SYNDROME flag of a pair truncated in its data or made by a time-out
  between pairs.
- That an uncontended latency equals the 9 cycles the design gives. Only
  the limit of 12 is checked.
- The exact period of a dead track after a gap in the valid bits, and an
  open and a retirement of one set, or a relock and a dead pair, within 6
  cycles of each other, which are optional.
- The lag bound itself. The dead_track run leaves 0.19 us between the last
  header bit of set s and the first echo word of set s + 4, against the
  100 ns that the interface allows.
- The known limit of two retirements a few cycles apart on one track, which
  needs an echo that skips set numbers as its echo period runs out.
- An echo of a set whose earlier echo still owes its verdict. The interface
  retires a slot only for the header of s + 4 or by the echo period, so the
  bench echoes a set again only after its pair was opened.
- Counter saturation at 0xFFFF. A track takes at least 2.6 ms of readback
  (about 70 s of simulation) to collect 65,535 mismatched bytes, and the drop
  counters need a similar time.
- Deadlines older than 2^23 cycles.
- During a transfer cut by hresetn only FLIGHT is observed, not the other
  fields.
- An echo stream that falls behind the readback of its own pair. The
  interface bounds only the start of the echo, and a word that comes later
  than a byte pair time after its bytes loses the reference in the design.
- Scan shift, which has its own simulation. The scan run clocks the logic
  on scan_clk with scan_en at 0 only, so the netlist's chains stay out of
  the way, and the lanes are not driven on scan_clk.
