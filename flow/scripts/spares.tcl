# ============================================================================
# spares.tcl : spare islands for metal-only changes
# ============================================================================
# Procedures sourced by the stages from placement on (physical plan,
# section 9; architecture, section 13.1).
#
# - spares_create: after global placement, one island of spare cells at
#   each point of a grid over the spine (SPARE_PITCH), a finer grid over the
#   areas that SPARE_FINE_AREAS names (SPARE_FINE_PITCH), and SPARE_STOP
#   islands by query beside the issue stop logic, which stands in the east
#   mouth of read channel B beside the FIFO count register. Each island's
#   cells are put on legal sites in two rows and set FIRM, with every input
#   on the island's own ties and no output connected. The flop gets CLK on
#   the ungated core_clk net and joins a scan chain (scan_chains.tcl,
#   sourced after this).
# - spares_hold: every spare gate, tie and tie net set dont_touch, once the
#   scan chains are stitched. The spare flops stay free: a dont_touch sink
#   stops the tree builder, and a dont_touch load stops the buffering of the
#   scan enable at its port (RSZ-0085) and hold buffers on the scan links
#   into the flop (ODB-1211, RSZ-3006), as the first trial of this script
#   showed. What keeps them unchanged is the check below.
# - spares_check STAGE: every spare of reports/spares.txt is there with its
#   master, location, orientation and status, the gates and ties dont_touch,
#   and, in the base, with every input but the clock and scan pins on its
#   tie net; any change fails the stage.
#
# Island cells, in two rows of the island (names spare_<n>_<cell>):
#   lower row: flop (sg13g2_sdfrbpq_1), mux2_1, buf_4, nand2_2 x2
#   upper row: nor2_2 x2, a21oi_1, o21ai_1, inv_2 x2, tielo x2, tiehi,
#              antennanp
# The island has two tie-low cells where the plan lists one, since the
# library's fanout limit of 8 holds for ties too: 22 tied inputs and the
# diode need three ties of at most 8 loads (physical plan, section 9.1).

set ::spare_cells {
  lower flop  sg13g2_sdfrbpq_1
  lower mux0  sg13g2_mux2_1
  lower buf0  sg13g2_buf_4
  lower nand0 sg13g2_nand2_2
  lower nand1 sg13g2_nand2_2
  upper nor0  sg13g2_nor2_2
  upper nor1  sg13g2_nor2_2
  upper aoi0  sg13g2_a21oi_1
  upper oai0  sg13g2_o21ai_1
  upper inv0  sg13g2_inv_2
  upper inv1  sg13g2_inv_2
  upper lo0   sg13g2_tielo
  upper lo1   sg13g2_tielo
  upper hi0   sg13g2_tiehi
  upper dio0  sg13g2_antennanp
}
# Tie of each input: lo0, lo1 and hi0 take at most 8 loads each.
set ::spare_ties {
  flop D lo0  flop RESET_B hi0
  nand0 A lo0  nand0 B lo0  nand1 A lo0  nand1 B lo0  nor0 A lo0  nor0 B lo0
  dio0 A lo0
  nor1 A lo1  nor1 B lo1  aoi0 A1 lo1  aoi0 A2 lo1  aoi0 B1 lo1
  oai0 A1 lo1  oai0 A2 lo1  oai0 B1 lo1
  inv0 A hi0  inv1 A hi0  mux0 A0 hi0  mux0 A1 hi0  mux0 S hi0  buf0 A hi0
}
# Gap between two cells of an island, in sites, so that the placement
# padding of one site on each side holds beside them
set ::spare_gap 2

proc spare_um {value} {
  return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Proc: spine bounds from the SRAM columns
# ----------------------------------------------------------------------------
proc spare_spine {} {
  set west_right -1e9
  set east_left 1e9
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([spare_um [$core xMin]] + [spare_um [$core xMax]]) / 2.0}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[spare_um [$box xMax]] < $middle} {
      set west_right [expr {max($west_right, [spare_um [$box xMax]])}]
    } else {
      set east_left [expr {min($east_left, [spare_um [$box xMin]])}]
    }
  }
  return [list [expr {$west_right + $::env(MACRO_HALO)}] [expr {$east_left - $::env(MACRO_HALO)}]]
}

