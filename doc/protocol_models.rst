Protocol models of the rewrite scheduling
=========================================

A failed pair is rewritten on another track a flight delay or more ahead,
and the formatter commits each set's track map about 12 cycles after the
pair's last byte. The scheduler therefore has to give every slot (set, track)
to at most one live request, keep the failed pair's data, keep order, and
never stall the report path. Two small Murphi models check this in
``model/murphi/``, which ``make model`` runs with rumur. One model moves whole
messages and counts time in set times. The other steps the allocation
pipeline cycle by cycle with all its tables. Both follow the Lavender-RWV
interface (sections Allocation, Rewrite request and Report arbitration) with
the changes proposed at the end of this document.

Running the models
------------------

``make model`` calls ``model/murphi/run.sh``. The script needs rumur (Debian
package ``rumur``) and a C compiler, and installs nothing. For each model it
generates C with rumur, compiles it with ``cc -O2 -mcx16 -lpthread``, runs the
verifier with a time limit and prints one PASS or FAIL line. It exits non-zero
if rumur is missing, a model fails, or a model reaches the limit. Output goes
to ``build/model/``.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - MODEL_THREADS
     - 2
     - verifier threads
   * - MODEL_TIME_LIMIT
     - 300
     - seconds per model
   * - MODEL_NAMES
     - messages allocation
     - models to run
   * - MODEL_BUILD
     - build/model
     - output folder

Results
-------

Both models pass with two threads. Rumur's deadlock check (no state without
a successor other than itself) is on in both runs. The figures below were
taken with the earlier retag rule, under which any row tagged with another
set was taken over. The models with the present rule have not been run.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - messages.m
     - 3,063,684
     - 15,677,908
     - 80 s
     - pass, 6 invariants, 2 assertions, 2 liveness properties
   * - allocation.m
     - 5,950,654
     - 19,438,920
     - 101 s
     - pass, 3 invariants, 5 assertions

Scaling
-------

Both models keep the rules of the design and shrink the sizes. The search
window of the message model is 2 sets, so a failed pair of set s touches the
three sets s, s+1 and s+2.

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - messages.m
     - allocation.m
   * - partitions
     - 4
     - 2
     - 2
   * - tracks
     - 32
     - 3 (0 and 1 in partition 0, 2 in partition 1)
     - 3, as messages.m
   * - set numbers modulo
     - 256
     - 4
     - 6
   * - occupancy rows
     - 16
     - 2
     - 3
   * - last set searched
     - s+F+15 (proposed s+F+14)
     - s+F+1
     - s+F+1
   * - row age limit (set times)
     - 16 (proposed 17)
     - 2
     - 4
   * - FLIGHT
     - 4
     - 1
     - 1
   * - SET_TIME (cycles)
     - 2,342
     - one step
     - 3
   * - latency slack (cycles)
     - 3 (allocation at cycle 8, limit 11; the models were run when the
       allocation was planned at cycle 7, and the scaled model's slack of
       one cycle covers both)
     - free
     - 1
   * - report buffer per partition
     - 2
     - 2
     - 2
   * - queue
     - 8 flops and 512 SRAM
     - 2
     - 1 flop and 1 SRAM
   * - TRACK_ENABLE
     - any
     - all 8 masks
     - all tracks, or track 0 alone
   * - failed pairs
     - unbounded
     - unbounded
     - 5 in all

Message model
-------------

``messages.m`` holds, per track, the pending verdict of the partition, the
two-entry report buffer of each partition at the top, the occupancy table
with tags and ages, the rewrite queue, the request register and the
formatter's track map. Each track gives at most one verdict per set time:
none, count-only or failed. Partitions send failed verdicts first, the
arbiter grants only buffer heads (failed heads before count-only ones), and a
granted failed report is searched, marked and queued in one step. Whether a
report has passed the latency limit is chosen freely at the grant, because
the tracks of a group may run at any phase. A request's deadline falls in set
time x - F, at a point that depends on its track's phase, so a request whose
deadline is in the present set time may expire at any step, and does so by the
end of it. The request register keeps its request after the deadline (the
valid/ready rule), and the formatter drops such a late request. The
formatter's map of a set is cleared when the set is committed.

