# ============================================================================
# netlist.tcl : Verilog netlist of a checkpoint
# ============================================================================
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST)
