# After global placement: port buffers of the south edge, then scan chains
source $::env(TOP_HOOKS)/port_buffers.tcl
source $::env(TOP_HOOKS)/stitch_scan.tcl
