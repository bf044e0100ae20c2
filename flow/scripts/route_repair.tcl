# ============================================================================
# route_repair.tcl : repair on extracted parasitics, incremental routing
# ============================================================================
source $::env(FLOW_DIR)/scripts/load.tcl
set_thread_count $::env(ROUTE_THREADS)
set ::clock_tree_built 1
load_checkpoint 5_2_route.odb
source $::env(FLOW_DIR)/scripts/clock_report.tcl
source $::env(FLOW_DIR)/scripts/antennas.tcl
source $::env(FLOW_DIR)/scripts/repair_rounds.tcl

set build   $::env(BUILD)
set reports $build/reports
set block   [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# ----------------------------------------------------------------------------
# Proc: extracted parasitics on both corners
# ----------------------------------------------------------------------------
# The kit's extraction rules and cut resistances, which sign-off also uses.
# The rules hold one model; sign-off scales its capacitance for the slow
# and fast corners (RC_SCALE_SLOW, RC_SCALE_FAST), and extract.tcl writes
# one SPEF for each.
proc read_both {name} {
  read_spef -corner slow $::env(BUILD)/${name}_slow.spef
  read_spef -corner fast $::env(BUILD)/${name}_fast.spef
}

proc extract_both {name} {
  foreach {layer ohms} $::env(CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 rc
  extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
  write_spef $::env(BUILD)/$name.spef
  lassign $::env(RC_SCALE_SLOW) slow_cap
  lassign $::env(RC_SCALE_FAST) fast_cap
  adjust_rc -res_factor 1.0 -cc_factor $slow_cap -gndc_factor $slow_cap
  write_spef $::env(BUILD)/${name}_slow.spef
  adjust_rc -res_factor 1.0 -cc_factor $fast_cap -gndc_factor $fast_cap
  write_spef $::env(BUILD)/${name}_fast.spef
  read_both $name
}

proc net_signature {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc report_stage {file_name} {
  set checks $file_name.checks
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $checks
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set kind ""
  set file [open $checks]
  foreach line [split [read $file] "\n"] {
    regexp {^max (slew|capacitance|fanout)} $line -> kind
    if {$kind ne "" && [string match *VIOLATED* $line]} {
      dict incr counts $kind
    }
  }
  close $file
  set file [open $file_name w]
  puts $file [format "%-24s %12.3f ns" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $file [format "%-24s %12.3f ns" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $file [format "%-24s %12.3f ns" "hold WNS" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  dict for {kind count} $counts {
    puts $file [format "%-24s %12d" "$kind misses" $count]
  }
  close $file
}

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------
# Nets that share an instance's name get the suffix that extract.tcl gave
# them in its SPEF, and that final.tcl gives them for the netlists.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
set_max_fanout $::env(MAX_FANOUT) [current_design]
# Every routed net times on its SPEF. The estimator is then told that its
# source is placement, without estimating, so that a net that repair changes
# is estimated again with the fitted layer values. Without a source the
# changed nets timed with no wire at all (EST-0027), and fanout repair chose
# sg13g2_buf_1 for loads of up to 180 fF, which took setup from -0.616 to
# -0.879 ns once routed (run r20c). Estimating before reading the SPEF
# stopped buffer_ports with EST-0104 (inconsistent parasitics state).
# The estimates of changed nets take each corner's capacitance factor, as
# in the further passes, both on placement and on global routes.
lassign $::env(RC_SCALE_SLOW) slow_cap
lassign $::env(RC_SCALE_FAST) fast_cap
foreach {corner factor} [list slow $slow_cap fast $fast_cap] {
  set_wire_rc -corner $corner -signal -resistance 0.60E-03 -capacitance [expr {1.82E-04 * $factor}]
  set_wire_rc -corner $corner -clock  -resistance 0.60E-03 -capacitance [expr {1.82E-04 * $factor}]
}
scale_layer_rc
set repair_spef 5_2_route_kit
read_both $repair_spef
est::set_parasitics_src placement
report_stage $reports/route_repair_before.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only new and resized cells may move. Nets whose pins change lose their
# wires and are routed again, the rest keep theirs.
remove_fillers
set signatures [dict create]
foreach net [$block getNets] {
  dict set signatures [$net getName] [net_signature $net]
}
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# Every port keeps the one buffer of its own that placement put next to its
# pin (place.tcl), so that the chip sees one known cell at each port. Hold
# repair may have sized it to a delay cell, which still counts, and an
# antenna diode beside it is no load. Only a port that has lost it, or has
# loads beside it, gets one here. Release 1.0 called buffer_ports here as
# well, and took the delay cells for missing buffers, so 55 ports passed
# through two cells in series.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  set others {}
  set buffers 0
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      incr buffers
    } elseif {[$master getType] ne "CORE_ANTENNACELL"} {
      lappend others $term
    }
  }
  if {![llength $others] && $buffers == 1} continue
  set box [$bterm getBBox]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
    -buffer_name port_buffer_$port_buffers -net_name port_buffer_${port_buffers}_net \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  incr port_buffers
}
puts "Routed repair: $port_buffers ports buffered by insert_buffer"

# Repair rounds, the last of which leaves the changed nets routed
# globally (repair_rounds.tcl)
repair_rounds route_repair
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  set moved 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set before [expr {[dict exists $locations [$inst getName]] ? [dict get $locations [$inst getName]] : ""}]
    if {$before ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      set moved 1
      break
    }
  }
  if {$moved || ![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "Routed repair: $changed nets to route again"

# Buffers inserted on routed nets can leave slanted pieces of the old wire,
# which the detailed router refuses (DRT-1010): such wires go as well.
proc slanted {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH} {
      set last ""
    } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
              || $op == $odb::dbWireDecoder_VWIRE} {
      set last [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && [lindex $last 0] != [lindex $point 0] && [lindex $last 1] != [lindex $point 1]} {
        return 1
      }
      set last $point
    }
  }
  return 0
}
set slanted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [slanted $wire]} {
    odb::dbWire_destroy $wire
    incr slanted
  }
}
puts "Routed repair: $slanted slanted wires removed"
# The markers after each iteration (route_repair_drc.rpt-N) show where the
# router spends its last iterations: in run r25, over half an hour on 150 to
# 6 markers, at about one core.
detailed_route -output_drc $reports/route_repair_drc.rpt -verbose 1 -drc_report_iter_step 1

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------
for {set round 1} {$round <= $::env(ANTENNA_ITERATIONS)} {incr round} {
  if {![check_antennas -report_file $reports/route_repair_antennas_$round.txt]} break
  repair_antennas_fixed $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $reports/route_repair_drc.rpt -verbose 1
}
check_antennas -report_file $reports/route_repair_antennas.txt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

source $::env(FLOW_DIR)/scripts/spares.tcl
if {[catch {spares_check route_repair} message]} {
  write_db $build/5_3_repair_unchecked.odb
  error $message
}
write_db $build/5_3_repair.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Extraction may reorder the wires in memory, which no longer matters once
# the database is written.
extract_both 5_3_repair
report_stage $reports/route_repair_after.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/route_repair_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 3 > $reports/route_repair_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/route_repair_drv.txt
clock_report $reports/route_repair_clock.txt
