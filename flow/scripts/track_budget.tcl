# ============================================================================
# track_budget.tcl : placed nets across the spine and channel cuts
# ============================================================================
source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(BUILD)/3_2_place.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Net boxes
# ----------------------------------------------------------------------------
# Each signal net's pin bounding box stands for its route.
set boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    if {!$found} {
      set box [[$term getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs [um $x]
    lappend ys [um $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $xs] < 2} continue
  lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------
# A vertical cut at x across the heights y1 to y2 counts the nets that run
# east-west through it; a horizontal cut counts north-south nets.
proc across_x {x y1 y2} {
  set count 0
  foreach box $::boxes {
    lassign $box left bottom right top
    if {$left < $x && $right > $x && $top > $y1 && $bottom < $y2} {
      incr count
    }
  }
  return $count
}
proc across_y {y x1 x2} {
  set count 0
  foreach box $::boxes {
    lassign $box left bottom right top
    if {$bottom < $y && $top > $y && $right > $x1 && $left < $x2} {
      incr count
    }
  }
  return $count
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set west_right 0.0
set east_left  1e9
foreach macro $macros {
  lassign $macro name x1 y1 x2 y2
  if {$x1 < [um [$core xMin]] + 100} {
    set west_right [expr {max($west_right, $x2)}]
  } else {
    set east_left [expr {min($east_left, $x1)}]
  }
}
set mouth $::env(MOUTH_DEPTH)

set file [open $::env(BUILD)/reports/track_budget.txt w]
puts $file [format "%-44s %8s" "Cut" "Nets"]

# Channel halves: east-west nets where each half meets its mouth
set bands {}
foreach macro $macros {
  lassign $macro name x1 y1 x2 y2
  if {$x1 < [um [$core xMin]] + 100} {
    lappend bands [list $y1 $y2]
  }
}
set bands [lsort -real -decreasing -index 0 $bands]
set names {displacement a back b}
for {set i 0} {$i < 4} {incr i} {
  set channel_top    [lindex $bands $i 0]
  set channel_bottom [lindex $bands [expr {$i + 1}] 1]
  set name [lindex $names $i]
  if {$name eq "back"} continue
  set halo $::env(MACRO_HALO)
  foreach {side x} [list west [expr {$west_right + $halo - $mouth}] east [expr {$east_left - $halo + $mouth}]] {
    puts $file [format "%-44s %8d" "channel $name, $side half (x [format %.0f $x])" \
      [across_x $x $channel_bottom $channel_top]]
  }
}

# Spine: north-south nets at each band edge
foreach band $bands {
  foreach y $band {
    puts $file [format "%-44s %8d" "spine at y [format %.0f $y]" \
      [across_y $y $west_right $east_left]]
  }
}

# Over the macro rows: east-west nets that cross a column inside a band
foreach band $bands {
  lassign $band y1 y2
  set middle [expr {($y1 + $y2) / 2.0}]
  puts $file [format "%-44s %8d" "over row at y [format %.0f $middle], west column" \
    [across_x [expr {$west_right - 392}] $y1 $y2]]
  puts $file [format "%-44s %8d" "over row at y [format %.0f $middle], east column" \
    [across_x [expr {$east_left + 392}] $y1 $y2]]
}
close $file
puts [exec cat $::env(BUILD)/reports/track_budget.txt]
