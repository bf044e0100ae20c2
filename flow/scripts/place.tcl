# ============================================================================
# place.tcl : design repair, detailed placement and reports
# ============================================================================
source $::env(FLOW_DIR)/scripts/load.tcl
load_checkpoint 3_1_global_place.odb

set reports $::env(BUILD)/reports

# ----------------------------------------------------------------------------
# Issue stop beside the FIFO count
# ----------------------------------------------------------------------------
# The stop logic reads the FIFO count register with no register between
# them (design review DR-11), so its cells stand by the count register and
# the stop net carries the distance to the issue controller.
set block [ord::get_db_block]
set stop_cells {}
set count_registers {}
set stop_net [$block findNet $::env(STOP_NET)]
if {$stop_net eq "NULL"} {
  error "place.tcl: no stop net $::env(STOP_NET)"
}
set pending [list [$stop_net getFirstOutput]]
while {[llength $pending]} {
  set driver [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set count_registers [$inst getName] $inst
    continue
  }
  if {[dict exists $stop_cells [$inst getName]]} continue
  dict set stop_cells [$inst getName] $inst
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend pending [[$term getNet] getFirstOutput]
    }
  }
}
if {![dict size $count_registers] || [dict size $stop_cells] > 40} {
  error "place.tcl: the stop logic has [dict size $stop_cells] cells behind [dict size $count_registers] registers"
}
set x 0
set y 0
dict for {name inst} $count_registers {
  lassign [$inst getLocation] inst_x inst_y
  incr x $inst_x
  incr y $inst_y
}
set x [expr {$x / [dict size $count_registers]}]
set y [expr {$y / [dict size $count_registers]}]
dict for {name inst} $stop_cells {
  $inst setLocation $x $y
}
puts "Issue stop: [dict size $stop_cells] cells moved beside [dict keys $count_registers]"
unset_dont_touch [get_nets $::env(STOP_NET)]

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------
# Created after global placement and the move of the stop logic, ahead of
# the scan chains, which the spare flops join (spares.tcl).
source $::env(FLOW_DIR)/scripts/spares.tcl
spares_create $reports/spares.txt

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/scan_chains.tcl
spares_hold

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port meets one buffer of its own beside its pin, so that
# the chip sees a known cell there. buffer_ports leaves out the clocks and
# inputs under case analysis (test_mode), which get theirs by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set terms [$net getITerms]
  if {[llength $terms] == 1
      && [string match sg13g2_buf_* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
    -buffer_name port_buffer_$port_buffers -net_name port_buffer_${port_buffers}_net \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  incr port_buffers
}
puts "Port buffers: $port_buffers inserted after buffer_ports"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)
optimize_mirroring
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Hold waits for the clock tree, where the real skew is known.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)
check_placement -verbose
global_connect

spares_check place
write_db $::env(BUILD)/3_2_place.odb

# ----------------------------------------------------------------------------
# Reports at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.txt

set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set file [open $reports/place_summary.txt w]
puts $file [format "%-24s %12.3f ns" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "%-24s %12.3f ns" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "%-24s %12.3f ns" "hold WNS" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $file [format "%-24s %12d" "standard cells" $cells]
puts $file [format "%-24s %12.0f um2" "standard-cell area" $cell_area]
puts $file [format "%-24s %12.0f um2" "macro area" $macro_area]
puts $file [format "%-24s %12.0f um2" "core area" $core_area]
puts $file [format "%-24s %12.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $file

# The picture is drawn from the DEF, since the GUI needs a display.
write_def $::env(BUILD)/3_2_place.def
