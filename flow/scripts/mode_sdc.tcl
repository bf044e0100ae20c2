# ============================================================================
# mode_sdc.tcl : resolved constraints of one mode for integration
# ============================================================================
# The project's SDC takes its port budgets from the built tree's mean clock
# arrival, so the chip gets the resolved values of MODE written out.
source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
read_db $::env(BUILD)/6_final.odb
set mode $::env(MODE)
read_sdc constraints/efg_$mode.sdc
file mkdir $::env(BUILD)/views
set out $::env(BUILD)/views/efg_$mode.sdc
write_sdc -no_timestamp $out
exec sed -i "1i # Written by flow/scripts/mode_sdc.tcl from constraints/efg_$mode.sdc" $out
if {![file size $out]} {
  error "mode_sdc.tcl: $out is empty"
}
