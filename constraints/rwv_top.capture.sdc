# rwv_top, test capture: not a sign-off mode, read by the flat timing check
#
# In a capture cycle scan_mode stays 1 and scan_en falls to 0, so that every
# flop takes its D input on scan_clk: the clock muxes at the top and the rck
# muxes in the partitions still pass scan_clk. These are the shift
# constraints with scan_en at 0. Paths that are crossings in func (the
# partitions' FIFOs between their rck and clk_core sides) are then paths of
# one clock, launched from a partition's scan_clk pin and captured behind
# its clk_core pin, or the other way round.
source [file join [file dirname [info script]] rwv_top.shift.sdc]
set_case_analysis 0 [get_ports scan_en]
