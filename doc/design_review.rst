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
     - Rows age in set times and are empty after 16 set times.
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
