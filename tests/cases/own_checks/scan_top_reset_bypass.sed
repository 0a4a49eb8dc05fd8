# Top core reset synchronizer with its bypass mux held on the synchronized
# input, so that the shifted pattern reaches the core reset.
/u_core_reset_sync\.u_bypass_mux /,/;/s/\.S(scan_mode)/.S(1'b0)/
