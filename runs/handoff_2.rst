Hand-off views, run 2
=====================

This run writes the hand-off views of top route 5 and partition route 5
with ``make handoff`` and reads every one back with ``make
handoff-readback``, both on two threads, in the main checkout at commit
735bed6 after ``make top-eco`` had rebuilt the top's ECO layout there. The
scripts are those of ``handoff_1``, which describes the method and each
step. The read-back passed 21 of 21 steps, and the two make targets took
231 s together.

Sources
-------

``make top-eco`` in the main checkout ran only the top's ECO stage (every
earlier stage of both levels was up to date by its content stamp) and gave
the same layout as the ECO of ``rwv_top_route_5``, which ran from a
worktree: the same ``6_final.def`` and ``6_final.v`` by SHA-256. The GDS
files differ in 932 bytes, the first of them in the library's date fields,
and the databases in their binary layout.

.. list-table::
   :header-rows: 1

   * - level
     - SPEF and netlist from
     - layout hash (``same_layout.py``)
   * - rwv_group
     - ``build/rwv_group/abstract_extraction``
     - 11612b59e73d, as in ``handoff_1``
   * - rwv_top
     - ``build/rwv_top/eco/final_extraction``
     - 88c6e8b506d9

Read-back
---------

Every step passed::

  PASS  checksums
  PASS  truncated_spef refused
  PASS  gds_rwv_group
  PASS  gds_rwv_top
  PASS  layout_rwv_group
  PASS  layout_rwv_top
  PASS  layout_rwv_channel
  PASS  timing_rwv_group_slow_func ... PASS  timing_rwv_group_fast_shift (6 steps)
  PASS  timing_rwv_top_slow_func ... PASS  timing_rwv_top_fast_shift (6 steps)
  PASS  timing_rwv_channel_early
  PASS  timing_rwv_channel_late
  readback: 21 passed, 0 failed

The top now has 39,128 instances, 459 of them antenna diodes (route 4:
39,129 and 464). The partition's figures are those of ``handoff_1``. The top on the partition's
views:

.. list-table::
   :header-rows: 1

   * - rwv_top (ns)
     - setup
     - hold
   * - slow, func
     - +0.004 (``u_ahb_regs.write_threshold``, from ``ahb_haddr[10]``)
     - +0.326
   * - slow, shift
     - +16.396
     - +0.293
   * - typ, func
     - +0.559
     - +0.182
   * - typ, shift
     - +17.617
     - +0.163
   * - fast, func
     - +0.678
     - +0.066
   * - fast, shift
     - +18.308
     - +0.086

The slow func setup is 0.034 ns less than on route 4, on the same AHB port
path (see the route 5 record). The limits found in ``handoff_1`` stand
unchanged: the ``clk_core`` clock tree path arcs of the top's views, the
supplies as plain input pins, the channel block's clock inputs without a
LEF pin, and the doubled cell definitions in the top's GDS, which the
read-back named again (186 cells, and ``RM_IHPSG13_1P_COLCTRL2`` and
``RSC_IHPSG13_CDLYX1`` with a second definition).
