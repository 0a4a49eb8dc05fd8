Bench: headers inside the data
==============================

The framing run gains two pairs that carry a whole valid header (sync
mark, set, track and header check) inside their data, with the codewords'
check symbols made again: track 4's pair of set 200 holds the header of set
201, whose echo has begun, from data byte 420, and track 3's pair of set
201 holds its own header from data byte 301. A framer locked on the header
it expected looks for no other header, so both pairs must pass. Sign-off's
bench, coverage and mutant checks were run with the new bench on the
release 1.3 RTL; no layout check was run, as the design is unchanged.

Runs and results (signoff 1.6d, ``--only``, each into its own folder):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - top, ``design,bench``
     - PASS, bench 21 of 21; the framing run passes
   * - top, ``lock,design,bench,coverage,mutants`` (``-j 8``)
     - PASS: lines 99.59%, branches 99.07%; mutants 27 of 30 and 19 of 20,
       survivors 10, 12, 13 and 107, as on commit e4c5344
   * - partition, ``design,bench,coverage``
     - PASS, bench 11 of 11, coverage 3 of 3
   * - top, ``design,bench``, copy with ``else if (decision)`` of
       ``search_armed`` in ``rtl/rwv_framer.sv`` inverted
     - FAIL, bench 20 of 21::

          fail run/test=framing,seed=2: BENCH FAIL 37836986 ns cycle 4540:
          request for no failed pair: target 204/5 failed 200/4 mismatches 0 flags 11

   * - the same copy, track 4's case left out
     - FAIL, bench 20 of 21::

          fail run/test=framing,seed=2: BENCH FAIL 59602782 ns cycle 7152:
          request for no failed pair: target 205/4 failed 201/3 mismatches 178 flags 13

With the mutation a locked track searches in every cycle. Set 201's header
in the data of set 200 cuts that pair short (TRUNCATED and FAILED, flags
11); its own header in the data of set 201 starts a new pair of that set
there, whose bytes are framed from the wrong bit (178 mismatches). Sign-off
noted that the top's twelve runs took 74 to 82 s in all, with three builds
and runs sharing the machine; the framing run alone took 5.5 s.
