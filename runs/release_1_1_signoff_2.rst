release_1_1_signoff_2: the partition's sign-off on release_1_1_eco_4
====================================================================

``make release-group-signoff GROUP_SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record``
at commit 3fc6b5d, on the second fix round's layout of
``release_1_1_eco_4`` (runs/release_1_1_eco_4.rst), with the [frozen]
except list generated from that layout and the setup row in
signoff/pending. It was a full run, started at 19:23 UTC. This record
holds the checks that had ended by 20:45; LVS, DRC, the bench, coverage,
gatesim, mutants and the rest were still running, so they have no result
here::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  antenna      1 of 1 items passed, 54 s
    PASS  grid         7 of 7 items passed, 99 s
    PASS  crossings    6 of 6 items passed, 100 s
    PASS  parasitics   3 of 3 items passed, 132 s
    FAIL  electrical   15 of 19 items passed, 136 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank0.u_sram/A_DIN[52] 0.6325 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_echo_writer.g_owed[3].echo_idle[10]$_DFF_PN0_/Q 328.3 fF (at most 300), ...
            (the same two in shift)
    PASS  corners      12 of 12 items passed, 136 s
    OPEN  slack        35 of 36 items passed, 137 s
            fail setup/func/slow_1p08V_125C: -0.25055 ns (at least 0), cfg_threshold[7] to u_verdict.g_track[7].u_gate.u_gate/GATE; 59 of 12831 endpoints miss, by 6.109 ns in all [open: ...]
    PASS  frozen       7 of 7 items passed, 331 s
            note: placement: frozen.except allows 4972 changes
            note: clock_tree: frozen.except allows 583 changes
    PASS  macros       7 of 7 items passed, 1795 s
    FAIL  equiv        5 of 6 items passed, 1807 s
            fail registers: 2 of 6198 registers' next states differ from the synthesised netlist: u_framer2.check_low[4], u_framer2.check_low[8]
    PASS  routing      6 of 6 items passed, 2602 s

Against release_1_1_signoff_1 (release_1_1_eco_3's layout), the clock leaf
fanout (41 sinks) and the shift-mode hold miss (-3.5 ps) are gone, and
[frozen] passes with the generated list. Hold passes in both modes at
every corner.

Equivalence. The two failing registers are new flops of framer 2's
``check_low``, which release 1.1 clocks from the framer's gated history
clock. Their D cones are the same, cell for cell up to buffers and sizes,
as in release_1_1_eco_3, which passed. Their clocks are not: the leaf
search of cone_eco.tcl matched scan domains, which reach back through
clock gates to the port, so both flops were hung on ungated ``clk_core``
leaves (``clkbuf_leaf_13_clk_core_regs`` and the new
``eco11_clock_leaf_46``) and would load every cycle. Commit f4f13cd keys
the leaves by the first cell other than a buffer behind them. In the ECO
run started from that commit, both flops sit behind
``u_framer2.u_history_gate`` again (its ``eco_3_place`` database), and
``signoff run signoff/rwv_group_1_1.toml --only equiv`` on that ECO's
routed database, before its fix rounds (which only size, buffer and skew),
proved every register equal::

    FAIL  equiv        6 of 7 items passed, 18 s
            fail pending/registers: nothing fails under the pending row rwv_group-1.1:equiv:registers: remove the row

so the row is gone. That run's fix rounds and its full sign-off had not
ended when this was written.

Electrical. The bank input is buffered by the fix rounds from their own
reading of the layout before routing, and two of the echo writer's new
flops drive long nets that no step of the fix rounds checks for
capacitance. Both stand in signoff/pending with these figures.

The top's sign-off on release_1_1_top_eco_1 was started beside this run
and stopped once the partition's equivalence failure was known.
