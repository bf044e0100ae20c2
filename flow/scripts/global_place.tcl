# ============================================================================
# global_place.tcl : global placement of the standard cells
# ============================================================================
source $::env(FLOW_DIR)/scripts/load.tcl
load_checkpoint 2_2_pdn.odb

set place_args [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(TIMING_DRIVEN)} {
  lappend place_args -timing_driven
}
global_placement {*}$place_args

# Buffers from timing-driven placement join the supplies here.
global_connect

write_db $::env(BUILD)/3_1_global_place.odb
