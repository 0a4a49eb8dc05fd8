release_1_1_eco_1: first cone-copy ECO of the partition
========================================================

``make release-group-eco`` on release 1.0's routed partition
(build/rwv_group/eco/results/6_final.odb, the same database as
``make_signoff_1`` by SHA-256, ``11612b59e73d``), with an early state of the
release 1.1 RTL: the owed verdicts, missed pairs and time-out between pairs
of the patch, but the framer's window tests still made after the search had
picked its window, and the verdict's missed pair still waiting on the
report selection. The run did not reach detailed routing's end, so it gave
no layout, no sign-off extraction and no DRC count. Its figures decide how
the ECO is done next.

.. image:: release_1_1_eco_1.png

Placement after repair: release 1.0's cells grey, the ECO's added cells red,
banks dark grey. The added cells sit in the west column and the west half of
the central band, where the framers, the echo writer and the verdict stage
were already dense.

Netlist patch
-------------

The 1.0 and 1.1 synthesis netlists were compared endpoint by endpoint.
Structure alone gave 3,188 endpoints that differ, because ABC restructures
logic far from the change. An ABC proof of each pair of cones proved 2,608
of them equal, which left 580 changed endpoints in 153 groups and 360 new
registers. Every framer register whose next state the RTL touches is among
them (``pair_open``, ``pair_set``, ``pair_close``, ``pair_truncated``,
``pair_header_lost``, ``pair_reference``, ``last_set``, ``dead``,
``locked``, ``open_deferred``, ``flywheel_open``, ``period_last`` and three
bits of ``position``), with the verdict stage's pending registers, age order
and payload gate enables. The echo writer keeps its registers and gains the
new ones.

::

    cone nets: 19722, with a database net of the same or opposite values: 10747, proved: 5754 (990 inverted)
    endpoints that differ in structure: 3188, proved equal by ABC: 2608
    changed endpoints: 580 in 153 groups
    patch: 12448 cells added, 940 endpoints moved to new cones
    sweep: 4010 cells removed
    scan chains before: 1460 1460 1460 1458 flops
    scan chains after: 1548 1550 1550 1550 flops (360 new flops)

The copied cones reach back to registers, so a framer register whose cone
changes by one term brings the whole header window logic with it, unless a
net of the new cone is proved equal to one of the database. Only 5,754 of
the 19,722 cone nets found such a net, and nets behind release 1.0's repair
buffers were not matched. Synthesis of the 1.1 RTL alone adds 6,093 cells
(51,043 against 44,950), so the patch is about twice what the change needs.

Placement, repair and routing
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (route 5)
     - release_1_1_eco_1
   * - cells (with fill removed)
     - 45,470
     - 53,908 after the patch, 57,049 after repair
   * - HPWL of the patched netlist
     - -
     - 3.17 M um with the added cells at the mean of their nets, 3.74 M um
       once they are legalized (18% more)
   * - worst setup, slow (placement estimate after repair)
     - +0.242 ns (sign-off)
     - -1.343 ns
   * - worst hold, fast (same)
     - +0.051 ns (sign-off)
     - -0.123 ns
   * - global route of every net: usage, overflow
     - 24.10%, 0
     - 51.67%, 17,223
   * - global route wire length
     - 3.60 M um
     - 7.81 M um

Repair added 1,855 buffers for slew and capacitance, 1,255 for setup and 31
for hold, sized 212 kept cells in place and put 422 back to their own size.
No kept cell moved. The first routing attempt kept the wires of unchanged
nets and routed the 21,804 changed ones; the router's first pass stood at
76,708 markers at 80% after 27 minutes and was stopped. The second attempt
routed all 62,849 signal nets after the global route above, and stopped in
pin access when the job ended. Legalizing the added cells next to their nets
cost 18% of HPWL, and the global route then needed twice release 1.0's wire
length with overflow on every layer: the added cells crowd the routed west
half, while the east half of the central band holds few cells.

Setup of the changed logic
--------------------------

The worst setup after repair was at the verdict stage's payload gate enables
and the framers' event registers. Part of it is in the RTL: timed on the
synthesis netlist with no wire load (OpenSTA, slow corner, ideal clocks,
``constraints/rwv_group.func.sdc``), the 1.1 framer of this run has 0.9 ns
of slack to ``pair_set`` where release 1.0 has 2.8 ns.

.. list-table::
   :header-rows: 1

   * - endpoint (worst of all eight framers)
     - release 1.0
     - this run's RTL
     - RTL of eco/release_1_1.patch
   * - framer ``pair_set``
     - 2.827 ns
     - 0.898 ns
     - 1.914 ns
   * - framer ``pair_open``
     - 3.143 ns
     - 1.156 ns
     - 2.297 ns
   * - framer ``position``
     - 2.981 ns
     - 2.171 ns
     - 1.872 ns
   * - framer ``pair_quiet``
     - none
     - 0.896 ns
     - 2.011 ns
   * - verdict registers
     - 1.775 ns
     - 1.330 ns
     - 1.667 ns
   * - verdict payload gate enables
     - 1.925 ns
     - 1.445 ns
     - 1.813 ns

The committed patch makes the window tests (set ahead of the count, same set
as the open pair, quiet) for each of the four header windows before the
search picks one, so that only a select waits for the search, and lets a
missed pair wait for an empty pending register instead of the report
selection. It synthesizes to 51,785 cells with the flow's settings, against
this run's 51,043. Its ECO has not been run.

What was not run
----------------

No detailed route finished, so there is no DRC count, no extraction of the
ECO'd layout, no timing of the changed paths at either corner on a routed
database, and no sign-off run of release 1.1 at either level. The top's ECO
ran once on release 1.0's partition views as a trial of the flow (one
changed endpoint, ``u_ahb_regs`` read data bit 1: 37 cells added, 10
removed, 72 nets routed again, no DRC or antenna marker, and a scratch
``--only frozen`` run that passed); it is not a release 1.1 result, because
the top has to be built on the 1.1 partition's views.
