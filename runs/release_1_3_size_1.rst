Release 1.3, top size run 1
===========================

Sign-off's size check counts the cells of the top's synthesized netlist,
buffers and ties aside, against the specification's limit of 30,000.
Release 1.2 left 314 cells (29,686), and the three-entry report buffers of
release_1_3_signoff_1 came to 30,942. We synthesized the top with the
flow's own synthesis stage (the top's ``config.mk`` and the partition's
abstract of release 1.2) for several forms of the report arbiter, and
counted the cells of each netlist as sign-off does.

.. list-table::
   :header-rows: 1

   * - report arbiter
     - error counters, indexed read
     - error counters, one-hot read
   * - release 1.2, two sorted entries (commit d07bb1c's parent)
     - 29,686
     - 29,631
   * - three sorted entries (commit d07bb1c)
     - 30,942
     - 30,341
   * - two entries and a direct grant from the port (not in the tree)
     - 30,154
     - 29,669
   * - a failed and a count-only buffer of two entries (commit 80a9a20)
     - 30,466
     - 29,734

Cause
-----

The counts do not add up. Synthesized alone with the same script, the
direct-grant arbiter has 1,804 cells against release 1.2's 2,090, yet the
top grew by 468. We assigned every cell of the top's netlist to the flops
whose input cones it lies in. Against release 1.2 the error counters'
cones moved by +221 (direct grant), +314 (three entries) and +398 (two
buffers), although their RTL was the same, and almost all of it lay in the
cones of ``stage_fail`` and ``stage_mismatch_count``, the indexed read of
the reported track's two counters (``fail_count[report_track]``)::

     564    729   +165  stage_fail
     552    700   +148  stage_mismatch_count
      61    108    +47  count_data + stage_fail

ABC maps that 32-way read either with ``a22oi`` and ``a221oi`` cells or
with about a third more ``a21oi``, ``o21ai`` and inverters of the same
area, and which one it takes follows from the order of the whole flat
network, so any change elsewhere moves the count by up to 450 cells. The
error counters' cones held 5,184 cells in release 1.2 and 5,405 to 5,639
with the other three arbiters.

Fix
---

The error counters now read the two counters through a one-hot AND-OR
selected by ``report_track == t``. The function is the same. Yosys proves
the new module equivalent to the old one (``equiv_make``, ``equiv_simple
-seq 2``, ``equiv_induct``: 1,300 of 1,300 ``$equiv`` cells proven), and
the same script finds 16 unproven cells when the select of one track is
swapped. With the one-hot read the error counters' cones stay within 41
cells across the four arbiters, and the arbiters' own cost shows: +38
(direct grant), +103 (two buffers) and +710 (three entries) over release
1.2.

The tree takes the two-buffer arbiter (29,734 cells). It costs 65 cells
more than the direct grant, but no port input reaches the grant register
through logic, and a failed report never stands behind a count-only one,
which keeps the interface's rule and the proof simple.

Not taken
---------

- Hierarchical synthesis (``SYNTH_HIERARCHICAL=1``) makes the counts add
  up but loses the optimization across modules: 30,829 cells for release
  1.2 and 31,008 for the two buffers.
- Yosys's Brent-Kung carry tree in place of the flow's Kogge-Stone map
  gives 29,646 (release 1.2) and 29,752 (two buffers), but on the netlist
  without wires the path into the rewrite queue's count (``held``) then has
  0.50 ns of slack where it had more than 1.18 ns, and that path is the
  one the layouts of release 1.3 missed.

Not checked: the counts with the partition's abstract of another layout,
and the counts of any other synthesis script.