# ----------------------------------------------------------------------------
# Proc: grid points
# ----------------------------------------------------------------------------
# The box is split into cells of about the pitch, one point in the middle
# of each, so that no place lies farther from a point than half a cell's
# diagonal.
proc spare_grid {left bottom right top pitch} {
  set columns [expr {max(1, round(($right - $left) / $pitch))}]
  set rows    [expr {max(1, round(($top - $bottom) / $pitch))}]
  set dx [expr {($right - $left) / $columns}]
  set dy [expr {($top - $bottom) / $rows}]
  set points {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend points [list [expr {$left + ($i + 0.5) * $dx}] [expr {$bottom + ($j + 0.5) * $dy}]]
    }
  }
  return $points
}

# ----------------------------------------------------------------------------
# Proc: try an island at a point
# ----------------------------------------------------------------------------
# Returns the placements of the island's cells centred on x, y, or {} if a
# row is missing there or a cell would overlap a hard blockage, a fixed
# instance or another island. Obstacles are boxes in dbu.
proc spare_layout {x y obstacles} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site [ord::microns_to_dbu 0.48]
  set gap [expr {$::spare_gap * $site}]
  # Row under the point and the one above
  set lower_row ""
  set ydbu [ord::microns_to_dbu $y]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$ydbu >= [$box yMin] && $ydbu < [$box yMax]
        && [ord::microns_to_dbu $x] >= [$box xMin] && [ord::microns_to_dbu $x] < [$box xMax]} {
      set lower_row $row
      break
    }
  }
  if {$lower_row eq ""} {
    return {}
  }
  set lower_box [$lower_row getBBox]
  set upper_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$lower_box yMax] && [$box xMin] <= [ord::microns_to_dbu $x] && [$box xMax] > [ord::microns_to_dbu $x]} {
      set upper_row $row
      break
    }
  }
  if {$upper_row eq ""} {
    return {}
  }
  # Width of each row of the island
  set widths [dict create lower 0 upper 0]
  foreach {side name master} $::spare_cells {
    set width [[$db findMaster $master] getWidth]
    if {[dict get $widths $side] > 0} {
      dict incr widths $side $gap
    }
    dict incr widths $side $width
  }
  set width [expr {max([dict get $widths lower], [dict get $widths upper])}]
  set placements {}
  foreach {side row} [list lower $lower_row upper $upper_row] {
    set box [$row getBBox]
    set left [expr {[ord::microns_to_dbu $x] - $width / 2}]
    set left [expr {[$box xMin] + $site * (($left - [$box xMin]) / $site)}]
    if {$left < [$box xMin] || $left + $width > [$box xMax]} {
      return {}
    }
    set cursor $left
    foreach {cell_side name master} $::spare_cells {
      if {$cell_side ne $side} continue
      set cell_width [[$db findMaster $master] getWidth]
      set cell_box [list $cursor [$box yMin] [expr {$cursor + $cell_width}] [$box yMax]]
      foreach obstacle $obstacles {
        lassign $obstacle x1 y1 x2 y2
        if {[lindex $cell_box 0] < $x2 && [lindex $cell_box 2] > $x1
            && [lindex $cell_box 1] < $y2 && [lindex $cell_box 3] > $y1} {
          return {}
        }
      }
      lappend placements $name $master $cursor [$box yMin] [$row getOrient] $cell_box
      set cursor [expr {$cursor + $cell_width + $gap}]
    }
  }
  return $placements
}

