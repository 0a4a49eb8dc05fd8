Lavender-RWV release notes
==========================

Release 1.3
-----------

Release 1.3 mends the one defect of release 1.2's report arbitration. A
failed report that waited at a top buffer full of count-only reports entered
only after that buffer's count-only head had been granted, and such buffers
were granted first of all, so three of them at once took six grants before
the last failed report. Its request then left in cycle 13 and named the set
after s + F. Each partition now has two buffers at the top, one for failed
reports and one for count-only reports, so a failed report never waits
behind a count-only one. While a failed report waits on the port,
``rpt_ready`` rises in the next cycle as soon as the failed buffer has room.
A failed report is granted at most four cycles after its ``rpt_valid`` when
fewer than four failed reports wait (Lavender-RWV interface, "Report
arbitration"), and a burst of three leaves by cycle 12 with targets from
s + F. The bound is proved on the arbiter (verification document, "Report
grant bound"), and the arbitration run's sets 28 to 39 check it at the
ports. Both failed on release 1.2's arbiter. The error counters read the
reported track's counters through a one-hot AND-OR instead of an indexed
read, with the same function, because the flat synthesis of the indexed
read moved the top's cell count by up to 450 cells with any change
elsewhere. The partition, its pins and the report and request formats
are unchanged.

The partition reports a pair only when it failed or has a mismatched byte,
and sets FAILED exactly when one of flag bits 0 to 4 is; the report arbiter
now asserts both rules on each report port (verification document,
"Checks").

The partition is signed off as release 1.3 on release 1.2's layout, which
its flow rebuilt unchanged: ``SIGNOFF PASS rwv_group-1.3: 30 passed`` with
the release bars on the final RTL (run release_1_3_signoff_2). The top was
laid out again with the split buffers (29,734 cells in sign-off's size
check, against 30,942 for the three-entry buffers of the first form of the
mend, run release_1_3_size_1) and is signed off: ``SIGNOFF PASS
rwv_top-1.3: 30 passed`` with ``--record`` and ``SIGNOFF PASS rwv_top-1.3:
31 passed`` with the release bars, setup +0.092 ns, hold +0.008 ns and
245.6 mW on the workload. Its ECO now trims hold delay cells that the clock
tree stage's hold repair put on setup-critical AHB input paths, and places
each scan clock leg inside the window that test capture allows at both
corners; the project's own checks pass on both levels, test capture by
+0.009 ns at the fast corner. Sign-off's mutants catch 26 of 30 and 19 of
20 on the partition and 27 of 30 and 19 of 20 on the top.

Release 1.2
-----------

Release 1.2 is the design in the tree, laid out anew by the flow. It holds
release 1.1's functional changes and mends five defects of release 1.1:

* A slot that holds a live booking is no longer given to a second rewrite.
  A row tagged with another set is taken over only when it has aged out,
  now after 24 set times, or when it holds the set 16 before the candidate
  and that set is not after the failed set.
* A missed pair's first candidate set is s + 3 + F, and at least s + 5, so
  its request never names a set whose writing has started.
* A time-out one cycle before the pair period ends keeps the truncated
  pair's verdict; no dead pair is due in the cycle in which the period
  count restarts.
* A failed report waits at most one cycle behind a count-only report of its
  partition, at the partition's report register and in the top's buffer,
  when it is the only failed report at a full buffer (release 1.3 mends the
  case of several).
* The configuration holding register loads only from a registered flag that
  hresetn clears.

The rules are in the interface document ("Allocation", "Latency",
"Verdicts", "Report arbitration"), and each mend has a bench case that
failed on release 1.1's RTL (verification document, "Results"). The
partition's pins and the report and request formats are unchanged.

Release 1.2 is signed off at both levels (run release_1_2_signoff_2):
``SIGNOFF PASS rwv_group-1.2: 29 passed`` and ``SIGNOFF PASS rwv_top-1.2:
30 passed``, and with the release bars ``SIGNOFF PASS rwv_group-1.2: 30
passed`` and ``SIGNOFF PASS rwv_top-1.2: 31 passed``. The partition's layout is release 1.2's first
(run release_1_2_signoff_1, from an empty ``build/``). The top's first
layout missed setup by 2.758 ns on the AHB-Lite read path, since the hold
delay cells of the AHB ports filled the 480 um between the queue banks, and
the top was laid out again with the banks 960 um apart: setup +0.085 ns,
hold +0.053 ns, 245 mW on the workload. The project's own checks pass on
both levels, test capture in flat timing by +0.005 ns at the fast corner.
Sign-off's mutant 7 on the top (the allocator's ``grant_written`` test)
survived; a bench case added after the sign-off runs catches it. DRC density is not checked (README,
"Status").

Release 1.1
-----------

Release 1.1 was a functional ECO on release 1.0's routed databases. Every
pair echoed since the last core reset got exactly one verdict, a set never
echoed got none, and STATUS.CONFIG_BUSY read 1 in every cycle in which
CORE_RESET did (Lavender-RWV interface, "Verdicts" and "AHB-Lite
registers"; design review, "Release 1.1 review"). Its RTL, model, bench and
design-description changes were a patch on release 1.0's files, and the
ECOs copied the changed cones into release 1.0's routed databases (runs
release_1_1_eco_7 and release_1_1_top_eco_4). The sign-offs ended
``SIGNOFF PASS rwv_group-1.1: 30 passed`` (run release_1_1_signoff_4) and
``SIGNOFF PASS rwv_top-1.1: 31 passed`` (run release_1_1_signoff_5), and the
runs with the release bars 31 and 32 passed. Its patch, ECO scripts, make
files and sign-off configurations are kept in eco/release_1_1, outside the
build and CI, and run at commit 3392719. Release 1.1 was not released:
release 1.2 holds its functional changes with five mends, in a new layout.

Release 1.0
-----------

Release 1.0 is the commit that carries these notes. Its RTL, constraints,
flow scripts and sign-off configuration are those of commit a675d68, as
built by ``make signoff`` from an empty ``build/`` (run ``make_signoff_1``,
run make_signoff_1); the later commits add that run's records, among
them the figures in runs/signoff.csv that the release runs compared with,
and change documents only.

It holds the SystemVerilog RTL of both levels, the constraints of the
``func`` and ``shift`` modes, the flow scripts that build the partition
``rwv_group`` and the top ``rwv_top`` from that RTL to GDS, and the
scripts that write the hand-off views (``make handoff``). No view, database
or GDS is committed; each is rebuilt from the commit.

What is signed off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - sign-off run (``make signoff``, with ``--record``)
     - run with the release bars (``--release``)
   * - ``rwv_group``
     - ``SIGNOFF PASS rwv_group: 29 passed``
     - ``SIGNOFF PASS rwv_group: 30 passed`` (8,188 s, ``-j 4``)
   * - ``rwv_top``
     - ``SIGNOFF PASS rwv_top: 30 passed``
     - ``SIGNOFF PASS rwv_top: 31 passed`` (3,882 s, ``-j 10``)

Both kinds of run left out the kit's extra DRC rule decks: the release
bars leave them out of a block of over 10,000 cells, and the sign-off
configuration of both levels sets ``decks.extra_rules = false`` so that
``make signoff`` fits in six hours. Every run prints that. On the same
layouts, the partition's route 5 run passed the extra decks; the top's
route 5 run passed each extra deck but the latch-up deck, which had not
ended after 2 h 34 min, and that run's report was lost.

The project's own checks passed on the same build: the X check and scan
shift on both levels, the lane report at both corners on both levels, and
flat timing of both levels in ``func`` and in test capture.

What stays open
~~~~~~~~~~~~~~~

``signoff/pending`` had no row at release 1.0. These limits and weaknesses stand (figures
from ``make_signoff_1``):

* The kit's extra DRC rule decks did not run in the release build's
  sign-off runs. The top's latch-up deck has no result on this layout.
  DRC density is not checked.
* The top's least setup slack is +0.004 ns at the slow corner, on the
  AHB-Lite port path from ``ahb_haddr[10]`` into
  ``u_ahb_regs.write_threshold``.
* Test capture (``scan_mode`` 1, ``scan_en`` 0) is timed only by the
  project's flat check: least hold +0.027 ns at the fast corner.
* The partition's least hold slack is +0.039 ns, in ``shift`` at the fast
  corner.
* A stricter antenna deck than sign-off's flags two gates next to queue
  bank 1's ``A_CLK`` pin at a ratio of 210.3 against 200 (route 5; the
  sign-off command's guide lets up to 220 stand).
* These notes said that four control mutants survive without analysis.
  Once the top's ``held`` survivor was read from the RTL, three were left
  (verification document, "Mutants"), and they have been analysed since
  (verification document, "Survivors"). Both levels pass the mutant bars.
* These notes listed ``+test=backpressure +seed=4 +hclk_ps=16500`` as a
  failing bench run. That was out of date: the release 1.0 bench passes all
  ten runs on release 1.0's RTL, that one included (bench run
  ``bench_base10``, run record release_1_1_bench), as the sign-off bench of
  ``make_signoff_1`` did.
* A track whose readback stops exactly at a pair boundary closes no pair by
  time-out, so its dead-track count does not start and the sets written to
  it afterwards get no verdict. Dead pairs go on for sets that were never
  echoed, and a track that never locks gets no verdict at all.
  STATUS.CONFIG_BUSY rises one hclk cycle after CORE_RESET. Release 1.1
  removes these limits.
* The hand-off views' limits in the integration notes ("Hand-off views"):
  above all, the chip's clock tree must not be balanced on the
  ``clk_core`` arcs of the top's Liberty views.

Hand-off
~~~~~~~~

``make handoff`` on the release build writes the views listed in the
README, and ``make handoff-readback`` read every one back
(``make_signoff_1``, section Hand-off: 21 passed, 0 failed). The integration notes give the
figures that the chip needs and the views' known limits.
