# ============================================================================
# route.tcl : detailed routing, antenna repair and fill
# ============================================================================
source $::env(FLOW_DIR)/scripts/load.tcl
set_thread_count $::env(ROUTE_THREADS)
set ::clock_tree_built 1
load_checkpoint 5_1_grt.odb
source $::env(FLOW_DIR)/scripts/clock_report.tcl
source $::env(FLOW_DIR)/scripts/antennas.tcl

set reports $::env(BUILD)/reports
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# ----------------------------------------------------------------------------
# Antennas on the global routes
# ----------------------------------------------------------------------------
repair_antennas_fixed $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The routing layers set above (Metal2 to Metal5) bound the router, which
# runs until it is clean.
set route_args [list -output_drc $reports/route_drc.rpt -verbose 1]
# The first call writes its markers after each iteration (route_drc.rpt-N),
# to show where the router spends its last iterations.
detailed_route {*}$route_args -drc_report_iter_step 1

# ----------------------------------------------------------------------------
# Antennas on the routed wires
# ----------------------------------------------------------------------------
# Each round of diodes is followed by a route of the changed nets.
for {set round 1} {$round <= $::env(ANTENNA_ITERATIONS)} {incr round} {
  if {![check_antennas -report_file $reports/route_antennas_$round.txt]} break
  repair_antennas_fixed $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/route_antennas.txt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decap cells are left out because they break rule M1.b. The channel
# blockages kept logic out of the channels during placement; they go now,
# so that every row is filled.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# A database that fails the spare check is kept under another name.
source $::env(FLOW_DIR)/scripts/spares.tcl
if {[catch {spares_check route} message]} {
  write_db $::env(BUILD)/5_2_route_unchecked.odb
  error $message
}
write_db $::env(BUILD)/5_2_route.odb
write_def $::env(BUILD)/5_2_route.def

# ----------------------------------------------------------------------------
# Reports at the slow corner
# ----------------------------------------------------------------------------
# The router's extraction rules give the parasitics until sign-off extracts.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/route_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 3 > $reports/route_hold.txt
clock_report $reports/route_clock.txt
write_spef $::env(BUILD)/5_2_route.spef
