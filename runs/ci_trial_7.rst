CI trial 7
==========

``.ci/run`` on a fresh clone of commit 6892a75 (release 1.3 RTL, the bench
with headers inside the data of two framing pairs) with an empty HOME and
``NUM_CORES=12``. Later commits add run records only.

::

   === report-bound passed in 8 s
   === group-place passed in 822 s
   === group-early passed in 66 s
   === top-synth passed in 124 s
   === top-early passed in 43 s
   === group-function passed in 861 s
   === top-function passed in 1298 s
   failed steps: none
   7 passed, 0 failed

The partition's bench passed 11 of 11 items and its coverage 3 of 3; the
top's bench passed 21 of 21 (sign-off notes that its runs took 82 s in all,
over its 40 s), its coverage 3 of 3, and its mutants 27 of 30 and 19 of 20,
with survivors 10, 12, 13 and 107 in control, as in ci_trial_6. The run
took about 27 minutes.
