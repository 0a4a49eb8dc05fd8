release_1_1_top_eco_4: clock balance of the 1.1 top
====================================================

``make release-top-eco RELEASE_CORES=7`` with the new stage ``top_clock``
(flow/release_1_1/top_clock.tcl) after the top's fix round, on
release_1_1_top_eco_3's layout and release_1_1_eco_7's partition views.
Every earlier stage of both levels was up to date. The stage ran twice
with the same result; the second run only adds the log line that puts
the two resized bank clock buffers into the [frozen] except list.

.. image:: release_1_1_top_eco_4.png

Placement of the result: release 1.0's cells grey, added cells red,
removed cells blue.

Cause
-----

Our flat timing of release_1_1_signoff_4 missed twice (scripts/flat_timing,
functional mode at the slow corner and test capture at the fast corner)::

    spread of the arrivals 0.723 ns late, 0.654 ns early (limit 0.700)
    scan_clk             18.025       0.000        0     -0.009      -0.014        2
    worst hold endpoint on scan_clk: u_group2/u_framer2.bit_data[3]$_DFF_PN0_/D

Reading the arrivals of every top register clock pin in the flat session,
the two earliest ``clk_core`` sinks are the queue banks' ``A_CLK``
(4.376 and 4.386 ns), then one flop at 4.427 ns
(``u_ahb_regs.u_counter_fetch.hold[4]``) and the other 3,746 at 4.48 ns or
later; the latest is the partition's new flop at 5.098 ns. Release 1.0 put
each bank's clock about 0.2 ns ahead of the top's flops for its read path,
which has over 1 ns of setup slack.

The capture miss is a path from the partition's rck side (a FIFO entry,
clocked from its ``scan_clk`` pin in scan mode) to its core side (a framer
flop, from its ``clk_core`` pin). The top's ECO of release 1.0 aimed each
``scan_clk`` pin 0.03 ns after its ``clk_core`` pin at the fast corner; on
the 1.1 partition that leaves too little. Measured per partition in the
flat session, the hold of the rck-to-core paths reads the pin offset less
0.055 ns at the fast corner, and the hold of the core-to-rck paths (the
FIFO read pointer synchronizers) 0.186 ns less the offset; at the slow
corner both had over 0.27 ns. The window's middle at the fast corner is an
offset of 0.12 ns.

The stage
---------

- Each bank's clock buffer takes the shortest cell of ``sg13g2_buf_4``,
  ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and
  ``sg13g2_dlygate4sd3_1`` (one footprint) that puts its ``A_CLK`` no
  earlier than the top's earliest flop.
- Each partition's ``scan_clk`` pin gets a buffer beside it, for the pin
  and its antenna diode, of the master that brings the fast offset nearest
  0.12 ns while the slow offset stays within 0.25 ns.
- New cells are legalized with every other cell fixed, and only nets whose
  pins changed are routed again; the antenna and fill step is
  flow/release_1_1/eco_finish.tcl, as in the other rounds.

From the stage's log (build/release_1_1/rwv_top/clock/logs/6_4_fix.log,
timed on sign-off's extraction of the layout before it)::

    clock: 3747 top flops on clk_core, earliest 4.427 ns at u_ahb_regs.u_counter_fetch.hold[4]$_DFFE_PP_/CLK (slow)
    clock: u_rewrite_queue.u_queue_bank0.u_sram ... sg13g2_buf_4 to sg13g2_dlygate4sd1_1, A_CLK 4.376 to 4.461 ns (slow), worst setup from the bank 1.047 ns
    clock: u_rewrite_queue.u_queue_bank1.u_sram ... sg13g2_buf_4 to sg13g2_dlygate4sd1_1, A_CLK 4.386 to 4.471 ns (slow), worst setup from the bank 1.052 ns
    scan leg u_group0: 0.061 ns fast, 0.049 ns slow before, 0.113 ns fast, 0.171 ns slow after  (sg13g2_buf_4)
    scan leg u_group1: 0.053 ns fast, 0.029 ns slow before, 0.105 ns fast, 0.151 ns slow after  (sg13g2_buf_4)
    scan leg u_group2: 0.044 ns fast, 0.004 ns slow before, 0.133 ns fast, 0.220 ns slow after  (sg13g2_dlygate4sd1_1)
    scan leg u_group3: 0.056 ns fast, 0.022 ns slow before, 0.108 ns fast, 0.144 ns slow after  (sg13g2_buf_4)
    clock: 12 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    antenna check after repair: 0 violating nets, 1 diodes added

Results
-------

ECO report of the whole top ECO (build/release_1_1/rwv_top/clock/reports/eco_report.txt)::

    Cells
      added        39  (6 buffers and delay cells, 1 diodes, 32 logic)
      removed      10  (1 buffers and delay cells, 9 logic)
      resized       6
      moved         1
    whole design, slow corner, setup: 0.000
    whole design, slow corner, hold: 0.327
    whole design, fast corner, setup: 0.677
    whole design, fast corner, hold: 0.066

The report's fix-round table lists only the top's first fix round, since
its parser does not read this stage's lines; the figures above are from the
stage's own log.

Our flat timing on this layout with the stage's final extraction and
release_1_1_signoff_4's partition layout and extraction (a trial before
sign-off, in build/release_1_1/scratch/own_clock)::

    spread of the arrivals 0.671 ns late, 0.607 ns early (limit 0.700)      slow, func
    insertion 5.098 ns at u_group1/u_echo_writer.g_owed[6].echo_idle[7]$_DFF_PN0_/CLK (limit 5.100)
    scan_clk             15.768       0.000        0      0.045       0.000        0   slow, capture
    scan_clk             18.025       0.000        0      0.037       0.000        0   fast, capture
    FLAT PASS (both corners, both modes)

Every setup and hold row of the functional mode reads as on
release_1_1_signoff_4's layout at both corners, to within 0.001 ns; the
fast corner's spread went from 0.481 to 0.456 ns. The sign-off run of this layout is
release_1_1_signoff_5.
