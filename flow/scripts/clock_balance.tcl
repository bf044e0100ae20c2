# ============================================================================
# clock_balance.tcl : clock gates against the free flops on the routed wires
# ============================================================================
# Sourced by route_repair.tcl after it has read the routed extraction and
# clock_report.tcl.
#
# The tree stage delays each early clock gate by buffers ahead of its clock
# pin (cts.tcl), judged on placement estimates. Those read a balance buffer
# at the far end of a long tree wire short: in run r27 the read registers
# behind g_read[2] were 0.05 ns before the free flops' mean after the tree
# and 0.21 ns after it once routed, and the back queue's gates stayed 0.18
# to 0.20 ns before it at both (run r28 record, section 1). Register skew
# at slow read 0.626 ns on sign-off's extraction of the routed wires
# (0.586 ns in sign-off's own figure) against the plan's 0.5 ns.
#
# Here each gate whose flops' mean latency lies more than
# ROUTED_BALANCE_TOLERANCE from the free flops' mean on the routed
# extraction is moved towards it. An early gate's balance buffer, the one
# nearest its clock pin, steps one cell at a time towards the slow end of
# CLOCK_BALANCE_LADDER; a swap keeps every net's pins, so the extraction
# still times every wire. A gate whose offset changes sign is left at the
# better of its last two cells. A late gate's tree wire is long and slow
# at its far end: on run r27's routed database the balance buffer ahead of
# g_read[2] saw a 306 ps input slew at slow. There the tree buffer that
# drives that wire (or the gate's own clock net, where the gate has no
# balance buffer) steps up to CLOCK_BALANCE_DRIVER, once, which took
# g_read[2]'s flops 0.11 ns earlier. A faster balance buffer did not help
# (sg13g2_buf_8: 0.212 to 0.208 ns late), since its larger input loads the
# same wire, and removing it made the gate 0.045 ns later once routed (the
# gate's own clock pin then saw the slow wire). Early gates with no balance
# buffer stay as they are. The caller legalizes the swapped cells, and the
# pass routes their nets again.
#
# On run r27's routed database, before repair, this took register skew at
# slow from 0.614 to 0.359 ns on the kit extraction (a trial of this script
# on that database, with the settings of flow/settings.mk; not committed).

