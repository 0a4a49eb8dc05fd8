release_1_1_eco_4: clock leaves after placement, useful skew, shift hold
========================================================================

``make release-group-eco RELEASE_CORES=8`` with the flow of commit cb96776
(report stage again at 3d5a59a), on release 1.0's routed partition with
the same patch as ``release_1_1_eco_3`` (runs/release_1_1_eco_3.rst): 608
changed endpoints, 362 new flops, 12,466 cone cells. The stages took 29
minutes (ECO), 10 (antennas, report, GDS), 15 and 19 (fix rounds) and 2
(report).

.. image:: release_1_1_eco_4.png

Placement of the result: release 1.0's cells grey, added cells red, removed
cells blue, banks dark grey.

What changed from release_1_1_eco_3
-----------------------------------

Clock leaves. The first run of the twin leaves (commit d7792c2) chose each
new flop's leaf from its connection target, before the global placement
moved it. Sign-off's clock check on that routed ECO read a clock slew of
645 ps at the typical corner (34 pins over 150 ps): one twin leaf drove
flops 500 um apart. cone_eco.tcl now takes the leaves again after the
global placement, from the placed flops, and removes the first twins (49
before placement, 52 after). Its twin nets had also been named as their
buffers, and sign-off's extraction then found 49 nets without parasitics
(``49 of 56726 loaded nets have no or partial parasitics``), because the
SPEF name map held the net and the instance under one name. They are now
``eco11_clock_leaf_net_N``.

Useful skew. A flop, or a clock gate with every flop behind it, that still
misses setup after sizing gets one to four buffers between its leaf and its
clock pin, where the paths that it starts (0.15 ns kept), hold at its data
inputs (0.05 ns kept), the latest clock arrival of the tree (at most 0.2 ns
past it) and, on a port path, sign-off's 0.5 ns from the mean arrival (0.4
ns used) leave room. On release_1_1_eco_3's second round, before any
sizing, this alone took the worst setup from -0.244 to +0.024 ns with 18
buffers.

Shift hold. flow/release_1_1/shift_hold_pins.tcl reads each round's layout
under the shift SDC and lists hold endpoints under 0.03 ns, and the round
puts a ``dlygate4sd1_1`` at each pin whose functional setup slack exceeds
1 ns. The routed ECO had 74 (the FIFO to framer paths that
release_1_1_signoff_1 failed at -3.5 ps among them, and scan inputs of the
echo writer at up to -75 ps). After round 1 none was left under 0.03 ns.

Buffer removal now runs in round 1 only, since a removal reads free before
routing.

Results
-------

::

    Cells
      added     16312  (2753 buffers and delay cells, 147 diodes, 426 flops, 12986 logic)
      removed    4964  (303 buffers and delay cells, 1 diodes, 66 flops, 4594 logic)
      resized      34
      moved         9
    Timing fixes on the routed ECO, on sign-off's extraction of the layout before each
      round 1: 9 single-load buffers removed, 11 kept cells sized in place, 4 bank input buffers,
               10 clock skew buffers, 74 shift hold delay cells, 30 hold buffers, 713 nets routed again
      round 2: 0 single-load buffers removed, 1 kept cells sized in place, 1 bank input buffers,
               8 clock skew buffers, 0 shift hold delay cells, 3 hold buffers, 367 nets routed again
    Scan chains (flops), 362 new flops stitched in
      1460 1460 1460 1458 -> 1550 1550 1549 1549
    Global route: 31.03% usage, no overflow, 4.66 M um
    Detailed route: 0 violations after 5 passes (18 min on 8 threads), 3.60 M um
    Antennas: 125 nets in the ECO, 4 and 6 in the rounds; 0 after repair

.. list-table::
   :header-rows: 1

   * - figure
     - release_1_1_eco_3
     - release_1_1_eco_4
   * - setup on sign-off's extraction of the routed ECO (slow)
     - -0.442 ns
     - -0.926 ns (read by round 1)
   * - round 1: read before routing, then sign-off's extraction of its layout
     - -0.050, -0.208 ns
     - -0.310, -0.558 ns
   * - round 2: the same
     - +0.053, -0.244 ns
     - +0.058, -0.251 ns
   * - hold on the result (fast, func)
     - +0.050 ns
     - +0.051 ns
   * - shift hold endpoints under 0.03 ns on the result
     - not measured (sign-off: -3.5 ps)
     - 0 (least +0.037 ns before round 2)

Round 1 sized kept cells and then gave six of them their own size back,
because their new size didn't fit in place, which is why it read -0.310 ns
before routing.

Why the second round's +0.058 ns became -0.251 ns. The worst path starts
at ``cfg_threshold`` and crosses release 1.0's repeater
net ``net17625`` (``wire17626`` to ``place17097``, about 600 um apart).
Sign-off's extraction gives that net 0.123 pF in release 1.0, 0.289 pF
before round 2 and 0.340 pF after it, and its routed length grew from about
600 um to 1,500 um in the ECO's route of every net and to 1,770 um when
round 2 moved ``place17097`` and routed its nets again::

    2    0.406    0.065    0.183    6.314 v wire17626/X (sg13g2_buf_16)
    7    0.067    0.065    0.574    6.888 v place17097/X (sg13g2_buf_16)
    ...
                                    -0.251   slack (VIOLATED)

A round's timing reads the extraction of the layout before it, so it
can't see what its own routing does to such a net.

A third round (fix_3, since removed from the flow) read -0.250 ns,
sized 40 cells, moved 9 kept cells and added 17 skew buffers to reach
-0.225 ns before routing, and its routed layout read -1.867 ns. Its route
gave an ``inv_1`` in track 7's mismatch cone a 0.440 pF net (2.0 ns), and
its hold repair put a ``dlygate4sd3_1`` (1.15 ns) on a setup path. The
second round's layout is the best one, and the partition's views and the
top's ECO are built from it.

What this leaves
----------------

Setup misses by 0.251 ns at slow in 20 of the 247 groups of changed
endpoints, all in the verdict, where the worst path starts at
``cfg_threshold``. This is the third ECO that missed it (release_1_1_eco_2,
_3 and _4), so signoff/pending lists it with this figure. The cause is in the ECO's routing, not its logic: it routes
every net again, and some of release 1.0's long nets come out two to three
times longer. The next attempt keeps the wires of the nets that the ECO
doesn't touch, as a metal-only ECO does, and routes only the new and
changed nets.

Sign-off on this layout (runs/release_1_1_signoff_2.rst) then found two of
framer 2's new ``check_low`` flops on ungated clock leaves, which the
equivalence check fails: the leaf search of this run matched scan domains,
which reach through clock gates. Commit f4f13cd fixes the search, and
sign-off's equivalence check passes on the ECO rebuilt with it, so this
layout is superseded by that run.
