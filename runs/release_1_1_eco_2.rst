release_1_1_eco_2: cone-copy ECO of the committed RTL, stopped at global route
===============================================================================

``make release-group-eco RELEASE_CORES=4`` on release 1.0's routed partition
with the RTL of eco/release_1_1.patch as committed (the framer's window tests
made before the search's select, and a missed pair that waits for an empty
pending register). It was stopped by hand when detailed routing began,
because global routing had ended with more overflow than in
``release_1_1_eco_1`` (runs/release_1_1_eco_1.rst), and a route from there
could not give a layout worth signing off.

.. image:: release_1_1_eco_2.png

Placement after repair: release 1.0's cells grey, the ECO's added cells red,
banks dark grey.

::

    changed endpoints: 608 in 158 groups
    new registers: 362 in 89 groups
    patch: 13348 cells added, 970 endpoints moved to new cones
    sweep: 4894 cells removed
    scan chains after: 1550 1550 1549 1549 flops (362 new flops)
    repair: 156 kept cells sized in place, 298 back to their own size

.. list-table::
   :header-rows: 1

   * - figure
     - release_1_1_eco_1
     - release_1_1_eco_2
   * - cells added, removed
     - 12,448, 4,010
     - 13,348, 4,894
   * - HPWL of the patch before and after legalizing
     - 3.17 to 3.74 M um (18%)
     - 3.18 to 3.82 M um (20%)
   * - worst setup, slow, placement estimate after the patch, before repair
     - -1.282 ns
     - +0.296 ns
   * - after repair (the ECO's own session)
     - -0.949 ns
     - -1.028 ns at ``u_verdict.g_track[1].age[2]``, 57 endpoints
   * - global route of every net: usage, overflow, wire length
     - 51.67%, 17,223, 7.81 M um
     - 51.77%, 26,135, 7.85 M um

The RTL change did what the synthesis netlist promised: before repair the
patched layout read +0.296 ns, where the earlier RTL read -1.282 ns. Repair
then lost it again. Timed in a session of its own on the repaired database
(placement parasitics, slow corner), the worst path ends at
``u_framer2.pair_set[4]`` at -5.12 ns, and it runs through a chain of 19
``rebuffer`` cells (``sg13g2_buf_1``, each driving one more) that the ECO's
``repair_timing`` strung on one net between two added gates::

     2    0.034    0.496    5.647 ^ eco11__78648_/Y (sg13g2_a22oi_1)
     1    0.007    0.266    5.914 ^ rebuffer21864/X (sg13g2_buf_1)
     ...
     1    0.034    0.301   10.065 ^ rebuffer21513/X (sg13g2_buf_1)
     1    0.008    0.238   10.304 ^ eco11__78675_/Y (sg13g2_xnor2_1)
     ...
                           15.515   data arrival time

None of these buffers is in release 1.0's database. The sign-off command's
closing notes warn of this trap: ``repair_timing`` can string dozens of
rebuffer cells on a side path and then fail on it. Here the chain is not the
cause, though: with all 805 rebuffer cells of the ECO removed
(``remove_buffers`` on their names) the same session read -5.636 ns, so the
added cells' wires themselves are too long.

What this leaves for the ECO stage: the added cells must be placed by their
connections with room to spread (the pictures show them legalized into the
crowded west half while the east half of the central band is nearly empty),
the ECO's repair must not string buffer chains, and more nets of the new
cones must be found in the database (nets behind release 1.0's repair
buffers). An incremental global placement of the added cells alone, with
every kept cell locked, was tried on ``release_1_1_eco_1``'s patched
database and diverged (GPL-0305) at a target density of 0.70. No
detailed route, extraction, DRC or sign-off run was made.
