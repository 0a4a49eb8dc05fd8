Release 1.2 trial layout, run 1
===============================

A layout of the partition from release 1.1's RTL in the tree (commit
6e4086a, before the five mends of release 1.2), through the flow and its
ECO stage (``make group-abstract``, eight threads), to see how the new
layout run would close with the larger logic of release 1.1. The top's
flow was started on its views and stopped during detailed routing, when
the mended RTL was ready; its figures were not judged.

Partition
---------

The floorplan's effective utilization rose from 50.3% (release 1.0) to
54.9%, inside the flow's own target of 52% +/- 3%. The flow's final report
read -0.03 ns of setup at the slow corner; sign-off's extraction of the
routed database, in the ECO stage, read -0.206 ns on five endpoints::

  u_framer3.fields_ok[2]$_DFF_PN0_          -0.2062
  u_verdict.g_track[1].u_gate.u_gate         -0.1267
  u_framer3.byte_a[0]$_DFF_PN0_             -0.1074
  u_framer3.byte_a[1]$_DFF_PN0_             -0.0700
  u_verdict.older[10]$_DFFE_PN0P_           -0.0169

The framer's paths run through a chain of seven ``sg13g2_buf_1`` fanout
buffers from placement's repair (0.33 to 0.39 ns each on 33 to 44 fF),
which the extraction reads about 0.17 ns slower than the flow's estimate.
The clock gate's path starts at the ``cfg_threshold`` port (3.5 ns input
budget) and runs through the threshold compares, the mismatch flag and the
pending register's load into the enable of the payload clock gate, whose
clock is 0.8 ns ahead of the registers'. Repair at global route stopped at
-0.49 ns on that endpoint (``RSZ-0062``).

Fixes that followed
-------------------

* The partition's ECO stage (flow/rwv_group/eco_final.tcl) now sizes cells
  on sign-off's extraction before the bank buffers and hold repair. Run on
  this trial's database, the first pass took the framer's paths to met
  (-0.206 to -0.115 ns, the clock gate's path left), 125 nets were routed
  again and the router ended with no violation.
* The verdict stage's load of the pending register leaves out the mismatch
  flag, which comes only with a nonzero count, so the clock gate's enable
  no longer waits on the threshold compares. Yosys proves the module equal
  to the one before (``equiv_make``, ``equiv_simple -seq 2``,
  ``equiv_induct -seq 2``: 958 of 958 points proven), and the same script
  finds 8 unproven points when the count term is dropped from the load.

On the mended RTL with both fixes, the flow's global route read
-0.00 ns, where this trial read -0.50 ns (release_1_2_signoff_1).
