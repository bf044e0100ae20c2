# ============================================================================
# global_route.tcl : global routing, congestion and timing
# ============================================================================
source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
load_checkpoint 4_cts.odb
source $::env(FLOW_DIR)/scripts/clock_report.tcl

set reports $::env(BUILD)/reports

# ----------------------------------------------------------------------------
# Layer values at each corner's capacitance factor
# ----------------------------------------------------------------------------
# The global-route estimates take the fitted layer values at the capacitance
# factor that sign-off times each corner at (slow 1.12, fast 0.88), as the
# repair passes on the routed wires do. Up to run r25 this stage timed slow
# on the nominal values: it ended at -0.095 ns of setup at slow, and the
# routed extraction at sign-off's factors read -0.688 ns (TNS -35.7 ns), which
# the first repair pass on the routed wires then mended over 326 cells and
# 726 nets routed again, the longest stage of the flow after detailed routing.
scale_layer_rc

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# The tracks on the cell grid are made with the floorplan. Metal2 is held
# back most, since crowding it slows the detailed router.
# The global router takes a layer as blocked where a macro obstructs the
# layer below and the routing range ends above, so with Metal5 on top it
# routes nothing over the SRAMs (run r15: Metal5 capacity 976,982 against
# 1,165,974). TopMetal1 joins the range with no capacity, which leaves Metal5
# over the macros to the router. Detailed routing stops at Metal5.
set_routing_layers -signal $::env(GRT_LAYERS) -clock $::env(GRT_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Diodes at the SRAM pins
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/macro_antennas.tcl
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Congestion is allowed so that a failed run still leaves its database and
# report for the congestion map.
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $reports/global_route_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Both corners are loaded, so setup is repaired at slow and hold at fast in
# the same calls. Cells that repair adds are legalized and only their nets
# are routed again.
proc reroute_moved {} {
  global_route -start_incremental
  detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(BUILD)/reports/global_route_congestion.rpt
}

estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
reroute_moved

# The routes of repaired nets change their parasitics, so timing is
# repaired again on the new routes (run r17: -0.124 ns after the first
# round, -0.243 ns once its nets were routed again).
for {set round 1} {$round <= $::env(GRT_REPAIR_ROUNDS)} {incr round} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
  reroute_moved
}

# Hold cells ahead of long nets, such as the write data to the far SRAM
# column, leave slew misses there (run r17: 0.54 ns over at A_WEN).
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
reroute_moved

# ----------------------------------------------------------------------------
# Antennas on the global routes
# ----------------------------------------------------------------------------
# Jumpers to a higher layer go in before detailed routing, because diodes
# added after it were joined through Metal3 and left three long write-data
# nets over the Metal2 ratio (run r19). Diodes wait for the detailed routes,
# since the rows beside the SRAM pins are full and the diodes that this step
# would add there cannot be legalized (DPL-0036, run r20).
repair_antennas $::env(ANTENNA_DIODE) -jumper_only -iterations $::env(ANTENNA_ITERATIONS) \
  -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $reports/global_route_antennas.txt
check_placement -verbose
global_connect

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
source $::env(FLOW_DIR)/scripts/spares.tcl
spares_check global_route
write_db $::env(BUILD)/5_1_grt.odb

# ----------------------------------------------------------------------------
# Reports at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/global_route_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 3 > $reports/global_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/global_route_drv.txt
set file [open $reports/global_route_summary.txt w]
puts $file [format "%-24s %12.3f ns" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "%-24s %12.3f ns" "hold WNS" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $file [format "%-24s %12.3f ns" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $file
clock_report $reports/global_route_clock.txt
