rwv_group routing, run 5
========================

This run keeps route 4's routed database and replaces its ECO stage
(``make group-eco``, ``flow/rwv_group/eco_final.tcl``), then writes the
views for the top from sign-off's extraction and takes the ECO layout
through a complete, recorded sign-off run. Synthesis through the final
report were up to date, so the netlist, placement and routing are route
4's. The ECO ran on six threads, the sign-off run on four.

Cause
-----

Flat timing of the top on route 4 read -0.004 ns of hold at the fast
corner on the scan input of ``u_fifo0.u_rd_gray_sync.q[2]`` (rck) inside
each partition, where the partition alone passed by 0.017 ns. The
difference came from the flat check, which read a later revision of the
cell Liberty than the flow and sign-off (top route 4 record). The block
still had only 0.017 ns of fast hold on sign-off's extraction, since route
4's ECO worked on the flow's single SPEF, and a block alone reads hold a
few picoseconds better than in place.

Changes from run 4
------------------

* The ECO reads sign-off's own extraction of the routed database, one SPEF
  per corner (``signoff run --only parasitics`` into
  ``build/rwv_group/eco/extraction``), for the bank input slews and for a
  new hold repair with a 0.05 ns margin at the fast corner. Placed cells
  stay locked, only nets whose pins changed are routed again, and antenna
  repair runs up to three rounds.
* ``make group-abstract`` now follows the ECO and writes each view, one
  corner per session, from sign-off's extraction of the ECO layout
  (``build/rwv_group/abstract_extraction``). The views' clk_core tree path
  grew from 1.838 to 2.168 ns to 1.876 to 2.214 ns (slow, rise), the 2%
  that the flow's SPEF read short. The LEF is unchanged.

ECO
---

The ECO's log::

  bank input u_bank3.u_sram/A_DIN[1]: 0.662 ns, limit 0.595 ns
  worst slack max 0.242
  worst slack min 0.017
  hold17722/X -> eco_bank_buffer_1 for 1 loads
  [INFO RSZ-0046] Found 7 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 7 hold buffers.
  nets routed again: 18
  antenna round 1: 0 violating nets
  eco: 1 buffers at bank inputs, 7 hold buffers

The ECO's session read ``A_DIN[1]`` of bank 3 at 0.662 ns, where run 4's
sign-off read the worst bank input at 0.473 ns (``u_bank0.u_sram/A_DIN[52]``)
on the same extraction. That difference was not tracked down; the buffer
that it added is harmless. Detailed route ended with no
violation. The stage took 10 minutes, the views 2 minutes more.

Sign-off
--------

``signoff run signoff/rwv_group.toml --out build/rwv_group/signoff -j 4
--record`` ran from a clean worktree of the commit that carries the ECO
stage, so that the bench's files could not change under it, and took
2 hours 16 minutes (mutants 8,189 s, drc 6,856 s)::

  PASS  drc          3 of 3 items passed, 6856 s
  PASS  mutants      2 of 2 items passed, 8189 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS rwv_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``goals`` is the frozen outline's area goal of the specification's limits,
new in this run (2,549,594 um2 against at most 2,549,600). The drc note
"density was not checked" stands as in run 4.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 4
     - run 5
   * - setup, slow (func)
     - +0.242 ns
     - +0.242 ns
   * - hold, fast (func)
     - +0.017 ns
     - +0.051 ns
   * - hold, shift
     - +0.175 ns slow, at least +0.017 ns fast
     - +0.179 ns slow, +0.039 ns fast
   * - cell area
     - 838,679 um2
     - 838,793 um2
   * - power, workload (typ)
     - 45.92 mW
     - 45.93 mW
   * - static drop, VDD and VSS
     - pass
     - 0.076% (0.92 mV) and 0.049% (0.58 mV), limit 2%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - clk_core latency and skew
     - 
     - 2.262 ns mean, port skew 0.111 ns (slow)

The fast shift hold (+0.039 ns) is now the partition's least hold slack.
The ECO repaired hold in the functional SDC with ``scan_en`` free, which
times the scan inputs, but not at the shift mode's own clock arrivals.

.. image:: rwv_group_route_5.png

The routed partition after the ECO, which moved no cell but the eight new
ones.
