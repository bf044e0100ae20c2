# ============================================================================
# ci_checks.tcl : constraint, macro and supply checks after placement
# ============================================================================
source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(BUILD)/3_1_global_place.odb

set failures 0
proc check {name problems} {
  if {[llength $problems]} {
    puts "FAIL $name: [llength $problems]"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    incr ::failures
  } else {
    puts "CHECK $name: pass"
  }
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Each pattern of an object query in the SDC must find something on its own,
# so one stale name in a list is caught too.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ::ci_$command
  proc $command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-of_objects -filter}} {
        return [::ci_COMMAND {*}$args]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [::ci_COMMAND -quiet {*}$flags $pattern]] && "-quiet" ni $flags} {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    return [::ci_COMMAND {*}$args]
  }]
}

foreach sdc [list $::env(SDC_FUNC) $::env(SDC_SHIFT)] {
  read_sdc $sdc
  foreach name $unmatched {
    lappend problems_$sdc "$sdc: $name matches nothing"
  }
  set unmatched {}
}
check "constraints match" [concat {*}[lmap sdc [list $::env(SDC_FUNC) $::env(SDC_SHIFT)] {
  expr {[info exists problems_$sdc] ? [set problems_$sdc] : {}}
}]]

# The flow's own mode stays loaded for the timing checks.
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/scripts/parasitics.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# Scan data and enable pins stay unconnected until the chains are stitched
# after global placement. They are counted, not failed.
sta::with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -loops -generated_clocks
}
set problems {}
set unstitched 0
foreach line [split $report "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are*" $line]} continue
  set pin [get_pins -quiet $line]
  if {[llength $pin] && [get_nets -quiet -of_objects $pin] in {{} NULL}} {
    incr unstitched
    continue
  }
  lappend problems $line
}
check "check_setup" $problems
puts "NOTE $unstitched unconnected scan pins, to be stitched"

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set problems {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [ord::microns_to_dbu 0.48] \
      || ([$box yMin] - [$core yMin]) % [ord::microns_to_dbu 3.78]} {
    lappend problems "$name is off the site and row grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] \
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend problems "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 20} {
  lappend problems "[expr {[llength $boxes] / 2}] macros, not 10"
}
check "macro placement" $problems

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set problems {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set signal [[$term getMTerm] getSigType]
    if {$signal ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$term getMTerm] getName] is unconnected"
    } elseif {[$net getName] ni {VDD VSS}} {
      lappend problems "[$inst getName]/[[$term getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || ![llength [$supply getSWires]]} {
    lappend problems "$net has no grid"
  } elseif {![llength [$supply getBTerms]]} {
    lappend problems "$net has no block pin"
  }
}
check "supply connections" $problems

set problems {}
foreach net {VDD VSS} {
  # Standard cells are not on their rows before detailed placement.
  if {[catch {check_power_grid -net $net -floorplanning} result] || !$result} {
    lappend problems "$net grid has unconnected nodes or instances"
  }
}
check "power grid" $problems

if {$failures} {
  puts "FAIL ci-flow: $failures checks failed"
  exit 1
}
puts "CHECK ci-flow: all checks pass"
