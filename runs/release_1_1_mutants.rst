mutants_1_1: release 1.1's top mutants with the new bench cases
================================================================

``signoff run signoff/rwv_top_1_1.toml --only mutants -j 4`` on the 1.1
sources of eco/release_1_1.patch as committed with this record, whose RTL,
model and design descriptions are those of ``ci_trial_2``
(runs/ci_trial_2.rst) and whose bench adds the cases of doc/verification.rst
(Mutants). The draw is the same. The run still had the row
``rwv_top-1.1:mutants:all`` in signoff/pending, and so it ended ``FAIL``
on that row alone, which the row's removal in the same commit answers::

    FAIL  mutants      2 of 3 items passed, 2758 s
      all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
      control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 2 set aside)
      pending/all  nothing fails under the pending row rwv_top-1.1:mutants:all: remove the row

The four survivors are those of release 1.0 (syndrome ``track_state`` and
lane capture ``data_fall``, both never reset, ``above_next`` of a
comparator's read arbiter and ``head_valid`` of the report arbiter).

``--only bench`` of both 1.1 configurations with the same patch passed:
``rwv_top-1.1`` 20 of 20 items, with the note that the runs took 50 s in
all, measured while two bench builds and this mutants run shared the
machine at a load average near 10, and ``rwv_group-1.1`` 11 of 11 items. The
cases add no simulated time to the stops run (165 us), and the eleven runs
still simulate 1,830 us, so the bench's wall time stays at the 43 s of
``ci_trial_2`` on a quiet machine, above the 40 s that sign-off notes.
``--only coverage`` of ``rwv_top-1.1`` with the same patch passed with
lines at 99.718% (1,415 of 1,419) and branches at 99.422% (516 of 519), the
figures of ``ci_trial_2``. The partition's 1.1 coverage with the new bench
was not measured.
