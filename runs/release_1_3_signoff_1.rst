Release 1.3, layout and sign-off run 1
======================================

Release 1.3 (three-entry report buffers at the top, commit d07bb1c's RTL)
with the flow of commit b117571: ``make top-eco NUM_CORES=8`` from synthesis
in the build of release_1_3_layout_1, the partition's sign-off with
``--record`` and with the release bars, sign-off's function checks of the
top, and the formal proof of the report grant bound. The top's sign-off on
this layout was run after it was known to miss setup, to see what else it
finds (section at the end).

.. image:: release_1_3_signoff_1.png

The routed top after its ECO.

Report arbitration
------------------

The arbitration run's sets 28 to 39 (three failed reports at buffers of two
count-only reports) and the tightened set 24, in ``signoff run
signoff/rwv_top.toml --only design,bench``:

.. list-table::
   :header-rows: 1

   * - arbiter
     - result
   * - release 1.2 (two entries, grant-first priority)
     - ``FAIL bench 20 of 21 items``: ``set 29 track 20: req_valid in cycle
       13 behind count-only reports, limit 12`` and ``set 29 track 20:
       target set 34, expected b = 33``, the same for sets 30 to 37 and 39
   * - release 1.3
     - ``PASS bench 21 of 21 items``, 44 s of runs; requests of sets 28 to 39
       in cycles 10, 11 and 12 (9, 10 and 11 in sets 28 and 38), all with
       target b

The formal proof (``tests/formal/report_bound/run.sh``):

.. list-table::
   :header-rows: 1

   * - arbiter
     - result
   * - release 1.2
     - ``FAIL report_bound: bmc FAIL (bound rwv_report_arbiter.sv:124
       rwv_report_arbiter.sv:197) prove ERROR``. A failed report in the
       first cycle after reset, with ``rpt_ready`` still low, counted as
       held at a full buffer, so its empty buffer was granted and the count
       wrapped to 3. With ``rpt_valid`` held low one cycle longer, the bound
       alone fails: the watched report's count-only head is granted first,
       two more failed reports at full buffers take the grant-first
       priority, and it shows on ``grant_valid`` in cycle 10 against a limit
       of 9. ``prove`` does not elaborate, since its helper invariants name
       the three-entry buffers
   * - release 1.3
     - ``PASS report_bound: bmc 12 cycles, k-induction at depth 6, grant at
       the limit covered, in 5 s``

The ``moment`` cover shows that a report can show six cycles after its
first valid cycle when later failed reports keep arriving while no more than
three wait in each cycle; the interface's rule counts every failed report
whose wait overlaps the report's own.

Partition
---------

The partition's ECO and views ran again (the sign-off configuration's name
changed) and gave the same layout and views as release 1.2. ``make
group-signoff own-checks GROUP_SIGNOFF_CORES=5 SIGNOFF_FLAGS=--record``:

::

   SIGNOFF PASS rwv_group-1.3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   XCHECK PASS: 428 clk_core cycles checked
   SCAN PASS: 4 chains, 1808 scan_clk cycles
   LANES PASS

``signoff run signoff/rwv_group.toml --release -j 5``: ``SIGNOFF PASS
rwv_group-1.3: 30 passed``. Setup +0.192 ns, hold +0.051 ns, 50.59 mW,
IR 0.074% VDD and 0.065% VSS, coverage 99.86% and 99.26%, mutants 26 of 30
and 19 of 20, the same as release 1.2.

Top function checks
-------------------

``signoff run signoff/rwv_top.toml --only lock,design,bench,coverage,mutants
-j 3``: bench 21 of 21, coverage 99.591% of lines and 99.074% of branches,
mutants 27 of 30 and 19 of 20. The survivors are 9, 11 and 12 (never-reset
state of a syndrome track and a lane capture flop, a read arbiter term) and
106 in control (a framer's decision flag), as on release 1.2.

Top layout
----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup (ns)
   * - synthesis, floorplan
     - 46, 31
     -
   * - placement (port budgets raised by 0.4 ns in global placement)
     - 267
     -
   * - clock tree (272 port-path nets held; 258 in shift)
     - 318
     - -0.43 after its last repair (estimate)
   * - global route
     - 247
     - -0.639 after repair (``u_rewrite_queue.held[9]``), 14 endpoints
   * - detailed route
     - 1,928
     -
   * - final
     - 112
     -
   * - ECO
     - 1,183
     - -0.810 on extraction before its edits, -0.423 after its setup repair

Our STA of the ECO's layout with its final extraction (slow corner,
functional mode) reads -0.540 ns at ``u_rewrite_queue.held[4]``, twelve
endpoints of ``req_ready`` into the queue's count and empty flag below 0,
and ``ahb_haddr[4]`` into ``u_ahb_regs.hrdata`` at -0.133 ns. The
allocator's search, -0.895 ns on the first layout, now passes, since the
ECO buffered its slew violator before repairing setup.

::

   4.600    9.140 v input external delay
   0.041    9.181 v req_ready (in)
   ...
   0.664   10.713 v _35884_/Y (sg13g2_nand3_1)    0.790 ns slew, 0.057 pF
   0.416   11.129 v place10673/X (sg13g2_buf_8)   0.133 pF
   ...
   4.161   12.494   clock network delay (propagated)
  -0.540   slack (VIOLATED)

The queue's count ``u_rewrite_queue.held`` sits at x = 4,297 um and the
head logic that decides a removal at x = 4,990 um, as on the first layout:
the raised port budgets moved it 90 um. What remains open is that placement,
and the count's early clock (4.161 ns under the early derate against the
port side's 4.540 ns).

Top sign-off
------------

``signoff run signoff/rwv_top.toml --out build/rwv_top/signoff -j 12``,
without ``--record``, since the layout was known to miss setup:

::

   FAIL  size         1 of 2 items passed
           fail cells: 30942 cells (at most 30000), buffers and ties aside; 20000 planned
   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst scan_lockup_12/Q 307.6 fF (at most 300)
   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.53995 ns (at least 0), req_ready to u_rewrite_queue.held[4]$_DFFE_PN0P_/D; 16 of 8624 endpoints miss, by 3.744 ns in all
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for rwv_top-1.3: run once with --record, and commit it
   SIGNOFF FAIL rwv_top-1.3 (not signed off): 27 passed; failed: size, slack, electrical, record; not applicable: frozen, rebuilt, faults

Hold, DRC, LVS, IR, power, gate simulation and the rest pass. The size
check counts 30,942 top cells against release 1.2's 29,686 (release
1.2's run with the release bars), so the third entries and their insertion
muxes cost about 1,250 cells and the top had 314 cells of room. The lockup
latch's load is 2.5% over its limit.

Not run: the project's own checks on the top, the release bars on the top,
the extra DRC decks.
