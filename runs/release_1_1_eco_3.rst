release_1_1_eco_3: the partition ECO routed, with two timing fixes
==================================================================

``make release-group-eco RELEASE_CORES=8`` (12 for the second fix round),
with the flow of commit 88678df, on release 1.0's routed partition with the committed RTL of
eco/release_1_1.patch, the same patch as ``release_1_1_eco_2``
(runs/release_1_1_eco_2.rst): 608 changed endpoints, 362 new flops, 13,348
cone cells added and 4,894 cells swept. The ECO now places the added cells
by a global placement with every kept cell locked, repairs on placement
estimates of every net, routes every net again, and puts the antenna
diodes in by script. Two fix stages then repair timing on sign-off's
extraction of the routed layout before them.

.. image:: release_1_1_eco_3.png

Placement of the result: release 1.0's cells grey, added cells red, removed
cells blue, banks dark grey.

What changed from release_1_1_eco_2
-----------------------------------

Placement. The connection-mean targets had been legalized straight into
the framers' crowded area, which stretched the new nets from 1.03 M um of
HPWL at the targets to 1.64 M um. In scratch runs from the patched database
a global placement with the kept cells locked gave 0.89 M um, and 0.98 M um
after legalizing. The timing-driven placement of the stage resized 166
cells and added 1,729 buffers, and legalizing moved the new cells 1.7 um on
average (228.8 um at most).

Parasitics during repair. Sign-off's SPEF read after ``estimate_parasitics
-placement`` left every new net without parasitics, so the earlier ECOs
repaired as if the new wires were ideal. The +0.296 ns that
release_1_1_eco_2 read before repair was that artefact: the same database
with every net estimated reads -6.56 ns. Repair now uses the placement
estimate for every net.

Rebuffering. ``repair_timing`` without ``-skip_buffering`` strung a chain
of 17 ``buf_1`` on one net (-1.50 ns after repair in a scratch run, against
-0.86 ns without rebuffering), so the ECO's setup repair sizes and swaps
only.

Antennas. ``repair_antennas`` crashed after detailed routing with a
segmentation fault in its diode placement, in the ECO's session and again
in a fresh one, and in its wire builder once the database had been read
back from DEF. eco_finish.tcl therefore parses ``check_antennas``'s report
and puts one ``sg13g2_antennanp`` beside each violating gate pin (beside
the pin itself for a bank input), legalizes it with every other cell fixed
and routes the net again.

Timing fixes. ``repair_timing``'s buffering failed on these nets
(``makeBufferedNet failed``), so each fix round has two levers besides
sizing. Release 1.0's buffers that drive a single load less than 120 um
from their own driver come off failing paths, because the new cones made
those paths longer than the buffers' delay can pay for. Without that limit
the round removed a 900 um repeater chain, and the routed result read
-1.231 ns. Kept cells may be sized where the new size fits in place, and
in the second round a kept cell whose new size doesn't fit is legalized
like a new cell and listed as moved.

Results
-------

::

    Cells
      added     16226  (2710 buffers and delay cells, 104 diodes, 426 flops, 12986 logic)
      removed    4962  (301 buffers and delay cells, 1 diodes, 66 flops, 4594 logic)
      resized      27
      moved         3
    Timing fixes on the routed ECO, on sign-off's extraction of the layout before each
      round 1: 8 single-load buffers removed, 9 kept cells sized in place, 3 bank input buffers, 35 hold buffers, 341 nets routed again
      round 2: 1 single-load buffers removed, 1 kept cells sized in place, 0 bank input buffers, 0 hold buffers, 56 nets routed again
    Scan chains (flops), 362 new flops stitched in
      1460 1460 1460 1458 -> 1550 1550 1549 1549
    Detailed routing
      DRC violations after the last pass: 0
      antenna check after repair: 0 nets (98 nets and 103 diodes in the ECO, 1 in round 1)

.. list-table::
   :header-rows: 1

   * - figure
     - release_1_1_eco_2
     - release_1_1_eco_3
   * - setup after the ECO's repair, placement estimate of every net
     - -5.12 ns (a session of its own)
     - -0.170 ns
   * - global route of every net: usage, overflow, wire length
     - 51.77%, 26,135, 7.85 M um
     - 31.00%, 0, 4.66 M um
   * - detailed route
     - not run
     - clean after 6 passes (22 min on 8 threads), 3.60 M um
   * - setup and hold on sign-off's extraction of the routed ECO (the ECO's
       own two-corner session)
     - -
     - -0.442 ns, -0.057 ns
   * - after fix round 1, sign-off's extraction, one corner per session
     - -
     - -0.208 ns slow setup
   * - after fix round 2, the same
     - -
     - slow setup -0.244 ns, slow hold +0.180 ns, fast setup +0.595 ns,
       fast hold +0.050 ns

Round 2 read +0.053 ns before its detailed route, and the routed layout
-0.244 ns. The difference is the buffer that it removed (``place24083``,
behind a ``nor4_1`` on framer 3's path to ``pair_set``): the merged net
kept only the extracted stub of its input net, so the round's timing saw
the removal as free. In round 1 the same effect was smaller (-0.050 ns
read before routing, -0.208 ns after). Sizing alone read true to within
1 ps (-0.365 against -0.364 ns in an earlier round of sizing only).

The worst paths after round 2 end at framer 3's ``pair_set`` (8 endpoints,
-0.244 ns) and ``pair_quiet`` (-0.069 ns), the verdict's ``older`` order
(-0.039 ns) and track 0's payload gate enable (-0.034 ns). Framer 3's path
starts at the renamed ``open_set[2]`` flop, a ``sdfrbp_1`` that now drives
eight loads (0.697 ns), through a kept ``inv_1`` with four (0.615 ns), and
then 25 levels of the new cone. The verdict's paths start at
``cfg_threshold`` with its 3.5 ns input budget, or at framer 0's
``byte_index`` across 900 um of release 1.0's repeaters.

What this leaves. The layout is routed with no DRC marker or antenna
violation from the router's and OpenROAD's checks, and hold is met at both
corners, but slow-corner setup misses by 0.244 ns on 10 endpoints, so it
can't be signed off. The partition's sign-off run on this layout
(runs/release_1_1_signoff_1.rst) also found clock leaves that drive up to
41 sinks: the ECO hung each new flop on the clock leaf of its nearest kept
flop, and where every leaf near it was full it took the nearest full one.
cone_eco.tcl now takes the nearest leaf of the same clock with room within
80 um, or else adds a twin of the nearest leaf on the same parent net. On
this ECO's patched database that step alone added 46 leaf buffers and left
no leaf above 8 sinks; the whole ECO has not been run again with it. A fix
round that only sizes reads true before routing, where removing a buffer
does not, so the next rounds should size and move kept cells only.
