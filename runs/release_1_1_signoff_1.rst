release_1_1_signoff_1: first sign-off run of the 1.1 partition
==============================================================

``make release-group-signoff GROUP_SIGNOFF_CORES=12``, that is ``signoff
run signoff/rwv_group_1_1.toml -j 12``, on the layout of
``release_1_1_eco_3`` (runs/release_1_1_eco_3.rst). It was a full run
without ``--record``, made to find everything that stands between this
layout and a pass, since slow-corner setup was known to miss. The checks
that had ended when this record was written::

    PASS  lock, design, size, structure, placement, antenna, grid, parasitics,
          corners, crossings, macros, equiv, constrained, exceptions, sdc
    PASS  lvs          10 of 10 items passed, 2015 s
    PASS  routing      6 of 6 items passed, 2623 s
    PASS  drc          3 of 3 items passed, 2734 s
    FAIL  electrical   13 of 19 items passed, 91 s
            fail fanout/func/slow_1p08V_125C: 42 pins over; worst clkbuf_leaf_225_clk_core_regs/X 41 (at most 8),
                 clkbuf_leaf_224_clk_core_regs/X 32 (at most 8)   (the same at every corner and in shift)
    FAIL  slack        34 of 36 items passed, 95 s
            fail setup/func/slow_1p08V_125C: -0.24353 ns (at least 0), u_framer3.open_set[1]$_DFFE_PN0P_/Q
                 to u_framer3.pair_set[4]$_DFFE_PN0P_/D; 10 of 12833 endpoints miss, by 0.8599 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.003542 ns (at least 0), u_fifo6.g_entry[2].entry_word[4]$_DFF_PN0_/Q
                 to u_framer6.bit_data[3]$_DFF_PN0_/D; 1 of 12828 endpoints miss
    FAIL  clocks       8 of 10 items passed, 172 s
            fail slew/func/typ_1p20V_25C: 222.19 ps (at most 150), u_echo_writer.g_owed[5].echo_running$_DFFE_PN0P_/CLK;
                 37 of 6199 pins over   (the same in shift)
    FAIL  frozen       6 of 7 items passed, 329 s
            fail listed: 1 frozen.except names that match no change: ANTENNA_16

Equivalence with the 1.1 synthesis, LVS, the main DRC deck, routing and
antennas pass on the ECO'd layout, and so does the [frozen] hold on pins,
pin order, outline, placement and clock tree apart from the one listed
name.

The four failures have three causes:

- Clock leaves. The ECO hung each new flop on the leaf of its nearest kept
  flop, and where all near leaves were full it took the nearest full one,
  so two leaves drive 41 and 32 sinks. That breaks the fanout limit of 8
  and the clock slew limit at the typical corner for the 37 flops behind
  them. cone_eco.tcl now gives a new flop a leaf with room within 80 um or a
  twin leaf (commit d7792c2, not yet run through the whole ECO).
- Setup at the slow corner, the -0.244 ns of the ECO's record, on framer
  3's ``pair_set``. The shift-mode hold miss of 3.5 ps is on an unchanged
  FIFO to framer path whose wires the ECO routed again.
- The frozen exception list named a removed diode, which sign-off's check
  does not count as a change. eco_report.py leaves diodes out now, and
  ``--only frozen`` with the regenerated list passed on this layout (``7 of
  7 items passed``).

Later in the same run the function and power checks passed as well::

    PASS  bench        11 of 11 items passed, 3476 s
    PASS  coverage     3 of 3 items passed, 3478 s
    PASS  rtl          6 of 6 items passed, 3505 s
    PASS  power        4 of 4 items passed, 3544 s
    PASS  ir           2 of 2 items passed, 3637 s
    PASS  mutants      2 of 2 items passed, 3744 s

Not finished when the work stopped: gatesim, levels, goals, faults and
record. The kit's extra DRC decks are off in this configuration, as in
release 1.0's.
