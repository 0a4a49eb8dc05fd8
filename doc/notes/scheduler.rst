Rewrite scheduler and top
=========================

The scheduler at the top turns failed reports from the four partitions into
rewrite requests. A report passes through five registered stages: the
arbiter's input buffer, the grant register, the allocator's report and table
stage registers, and the request register. With nothing in the way, a report
that a partition drives in cycle 4 is in its input buffer in cycle 5, granted
in cycle 6, prepared in cycle 7, allocated and marked in cycle 8, and
``req_valid`` is high in cycle 9. The latency limit is 12.

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - role
   * - ``rwv_report_arbiter``
     - ``u_report_arbiter``
     - failed and count-only buffers of two entries per partition, registered
       ``rpt_ready``, one grant per cycle into the grant register
   * - ``rwv_allocator``
     - ``u_allocator``
     - report and table stages, occupancy table, one row pick and mark per
       cycle, the cycle counter and the set-time divider
   * - ``rwv_rewrite_queue``
     - ``u_rewrite_queue``
     - bypass, deadline pipeline, eight flop entries, ``u_queue_bank0`` and
       ``u_queue_bank1``, the deadline test of the oldest entry
   * - ``rwv_request_port``
     - ``u_request_port``
     - ``req_valid`` and ``req_data`` registers

Signals between the units
-------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - grant_valid, grant_set[7:0], grant_track[4:0], grant_mismatch[8:0],
       grant_flags[5:0], grant_age[3:0]
     - arbiter, allocator and error counters
     - the granted report, registered, with the global track and the age in
       the grant cycle. Count-only reports are granted too, for the counters,
       and carry only the track and the mismatch count
   * - alloc_valid, alloc_request[39:0]
     - allocator, queue
     - a slot was marked this cycle (late in the cycle), and the request in
       the ``req_data`` format
   * - alloc_deadline_base[23:0], alloc_first_set[7:0]
     - allocator, queue
     - allocation cycle + 11 - a, and the base set b, from which the queue forms the
       deadline
   * - cycle_count[23:0]
     - allocator, queue
     - free-running clk_core cycle counter, cleared by reset
   * - full
     - queue, allocator
     - registered. An allocation that finds it high marks nothing
   * - out_valid, out_request[39:0], out_ready
     - queue, request port
     - the next request, with ``out_ready`` = not ``req_valid`` or
       ``req_ready``
   * - drop_no_slot, drop_queue_full, drop_expired
     - allocator and queue, error counters
     - one-cycle events, registered

Allocation
----------

The table has 16 rows of 32 busy bits, a tag and an age. The low four bits of
a row's tag always equal the row number, because row r only ever holds sets
with x mod 16 = r. We keep only the high four bits. Ages are five bits and
stop at 24, which means aged out. Reset sets every age to 24.

The allocation is split over three cycles. In the grant cycle the report
stage forms, from the grant register alone, the age in the allocation cycle
(grant age + 2), the base set b (s + F, or s + 3 + F and at least s + 5 for
a missed pair, told apart by NO_REFERENCE, HEADER_LOST and TRUNCATED all set),
the first candidate set x0, the deadline base, each row's candidate set x
(the set in x0 to x0 + 15 that falls in that row) and the set x - 16, the
rows searched, the rows whose x - 16 is not after s, the row order as a mask
of the rows from x0 mod 16 upwards,
the mask of the tracks above the failing one and the mask of allowed tracks
(enabled and not the failing one).

In the next cycle the table stage searches every row in parallel, against the
table as it stands at the start of that cycle. A slot is free where the row
is free for its candidate set (aged out, or tagged x - 16 with x - 16 not
after s), or holds that set with the bit at 0, and the track is allowed. A
row that holds any other set has no free slot.
Each row finds its lowest free track above the failing track and its lowest
free track overall with two binary priority trees, and takes the first if
there is one, so that the order is t+1, ..., 31, 0, ..., t-1 without a
rotator. The stage then picks the first and the second candidate row in the
search order with two index trees (rows from x0 mod 16 upwards first, then
the others), and the mask of rows that come before the first.

