# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set failed 0

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc result {name problems} {
  if {[llength $problems]} {
    puts "FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    incr ::failed
  } else {
    puts "PASS $name"
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set target [expr {100.0 * $::env(UTILIZATION)}]
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect      [expr {double([$core dx]) / [$core dy]}]
set problems {}
if {abs($target - 52.0) > 0.01} {
  lappend problems "flow setting UTILIZATION is $::env(UTILIZATION), not 0.52"
}
# Before routing the tree and hold cells are still to come, so the placed
# design may sit up to six points below the target. The routed design
# (with fill) must lie within two points of it.
set routed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set routed 1
    break
  }
}
set below [expr {$routed ? 2.0 : 6.0}]
set above [expr {$routed ? 2.0 : 1.0}]
if {$utilization > $target + $above || $utilization < $target - $below} {
  lappend problems [format "utilization %.1f%% is not near %.0f%%" $utilization $target]
}
if {abs($aspect - 1.3) > 0.02} {
  lappend problems [format "core aspect %.3f is not 1.3" $aspect]
}
puts [format "utilization %.1f%%, core %.1f x %.1f um, aspect %.3f" \
  $utilization [um [$core dx]] [um [$core dy]] $aspect]
result "outline and utilization" $problems

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------
# Every pin edge faces a channel: tile row and row banks 0 and 2 pins down,
# row banks 1 and 3 pins up.
set problems {}
set expected {tile R0 bank0 R0 bank1 MX bank2 R0 bank3 MX}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {bank_r([0-3])_c[01]} $name -> row]} {
    set band bank$row
  } elseif {[regexp {set[01]} $name]} {
    set band tile
  } else {
    lappend problems "$name belongs to no band"
    continue
  }
  if {[$inst getOrient] ne [dict get $expected $band]} {
    lappend problems "$name is [$inst getOrient], not [dict get $expected $band]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "$name is not fixed"
  }
}
if {[llength $macros] != 10} {
  lappend problems "[llength $macros] macros, not 10"
}
result "macro orientation" $problems

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set problems {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo \
        && [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      lappend problems "[$inst getName] lies in the halo of [$macro getName]"
    }
  }
}
# The back-to-back gap and the three channel interiors are hard blockages,
# and no standard cell lies inside one.
set hard 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  incr hard
  set keep [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$keep xMax] && [$box xMax] > [$keep xMin] \
        && [$box yMin] < [$keep yMax] && [$box yMax] > [$keep yMin]} {
      lappend problems "[$inst getName] lies in a hard blockage"
    }
  }
}
# The routed database has its blockages removed ahead of fill.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fillers
  }
}
if {$hard < 8 && $fillers == 0} {
  lappend problems "$hard hard blockages, not two in the back-to-back gap and two in each of the three channels"
}
result "keep-outs" $problems

# ----------------------------------------------------------------------------
# Spine regions
# ----------------------------------------------------------------------------
# Each region spans the spine and the channel mouths beside it, between the
# heights that the settings give. Its density is the standard-cell area
# inside it over its free row area, blockages taken out. The share of each
# unit's registers inside its region is reported.
set core_left  [um [$core xMin]]
set core_right [um [$core xMax]]
set west_right [expr {$core_left + $::env(MACRO_WEST) + 784.48}]
set east_left  [expr {$core_right - $::env(MACRO_EAST) - 784.48}]
set box_left   [expr {$west_right + $::env(MACRO_HALO) - $::env(MOUTH_DEPTH)}]
set box_right  [expr {$east_left - $::env(MACRO_HALO) + $::env(MOUTH_DEPTH)}]

proc overlap {a_low a_high b_low b_high} {
  return [expr {max(0.0, min($a_high, $b_high) - max($a_low, $b_low))}]
}

set blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set problems {}
foreach {name bottom top limit units} $::env(SPINE_REGIONS) {
  set units [split $units ,]
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_bottom [um [$box yMin]]
    set row_top    [um [$box yMax]]
    if {[overlap $row_bottom $row_top $bottom $top] < 0.5 * ($row_top - $row_bottom)} continue
    set left  [expr {max([um [$box xMin]], $box_left)}]
    set right [expr {min([um [$box xMax]], $box_right)}]
    if {$right <= $left} continue
    set width [expr {$right - $left}]
    foreach keep $blocked {
      lassign $keep x1 y1 x2 y2
      if {[overlap $row_bottom $row_top $y1 $y2] > 0} {
        set width [expr {$width - [overlap $left $right $x1 $x2]}]
      }
    }
    set free [expr {$free + max(0.0, $width) * ($row_top - $row_bottom)}]
  }
  set used 0.0
  set inside 0
  set registers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set here [expr {$x >= $box_left && $x < $box_right && $y >= $bottom && $y < $top}]
    if {$here} {
      set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    if {[string match sg13g2_sdf* [$master getName]]} {
      foreach unit $units {
        if {[string match "$unit\[.\[\]*" [$inst getName]]} {
          incr registers
          incr inside $here
          break
        }
      }
    }
  }
  set density [expr {$free > 0 ? $used / $free : 1.0}]
  puts [format "region %-13s %7.1f to %7.1f um  density %5.1f%% (limit %.0f%%)  %d of %d registers inside" \
    $name $bottom $top [expr {100.0 * $density}] [expr {100.0 * $limit}] $inside $registers]
  # The limits size the regions for placement (design review DR-12). The
  # tree, hold and antenna cells come later, so the routed database only
  # reports its densities.
  if {$density > $limit && !$routed} {
    lappend problems [format "region %s is at %.1f%%, over %.0f%%" $name [expr {100.0 * $density}] [expr {100.0 * $limit}]]
  }
}
# The bitmap port registers have an open area at the west end of their
# channel: no blockage may cover the middle of it.
lassign $::env(PORT_AREA) port_width port_height
set port_x [expr {$core_left + $port_width / 2.0}]
set bm_y {}
foreach bterm [$block getBTerms] {
  if {[string match bm_* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend bm_y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  }
}
if {[llength $bm_y]} {
  set port_y [expr {([tcl::mathfunc::min {*}$bm_y] + [tcl::mathfunc::max {*}$bm_y]) / 2.0}]
  foreach keep $blocked {
    lassign $keep x1 y1 x2 y2
    if {$port_x > $x1 && $port_x < $x2 && $port_y > $y1 && $port_y < $y2} {
      lappend problems "the bitmap port area in front of the bm_ pins is blocked"
    }
  }
}
result "spine regions" $problems

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------
# Every register of the spine has an island within 115 um (half a grid
# cell's diagonal of 111 um, and the shift of an island to free rows), and
# the FIFO count register a stop island within 75 um (physical plan,
# section 9.2).
set spine_left  [expr {$west_right + $::env(MACRO_HALO)}]
set spine_right [expr {$east_left - $::env(MACRO_HALO)}]
set islands {}
set island_boxes [dict create]
set stop_islands {}
set spare_cells 0
set problems {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  incr spare_cells
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[regexp {^spare_(\d+)_} $name -> index]} {
    set box [$inst getBBox]
    dict lappend island_boxes $index [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
dict for {index boxes} $island_boxes {
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set point [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
  lappend islands $point
  if {$index < $::env(SPARE_STOP)} {
    lappend stop_islands $point
  }
}
if {![llength $islands]} {
  lappend problems "no spare island"
}
proc nearest {point points} {
  set best 1e9
  foreach other $points {
    set best [expr {min($best, hypot([lindex $other 0] - [lindex $point 0], [lindex $other 1] - [lindex $point 1]))}]
  }
  return $best
}
set farthest 0.0
set spine_registers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set point [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]]
  if {[lindex $point 0] < $spine_left || [lindex $point 0] > $spine_right} continue
  incr spine_registers
  set farthest [expr {max($farthest, [nearest $point $islands])}]
}
if {$farthest > 115.0} {
  lappend problems [format "a spine register lies %.1f um from the nearest island" $farthest]
}
set count_x 0.0
set count_y 0.0
set count_registers 0
foreach inst [$block getInsts] {
  if {[string match *fifo_count*_reg* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set count_x [expr {$count_x + ([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set count_y [expr {$count_y + ([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    incr count_registers
  }
}
if {!$count_registers || ![llength $stop_islands]} {
  lappend problems "$count_registers count registers and [llength $stop_islands] stop islands found"
  set stop_distance 1e9
} else {
  set stop_distance [nearest [list [expr {$count_x / $count_registers}] [expr {$count_y / $count_registers}]] $stop_islands]
  if {$stop_distance > 75.0} {
    lappend problems [format "the nearest stop island lies %.1f um from the FIFO count register" $stop_distance]
  }
}
puts [format "spare islands %d, %d cells; farthest spine register %.1f um from an island (%d registers); count register %.1f um from a stop island" \
  [llength $islands] $spare_cells $farthest $spine_registers $stop_distance]
result "spare islands" $problems

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
set sides {
  mf_*        right
  bm_*        left
  step_*      top
  apb_*       top
  core_*      top
  scan_*      bottom
  test_mode   bottom
}
set reach [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + $::env(PIN_CLEARANCE)}]]
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge left
    set ray [list [$die xMin] $y [expr {[$core xMin] + $reach}] $y]
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge right
    set ray [list [expr {[$core xMax] - $reach}] $y [$die xMax] $y]
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge bottom
    set ray [list $x [$die yMin] $x [expr {[$core yMin] + $reach}]]
  } else {
    set edge top
    set ray [list $x [expr {[$core yMax] - $reach}] $x [$die yMax]]
  }
  if {$edge ne $side} {
    lappend problems "$name is on the $edge edge, not $side"
  }
  lassign $ray x1 y1 x2 y2
  foreach macro $macros {
    set keep [$macro getBBox]
    if {$x1 <= [$keep xMax] && $x2 >= [$keep xMin] && $y1 <= [$keep yMax] && $y2 >= [$keep yMin]} {
      lappend problems "$name faces [$macro getName]"
    }
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend problems "$name is on $layer"
      }
    }
  }
}
result "pin sides" $problems

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals route on Metal1 to Metal5, supplies end on TopMetal1 and
# TopMetal2 stays empty for the chip.
set problems {}
set top_signal [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if {[$top_signal getName] ne "Metal5"} {
  lappend problems "top signal layer is [$top_signal getName], not Metal5"
}
if {[lindex [split $::env(SIGNAL_LAYERS) -] end] ne "Metal5"} {
  lappend problems "flow setting SIGNAL_LAYERS is $::env(SIGNAL_LAYERS)"
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
        lappend problems "[$net getName] has a shape on TopMetal2"
        break
      }
    }
  }
}
foreach net {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne "TopMetal1"} {
    lappend problems "$net pins are on [lsort -unique $layers], not TopMetal1"
  }
}
result "layers" $problems

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set problems {}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend problems "[$inst getName] ($master) is not a scan flop"
  }
}
puts "scan flops $flops"
result "scan flops" $problems

