CI trial 5
==========

``.ci/run`` on a fresh clone of commit 58acfe8 (release 1.3 RTL, the report
grant proof and bench case) with an empty HOME and ``NUM_CORES=3``, beside
the top's sign-off run of release_1_3_signoff_1 on the same machine. Later
commits change documents and run records only.

::

   === report-bound passed in 7 s
   === group-place passed in 644 s
   === group-early passed in 71 s
   === top-synth passed in 70 s
   === top-early passed in 41 s
   === group-function passed in 977 s
   === top-function passed in 2684 s
   failed steps: none
   7 passed, 0 failed

The top's function checks passed bench, coverage and mutants (27 of 30 and
19 of 20, survivors 9, 11, 12 and 106). Sign-off notes that the top's bench
runs took 58 s in all, over its 40 s. The run took about 51 minutes at three
cores; CI's default is twelve.
