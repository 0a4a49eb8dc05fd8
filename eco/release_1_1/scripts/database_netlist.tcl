# Netlist of a routed database, for cone_diff.py's search of reusable nets

read_db $::env(ECO_DATABASE)
write_verilog $::env(ECO_NETLIST)