# Chains traced from scan_out back to scan_in through the SCD pins
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

set problems {}
set lengths {}
set stitched 0
set link_length 0
set links 0
for {set i 0} {$i < 8} {incr i} {
  set net [[$block findBTerm "scan_out\[$i\]"] getNet]
  set length 0
  set latches 0
  set clocks {}
  set first ""
  set last ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$i\]"} {
        lappend problems "chain $i does not reach scan_in\[$i\]"
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      if {$last eq ""} {
        set last $inst
      } else {
        lassign [$first getLocation] x1 y1
        lassign [$inst getLocation] x2 y2
        set link_length [expr {$link_length + abs($x1 - $x2) + abs($y1 - $y2)}]
        incr links
      }
      set first $inst
      incr length
      lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
      set net [[$inst findITerm SCD] getNet]
    } elseif {$master eq "sg13g2_dllrq_1"} {
      incr latches
      set net [[$inst findITerm D] getNet]
      set feeder [$net getFirstOutput]
      if {$feeder ne "NULL" && [string match *first_stage_reg* [[$feeder getInst] getName]]} {
        lappend problems "chain $i has a synchronizer's first stage ahead of its lockup latch"
      }
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] \
        || [string match sg13g2_and2_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      lappend problems "chain $i passes through $master"
      break
    }
    if {$net eq "NULL"} {
      lappend problems "chain $i is open at [$inst getName]"
      break
    }
  }
  # Clocks from scan_in to scan_out, and the latches where they change
  set changes 0
  set clocks [lreverse $clocks]
  for {set k 1} {$k < [llength $clocks]} {incr k} {
    if {[lindex $clocks $k] ne [lindex $clocks [expr {$k - 1}]]} {
      incr changes
      if {[lindex $clocks [expr {$k - 1}]] ne "apb_pclk" || [lindex $clocks $k] ne "core_clk"} {
        lappend problems "chain $i passes from [lindex $clocks [expr {$k - 1}]] to [lindex $clocks $k]"
      }
    }
  }
  if {$changes != $latches} {
    lappend problems "chain $i changes clock $changes times with $latches lockup latches"
  }
  foreach end [list $first $last] {
    if {$end ne "" && [string match *first_stage_reg* [$end getName]]} {
      lappend problems "chain $i ends on [$end getName], a synchronizer's first stage"
    }
  }
  lappend lengths $length
  incr stitched $length
}
puts "chain lengths $lengths"
# Chains follow placement, so neighbours in a chain are neighbours on the die.
set mean_link [expr {$links ? double($link_length) / $links / [[ord::get_db_block] getDbUnitsPerMicron] : 0.0}]
puts [format "mean chain link %.1f um" $mean_link]
if {$mean_link > $::env(SCAN_STRIPE)} {
  lappend problems [format "mean chain link of %.1f um is longer than a stripe" $mean_link]
}
if {$stitched != $flops} {
  lappend problems "$stitched of $flops scan flops are in the chains"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
  lappend problems "chain lengths differ by more than 2"
}
result "scan chains" $problems

