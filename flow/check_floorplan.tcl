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
# The tree, hold cells and scan stitching are still to come, so the placed
# design may sit up to six points below the target, never above it.
if {$utilization > $target + 1.0 || $utilization < $target - 6.0} {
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
set hard 0
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    incr hard
  }
}
if {$hard < 1} {
  lappend problems "no hard blockage in the back-to-back gap"
}
if {$soft < 6} {
  lappend problems "$soft soft blockages, not one at each of the six channel mouths"
}
result "keep-outs" $problems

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

if {$failed} {
  puts "FAIL floorplan check: $failed groups"
  exit 1
}
puts "PASS floorplan check"
