ci_release_1_2_1: CI of the first release 1.2 landing
=====================================================

The project's CI ran ``.ci/run`` on a clean checkout of 331b951 and failed
after 4,106 s with ``4 passed, 2 failed``. Both failures are in the function
checks, which the layout work had not run in the CI's form::

    ERROR coverage     1 of 2 items passed, 4096 s
            error run: make had not finished after 60 minutes
    SIGNOFF FAIL rwv_group-1.2 (not signed off): 3 passed; failed: coverage
    FAIL  mutants      1 of 2 items passed, 4069 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    ERROR coverage     1 of 2 items passed, 4077 s
    SIGNOFF FAIL rwv_top-1.2 (not signed off): 3 passed; failed: coverage, mutants
    failed steps: group-function top-function

Coverage. The bench passed on both levels (11 of 11 and 21 of 21 items),
but its build took most of an hour, and the coverage build, which
instruments the same C++, ran past sign-off's one-hour limit. Verilator
puts the bench's main initial block into one coroutine, and with every
model function inlined at each call site that coroutine became one C++ file
of 95 MB (1.3 million lines, 34,848 uses of the RS generator's locals
alone). With release 1.1's bench, which makes fewer calls, the two function
checks took 1,446 s and 1,466 s in ci_trial_3. The model package's functions that touch no class state now
carry Verilator's ``no_inline_task`` comment. The largest file is then
10 MB, the bench builds in 12 min 35 s at ``make -j 8`` while two timing
sessions shared the machine, and all 12 top runs pass on that build (64 s of runs).
Functions of the bench itself can't be kept out of line, because Verilator
refuses ``no_inline_task`` on a task that reads module signals (IMPURE).

Mutants. The top's draw left five survivors in all modules:

- ``u_report_arbiter.grant_set[1]`` stuck at 1 into ``grant_start_set`` in
  the logic of ``u_allocator.grant_written``
- ``g_track[0].track_state`` of ``u_group2.u_syndrome_a`` never reset
- ``data_fall`` of ``u_group3.u_lane_capture`` never reset
- ``above_next[6]`` of ``u_group3``'s comparator read arbiter inverted
- ``count[p] == 2'd1`` stuck at 0 in ``g_buffer[3].overtake`` of the
  report arbiter

The last is release 1.2's failed-report overtake, and the first its
row take-over rule. The allocation run gains a take-over at FLIGHT 1, where
the first candidate shares its row with a booking of the set 16 earlier,
and the arbitration run a lone count-only report of group 3 with a failed
one an entry behind it, whose request must come by the uncontended latency
plus the four-cycle grant wait (verification document, "Mutants"). On
scratch copies of the RTL with each mutation applied, the allocation run
fails with ``target 163/24 failed 161/23 ... reference target 162/24`` and
the arbitration run with ``set 21 track 28: req_valid in cycle 14 behind
count-only reports, limit 13``. On the unchanged RTL sign-off's bench passes
21 of 21 items with these cases. Sign-off's mutant run was not repeated on
the new bench before this landing, so the catch count of the next CI is
not yet measured.
