ci_trial_2: CI of the first release 1.1 landing
================================================

``.ci/run`` on a fresh clone of fdcf6b0 (the commit that added
eco/release_1_1.patch, the release 1.1 stages, configurations and CI
steps), with ``HOME`` an empty folder, an environment holding only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``NUM_CORES=8``,
while a bench run and an ECO run shared the machine. It ended
``10 passed, 1 failed`` in 3,244 s::

    === release-source passed in 1 s
    === group-place passed in 568 s
    === group-early passed in 24 s
    === top-synth passed in 68 s
    === top-early passed in 22 s
    === release-group-synth passed in 51 s
    === release-group-early passed in 27 s
    === group-function passed in 1623 s
    === top-function passed in 1561 s
    === release-group-function passed in 1968 s
    === release-top-function FAILED in 3240 s

The one failure is the mutants check of release 1.1's top::

    FAIL  mutants      1 of 2 items passed, 2495 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Control logic caught 18 of 20 (bar 14). The survivors are in
doc/verification.rst (Mutants). The miss now stands in signoff/pending as
``rwv_top-1.1:mutants:all``, so that the run is open rather than failed
until better tests catch the survivors; the key names the 1.1 configuration
alone. A trial of the key form on a check that fails at once (``--only
equiv`` with no netlist) gave ``OPEN`` for ``rwv_top-1.1`` and ``FAIL`` for
release 1.0's ``rwv_top``. The CI step of the 1.1 top, run again on a fresh
clone of 3615d34 (which adds the row) with an empty HOME, drew the same
mutants and gave::

    PASS  bench        20 of 20 items passed, 1386 s
            note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
    OPEN  mutants      1 of 2 items passed, 2375 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent); ... [open: 24 of 30 caught against the bar of 26 ...]

Its coverage had not ended when this record was written.

Coverage of the four function runs:

.. list-table::
   :header-rows: 1

   * - configuration
     - lines
     - branches
   * - rwv_group (release 1.0)
     - 99.84%
     - 99.57%
   * - rwv_top (release 1.0)
     - 99.70%
     - 99.59%
   * - rwv_group-1.1
     - 99.86%
     - 99.25%
   * - rwv_top-1.1
     - 99.72%
     - 99.42%

The run took 54 minutes against the 20 aimed at. The release 1.1 top's
function run alone took 54 minutes (bench build 26, mutants 16, coverage
12, with the three other function runs beside it), so it sets the length.
