# ============================================================================
# write_netlist.tcl : netlist of a saved stage
# ============================================================================
# Environment: NETLIST_DB (an .odb), NETLIST_OUT (the Verilog to write).

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