Mismatch count and flags are fixed functions of the failed pair's set and
track, so the data check costs no state. Fields of consumed messages and
expired requests are undefined, and an aged row is cleared to one state.

.. list-table::
   :header-rows: 1

   * - property
     - kind
     - meaning
   * - no live slot held twice
     - invariant
     - two queued requests before their deadlines never share (set, track)
   * - request register slot not queued again
     - invariant
     - as above, between the request register and the queue
   * - no live request on a delivered slot
     - invariant
     - no live request targets a slot that the formatter already holds
   * - target is another enabled track
     - invariant
     - no request targets the failing track or a disabled track
   * - queued data unchanged, request data
     - invariant, assertion
     - set, track, mismatch count and flags reach the formatter unchanged
   * - report granted ahead of an earlier report
     - assertion
     - reports of one partition are granted in the order sent
   * - every failed report delivered or counted
     - invariant
     - a ghost count of failed reports equals those in flight, so each one
       is delivered or counted in a drop counter
   * - failed verdict replaced before it was sent
     - error
     - a pending failed verdict is never overwritten
   * - every report granted, queue drains
     - liveness
     - from every state, a state with no report waiting and one with the
       queue and request register empty can be reached

Requests leave the queue from its head only, so their order is a matter of
the pipeline and is checked in the allocation model.

Allocation model
----------------

``allocation.m`` is one rule per clk_core cycle. Its inputs in each cycle are
``req_ready`` and, per partition, an optional new failed report for a track
that has not failed in the present set. In each cycle, in this order:

#. The request register is taken when ``req_ready`` is high.
#. The queue head is dropped when past its deadline (DROP_EXPIRED), or else
   moved to a free request register.
#. The grant register is allocated: first candidate by age, search, and mark
   (a retag clears the row and sets its age to 0). As in the interface, a
   row is taken over only when it has aged out or holds the set ROWS before
   the candidate with that set not after the failed one, and a row that holds
   another set counts as full. The new request goes
   straight to the request register when the queue is empty and the register
   is free, else to the flop entry when the SRAM part holds and reads
   nothing, else to the SRAM part, whose port it then takes. With the SRAM
   part full the report is dropped (DROP_QUEUE_FULL), and with no slot it is
   dropped (DROP_NO_SLOT). Neither marks the table.
#. A read from the SRAM part lands in the flop entry one cycle after it is
   issued. A read is issued when the port is free and a flop entry is.
#. The arbiter moves one buffer head into the grant register, round robin
   between partitions.
#. Buffers take the reports whose registered ``rpt_ready`` was high, and
   ``rpt_ready`` is registered as "fewer than two entries".
#. Ages and deadlines count, the set time moves on, and the ageing divider
   (at every phase against the set time) ages the rows.

Set numbers are kept relative to the present set, so at each set boundary
every set number goes down by one and the table turns by one row. This is the
same state as counting the present set on, without a set counter. A ghost row
per table row keeps every booking (tag, tracks and the latest deadline) until
its deadline passes, whether the request is queued, in the request register
or already with the formatter.

.. list-table::
   :header-rows: 1

   * - property
     - kind
     - meaning
   * - slot given to two requests
     - assertion
     - an allocation never takes a slot booked by a live request, so a second
       allocation in the next cycle sees the mark
   * - row retagged while its marks are live
     - assertion
     - a retag never erases a booking before its deadline
   * - aged row holds no live booking
     - invariant
     - a row at the age limit holds no booking before its deadline
   * - live bookings are marked
     - invariant
     - every live booking is marked in a row with its tag
   * - request register loaded after its deadline
     - assertion
     - the first candidate rule by age gives a bypassed request a deadline
       that it meets
   * - request left the queue out of allocation order
     - assertion
     - every request leaving the queue, moved or dropped as expired, is the
       oldest one left
   * - report sent to a full buffer
     - assertion
     - the registered ``rpt_ready`` never lets a report in with the buffer
       full
   * - target is another enabled track
     - invariant
     - as in the message model

Counterexamples and the tests they call for
-------------------------------------------

Each entry gives what the model showed, the change that followed, and a
directed test for the top-level testbench.