The table stage does not see the allocation that runs in the same cycle, but
that allocation changes at most the row it marks. So for every row the stage
prepares three answers, and the allocation cycle picks one with the
registered mark and retag of the cycle before:

.. list-table::
   :header-rows: 1

   * - row in the cycle before
     - answer used
   * - not marked, or marked for another set without a retag
     - the row as it was
   * - marked for the same candidate set
     - the row with that allocation's slot taken (each row's choice of
       track is known early in the cycle, so the search can run on it)
   * - retagged to another set
     - no free slot, or all allowed tracks (shared by all rows) when that
       set is x - 16 and not after s

Only the marked row can differ from the prepared row pick. It is taken if it
comes before the prepared first row, or is that row, and still has a free
slot. If it was the first row and has no free slot left, the second row is
taken. Otherwise the prepared first row is taken. The allocation cycle thus
holds no priority chain, only 16-input AND-OR terms and a three-way choice.
The request fields of the three possible rows are formed beside that choice
and selected at the end. The mark, the clear and retag of a free row and
the new age are written at the end of the cycle.

For example, track 13 fails in set 40 with F = 4 and is granted with age 6.
The allocation cycle sees a = 8, and 8 + 1 <= 12, so x0 = 44 and the search
starts in row 12. If row 12 is tagged 28, which is 44 - 16 and not after 40,
it is free for set 44, so track 14
is free, the row is retagged 44 with age 0 and bit 14 set, and the request
carries target set 44, track 14. If the next report fails on track 12 of
set 40 and track 13 is disabled, its table stage ran while row 12 still held
tag 28 and found track 14 first. The allocation cycle takes the answer with
slot (44, 14) taken instead, which is track 15.

Whether a row has aged out (age 24 after this cycle's step) is
registered a cycle early, so that the step flag does not fan out into the
table stage. A retag in the cycle before overrides the flag.

Assertions compare every row's answer, the row pick and the row-empty flag
with a plain search of the table in every cycle.

Deadline and queue
------------------

The deadline needs (x - s - F) times SET_TIME, which does not affect the
table, so the queue forms it in the cycle after the allocation. The product is
written as five shifted partial products of SET_TIME, one per bit of the set
offset, so that they and the deadline base add up in one carry-save tree with
a single carry chain. The late-test margin is formed the same way. The queue
has a two-register input pipeline: the first register holds the request with
the deadline base and b, the second the finished 64-bit entry (deadline in
bits 63:40, request in bits 39:0). The second register drives the bank pins
directly. The first register loads in every cycle and only its valid flag
waits for the allocation result, so the mark's late found flag does not reach
about 100 enables.

An allocation that finds nothing held goes straight to the request register
when that register can take it. Otherwise it enters the input pipeline and
then the eight flop entries, as long as the banks hold nothing and no bank
read is in flight, else the banks. Bank writes take the single port first,
and a bank read is made in any other cycle in which the banks hold entries
and the flops have room for it and the reads in flight. Read data come two
cycles after the read and go straight into the flops. The flops fill first,
so with the head held the queue is full at exactly 520 entries. The full flag
also rises when the banks together with the input pipeline would take no
more, which before 520 entries can only happen after a long unbroken run of
bank writes that kept the flops from refilling.

The request register is fed from the oldest entry, wherever it is: the flop
head, else nothing while the banks hold entries, else the second pipeline
register, else the first. An entry taken from a pipeline register skips the
rest of the queue. So after ``req_ready`` falls for one cycle the register is
reloaded in the very next cycle from the first pipeline register, and a burst
goes on at one request per cycle with no idle cycle. With ``req_ready``
toggling every other cycle, one request leaves in every cycle with
``req_ready`` high, which is one request per two cycles.

Deadline rule. A queued entry is loaded into the request register only if its
deadline has not passed in the cycle after the load, which is its first cycle
on ``req_valid`` (that cycle <= deadline). Otherwise it is dropped where it
stands and counted, one drop per cycle, also while ``req_ready`` is low. A
request already in the request register holds until it is taken, as the
valid/ready rule requires, even after its deadline has passed. Requests that
take the bypass are not tested. They reach ``req_valid`` in the cycle after
the allocation, which is one cycle past the deadline only for set b at
age 11, and that is still cycle 12.

For example, a request is allocated in cycle 100 with deadline 103 while
``req_ready`` is low. It is in the first pipeline register in cycle 101. If
``req_ready`` is high then, it is loaded and presented in cycle 102. If
``req_ready`` stays low until cycle 103, the entry has reached the flops, and
a load in cycle 103 would present it in cycle 104, after its deadline. It is
dropped in cycle 103 instead.

Every test is made in the cycle before it is used, against the cycle count
plus two, and registered. The late ``req_ready`` then only selects among
finished answers, which keeps the 24-bit compares out of that path. Because
the counter is free-running, the look-ahead is exact. The flop head's flag is
chosen among the tests of the three entries that can be the head next (the
kept head, the one behind it and the entry being written). The second
pipeline register's flag is formed with its deadline, from a margin (deadline
base minus cycle count) taken in the allocation cycle, so that only one
carry chain follows the multiplier.

