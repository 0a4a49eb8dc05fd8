release_1_1_eco_6: a third fix round that sizes in place and reads the extraction again
=======================================================================================

``make release-group-eco RELEASE_CORES=8`` with the new stage
``group_fix_3`` (flow/release_1_1/eco_fix_3.tcl) on the result of
release_1_1_eco_5, whose earlier stages were up to date. The round took
29 minutes (extraction, fix and route, antennas, report and GDS) and the
report 3. The fourth round on its result is runs/release_1_1_eco_7.rst.

.. image:: release_1_1_eco_6.png

Placement of the result: release 1.0's cells grey, added cells red, removed
cells blue, banks dark grey.

Cause
-----

The second round of release_1_1_eco_5 read -0.008 ns before its routing and
-0.230 ns on sign-off's extraction of its layout. Its layout read alone in
OpenROAD with that extraction gives -0.230 ns (scratch probe), so the
extraction is not the difference. The session's own timing is. Repair gives
the nets of every cell that it tries placement estimates, and it keeps
them when the cell gets its own size back because the new one doesn't fit.
A first version of this round showed it plainly: after sizing and giving
26 cells their own size back it read -0.052 ns, after skew buffers +0.027
ns, and its layout read -0.212 ns, although the path that failed
(``cfg_threshold[2]`` to the clock gate of track 1's verdict) had not
changed at all.

What the round does
-------------------

- Every placed cell is fixed. A cell that repair grows keeps the size in
  place, or at the nearest free spot up to 20 um along its row or two rows
  up or down, or gets its own master back.
- Sizing runs in three passes, and after each the extraction is read again,
  which is exact for every net whose pins stayed.
- ``repair_design`` with 10% margins on the extraction.
- Skew buffers as in the earlier rounds, but no register's clock goes past
  the latest ``clk_core`` arrival at a register (2.869 ns), so that the
  top's insertion doesn't grow. The earlier rounds took their limit from
  every clock pin, ``rck`` included (5.564 ns), which was no limit.

::

    worst slack max -0.273                    (start, in OpenROAD)
    fix: 8 cells from repair_design           (46 slew and 1 capacitance pins near or over)
    sizing pass 1: worst slack max -0.170, tns max -1.109
    sizing pass 2: worst slack max -0.158, tns max -0.985
    sizing pass 3: worst slack max -0.171, tns max -1.092
    fix: 11 kept cells sized in place, 20 back to their own size
    fix: 22 kept cells sized and moved up to 20 um
    skew: u_verdict.g_track[1].u_gate.u_gate slack -0.171 needs 0.321, room 0.035
    skew: 28 buffers
    fix: 0 buffers at bank inputs, 9 hold buffers, 234 nets routed again

Detailed routing ended with no violation after 7 passes (10 minutes on 8
threads), and antenna repair needed 2 diodes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release_1_1_eco_5
     - release_1_1_eco_6
   * - last round: read before routing, then its layout's extraction
     - -0.008, -0.230 ns
     - -0.171, -0.219 ns
   * - worst endpoint (slow, func)
     - ``u_verdict.older[38]``
     - ``u_verdict.g_track[1].u_gate.u_gate/GATE``
   * - worst ``u_verdict.older`` endpoint
     - -0.230 ns
     - -0.135 ns
   * - hold (fast, func), changed endpoints
     - +0.077 ns
     - +0.076 ns
   * - cells added, removed, resized, moved
     - 16,713, 4,961, 210, 84
     - 16,760, 4,961, 228, 94

Changed endpoints on the extraction of the result (eco_report.txt)::

    group                                       count  setup slow  setup fast  hold slow  hold fast
    u_verdict.g_track[1].u_gate.u_gate/GATE         1      -0.219       2.627      1.442      0.531
    u_verdict.g_track[1].age                        4      -0.142       2.662      0.794      0.273
    u_verdict.older                                28      -0.135       2.672      0.681      0.249
    u_verdict.g_track[1].valid                      1      -0.085       2.692       0.68      0.225
    u_verdict.g_track[4].u_gate.u_gate/GATE         1       0.016       2.732      1.411      0.525

The estimate now errs by 0.05 ns instead of 0.22, but setup still misses.
The clock gate of track 1's verdict registers is the worst end. Its enable
comes from ``cfg_threshold[2]`` through release 1.0's repeaters and the new
verdict cone, with two weak cells on loaded nets that repair did not size
(``eco11__51628_``, an ``o21ai_1`` at 32 fF and 0.52 ns, and
``eco11__57596_``, a ``nand4_1`` at 24 fF and 0.45 ns). Its registers are
already behind skew buffers of round 2 and at the latest arrival, so the
gate can take 0.035 ns of skew where it needs 0.32. The library has no
larger size of either cell. The fourth round (runs/release_1_1_eco_7.rst)
puts a buffer beside each such driver.
