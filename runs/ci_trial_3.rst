ci_trial_3: CI of the release 1.1 clock balance landing
=======================================================

``.ci/run`` on a fresh clone of 2620c37 (the top's clock balance stage,
the regenerated [frozen] table of the top's 1.1 configuration and the
empty signoff/pending), with ``HOME`` an empty folder, an environment
holding only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and
``NUM_CORES=12``, while the top's extra DRC decks shared the machine. It
ended ``11 passed, 0 failed`` in 2,149 s::

    === release-source passed in 1 s
    === group-place passed in 492 s
    === group-early passed in 23 s
    === top-synth passed in 44 s
    === top-early passed in 16 s
    === release-group-synth passed in 38 s
    === release-group-early passed in 20 s
    === group-function passed in 1446 s
    === top-function passed in 1466 s
    === release-group-function passed in 2096 s
    === release-top-function passed in 2146 s
    failed steps: none
    11 passed, 0 failed

The commits after 2620c37 change run records and documents only.
