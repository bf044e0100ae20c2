# ============================================================================
# port_buffers.tcl : one buffer of its own at every port
# ============================================================================
proc port_buffers_check {report {skipped {}}} {
  set block [ord::get_db_block]
  # Every signal port but the skipped ones (the clocks, which drive their
  # tree's root buffers) meets one buffer or delay cell and nothing else but
  # antenna diodes, and no second buffer follows a port buffer within 20 um.
  # A repeater farther along a long port net is repair's. A delay cell at
  # the pin is one that hold repair put in front of the port buffer; such
  # ports are counted, not failed.
  set port_report [open $report w]
  puts $port_report "# Buffers at each port of the final database. Written by flow/scripts/port_buffers.tcl"
  set port_problems {}
  set port_count 0
  set hold_cells 0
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
    set terms [lmap term [$net getITerms] {
      expr {[[[$term getInst] getMaster] getType] eq "CORE_ANTENNACELL" ? [continue] : $term}}]
    set masters [lmap term $terms {[[$term getInst] getMaster] getName}]
    if {[llength $terms] != 1 || ![regexp {^sg13g2_(buf|dlygate)} [lindex $masters 0]]} {
      lappend port_problems "$name meets [llength $terms] pins ([lsort -unique $masters])"
      continue
    }
    set buffer [[lindex $terms 0] getInst]
    set pin [expr {[$bterm getIoType] eq "INPUT" ? "X" : "A"}]
    set other [[$buffer findITerm $pin] getNet]
    set series ""
    if {$other ne "NULL"} {
      set far [lmap term [$other getITerms] {expr {[$term getInst] eq $buffer
        || [[[$term getInst] getMaster] getType] eq "CORE_ANTENNACELL" ? [continue] : $term}}]
      if {[llength $far] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $far 0] getInst] getMaster] getName]]} {
        set next [[lindex $far 0] getInst]
        lassign [$buffer getLocation] x1 y1
        lassign [$next getLocation] x2 y2
        set distance [ord::dbu_to_microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
        if {$distance <= 20.0 && [regexp {^sg13g2_dlygate} [[$buffer getMaster] getName]]} {
          set series "hold cell ahead of [$next getName]"
          incr hold_cells
        } elseif {$distance <= 20.0} {
          set series [$next getName]
          lappend port_problems [format "%s: %s in series with %s, %.1f um apart" $name [$buffer getName] $series $distance]
        }
      }
    }
    puts $port_report [format "%-24s %-28s %s" $name [$buffer getName] [expr {$series eq "" ? "one buffer" : "series $series"}]]
  }
  puts $port_report "ports with one buffer: [expr {$port_count - [llength $port_problems]}], of them with a hold cell ahead of the buffer: $hold_cells, problems: [llength $port_problems]"
  foreach problem $port_problems {
    puts $port_report "  $problem"
  }
  close $port_report
  puts "port_buffers.tcl: $port_count ports, $hold_cells with a hold cell ahead of the buffer, [llength $port_problems] without one buffer of their own"
  if {[llength $port_problems]} {
    error "port_buffers.tcl: [llength $port_problems] ports without one buffer of their own, first: [lindex $port_problems 0]"
  }
}