# ----------------------------------------------------------------------------
# Clock tree, from the stage's clock report
# ----------------------------------------------------------------------------
# Leaves keep room for one more flop, and every SRAM clock pin leads the
# mean flop latency by 0.5 to 1.0 ns. Insertion and skew are reported.
if {[info exists ::env(CLOCK_REPORT)]} {
  set problems {}
  set file [open $::env(CLOCK_REPORT)]
  set text [read $file]
  close $file
  set clock ""
  set leads 0
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+),} $line -> clock]} continue
    if {[regexp {^\s+(insertion delay, \S+|skew at flops)\s+(\S+) ns} $line -> name value]} {
      puts "$clock $name $value ns"
    } elseif {[regexp {^\s+largest leaf\s+(\d+)} $line -> sinks]} {
      if {$sinks > $::env(CTS_LEAF_SINKS)} {
        lappend problems "$clock has a leaf of $sinks sinks"
      }
    } elseif {[regexp {^\s+(\S+/A_CLK)\s+\S+ ns,\s+(\S+) ns early} $line -> pin lead]} {
      incr leads
      if {$lead < $::env(SRAM_CLOCK_LEAD_MIN) || $lead > $::env(SRAM_CLOCK_LEAD_MAX)} {
        lappend problems "$pin leads by $lead ns"
      }
    }
  }
  if {$leads != [llength $macros]} {
    lappend problems "$leads SRAM clock pins in the report, not [llength $macros]"
  }
  result "clock tree" $problems
}

if {$failed} {
  puts "FAIL floorplan check: $failed groups"
  exit 1
}
puts "PASS floorplan check"