# Nearest legal island to a point: rows up and down, then steps sideways
proc spare_find {x y obstacles area} {
  lassign $area left bottom right top
  foreach dx {0 -12 12 -24 24 -36 36} {
    foreach dy {0 -3.78 3.78 -7.56 7.56 -11.34 11.34 -15.12 15.12 -18.9 18.9 -22.68 22.68} {
      set px [expr {$x + $dx}]
      set py [expr {$y + $dy}]
      if {$px < $left || $px > $right || $py < $bottom || $py > $top} continue
      set placements [spare_layout $px $py $obstacles]
      if {[llength $placements]} {
        return $placements
      }
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Proc: create the islands
# ----------------------------------------------------------------------------
proc spares_create {report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set core_bottom [spare_um [$core yMin]]
  set core_top    [spare_um [$core yMax]]
  lassign [spare_spine] spine_left spine_right
  set margin 12.0

  # Obstacles: hard blockages and fixed instances (macros with their halo,
  # read registers)
  set obstacles {}
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }

  # Grid points: the coarse grid over the whole spine, the fine grid over
  # the areas named, each point once
  set spine_area [list [expr {$spine_left + $margin}] [expr {$core_bottom + $margin}] \
                       [expr {$spine_right - $margin}] [expr {$core_top - $margin}]]
  set points {}
  foreach point [spare_grid $spine_left $core_bottom $spine_right $core_top $::env(SPARE_PITCH)] {
    lappend points [concat coarse $point]
  }
  set fine 0
  foreach area $::env(SPARE_FINE_AREAS) {
    lassign [split $area :] region part
    set found 0
    foreach {name bottom top limit units} $::env(SPINE_REGIONS) {
      if {$name ne $region} continue
      set found 1
      set left $spine_left
      set right $spine_right
      switch -- $part {
        ""     {}
        east   { set left [expr {($spine_left + $spine_right) / 2.0}] }
        west   { set right [expr {($spine_left + $spine_right) / 2.0}] }
        default { error "spares.tcl: unknown part $part of $area" }
      }
      foreach point [spare_grid $left $bottom $right $top $::env(SPARE_FINE_PITCH)] {
        lassign $point px py
        set near 0
        foreach other $points {
          if {hypot([lindex $other 1] - $px, [lindex $other 2] - $py) < 0.5 * $::env(SPARE_FINE_PITCH)} {
            set near 1
            break
          }
        }
        if {!$near} {
          lappend points [list fine $px $py]
          incr fine
        }
      }
    }
    if {!$found} {
      error "spares.tcl: no spine region $region for SPARE_FINE_AREAS"
    }
  }

  # Islands beside the stop logic, by query: the mean of the cells that
  # drive the stop net back to the count register, in the channel's mouth
  set stop_net [$block findNet $::env(STOP_NET)]
  if {$stop_net eq "NULL"} {
    error "spares.tcl: no stop net $::env(STOP_NET)"
  }
  set driver [$stop_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "spares.tcl: stop net $::env(STOP_NET) has no driver"
  }
  lassign [[$driver getInst] getLocation] stop_x stop_y
  set stop_x [spare_um $stop_x]
  set stop_y [spare_um $stop_y]
  set mouth_area [list [expr {$spine_left - $::env(MOUTH_DEPTH)}] $core_bottom \
                       [expr {$spine_right + $::env(MOUTH_DEPTH)}] $core_top]

  set islands {}
  set index 0
  set missed {}
  # Stop islands first, nearest the stop logic, one on each side of it
  for {set k 0} {$k < $::env(SPARE_STOP)} {incr k} {
    set side [expr {$k % 2 ? 1 : -1}]
    set placements {}
    foreach offset {20 32 44 56 68 80} {
      set placements [spare_find [expr {$stop_x + $side * $offset}] $stop_y $obstacles $mouth_area]
      if {[llength $placements]} break
    }
    if {![llength $placements]} {
      error "spares.tcl: no room for a spare island beside the stop logic at $stop_x $stop_y"
    }
    lappend islands [list stop $index $placements]
    foreach {name master x y orient box} $placements {
      lappend obstacles $box
    }
    incr index
  }
  foreach point $points {
    lassign $point kind px py
    set placements [spare_find $px $py $obstacles $spine_area]
    if {![llength $placements]} {
      lappend missed [format "%s %.1f %.1f" $kind $px $py]
      continue
    }
    lappend islands [list $kind $index $placements]
    foreach {name master x y orient box} $placements {
      lappend obstacles $box
    }
    incr index
  }

  # Cells, ties and nets
  set clock_net ""
  set clock_port [$block findBTerm core_clk]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "spares.tcl: no core_clk port net"
  }
  set clock_net [$clock_port getNet]
  set file [open $report w]
  puts $file "# Spare cells: island kind index, then cell master x y orient (dbu) and tied inputs. Written by flow/scripts/spares.tcl"
  set counts [dict create coarse 0 fine 0 stop 0]
  set area 0.0
  set cells 0
  foreach island $islands {
    lassign $island kind n placements
    dict incr counts $kind
    set made [dict create]
    foreach {name master x y orient box} $placements {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${n}_$name]
      if {$inst eq "NULL"} {
        error "spares.tcl: cannot create spare_${n}_$name"
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict set made $name $inst
      set area [expr {$area + [spare_um [[$inst getMaster] getWidth]] * [spare_um [[$inst getMaster] getHeight]]}]
      incr cells
    }
    foreach tie {lo0 lo1 hi0} {
      set inst [dict get $made $tie]
      set net [odb::dbNet_create $block spare_${n}_${tie}_net]
      [$inst findITerm [expr {[string match lo* $tie] ? "L_LO" : "L_HI"}]] connect $net
    }
    foreach {name pin tie} $::spare_ties {
      set net [$block findNet spare_${n}_${tie}_net]
      [[dict get $made $name] findITerm $pin] connect $net
    }
    [[dict get $made flop] findITerm CLK] connect $clock_net
    set flop [dict get $made flop]
    lassign [$flop getLocation] fx fy
    puts $file [format "island %s %d %.2f %.2f" $kind $n [spare_um $fx] [spare_um $fy]]
  }
  close $file
  spares_write $report
  puts [format "Spare islands: %d on the coarse grid, %d on the fine grid, %d beside the stop logic; %d cells, %.0f um2" \
    [dict get $counts coarse] [dict get $counts fine] [dict get $counts stop] $cells $area]
  foreach point $missed {
    puts "Spare islands: no room at $point"
  }
  if {[llength $missed] > 0.05 * [llength $points]} {
    error "spares.tcl: [llength $missed] of [llength $points] grid points found no room"
  }
  return [llength $islands]
}

# ----------------------------------------------------------------------------
# Proc: the list of spare cells that later stages compare against
# ----------------------------------------------------------------------------
proc spare_record {inst} {
  lassign [$inst getLocation] x y
  set inputs {}
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} continue
    set pin [[$term getMTerm] getName]
    if {$pin in {CLK SCD SCE}} continue
    set net [$term getNet]
    lappend inputs $pin=[expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  return [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [lsort $inputs]]
}

proc spares_write {report} {
  set file [open $report a]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      puts $file [concat cell [spare_record $inst]]
    }
  }
  close $file
}

