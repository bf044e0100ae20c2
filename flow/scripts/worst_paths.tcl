# ============================================================================
# worst_paths.tcl : worst paths of a checkpoint by path class
# ============================================================================
# PATHS_DB names the checkpoint, PATHS_PARASITICS is placement or
# global_routing, and PATHS_OUT the report.
source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built [expr {![string match *place* $::env(PATHS_DB)]}]
load_checkpoint $::env(PATHS_DB)
estimate_parasitics -$::env(PATHS_PARASITICS)

set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# The path's pins run from its end back to the clock port; the data part
# starts at the launching register's clock pin, the last clock pin on the
# way, or at the data input that starts the path.
proc data_pins {path} {
  set pins [lreverse [$path pins]]
  set start 0
  for {set i 0} {$i < [llength $pins]} {incr i} {
    if {[regexp {/(CLK|A_CLK)$} [get_full_name [lindex $pins $i]]]} {
      set start $i
    }
  }
  return [lrange $pins $start end]
}

# Distance from the start to the end of a path, and the length of the path
# itself, from each driver pin to the pin that it feeds
proc pin_point {pin} {
  set term [sta::sta_to_db_pin $pin]
  if {$term ne "NULL"} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
      lassign [[$term getInst] getLocation] x y
    }
  } else {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  return [list [um $x] [um $y]]
}

proc path_length {pins} {
  set length 0.0
  set last ""
  foreach pin $pins {
    set point [pin_point $pin]
    if {$last ne ""} {
      lassign $last x1 y1
      lassign $point x2 y2
      set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set last $point
  }
  lassign [pin_point [lindex $pins 0]] x1 y1
  lassign [pin_point [lindex $pins end]] x2 y2
  return [list [expr {abs($x2 - $x1) + abs($y2 - $y1)}] $length]
}

set file [open $::env(PATHS_OUT) w]
puts $file [format "%-12s %9s %9s %9s  %s" "Class" "Slack ns" "Span um" "Path um" "Start -> end"]
foreach {class from to} {
  D2 {*u_macro/A_CLK}             {read_data*_reg/D}
  D3 {read_data*_reg/CLK}         {*}
  mf_ready {mf_ready}             {*}
  mf_out {*}                      {mf_*}
  bm_in {bm_*}                    {*}
  step_in {step_*}                {*}
  fifo_stop {fifo_count*_reg/CLK}  {*}
  any {*}                         {*}
} {
  set args {}
  if {$from ne "*"} {
    set pins [get_pins -quiet $from]
    if {![llength $pins]} {
      set pins [get_ports -quiet $from]
    }
    set args [list -from $pins]
  }
  if {$to ne "*"} {
    set pins [get_pins -quiet $to]
    if {![llength $pins]} {
      set pins [get_ports -quiet $to]
    }
    lappend args -to $pins
  }
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $file [format "%-12s %9s" $class "none"]
    continue
  }
  set path_end [lindex $paths 0]
  set pins [data_pins [$path_end path]]
  lassign [path_length $pins] span wire
  puts $file [format "%-12s %9.3f %9.0f %9.0f  %s -> %s" $class [sta::time_sta_ui [$path_end slack]] \
    $span $wire [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
}
close $file
puts [exec cat $::env(PATHS_OUT)]
