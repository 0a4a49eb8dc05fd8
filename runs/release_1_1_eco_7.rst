release_1_1_eco_7: buffers for the weak drivers of the last failing paths
=========================================================================

``make release-group-abstract RELEASE_CORES=4`` with the new stage
``group_fix_4`` (flow/release_1_1/eco_fix_4.tcl) on the result of
release_1_1_eco_6, whose earlier stages were up to date. The round took
18 minutes and the report 3. The same script had first been run by hand
in a scratch folder on the same inputs, with the same figures. The top's
ECO on this partition is runs/release_1_1_top_eco_3.rst.

.. image:: release_1_1_eco_7.png

Placement of the result: release 1.0's cells grey, added cells red, removed
cells blue, banks dark grey.

Cause
-----

Every path that release_1_1_eco_6 left failing (13 endpoints, worst
-0.219 ns) passes two new cells that drive long nets at the smallest size
of their function, for which the library has no larger one::

     2   32.0657    0.5164    0.5235    8.6683 ^ eco11__51628_/Y (sg13g2_o21ai_1)
     1   23.6004    0.4849    0.4429    9.4477 v eco11__57596_/Y (sg13g2_nand4_1)

Sizing could not help them, and the third round had turned off buffering
in repair because it strung long buffer chains in earlier rounds.

What the round does
-------------------

Each output pin on a path under 0.1 ns whose slew is over 0.3 ns, flops
and clock gates aside, gets the next size of its cell where that fits in
place or within 20 um (as in the third round), or else a ``buf_4`` beside
it that takes all its loads. A pin over its capacitance limit gets a
``buf_8`` the same way. No placed cell moves. ::

    fix: 7 weak drivers on paths under 0.1 ns: _54827_/Y _67353_/Y eco11__51628_/Y eco11__54619_/Y eco11__57596_/Y eco11__57716_/Y eco11__58008_/Y
    fix: 1 pins over their capacitance limit: eco11__76120_/Y
    fix: 0 kept cells sized in place, 0 back to their own size
    fix: 8 drive buffers
    worst slack max -0.415
    fix: 0 buffers at bank inputs, 3 hold buffers, 22 nets routed again

The session's -0.415 ns errs the other way from the earlier rounds: the
driver's side of each buffered net keeps its whole extracted wire, and the
buffer's side gets an estimate of the same wire. None of the seven cells
had a larger size. Only the 22 changed nets were routed again.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release_1_1_eco_6
     - release_1_1_eco_7
   * - setup on the extraction of the result (slow, func)
     - -0.219 ns, 13 endpoints
     - +0.109 ns
   * - worst endpoint
     - ``u_verdict.g_track[1].u_gate.u_gate/GATE``
     - the same, +0.109 ns
   * - hold (fast, func), changed endpoints
     - +0.076 ns
     - +0.075 ns
   * - capacitance (``eco11__76120_/Y``)
     - 319.9 fF against 300 fF
     - passes
   * - cells added, removed, resized, moved
     - 16,760, 4,961, 228, 94
     - 16,771, 4,961, 228, 94

On the scratch run's layout, ``signoff run --only slack,electrical`` with
the pending rows of release_1_1_eco_6 in place gave::

    FAIL  electrical   19 of 20 items passed, 155 s
            fail pending/capacitance/*/slow_1p08V_125C: nothing fails under the pending row
    FAIL  slack        36 of 37 items passed, 155 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
    figures: period_ns=8.333 setup_slack_ns=0.10855 hold_slack_ns=0.004615

so both rows are gone from signoff/pending. The full sign-off run of this
layout is release_1_1_signoff_4.