# ----------------------------------------------------------------------------
# Proc: dont_touch of every spare cell and tie net
# ----------------------------------------------------------------------------
# Called once the scan chains are stitched, since no pin of a dont_touch
# cell or net can be connected (ODB-0373). The flops are left out (above).
proc spares_hold {} {
  set block [ord::get_db_block]
  # Supplies first: global_connect skips a dont_touch cell (ODB-0383).
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match spare_*_flop [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_net [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# ----------------------------------------------------------------------------
# Proc: compare the spares with the list written at placement
# ----------------------------------------------------------------------------
# SPARE_LIST names the list (default: this build's reports/spares.txt);
# SPARE_CONNECTIONS 0 leaves the input connections out (the late change
# connects some spares on purpose). Fails the stage on any difference.
proc spares_check {stage} {
  set list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "$::env(BUILD)/reports/spares.txt"}]
  set connections [expr {[info exists ::env(SPARE_CONNECTIONS)] ? $::env(SPARE_CONNECTIONS) : 1}]
  if {![file exists $list]} {
    error "spares.tcl: no spare list $list"
  }
  set block [ord::get_db_block]
  set file [open $list]
  set expected {}
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "cell"} {
      lappend expected [lrange $line 1 end]
    }
  }
  close $file
  if {![llength $expected]} {
    error "spares.tcl: the spare list $list holds no cell"
  }
  set problems {}
  set names {}
  foreach entry $expected {
    lassign $entry name master x y orient inputs
    lappend names $name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name removed"
      continue
    }
    set now [spare_record $inst]
    if {[lindex $now 1] ne $master} {
      lappend problems "$name is [lindex $now 1], was $master"
    }
    if {[lrange $now 2 4] ne [list $x $y $orient]} {
      lappend problems "$name moved from $x $y $orient to [lrange $now 2 4]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {$connections && [lindex $now 5] ne $inputs} {
      lappend problems "$name inputs [lindex $now 5], were $inputs"
    }
    if {![$inst isDoNotTouch] && ![string match *_flop $name]} {
      lappend problems "$name is not dont_touch"
    }
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        lappend problems "$name/[[$term getMTerm] getName] has no supply"
      }
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr count
    }
  }
  if {$count != [llength $expected]} {
    lappend problems "$count spare cells, [llength $expected] listed"
  }
  set out [open $::env(BUILD)/reports/spares_$stage.txt w]
  puts $out "# Spare cells after $stage against $list (connections checked: $connections). Written by flow/scripts/spares.tcl"
  puts $out "spare cells: $count, listed: [llength $expected], changes: [llength $problems]"
  foreach problem $problems {
    puts $out "  $problem"
  }
  close $out
  puts "Spare cells after $stage: $count, [llength $problems] changes"
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    error "spares.tcl: [llength $problems] changes to spare cells after $stage"
  }
}