proc balance_gated_pins {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend pins {*}[balance_gated_pins [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_sdf* $master]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

proc mean_latency {pins} {
  return [lindex [clock_statistics [clock_latencies core_clk $pins]] 2]
}

# Returns one row for each gate: name, flops, offset before, offset after,
# balance cell before and after, and the tree driver stepped up with its
# old cell (offsets in ns, positive when late).
proc routed_gate_balance {} {
  set block [ord::get_db_block]
  set ladder $::env(CLOCK_BALANCE_LADDER)
  set tolerance $::env(ROUTED_BALANCE_TOLERANCE)

  set gates {}
  set gated [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set pins [balance_gated_pins [[$inst findITerm GCLK] getNet]]
    if {![llength $pins] || ![llength [clock_latencies core_clk [lrange $pins 0 0]]]} continue
    lappend gates $inst $pins
    foreach pin $pins {
      dict set gated [get_full_name $pin] 1
    }
  }
  set free_pins {}
  foreach pin [clock_flop_pins core_clk] {
    if {![dict exists $gated [get_full_name $pin]]} {
      lappend free_pins $pin
    }
  }
  if {![llength $gates] || ![llength $free_pins]} {
    error "clock_balance: no clock gates or no free flops on core_clk"
  }

  # State of each gate: balance buffer, first cell, offsets seen, cells
  # tried, frozen
  set state [dict create]
  foreach {gate pins} $gates {
    set buffer ""
    set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match gate_balance_* [[$driver getInst] getName]]} {
      set buffer [$driver getInst]
    }
    set cell [expr {$buffer eq "" ? "-" : [[$buffer getMaster] getName]}]
    if {$buffer ne "" && [lsearch $ladder $cell] < 0} {
      error "clock_balance: [$buffer getName] is $cell, which CLOCK_BALANCE_LADDER does not hold"
    }
    dict set state [$gate getName] [dict create buffer $buffer first $cell \
      offsets {} cells [list $cell] frozen 0 driver -]
  }

  set free_mean [mean_latency $free_pins]
  set before [dict create]
  foreach {gate pins} $gates {
    dict set before [$gate getName] [expr {([mean_latency $pins] - $free_mean) * 1e9}]
  }

  for {set pass 0} {$pass < $::env(ROUTED_BALANCE_PASSES)} {incr pass} {
    set free_mean [mean_latency $free_pins]
    set changed 0
    foreach {gate pins} $gates {
      set name [$gate getName]
      set entry [dict get $state $name]
      set offset [expr {([mean_latency $pins] - $free_mean) * 1e9}]
      dict lappend entry offsets $offset
      set offsets [dict get $entry offsets]
      set cells [dict get $entry cells]
      if {[dict get $entry frozen] || abs($offset) <= $tolerance} {
        dict set state $name $entry
        continue
      }
      set buffer [dict get $entry buffer]
      # A change of sign after a swap: keep the better of the last two cells.
      if {[llength $cells] > 1 && [llength $offsets] > 1 && $offset * [lindex $offsets end-1] < 0} {
        if {abs([lindex $offsets end-1]) < abs($offset)} {
          replace_cell [$buffer getName] [lindex $cells end-1]
          dict lappend entry cells [lindex $cells end-1]
          incr changed
        }
        dict set entry frozen 1
        dict set state $name $entry
        continue
      }
      # A late gate's tree wire is long and its far end slow: the buffer
      # that drives it steps up to CLOCK_BALANCE_DRIVER, once. Neither a
      # faster balance buffer nor none helps there (clock_balance.tcl
      # header).
      if {$offset > 0} {
        set feed [expr {$buffer eq "" ? [$gate findITerm CLK] : [$buffer findITerm A]}]
        set driver [[$feed getNet] getFirstOutput]
        if {$driver ne "NULL"} {
          set driver [$driver getInst]
          set cell [[$driver getMaster] getName]
          if {[string match sg13g2_buf_* $cell] && $cell ne $::env(CLOCK_BALANCE_DRIVER)} {
            replace_cell [$driver getName] $::env(CLOCK_BALANCE_DRIVER)
            dict set entry driver "[$driver getName] $cell"
            incr changed
          }
        }
        dict set entry frozen 1
        dict set state $name $entry
        continue
      }
      set index [expr {$buffer eq "" ? -1 : [lsearch $ladder [[$buffer getMaster] getName]]}]
      set next [expr {$index - 1}]
      if {$next < 0} {
        dict set entry frozen 1
        dict set state $name $entry
        continue
      }
      replace_cell [$buffer getName] [lindex $ladder $next]
      dict lappend entry cells [lindex $ladder $next]
      dict set state $name $entry
      incr changed
    }
    puts "Routed clock balance: pass $pass, $changed balance buffers swapped"
    if {!$changed} break
  }

  set free_mean [mean_latency $free_pins]
  set rows {}
  foreach {gate pins} $gates {
    set name [$gate getName]
    set entry [dict get $state $name]
    set after [expr {([mean_latency $pins] - $free_mean) * 1e9}]
    lappend rows [list $name [llength $pins] [dict get $before $name] $after \
      [dict get $entry first] [lindex [dict get $entry cells] end] [dict get $entry driver]]
  }
  return $rows
}

proc write_balance_report {file_name title rows before after} {
  set file [open $file_name w]
  puts $file "# Written by flow/scripts/clock_balance.tcl: $title"
  puts $file "# Offset: the gate's flops' mean latency less the free flops' mean at slow (ns)"
  puts $file "# Cells: the balance buffer's, before and after; tree driver: the buffer that a late gate's"
  puts $file "# tree wire comes from, stepped up, with its cell before"
  puts $file [format "%-46s %5s %8s %8s  %-22s %-22s %s" gate flops before after "cell before" "cell after" "tree driver"]
  foreach row $rows {
    lassign $row name flops offset_before offset_after cell_before cell_after driver
    puts $file [format "%-46s %5d %8.3f %8.3f  %-22s %-22s %s" $name $flops $offset_before \
      $offset_after $cell_before $cell_after $driver]
  }
  puts $file [format "register skew before %.3f ns, after %.3f ns" $before $after]
  close $file
}

proc register_skew {} {
  lassign [clock_statistics [clock_latencies core_clk [clock_flop_pins core_clk]]] count least mean most
  return [expr {($most - $least) * 1e9}]
}
