# ============================================================================
# port_buffers.tcl : one buffer of its own at every port
# ============================================================================
proc port_buffers_check {report {skipped {}}} {
  set block [ord::get_db_block]
  # Every signal port but the clocks meets one buffer and nothing else, and
  # no second buffer stands in series with it within 20 um, as buffer_ports
  # put one beside an existing port buffer in release 1.0. A repeater
  # farther along a long port net is repair's. The clock ports drive their
  # tree's root buffer.
  set port_report [open $report w]
  puts $port_report "# Buffers at each port of the final database. Written by flow/scripts/port_buffers.tcl"
  set port_problems {}
  set port_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$name in $skipped} continue
    incr port_count
    if {$net eq "NULL"} {
      lappend port_problems "$name has no net"
      continue
    }
    set terms [$net getITerms]
    set masters [lmap term $terms {[[$term getInst] getMaster] getName}]
    if {[llength $terms] != 1 || ![string match sg13g2_buf_* [lindex $masters 0]]} {
      lappend port_problems "$name meets [llength $terms] pins ([lsort -unique $masters])"
      continue
    }
    set buffer [[lindex $terms 0] getInst]
    set pin [expr {[$bterm getIoType] eq "INPUT" ? "X" : "A"}]
    set other [[$buffer findITerm $pin] getNet]
    set series ""
    if {$other ne "NULL" && $name ni {core_clk apb_pclk}} {
      set far [lmap term [$other getITerms] {expr {[$term getInst] eq $buffer ? [continue] : $term}}]
      if {[llength $far] == 1 && [string match sg13g2_buf_* [[[[lindex $far 0] getInst] getMaster] getName]]} {
        set next [[lindex $far 0] getInst]
        lassign [$buffer getLocation] x1 y1
        lassign [$next getLocation] x2 y2
        set distance [ord::dbu_to_microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
        if {$distance <= 20.0} {
          set series [$next getName]
          lappend port_problems [format "%s: %s in series with %s, %.1f um apart" $name [$buffer getName] $series $distance]
        }
      }
    }
    puts $port_report [format "%-24s %-28s %s" $name [$buffer getName] [expr {$series eq "" ? "one buffer" : "series $series"}]]
  }
  puts $port_report "ports with one buffer: [expr {$port_count - [llength $port_problems]}], problems: [llength $port_problems]"
  foreach problem $port_problems {
    puts $port_report "  $problem"
  }
  close $port_report
  puts "port_buffers.tcl: $port_count ports, [llength $port_problems] without one buffer of their own"
  if {[llength $port_problems]} {
    error "port_buffers.tcl: [llength $port_problems] ports without one buffer of their own, first: [lindex $port_problems 0]"
  }
}
