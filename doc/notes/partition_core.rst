Partition checking core
=======================

The checking side of ``rwv_group`` is made of eight framers, two syndrome
engines with their arbiter, the comparator and the verdict stage. This note
records the signal shapes between these units and the decisions that the
Lavender-RWV interface and microarchitecture documents leave open.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - instances in ``rwv_group``
     - job
   * - ``rwv_framer``
     - ``u_framer0`` to ``u_framer7``
     - bit stream, header search, flywheel, time-out, pair events
   * - ``rwv_syndrome``
     - ``u_syndrome_a``, ``u_syndrome_b``
     - premultiplied syndrome state of every track
   * - ``rwv_arbiter``
     - ``u_syndrome_arbiter``, ``u_comparator/u_read_arbiter``
     - round robin over eight requests
   * - ``rwv_comparator``
     - ``u_comparator``
     - bank port sharing, word prefetch, mismatch count, reference
   * - ``rwv_verdict``
     - ``u_verdict``
     - verdict, pending verdict per track, report register

``rwv_arbiter`` is the only module that the microarchitecture does not name.
The request and hold logic of the syndrome arbiter sits in ``rwv_group``.

Latency
-------

The framer registers each popped entry before its header logic, to keep the
FIFO read mux and the header tests out of one cycle. The framer therefore
works on the entry in cycle 1 and its events are seen in cycle 2. To keep
the report in cycle 4, the verdict is formed in the close cycle itself.

.. list-table::
   :header-rows: 1

   * - cycle
     - what happens
   * - 0
     - the entry with the pair's last bit is popped and registered
   * - 1
     - framer logic, byte pair 239 and the close are registered
   * - 2
     - ``byte_valid`` and ``pair_close`` are seen; last compare, twelve
       syndrome compares and the verdict; pending verdict registered
   * - 3
     - report selection; report register loaded
   * - 4
     - ``rpt_*`` driven with ``rpt_age`` = 4

A truncated pair follows the same table, with cycle 0 the cycle in which its
time-out expires. A dead pair (see "Dead track" below) has cycle 0 in the
cycle in which its pair period runs out.

Signals between the units
-------------------------

The framer has the event outputs of the microarchitecture plus the ports
below. All event outputs are registers except ``byte_next``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - type
     - description
   * - track_number
     - in
     - logic [4:0]
     - global track, {group_id, t}
   * - entry_data, entry_empty
     - in
     - logic [7:0], logic
     - FIFO rd_data and rd_empty
   * - entry_pop
     - out
     - logic
     - FIFO rd_en, high whenever entry_empty is low
   * - tag_valid, tag_set
     - in
     - logic [3:0], logic [3:0][7:0]
     - echo tags of this track, ``[slot]``
   * - byte_next
     - out
     - logic
     - a byte pair 0 to 238 completes in this cycle, ``byte_valid`` follows

The echo writer's outputs are taken with the shapes given in the partition
inputs note: ``tag_valid[track][slot]``, ``tag_set[track][slot]``,
``tag_load[track][slot]``, ``echo_words[track][slot]``, ``bank_write[bank]``,
``bank_write_address[bank]`` = {track, word} and ``bank_write_data[bank]``.
A bank word holds byte pairs 4w to 4w+3 of one pair, byte pair 4w+i in bits
63-16i down to 48-16i, byte A in the upper half.

The comparator gives, in the close cycle, ``close_count[track]`` (the count
before this cycle), ``close_added[track]`` (0 to 2, this cycle's last
compare) and ``close_reference[track]``. The verdict adds them for the
report and tests count + added against the threshold with three compares of
the registered count, so that the threshold test does not wait for the
adder. The engines give their whole state, ``state[track][j]``.

Framer
------

The framer keeps the last 63 valid bits. An entry brings up to four bits, so
four 64-bit windows end in each cycle, window q at the (q+1)-th valid bit.
The mark, track number and upper check bits of the next cycle's windows are
tested on the new history and registered with it. In the entry's cycle only
the tag test and a compare of the low check bits with the new bits are left.

A pair is opened when its header is decided: at an accepted header, or, when
locked, at bit 63 of the expected frame whether the header there passes or
not. The frame position is the index of the next valid bit (0 to 3,903). Byte
pair k completes at position 79 + 16k, and the pair closes at position 3,903
together with byte pair 239.

``pair_set``, ``pair_header_lost`` and ``pair_reference`` are valid with
``pair_open`` and hold until the next ``pair_open``, so they describe the
open pair at its close as well. A close and a later open therefore never
share a cycle: when a close is followed in the same entry by a relock, the
open is sent one cycle later. A pair that opens and closes in the same entry
is sent as ``pair_open`` and ``pair_close`` in the same cycle, which is read
as open first. Within a cycle the order is byte pair, open, close, and a byte
pair in a closing cycle belongs to the closing pair.

