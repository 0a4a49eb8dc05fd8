release_1_1_top_eco_2: port taps past the hold cells, and a fix round on sign-off's extraction
==============================================================================================

``make release-top-eco RELEASE_CORES=5`` at commit a255789, on release
1.0's routed top with the views and GDS of the 1.1 partition of
release_1_1_eco_5, beside that partition's sign-off run. The views took
76 s, the top's synthesis 45 s, the ECO 575 s, antennas, report and GDS
96 s, the new fix round 541 s and the report 154 s.

.. image:: release_1_1_top_eco_2.png

Placement of the result: release 1.0's cells grey, added cells red,
removed cells blue.

What changed from release_1_1_top_eco_1
---------------------------------------

Port taps. In release 1.0 each AHB-Lite input goes through a
``dlygate4sd3_1`` of the flow's hold repair before its input buffer
(``ahb_haddr[2]`` to ``hold14353``). The ECO's ``port_net`` only looked
through a buffer, so the new read cone hung on the port nets themselves.
Sign-off's electrical check failed that (``port_buffers: 2 ports meet logic
with no buffer or pad between: ahb_haddr[2], ahb_hwdata[1]``), and the
short branch needed the ECO's own hold repair at ``hrdata[1]``, which cost
the long path from ``ahb_haddr[3]`` 0.423 ns. ``port_net`` now passes
delay cells and the input buffer. The ECO then added no delay cell at
``hrdata[1]``, and the changed endpoint meets setup by +0.162 ns.

The fix round. The new cone adds a load to ``_32571_`` on release 1.0's
tightest AHB-Lite path (``ahb_haddr[10]`` to
``u_ahb_regs.write_threshold``, +0.004 ns in make_signoff_1), and on
sign-off's extraction that path then missed by 0.047 to 0.070 ns in three
scratch runs, while the placement estimate that the ECO repairs on read it
above 0.1 ns. A setup margin of 0.3 ns in the ECO's repair, and sizing on
the extraction, both left it failing. The path carries seven delay cells
from release 1.0's hold repair, with up to 0.67 ns of hold slack through
them::

    hold14437 setup -0.062307 hold 0.247977
    hold14438 setup -0.062307 hold 0.635055
    hold14433 setup -0.062307 hold 0.673479

flow/release_1_1/top_fix.tcl reads the ECO's routed database with
sign-off's extraction, gives a ``dlygate4sd3_1`` on a path under 0.05 ns a
``dlygate4sd1_1`` in its place where the hold slack through it is above
0.6 ns and stays above 0.25 ns, then sizes cells and routes the changed
nets again::

    fix: hold14438 to sg13g2_dlygate4sd1_1, endpoint u_ahb_regs.write_threshold$_DFF_PN0_/D now 0.345 ns, hold through it 0.474 ns
    fix: hold14465 to sg13g2_dlygate4sd1_1, endpoint u_ahb_regs.hresp$_DFF_PN0_/D now 0.415 ns, hold through it 0.648 ns
    fix: 2 delay cells shortened

Results
-------

::

    Cells
      added        34  (2 buffers and delay cells, 32 logic)
      removed      10  (1 buffers and delay cells, 9 logic)
      resized       4  (hold14438, hold14465: dlygate4sd3_1 -> dlygate4sd1_1;
                        input499: buf_2 -> buf_8; wire14239: buf_8 -> buf_16)
      moved         1  (wire14239, 5.76 um)
    Nets: 72 routed again in the ECO, 4 in the fix round; no DRC marker, no antenna violation

On sign-off's extraction (scratch run ``quick_top2``,
``--only slack,electrical``)::

    PASS  electrical   19 of 19 items passed, 118 s
    PASS  slack        36 of 36 items passed, 118 s
    figures: period_ns=8.333 setup_slack_ns=0 hold_slack_ns=0.066152

The least setup slack, 0, is at the four lockup latches that take each
partition's ``scan_out``, which borrow 0.008 ns. The least slack of a
flop or port path is +0.051 ns (``ahb_haddr[2]`` to
``u_ahb_regs.count_select[3]``), then +0.162 ns at ``hrdata[1]`` and
+0.342 ns on the ``write_threshold`` path.

.. list-table::
   :header-rows: 1

   * - figure
     - release_1_1_top_eco_1
     - release_1_1_top_eco_2
   * - setup, slow (sign-off's extraction)
     - -0.423 ns (``ahb_haddr[3]`` to ``hrdata[1]``)
     - 0 at the lockup latches, +0.051 ns on flop and port paths
   * - hold, fast
     - +0.066 ns
     - +0.066 ns
   * - electrical
     - fails ``port_buffers``
     - passes

The full sign-off run of this layout is release_1_1_signoff_3.
