# ============================================================================
# write_netlist.tcl   Gate-level netlist of a database for scan shift
# ============================================================================

read_db $::env(SCAN_DATABASE)
write_verilog $::env(SCAN_NETLIST)