The relock search runs while the track is unlocked and after a HEADER_LOST
decision, up to the next accepted header. It does not run during a pair
whose header was accepted, because a header pattern in the data of such a
pair would otherwise cut it. A header found inside a HEADER_LOST pair closes
that pair as truncated, as the interface requires. A header found after such
a pair has closed, before the next frame's bit 63, starts the new pair with no
report, because no pair is open there.

The time-out counts cycles without a valid bit and acts in the 64th. It
closes an open pair as truncated and unlocks the track, also when no pair is
open. A locked track that times out between pairs, at a pair boundary or
inside a header, opens and closes set previous + 1 in the same cycle with
HEADER_LOST and TRUNCATED, provided that set still owes its verdict.
Otherwise nothing is reported.

Dead track
----------

When a lane's valid bit stops for good, the sets still written to that track
find no header, so without extra logic they would get no verdict at all. We
therefore keep counting pair periods after a time-out that closed a pair of a
locked track, in data or between pairs, quiet pairs included. Every time a
period passes, the framer sends a dead pair: set previous + 1, HEADER_LOST
and TRUNCATED, opened and closed in the same cycle, with the reference from
the tag test of that set. The first dead pair closes one period after the
truncated close, and the next ones follow a period apart. The count ends at
the first set that owes nothing, at a relock or at reset. Valid bits that
come back without a header do not end it, and the unlocked search runs on
them meanwhile. A relock onto a header one to three sets after previous + 1
closes set previous + 1 as a dead pair in the relock cycle, and the found
header opens its pair a cycle later.

The partition does not see the configured set time, so the framer measures
the period itself. A 12-bit counter restarts on the registered ``pair_open``
and on a registered truncated close. In the cycle of a restart the counter
still holds the count since the event before, so no dead pair is due in that
cycle. Otherwise a time-out one cycle before the period ends would send a dead
pair at once, behind the truncated pair's verdict. Each open at bit 63 of an expected frame
stores the count reached since the open before it, which is the period minus
one. An open deferred after a relock restarts the counter a cycle late, so
the period stored one pair later is one cycle short. Reset and every valid
bit while the track is unlocked and not counting dead pairs load the nominal
2,342 cycles (a local parameter of the framer), so a track that times out
before such an open uses them. A relock that ends
a dead track keeps the period measured before it until the next such open.
The counter saturates at 4,095, so a line slower than that sends a dead pair
every 4,096 cycles.

Take track 5 at the nominal rate, locked, with its valid lane going low in
the middle of set 20. Set 20 closes truncated 64 cycles after its last valid
bit. Sets 21, 22 and so on then close 2,342 or 2,343 cycles apart (the
measured value depends on the entry phase at the last two opens), and each
reports HEADER_LOST, TRUNCATED and SYNDROME. The count stops at the first set
that was never echoed or already has its verdict. The comparator gives a
count of 0 for these pairs, as for any pair that opens and closes in one
cycle.

Syndrome engines
----------------

``byte_next`` requests an engine one cycle ahead of ``byte_valid``, and the
request waits in ``symbol_waiting`` until granted. The grant is registered
(``symbol_update``), and the engines read the framer's byte registers in the
next cycle, so the state path is a registered one-hot select, an add and the
constant multiply. Eight tracks share an engine, so a byte pair is granted
within eight cycles and is written before the next byte pair of its track
can be seen, which is at least eight cycles later. ``byte_next`` does not
look at a relock in the same entry. A relock there cuts the open pair short,
so the pair's syndromes are not used and the extra update does no harm.

A pair's first symbol is applied with ``update_first``, which uses zero in
place of the stored state. There is no clear at ``pair_open``, so the last
pair's state stays intact for its compares until the next pair's first
symbol. The assertion ``engine_keeps_up`` checks that no byte pair arrives
while the previous one of its track still waits, and ``engine_state_final``
that byte pair 238 has been applied when byte pair 239 is compared.

Comparator
----------

Per track the comparator holds two word registers, indexed by the low bit of
the word number. It asks for word ``issued`` while that word is at most one
ahead of the word in use and, while the slot still holds the pair's copy,
``echo_words`` shows it written. After a retag the remaining words are still
read until one is overwritten. One read per cycle is issued for the whole
partition, round robin over the tracks. A read waits in a request register
while the echo writer writes its bank, and counts as read only when issued.
Read data come back on one bus two cycles later, and a per-track epoch bit
drops data that return after a new pair opened.

The slot holds the pair's copy while its tag equals the pair's set and no
``tag_load`` has come for the slot since the open. The tag compare alone is
not enough, because a set number can repeat in the same slot two pairs later.
Take sets 49, 50, 49 at a readback lag of 1.1 pairs. The echo of the second
49 starts when the first one has been read to 0.9 of its length. The tag
still reads 49 but ``echo_words`` falls to 0, so a comparator that only
compared tags would stop reading, and the next byte pair would clear the
reference. With ``tag_load`` the retag is seen, the last words are read from
the old copy, and the new copy's writes land only on words already read.
A ``tag_load`` in the open cycle itself also counts as a retag.

