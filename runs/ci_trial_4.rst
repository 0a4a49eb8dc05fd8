ci_trial_4: CI of the release 1.2 sign-off landing
==================================================

``.ci/run`` on a fresh clone of fa48ff3 (release 1.2's sign-off documents
and the allocation run's take-over on row 9), with ``HOME`` an empty
folder and ``NUM_CORES=8``, while the top's extra DRC decks shared the
machine. It ended ``6 passed, 0 failed`` in about 22 minutes (20:10 to
20:32 UTC)::

    === group-place passed in 662 s
    === group-early passed in 32 s
    === top-synth passed in 68 s
    === top-early passed in 25 s
    === group-function passed in 647 s
    === top-function passed in 1334 s
    failed steps: none
    6 passed, 0 failed

The top's function step is sign-off's lock, design, bench, coverage and
mutants checks. Its mutant draw caught 27 of 30 (bar 85%) and 19 of 20 in
control, the first sign-off mutants run with the row 9 take-over: survivor
7 of release_1_2_signoff_2 is caught, and the survivors are 9, 11 and 12
(verification document) and 106 in control. Coverage: lines 99.59%,
branches 98.89%. The bench's runs took 59 s in all.
