# After macro placement: top pins, then the banks' read registers
source $::env(TOP_HOOKS)/place_pins.tcl
source $::env(TOP_HOOKS)/place_read_registers.tcl
