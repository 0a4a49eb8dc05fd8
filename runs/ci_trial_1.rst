CI trial, run 1
===============

``.ci/run`` on a fresh clone of commit b0dd047 (the first commit after
``make_signoff_1``), with ``HOME`` an empty folder, an environment holding
only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and
``NUM_CORES=5``, while the two release runs of ``make_signoff_1``'s build
used about ten cores beside it. It ended ``EXIT 0 in 3099 s``::

  === group-place passed in 390 s
  === group-early passed in 27 s
  === top-synth passed in 48 s
  === top-early passed in 19 s
  === group-function passed in 1392 s
  === top-function passed in 3097 s
  failed steps: none
  6 passed, 0 failed

The two function checks run in the background from the start, so the run
takes as long as the top's (its mutant run is most of it). The commits
after b0dd047 change documents and run records only. The run is longer than
the 20 minutes aimed at; an earlier trial of ``.ci/run`` on a fresh clone
of commit 3bd8639, with eight cores of an otherwise idle machine, took 52
minutes.