Overwrites are seen at the bank port. A write to the track's row of the
pair's bank, at a word not yet issued, while the slot no longer holds the
pair's copy, clears the reference. ``echo_words`` is used only to tell when a
word may be read.

A byte pair whose word is not there yet waits and is compared when the word
arrives. If the next byte pair or the close comes first, the reference is
cleared and the pair reports NO_REFERENCE. With eight tracks starting a pair
together on one bank, the last track's first word arrives about twelve
cycles after the open, within the wait. A pair that opens and closes in the
same cycle gives count 0 with its ``pair_reference``.

Verdict and report
------------------

The pending verdict is loaded in the close cycle with age 3, and the report
register loads the next cycle with the pending age plus one. Ages saturate
at 15 and count on in the pending register and in the report register while
``rpt_ready`` is low.

Among pending verdicts of the same kind the oldest goes first. An age matrix,
one bit for each pair of tracks, records which of two pending verdicts came
first. Verdicts that came in the same cycle go in track order. With eight
tracks finishing together and one of them failing, that one leaves in cycle
4 whatever its track number.

``cfg_enable`` is sampled when a verdict is formed. While it is 0, new
verdicts are dropped and pending ones are cleared. A failed report already in
the report register stays until it is taken, as the valid/ready rule requires.

A count-only report in the report register stays pending (``in_report``) until
it is sent. While ``rpt_ready`` is low, a failed verdict that comes in takes
its place in the report register, and the count-only verdict competes again
later with the age it has reached. So a failed verdict never waits behind a
count-only report for more than the cycle in which that report is sent, and
the top sees it at once. The interface allows this exception to the
valid/ready rule for count-only reports only.

A verdict that finds its track's pending verdict unsent replaces it, as the
interface allows. The assertion ``pending_not_lost`` flags this, because at
the top ``rpt_ready`` is never low for a pair time. A partition testbench
that holds ``rpt_ready`` low that long will see it fire.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - registers
     - flops per gate
     - enable
   * - engine state, per track and engine
     - 48
     - registered grant of the track
   * - framer history and registered window tests
     - 77
     - a valid bit in the entry
   * - framer byte pair and index
     - 24
     - byte pair complete
   * - comparator word registers, two per track
     - 64
     - read data for that register
   * - pending verdict payload, per track
     - 23
     - verdict load

Tests
-----

``tests/unit/run_partition_core.sh`` builds and runs three testbenches with
Verilator, the kit's cell models and the SRAM's functional model. Every
testbench also has a bad-input run that must fail.

.. list-table::
   :header-rows: 1

   * - testbench
     - what it checks
   * - ``rwv_syndrome_tb``
     - RS(240,234) codewords encoded in the testbench (generator roots
       alpha^0 to alpha^5) go through one engine for all eight tracks in
       random interleaving; T_j + r_239 must equal the syndromes computed in
       software, for good words and for words with one corrupted byte
   * - ``rwv_framer_tb``
     - entries are driven straight into a framer at two entry rates; the
       event sequence, set and flags at each close, and the close timing
       (two cycles after the pop, 66 cycles after the last valid bit for a
       time-out) are checked for good headers, a corrupted sync mark, an
       untagged set, a stop inside data, a stop inside a header, and slips of
       one to five bits. After a stop for good, at both rates, the dead pairs
       must close exactly one measured period apart, counted from the
       truncated close, and stop when bits come back. A stop in a header one
       pair after a lock must use the nominal 2,342 cycles. ``+wrong_period``
       expects one cycle more and must fail
   * - ``rwv_group_tb``
     - the whole partition with eight tracks in phase and the echo 1.02 to
       3.97 pairs ahead; planted faults must give exactly the expected
       reports with age 4, two cycles after the close, also with thresholds
       of 1 and 2, with ``rpt_ready`` toggling and with ``cfg_enable`` low.
       An echo faster than the line rate at a lag of 3.95 pairs overwrites
       the first set before it is read, and those pairs must report
       NO_REFERENCE. With pair 2 carrying the set of pair 0 again, at lags
       of 1.1 and 1.3 pairs, the old copy must still be compared to its end
       and give no NO_REFERENCE. Track 7 stops inside pair 3, and its next
       set must follow as a dead pair. With ``+dead_track`` track 5 stops
       inside pair 1 while its echo goes on, and sets 252 to 255 must be
       reported as dead pairs 2,342 or 2,343 cycles apart, set 255 with
       NO_REFERENCE. A lag of 4.1 pairs must fail
