Release 1.1 bench runs
======================

The bench runs that showed the release 1.1 cases failing on release 1.0's
RTL and passing on release 1.1's, each ``signoff run ... --only design,bench``
with an output folder of its own (the run's name below). The bench, the
reference model and the RTL changed between these runs, so each row says
which state it used. The committed state (eco/release_1_1.patch) is the one
that CI builds; ``ci_trial_2`` (runs/ci_trial_2.rst) is its run.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - bench
     - result
     - wall time of all runs
   * - ``bench_base10``
     - release 1.0
     - release 1.0 (ten runs)
     - all ten pass, ``+test=backpressure +seed=4 +hclk_ps=16500`` included
     - 28.3 s
   * - ``bench_final10``
     - release 1.0
     - release 1.1 (eleven runs)
     - workload and scan pass, the nine others fail (first lines below)
     - 35.5 s
   * - ``bench_final11b``
     - release 1.1, before the framer's per-window tests
     - release 1.1
     - all eleven pass
     - 43.3 s
   * - ``bench_final11g``
     - the same
     - release 1.1, partition configuration (six runs)
     - all six pass
     - 19.2 s
   * - ``bench_me2``
     - release 1.1 with the per-window tests, before the missed pair's wait
       on an empty pending register
     - release 1.1
     - all eleven pass
     - 38.4 s
   * - ``bench_trim_1``
     - as ``bench_me2``
     - the committed bench: release 1.1 with shorter runs (1,831 us
       simulated, against 1,999 us in ``bench_final11b``)
     - all eleven pass
     - 44.2 s at a load average of 10 to 12; 41.2 s and 38.1 s when its
       runs were repeated three at a time under the same load, against
       46.3 s and 46.4 s for ``bench_final11b``'s
   * - ``bench_trim_group``
     - as ``bench_me2``
     - the committed bench, partition configuration
     - all six pass
     - 19.7 s

Wall times were taken with layout jobs running beside them, so they vary
with the load. ``bench_base10`` ran beside the release 1.0 flow.

First failing line of each run of ``bench_final10`` (release 1.0 RTL, 1.1
bench)::

    allocation:   BENCH FAIL 136708031 ns cycle 16405: request for no failed pair: target 104/21 failed 100/20 mismatches 0 flags 1d
    arbitration:  BENCH FAIL 122733590 ns cycle 14728: request target 30/15 failed 24/14 mismatches 1 flags 01, expected mismatches 0 flags 19
    backpressure: BENCH FAIL 443612121 ns cycle 53235: DROP_QUEUE_FULL reads 0 after the stall, so the queue never filled
    dead_track:   BENCH FAIL 119325393 ns cycle 14319: request for no failed pair: target 24/14 failed 20/13 mismatches 0 flags 1d
    framing:      BENCH FAIL 81393577 ns cycle 9767: request for no failed pair: target 205/30 failed 201/29 mismatches 0 flags 0c
    refrepeat:    BENCH FAIL 44411723 ns cycle 5329: request for no failed pair: target 54/2 failed 50/1 mismatches 0 flags 19
    reset:        BENCH FAIL 74993833 ns cycle 8999: STATUS read 5 after rst_n falls gives 00000001, CONFIG_BUSY must be 1 with CORE_RESET
    reset_sweep:  BENCH FAIL 17565621 ns cycle 2107: STATUS read 5 after rst_n falls gives 00000001, CONFIG_BUSY must be 1 with CORE_RESET
    stops:        BENCH FAIL 152182412 ns cycle 18262: request for no failed pair: target 51/10 failed 46/9 mismatches 0 flags 1d

Release 1.0 reports dead pairs of sets that were never echoed (flags 1d in
dead_track, allocation and stops), opens an old recording's pair by count
(framing), reports the pair that a slip cut short (refrepeat), makes no
pair when a track stops at a pair boundary (arbitration, where 1.1 makes a
time-out pair with flags 19), makes no missed pairs, so the backpressure
run's queue never fills, and gives STATUS 0x1 in the first read with
CORE_RESET (reset and reset_sweep).

The wall time of the release 1.1 runs is near the 40 s that sign-off asks
for all runs together: above it on a loaded machine, below it on a less
loaded one. The backpressure run takes most of it (440.9 us of the
1,831 us in ``bench_trim_1``), because in release 1.1 every failed pair needs
an accepted echo header, and filling the 520-entry rewrite queue needs about
264 us of stall at 244 echo words a verdict on each group's port. This stays
open.

A later ``signoff run signoff/rwv_top_1_1.toml --only bench -j 3`` (signoff
1.6d, commit 76e9bbb, the same bench as ``release_1_1_mutants``), run while
an eight-thread ECO shared the machine, passed 20 of 20 items without the
over-40 s note. Its eleven runs took 35.7 s of wall time together, by the
simulator's own report in each log:

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - wall time
   * - test=backpressure,seed=4,hclk_ps=16500
     - 441 us
     - 9.35 s
   * - test=dead_track,seed=10
     - 198 us
     - 3.55 s
   * - test=allocation,seed=3
     - 167 us
     - 3.22 s
   * - test=framing,seed=2
     - 122 us
     - 3.11 s
   * - test=stops,seed=11
     - 165 us
     - 2.97 s
   * - test=arbitration,seed=7,rck_phase_ps=1113
     - 156 us
     - 2.82 s
   * - test=reset,seed=5
     - 147 us
     - 2.80 s
   * - test=reset_sweep,seed=6,hclk_ps=16500
     - 132 us
     - 2.50 s
   * - test=workload,seed=1
     - 130 us
     - 2.32 s
   * - test=refrepeat,seed=8
     - 114 us
     - 2.14 s
   * - test=scan,seed=9
     - 58 us
     - 0.95 s

The same bench took 43 s in ``ci_trial_2``, so whether the total is under
the 40 s depends on the load on the machine.
