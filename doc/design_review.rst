Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was worked through the
plan later. Each finding below gives the failing case, its severity, the fix
(or the reason for none) and the test or run that covers it. Test names are
the testbench runs of the Lavender-RWV verification plan; a run named here
that has not passed yet is listed as open in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The eight tracks of a group finish together. With one engine slot per
       cycle, the last-served failing track is granted in cycle 9 and its
       request rises in cycle 15.
     - serious
     - Premultiplied syndrome state, so the last symbol of every track is
       checked by compares in the verdict stage, and a per-track last
       mismatch compare.
     - run ``test=workload``: eight tracks in phase, one failing at each
       position, latency at most 12
   * - R2
     - A dropout destroys the sync mark of set s+1, which is noticed only at
       the header of s+2, or never if rck then stops.
     - serious
     - Flywheel framing at 3,904 bits, the pair closed at its expected end as
       HEADER_LOST with set = previous + 1, parallel relock, and a 64-cycle
       time-out that closes a truncated pair.
     - run ``test=framing``: a corrupted sync mark, a lane quiet in
       mid-pair, and rck stopped in mid-pair
   * - R3
     - One set fails on all 32 tracks. The later requests leave after cycle 12
       yet target s+F, which is already committed.
     - serious
     - Reports carry their age, and the search starts at s+F+1 when the
       request can no longer leave by cycle 12.
     - run ``test=allocation``: set 50 failing on all 32 tracks, every
       target checked against its commit time
   * - R4
     - A core reset alone leaves a counter read waiting for ever, and an even
       number of toggles leaves the shadows at their reset values.
     - serious
     - Four-phase handshakes idle in both reset states, a synchronized
       core-in-reset status that ends counter reads with ERROR, the whole
       configuration resent after either reset, minimum reset lengths.
     - runs ``test=reset`` and ``test=reset_sweep``: each reset alone, in
       mid-traffic and in each cycle of each handshake, and an access right
       after each reset
   * - R5
     - In shift mode a 0 shifted into a reset synchronizer clears its domain
       in mid-shift.
     - serious
     - rwv_reset_sync passes its input through in shift mode, and both reset
       ports are held inactive there.
     - scan shift simulation through every chain, no reset pin toggling
   * - R6
     - With ``req_ready`` low for 257 sets, a queued rewrite and one 256 sets
       later take the same slot, and a longer stall loses verdicts uncounted.
     - serious
     - A commit deadline on every queue entry, expired entries dropped and
       counted at the head, a full queue drops and counts at the allocator
       without stalling reports, one pending verdict per track.
     - run ``test=backpressure``: ``req_ready`` low past the queue depth,
       with deadlines expiring
   * - R7
     - With one rck cycle per FIFO entry, four entries fill at full rate.
     - serious
     - Entries of two rck cycles, and a safe depth derived in the
       specification, below which FIFO_DEPTH is never set.
     - run ``test=framing``: all tracks at full rate with rck at 9.92 to
       10.08 ns, so the phase sweeps, under the RTL assertion that no write
       meets a full FIFO
   * - R8
     - A row tagged 20 and left alone for 256 sets matches set 276 again.
     - minor
     - Rows age in set times and are empty after 24 set times.
     - run ``test=allocation``: a row left for 72 set times with its set
       number repeated is found free (not yet 256)
   * - R9
     - With data 0.4 ns behind the clock at the slow corner, setup keeps
       0.08 ns.
     - minor
     - The lanes aim at data 0.15 ns ahead of the clock at the capture flops.
     - the lane report at both corners, after the clock tree
   * - R10
     - The SRAM read access and the input hold time were understated.
     - minor
     - Figures corrected, the macro clock offset stated, hold buffers
       budgeted.
     - routed timing of the bank paths at both corners
   * - R11
     - After one ``req_ready`` drop every rewrite passes the single-port SRAM,
       at half rate.
     - minor
     - Eight flop entries ahead of the SRAM, which is used only on overflow.
     - runs ``test=workload`` and ``test=backpressure``: bursts with
       ``req_ready`` toggling
   * - R12
     - A passing pair with mismatches below the threshold is never counted.
     - minor
     - Count-only reports, behind failed ones at every stage.
     - runs ``test=workload`` and ``test=framing``: THRESHOLD above zero,
       counters read over AHB
   * - R13
     - At a lag of 3.5 pairs the echo of s+4 retags the slot halfway through
       the compare of s, and every pair fails.
     - minor
     - The reference is lost only when the echo overwrites a word not yet
       compared.
     - run ``test=framing``: lags of 1, 2, 3 and 3.5 pairs
   * - R14
     - A 5.1 ns insertion appears to break the 4.6 ns request output delay.
     - none
     - None needed. Port budgets count from the mean clock arrival at the
       registers. The top trunk runs on wide Metal4 and Metal5 from the
       middle of the north edge.
     - the top's port timing after the clock tree

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A locked track whose valid lane stops for good while writing goes on
       reports one truncated pair, and then the later sets written to it get
       no verdict and are lost unreported.
     - serious
     - After a truncation the framer closes one failed pair per pair
       period, counting the set number on, until valid bits return. The
       partition's ports carry no set time, so the framer uses the pair
       period it measured while locked.
     - unit test ``rwv_group_tb +dead_track``; a top-level run is still to
       be added
   * - C2
     - With track 6 off in TRACK_ENABLE, a failure of track 5 is rewritten to
       track 6.
     - serious
     - Tracks off in TRACK_ENABLE count as occupied in every row of the
       search.
     - run ``test=allocation``: track 6 disabled, track 5 fails, target
       track 7
   * - C3
     - A write dropout leaves an older recording whose valid header (set 76)
       is taken as the set number, which reports the wrong set and retags a
       live row of the occupancy table.
     - serious
     - A header's set number is accepted only if one of the track's echo tags
       holds it. Otherwise the pair counts on from the last accepted set and
       is flagged HEADER_LOST.
     - run ``test=framing``: an old recording's header in the readback
   * - C4
     - hresetn during a configuration transfer clears the hclk configuration
       flops while the core loads its shadows, so the core takes a mix of old
       and reset bits.
     - serious
     - Each transfer's data come from a holding register that its domain's
       reset does not clear, loaded only while the handshake is idle, in both
       directions.
     - run ``test=reset_sweep``: hresetn in each cycle of a configuration
       transfer