**Late search reaching a live row.** With the window as the interface states
it (16 sets from x0 = s+F+1 for a late report), the message model failed "no
live slot held twice" after 12 steps. A late failed pair of track 2 in set 0
found set 2 full and took (3, 1), the row's age starting at 0. Two set times
later the row counted as aged while that request, committed only in set time
2, was still queued, and a failed pair of track 0 in set 2 took (3, 1) again.
At full size a late request can target s+F+16, whose deadline is 16 set times
away, while its row empties after 16 set times. Fix: no search goes past
s+F+15, so a late report searches 15 sets. Test: with TRACK_ENABLE set to one
track, fail pairs of other tracks until s+F+1 to s+F+15 are full, make the
next failed pair late through arbitration, and check that it is dropped as
DROP_NO_SLOT and that no two requests name one slot before its commit.

**Retag of the previous set's row.** With the search ending at s+F+15 the
allocation model failed "row retagged while its marks are live". With only
track 0 enabled, a failed pair of track 1 closing at the end of one set time
booked (s+F-1, 0). In the next set time, failed pairs of tracks 1 and 2 took
s+F and s+F+1, and the next one searched s+F+2. That set shares the row of
s+F-1, whose booking was still before its deadline, so the row
was retagged and the booking erased. At full size s+F+15 shares the row of
s+F-1, and a failed pair that closed at cycle T-1 books s+F-1 until cycle
T+10 while one closing at T is allocated at T+7. Fix: every search ends at
s+F+14 (in-time reports search 15 sets, late ones 14). Test: enable one
track, close a failed pair in the last cycles of set s-1, fill s+F to s+F+14
for the next set's failures, and check that a failed pair closing in the
first cycles of set s is dropped as DROP_NO_SLOT, and that a later failed pair
of set s-1 does not get the slot of the first.

**Queue full with a free flop entry.** The first allocation model wrote past
the end of the SRAM part. With the SRAM part full and its oldest entry being
read into a free flop entry, a new request can neither go to the flops (it
would pass older requests) nor to the SRAM part. Decision: the queue counts
as full whenever the SRAM part is full, so it holds 519 requests in that
cycle. Test: with ``req_ready`` low, fill the queue to 520, raise
``req_ready`` for one cycle, and allocate a failed pair in the next two
cycles. The request must be dropped as DROP_QUEUE_FULL or queued in order,
and the interface must say which.

**A failed verdict held over a set time.** If a failed report can wait in the
partition for a whole set time, the track's next verdict replaces it, and the
model fails "failed verdict replaced before it was sent". The interface
accepts this when ``rpt_ready`` stays low, and the top never does that for
long, so the model forbids a set boundary while reports wait. Test (partition
testbench): hold ``rpt_ready`` low over a whole pair with a failed verdict
pending, and check that the replaced verdict is neither reported nor counted
twice.

The full-size row age limit is also short by two cycles, which the scaled
model cannot show because its latency slack is one cycle against four. A row
is retagged by an in-time failed pair of set x-F-14 at its cycle 7 or later,
and its last booking can come from a failed pair of set x-F that closes at
the end of its set time, with a deadline 11 cycles later. That is
15 x SET_TIME + 4 cycles. The row can age out 15 x SET_TIME + 1 cycles after
its retag, because the divider is free-running. An age limit of 17 set times
covers it. The model keeps the same one-set margin (limit 4 for 3 rows), and
it passes with the specified ratio too. Test: enable one track, allocate one
request of set x from a failed pair of set x-F-14 just before a divider step,
then a failed pair of set x-F at the end of its set time, and check that the
second gets another track or set rather than the first one's slot.

Decisions
---------

These points are open in the interface, and the models take the stated
choice.

* A report that has passed the latency limit searches from s+F+1, and every
  search ends at s+F+14. The interface gives 16 sets from x0.
* A row counts as empty at an age of 17 set times. The interface gives 16.
* After ``rst_n`` every row is empty (age at the limit, marks clear). The
  interface does not give the reset value of the table.
* A failed pair that finds the queue full is counted in DROP_QUEUE_FULL even
  if no slot would have been free. The interface does not rank the two
  drops.
* The queue is full when its SRAM part is full (see above).
* The arbiter looks only at the head of each partition's buffer, so a
  count-only report at the head holds back a failed report behind it. This
  keeps the reports of one partition in order.
