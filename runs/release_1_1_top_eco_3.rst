release_1_1_top_eco_3: the 1.1 partition abstract in the top's database
========================================================================

``make release-top-eco RELEASE_CORES=5`` on release 1.0's routed top with
the views and GDS of the 1.1 partition of release_1_1_eco_7, beside that
partition's sign-off run. The ECO's stages are those of
release_1_1_top_eco_2 but for the first step of
flow/release_1_1/top_eco.tcl.

.. image:: release_1_1_top_eco_3.png

Placement of the result: release 1.0's cells grey, added cells red,
removed cells blue.

Cause
-----

Sign-off's ``macros`` check failed the top of release_1_1_signoff_3::

    fail lef/rwv_group: 6 differences from the LEF that the layout was made with:
         the obstructions on Metal1, the obstructions on Metal2, the obstructions on Metal3,
         the obstructions on Metal4, the obstructions on Metal5 and 1 more

The top's database still held release 1.0's partition master. The two
abstracts have the same pins and outline (flow/release_1_1/same_lef.py),
but the obstruction of every layer starts at x = 8.015 um in 1.0's and at
8.495 um in 1.1's. The ECO now reads the 1.1 LEF into a library of its own
(``read_lef`` names a library after its file, so it reads a copy named
``rwv_group_1_1.lef``), moves the four instances onto that master with
``swapMaster``, and removes the old library. In a scratch session on the
layout of release_1_1_top_eco_2 the four instances kept their places and
orientations (``u_group0`` at 6941.76, 41.58 um, R0, LOCKED, and so on),
and the master then had the 1.1 obstructions on all six layers.

Results
-------

The figures are those of release_1_1_top_eco_2 (the obstruction moved by
0.48 um inside the partition's edge)::

    Cells
      added        34  (2 buffers and delay cells, 32 logic)
      removed      10  (1 buffers and delay cells, 9 logic)
      resized       4
      moved         1
    Nets: 72 routed again in the ECO, 4 in the fix round; no DRC marker, no antenna violation
    whole design, slow corner, setup: 0.000
    whole design, fast corner, hold: 0.066

The sign-off run of this layout is release_1_1_signoff_4.