The first pipeline register has no finished deadline yet, so it is loaded
from there only when its deadline base alone is in time, or when the target
lies at least one set after b, the base is less than 64 cycles late and
SET_TIME is at least 64. An entry that fails this test moves on to the second
register and is tested exactly there, one cycle later. With the allocator's
base of allocation cycle + 11 - a this only happens for an entry allocated at
age 10 or more, and in that case it costs one idle cycle but never a request
that could have been presented in time.

An entry that the request register takes from the second pipeline register
is still written into the flops, which are empty then, but the write pointer does not move. The entry
enables and the bank pins therefore never depend on ``req_ready``.

Timing
------

We check the four units together with a small placement: Yosys with the
flow's area-oriented ABC script, a 2,000 x 250 um block (the units do not fit
the 900 x 250 um first tried), timing-driven global placement at density 0.60
as in the top's flow, ``repair_design`` and placement parasitics, at the slow
corner with 0.25 ns setup uncertainty and a 5% late derate on 8.333 ns.
Inputs and outputs go through registers, and the queue banks are replaced by
registers. Slack in ns:

.. list-table::
   :header-rows: 1

   * - path
     - one preparation cycle
     - two preparation cycles
   * - table search to the request register
     - -0.735
     - 1.424
   * - FLIGHT to the preparation registers
     - -0.036
     - 2.427
   * - table search to the mark
     - -0.962
     - 1.620
   * - arbiter round robin to the grant register
     - 1.967
     - 3.553
   * - deadline to the queue's late flag
     - 0.378
     - 2.410
   * - deadline to the queue's second register
     - -0.023
     - 1.455
   * - worst of the four units
     - -0.962
     - 1.183

The worst path now ends in the table stage's second row pick. The same
placement without timing-driven global placement leaves the cells at their
smallest size and is far slower (worst slack -8.62 ns before, -4.81 ns
after), so it only serves to compare versions. The allocator grew from about
9,500 to 15,300 cells, mostly the second track search of every row and the
table stage registers.

Decisions
---------

Preparation cycles. The allocation is two cycles after the grant register,
one cycle later than the latency plan puts it. We spend one of the four spare
cycles there, because a single preparation cycle held the search of the
table, the row pick and the mark in one cycle (about 16 to 18 gate levels plus
fanout), which misses 8.333 ns once placed. The first cycle prepares everything
that depends only on the report, the second searches the table.

Configuration timing. FLIGHT and TRACK_ENABLE are read in the grant cycle,
two cycles before the allocation, and SET_TIME in the cycle after it, for the
deadline. A configuration transfer that arrives in between is therefore seen
one cycle late by that one request. FLIGHT = 0 is taken as 1 here as well.