Release 1.1 review
------------------

Release 1.1 is a functional ECO on release 1.0's routed databases. Its cases
were worked through the release 1.0 design and its interface document in the
same way. The cost figures are those of the ECO runs named in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A locked track whose valid bits stop exactly at a pair boundary times
       out with no pair open, so no truncated pair is closed, the dead count
       never starts and every later set written to the track gets no
       verdict. The formatter takes those pairs as verified and never
       rewrites them.
     - serious
     - Owed verdicts. The echo writer marks every tagged pair as owing a
       verdict and the framer clears the mark when it opens the set. A
       time-out between pairs closes a truncated pair of previous + 1 when
       that set owes its verdict, and starts the dead count as a truncation
       does.
     - run ``test=stops``: tracks 8 (a pair boundary) and 9 (inside a
       header), and all eight tracks of group 0 at once
   * - E2
     - A track that never locks, or a readback that comes back in the middle
       of a set, leaves sets with no verdict: release 1.0 reported only what
       the framer opened, and its dead count ended at the first returning
       valid bit.
     - serious
     - The echo side knows what was written and the framer what was read.
       A set that still owes its verdict when the echo of set s + 4 retags
       its slot, or when its track's echo stops for a period, is reported
       as a missed pair. The dead count now ends only at a relock or at a
       set that owes nothing, and a relock onto a later set closes the set
       in progress at once. A framer-only fix (a dead count from every
       time-out) could not serve a track that never locks, and a fix on the
       echo side alone would report a dead track's pairs up to three pairs
       after their readback time, once the formatter had committed s + F.
       The verdict stage takes a missed pair in a cycle with no close of its
       track, so the report port and the 12-cycle path are as before. Cost:
       360 flops, and synthesis of the partition gives 51,785 cells against
       44,950. The framer's event paths lose about 0.9 ns of slack on the
       synthesis netlist (runs/release_1_1_eco_1.rst). The ECO on the routed
       database has not been completed.
     - run ``test=stops``: tracks 10 (a stop in mid-pair), 11 and 12 (a
       readback resuming in mid-set) and 24 (never locked, with the last four
       sets after the echo stops); run ``test=dead_track``: track 25 (every
       sync mark corrupted) and group 2 (a lag of 4 pairs less 0.5 us)
   * - E3
     - At the end of a recording whose readback stops in the middle of the
       last pair, release 1.0's dead count goes on reporting sets that were
       never echoed, so the formatter gets a failed report every pair time
       until the next reset. A slip of a few bits gave one set two verdicts,
       the cut count-opened pair and the real pair.
     - minor
     - Only a set that owes its verdict is opened by count, so a set never
       echoed gets no verdict, and a recording whose echo and readback end
       together gives no report. A header of the open pair's own set found in
       its data replaces that pair, whose close then makes no verdict.
     - run ``test=stops``: tracks 13 to 15 (echo and readback end
       together); run ``test=refrepeat``: the slips; run ``test=framing``:
       the old recording
   * - E4
     - When the core enters reset, STATUS.CONFIG_BUSY rises one hclk cycle
       after CORE_RESET, so a STATUS read in that cycle gives 0x1 while the
       shadows already hold reset values. The interface means CONFIG_BUSY = 0
       to say that the shadows hold what the registers read.
     - minor
     - The RTL is wrong, not the text: the synchronized core-in-reset status
       counts as busy. One gate in the STATUS read path at the top.
     - runs ``test=reset`` and ``test=reset_sweep``: STATUS read in each
       hclk cycle around a core reset's start
