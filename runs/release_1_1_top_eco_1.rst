release_1_1_top_eco_1: the top's ECO on the 1.1 partition
==========================================================

``make release-top-eco RELEASE_CORES=8`` at commit 3fc6b5d, on release
1.0's routed top with the 1.1 partition's views (release_1_1_eco_4, timing
views written one corner a session) and its GDS. The views took 58 s, the
top's synthesis 37 s, the ECO 329 s, antennas, report and GDS 79 s, and the
ECO's report 106 s.

.. image:: release_1_1_top_eco_1.png

The top's part of release 1.1 is STATUS.CONFIG_BUSY, one bit of the AHB-Lite
read data. cone_diff.py found 2,682 endpoints that differ in structure, of
which ABC proved 2,681 equal, so one register (``u_ahb_regs.hrdata``,
bit 1) gets a new cone of 31 cells. The ECO added 36 cells and removed 10,
resized one kept buffer (``input499``), added no flop, and routed 73 nets
again with no DRC marker and no antenna violation.

On sign-off's extraction of the result the changed endpoint misses setup
by 0.423 ns at the slow corner, on the AHB-Lite port path from
``ahb_haddr[3]`` (8.3 ns of input delay), and meets hold by 0.245 ns at
the fast corner. Over the whole top the same sessions read hold +0.327 ns
at slow and +0.066 ns at fast, and setup +0.677 ns at fast.

The cause is the ECO's own hold repair. The new cone takes ``ahb_haddr[2]``
from the port's net, ahead of the delay cells that release 1.0's flow put
on the address inputs for the 0.5 ns hclk hold uncertainty, so its short
branch missed hold by 0.336 ns on the placement estimate. The resizer
mended that with two ``dlygate4sd3_1`` right before ``hrdata[1]``, on the
branch that the long path from ``ahb_haddr[3]`` shares::

    1    0.006    0.074    0.647   19.458 v hold17735/X (sg13g2_dlygate4sd3_1)
    1    0.021    0.380    0.180   19.638 ^ eco11__52291_/Y (sg13g2_o21ai_1)
    1    0.013    0.113    0.807   20.445 ^ hold17736/X (sg13g2_dlygate4sd3_1)
    ...
                                    -0.423   slack (VIOLATED)

The ECO's estimate read +0.075 ns after that repair, 0.5 ns from what
sign-off's extraction gives on this path.
The next top ECO should delay only the short branch (the new cone's
connection to the address port), and the top needs a fix round on
sign-off's extraction like the partition's. The top's sign-off has not
been run on this layout.