Age at allocation. The age a is the grant register's age plus two, saturating
at 15. The partition's report leaves with age 4, the input buffer adds one and
the grant register one, so an uncontended report is allocated at a = 8.

Divider. The set-time divider counts 0 to SET_TIME - 1 from reset and steps
the ages in the cycle after it wraps. A row retagged in a cycle in which the
ages step gets age 0.

Drops. A failed report with no free slot counts DROP_NO_SLOT. One that finds
a slot while the queue is full counts DROP_QUEUE_FULL. Neither marks the
table, and each drop is counted once. The full flag is the registered value
at the start of the allocation cycle.

Arbitration. The arbiter keeps one round-robin pointer, moved past every
granted partition. While failed reports wait only they are granted, so the
pointer then rotates among them. Only buffer heads compete. Each partition
has a failed buffer and a count-only buffer of two entries, so a failed
report never waits behind a count-only report at the top. A count-only entry
keeps only the track and the mismatch count, which is all the error counters
take from it, and its grant carries zero flags. Only failed entries age.
``rpt_ready`` is registered as "room in both buffers", or room in the failed
buffer while a failed report waits on the port. The partition holds a failed
report on the port until it is taken and replaces only a waiting count-only
one, so the failed buffer then takes it in the next cycle, whatever the
count-only buffer holds. Three failed reports that wait at three full
count-only buffers are failed heads two cycles after ``rpt_valid``. A failed
report that waits at a full failed buffer enters once that buffer's head is
granted. Each buffer's valid flag is a register of its own, the heads are
aged before the grant mux, and the pointer is loaded from the grant select
directly, which keeps the round robin and the grant mux short.

Request register. ``req_data`` loads whenever the register can take a
request, valid or not, so that the late valid of a bypassed allocation only
reaches ``req_valid``.

Scan at the top. In RTL the top's scan outputs are the partitions' chain
outputs. The top's own flops are stitched into the sixteen chains by the scan
insertion step.

Verification
------------

The unit testbenches are in ``tests/unit`` and run with Verilator
(``--binary --timing --assert``) from ``tests/unit/run_scheduler.sh``, which
takes an output folder and fails on any build error, ERROR line or assertion. The queue testbench uses the kit's SRAM
model with ``FUNCTIONAL`` defined.

.. list-table::
   :header-rows: 1

   * - testbench
     - covers
   * - ``rwv_allocator_tb``
     - the allocation rule against a plain model that allocates two cycles
       after the grant: the example above, 32
       failures of one set back to back, late reports, missed pairs at F = 0,
       1, 4 and 15, 20,000 cycles of random reports at SET_TIME = 32 with
       random flags, enable masks, FLIGHT values and full flags, a table
       filled until DROP_NO_SLOT, and rows aged out with SET_TIME = 64,
       including a set 256 later than a stale tag
   * - ``rwv_rewrite_queue_tb``
     - queue and request port against an ordered model: a burst of 20 at one
       per cycle, a burst of 20 with ``req_ready`` toggling, bursts of 8 with
       ``req_ready`` low for one cycle at every position (no idle cycle
       allowed), a burst of 16 with ``req_ready`` toggling (no idle cycle),
       deadlines at the edge after stalls of one to four cycles, 200 entries
       through the banks, full at 520, deadline drops, and 200,000 cycles of
       random traffic. A queued request must be in time in its first cycle on
       ``req_valid``, a dropped one must not, and at least one queued request
       must be presented exactly in the cycle of its deadline
   * - ``rwv_scheduler_tb``
     - arbiter, allocator, queue and request port together: the cycle-9
       latency, a 32-report burst at one request per cycle from four
       partitions sending at once, the same burst with ``req_ready`` low for
       one cycle and with ``req_ready`` toggling. Neither may leave a cycle
       with ``req_ready`` high and nothing presented, except right after an
       expired drop
