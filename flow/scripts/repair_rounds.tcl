# ============================================================================
# repair_rounds.tcl : repair rounds of a pass on the routed wires, with the
# changed nets timed on their global routes
# ============================================================================
# Sourced by route_repair.tcl and route_repair_again.tcl, after the pass has
# read its extraction and started the incremental global route.
#
# A round repairs with every net that it does not change on the pass's
# extraction and every net that it changes on a placement estimate, since
# the estimator can only time a changed net from its Steiner tree while
# repair runs. Those estimates read long nets short: in release 1.1's first
# pass, repair ended believing +0.053 ns of setup at slow, and the pass's
# routed extraction read -0.315 ns (run r24). So after each round the
# changed nets are routed globally, estimated from their global routes with
# the layer values of parasitics.tcl at each corner's capacitance factor,
# and put into the pass's extraction in place of their old wires
# (spef_merge.py). On the same change, that timing read -0.274 ns against
# the -0.315 ns of the routed extraction (trial on run r24's routed
# database). The next round repairs on it. A round that changes no cell
# ends the rounds, since the next one would see the same timing.
#
# The procedures use the pass's globals: ::block, ::build, ::reports and
# ::repair_spef (the pass's extraction, without the _slow or _fast suffix).

# ----------------------------------------------------------------------------
# Placement of every cell, and the cells changed since a snapshot
# ----------------------------------------------------------------------------
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [$::block getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}

proc changed_cells {snapshot} {
  set changed 0
  set present [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $snapshot $name]
        || [dict get $snapshot $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      incr changed
    }
  }
  foreach name [dict keys $snapshot] {
    if {![dict exists $present $name]} {
      incr changed
    }
  }
  return $changed
}

# ----------------------------------------------------------------------------
# Legalisation of new and changed cells
# ----------------------------------------------------------------------------
# A resized cell keeps its name but grows over its neighbour, so only cells
# whose location and master are unchanged since the snapshot are locked. A
# locked overlap leaves shorts at the pins on Metal2 that no routing
# iteration can clear.
proc legalize_changed {snapshot} {
  set fixed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $snapshot $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  # Padding is cleared before the checks, since check_placement would
  # otherwise flag every abutting pair of the routed placement.
  set_placement_padding -global -left 0 -right 0
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Changed nets timed on their global routes
# ----------------------------------------------------------------------------
# estimate_parasitics -global_routing estimates the nets that the global
# router holds routes for, which in a pass on the routed database are the
# nets routed again in it, and removes every other net's parasitics. Its
# SPEF of those nets replaces them in the pass's extraction, which is then
# read again. A SPEF that is missing stops the pass.
proc time_on_global_routes {stage round} {
  set grt $::build/${stage}_grt.spef
  foreach corner {slow fast} {
    file delete -force $::build/${stage}_grt_$corner.spef
  }
  estimate_parasitics -global_routing -spef_file $grt
  foreach corner {slow fast} {
    set routes $::build/${stage}_grt_$corner.spef
    if {![file exists $routes]} {
      error "repair_rounds: estimate_parasitics wrote no $routes"
    }
    set merged $::build/${stage}_merged_$corner.spef
    puts [exec python3 $::env(FLOW_DIR)/scripts/spef_merge.py \
            $::build/${::repair_spef}_$corner.spef $routes $merged]
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/${stage}_merged_$corner.spef
  }
  est::set_parasitics_src placement
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# REPAIR_ROUNDS rounds at most. Each writes a row to ${stage}_rounds.txt:
# cells changed, then setup and hold on the extraction with its changed
# nets on their global routes, which is what the pass expects to read once
# routed. The caller has started the incremental global route for the first
# round; every round ends it, so that the changed nets are routed globally.
proc repair_rounds {stage} {
  set report [open $::reports/${stage}_rounds.txt w]
  puts $report "# Written by flow/scripts/repair_rounds.tcl: each round's cells changed, then"
  puts $report "# slack on the pass's extraction with the changed nets on their global routes"
  puts $report [format "%-6s %8s %12s %12s %12s" round cells "setup WNS" "setup TNS" "hold WNS"]
  for {set round 1} {$round <= $::env(REPAIR_ROUNDS)} {incr round} {
    if {$round > 1} {
      global_route -start_incremental
    }
    set snapshot [placement_snapshot]
    repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN) -cap_margin $::env(ROUTED_CAP_MARGIN)
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    legalize_changed $snapshot
    set cells [changed_cells $snapshot]
    # The incremental global route puts back the old wire of a changed net,
    # spliced at the new cells; the caller removes those wires after the
    # last round.
    global_route -end_incremental -allow_congestion
    time_on_global_routes $stage $round
    set line [format "%-6d %8d %9.3f ns %9.3f ns %9.3f ns" $round $cells \
                [sta::time_sta_ui [sta::worst_slack_cmd max]] \
                [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
                [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $report $line
    flush $report
    puts "Repair round $round ($stage): $line"
    if {$cells == 0} break
  }
  close $report
}