* A request in the request register is sent even after its deadline, because
  ``req_valid`` may not fall before the transfer. The formatter must drop a
  request for a set that it has committed. After 256 set times (about 5 ms)
  of ``req_ready`` low such a request names a live set again, which the
  interface should state as a limit or prevent.
* The queue head is either dropped or moved in a cycle, never both, so a run
  of expired entries drains at one per cycle.
* A read of the SRAM part waits for a free port and a free flop entry, and an
  allocation that writes the SRAM part takes the port first.
* ``rpt_age`` saturates at 15, so a failed report that waited more than 8
  cycles beyond the uncontended path gets a deadline later than its commit
  by the excess. The models do not show this, and the interface should say whether
  the top counts ages with more bits.

What the models leave out
-------------------------

* Framing, the verdict logic, the write echo and the lane timing. Verdicts
  appear as events.
* Count-only reports in the allocation model, and the error counters other
  than the conservation of failed reports.
* Configuration changes while running. TRACK_ENABLE and FLIGHT are fixed from
  reset, and the message model tries every mask.
* Resets in the middle of traffic.
* The split of each partition's report buffer at the top into a failed and
  a count-only buffer, and the early ``rpt_ready`` for a failed report that
  waits on the port. Both models keep one buffer of two entries in arrival
  order, and the allocation model has no count-only reports. The grant
  bound is proved on the arbiter itself (verification document, "Report
  grant bound").
* The message model grants every report within the set time in which its
  pair closed, because a set time is far longer than the report path.
* The allocation model stops after five failed pairs, and its report sources
  give age 0 (cycle 4) only.
* The SRAM read latency is one cycle in flight rather than two, and the SRAM
  part holds one entry.
* Deadlines are kept exactly, so the modulo 2^24 misjudgement after 2^23
  cycles is not modelled.
* The allocation model has no liveness property, because rumur's liveness
  pass did not finish within the time limit. The message model carries the
  deadlock and progress checks, and rumur's deadlock check runs in both.

Checks seen failing
-------------------

Every property was seen failing once on a deliberately wrong rule, in copies
outside the repository.

.. list-table::
   :header-rows: 1

   * - model
     - wrong rule
     - caught by
   * - messages
     - slot not marked
     - no live slot held twice
   * - messages
     - head copied to the request register but kept in the queue
     - request register slot not queued again
   * - messages
     - table mark cleared when the formatter takes a request
     - no live request on a delivered slot
   * - messages
     - mismatch count changed on the way to the request register
     - request data differ from the failed pair
   * - messages
     - failing track searched
     - target is another enabled track
   * - messages
     - TRACK_ENABLE ignored
     - target is another enabled track
   * - messages
     - flags taken from another track
     - queued data unchanged
   * - messages
     - DROP_NO_SLOT not counted
     - every failed report delivered or counted
   * - messages
     - failed report granted from behind the head
     - report granted ahead of an earlier report
   * - messages
     - expired head never dropped
     - liveness, queue drains
   * - messages
     - late search over 2 sets
     - no live slot held twice
   * - messages
     - set boundary with reports waiting
     - failed verdict replaced before it was sent
   * - allocation
     - slot not marked
     - live bookings are marked
   * - allocation
     - mark written to the wrong row
     - live bookings are marked
   * - allocation
     - search ignores the marks
     - slot given to two requests
   * - allocation
     - search to s+F+ROWS-1
     - row retagged while its marks are live
   * - allocation
     - row age limit ROWS-1
     - aged row holds no live booking
   * - allocation
     - first candidate always s+F
     - request register loaded after its deadline
   * - allocation
     - new request into the flops past the SRAM part
     - request left the queue out of allocation order
   * - allocation
     - expired SRAM entry dropped ahead of the head
     - request left the queue out of allocation order
   * - allocation
     - one-entry buffer with ``rpt_ready`` always high
     - report sent to a full buffer
   * - allocation
     - TRACK_ENABLE ignored
     - target is another enabled track

The allocation model with the row age limit set to 3 rows passes, as
explained above. The runner was seen failing with rumur left off the PATH and
with a time limit of 5 s.
