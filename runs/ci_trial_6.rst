CI trial 6
==========

``.ci/run`` on a fresh clone of commit bbb8b0f (release 1.3 RTL with the
report arbiter's port-rule assertions, the bench without the port monitor)
with an empty HOME and ``NUM_CORES=3``, beside the top's ECO and sign-off
runs of release_1_3_signoff_2 on the same machine. Later commits change the
top's ECO script, documents and run records.

::

   === report-bound passed in 5 s
   === group-place passed in 762 s
   === group-early passed in 66 s
   === top-synth passed in 74 s
   === top-early passed in 40 s
   === group-function passed in 1086 s
   === top-function passed in 2806 s
   failed steps: none
   7 passed, 0 failed

Sign-off's design check passes on both levels (14 of 14), where CI of
commit d286c4c had failed it with ``bench/inside`` and its top mutant bench
had not built. The partition's bench passed 11 of 11 items, the top's 21 of
21 (sign-off notes that its runs took 50 s in all, over its 40 s), and the
top's mutants 27 of 30 and 19 of 20, with survivors 10, 12, 13 and 107 in
control. The run took about 47 minutes at three cores.

An earlier trial on commit cbe38dc (``NUM_CORES=2``) ended the report-bound
step with ``bmc ERROR prove ERROR reach ERROR``: the formal flow's reader
rejected the implication in the arbiter's new assertions ("unsupported SVA
feature"). It was stopped after that; commit 0937076 writes them as plain
expressions.
