# =============================================================================
# write_netlist.tcl : Verilog netlist of a placed database
# =============================================================================

# Run in openroad with NETLIST_ODB and NETLIST_FILE set

read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_FILE)
