# ============================================================================
# clock_report.tcl : insertion delay, register skew and SRAM offset
# ============================================================================

# ----------------------------------------------------------------------------
# Proc: late latency of a rising clock edge at each pin
# ----------------------------------------------------------------------------
# Arrivals are read from the clock tags of the pin's own paths, so that data
# arrivals and exceptions on the same vertex are never mistaken for latency.
proc clock_latencies {clock pins} {
  sta::worst_slack_cmd max
  set period_edge [[sta::find_clock $clock] time rise]
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} continue
      if {$name ne $clock} continue
      set time [expr {[$path arrival] - $period_edge}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
    if {$latest ne ""} {
      lappend found $pin $latest
    }
  }
  return $found
}

proc clock_statistics {latencies} {
  set values [dict values $latencies]
  if {![llength $values]} {
    return {0 0 0 0}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# ----------------------------------------------------------------------------
# Proc: flop clock pins and SRAM clock pins of one clock
# ----------------------------------------------------------------------------
# Clock gate latches are tree nodes, not sinks, and stay out of the skew.
# The SRAMs count as registers in the Liberty and are reported apart.
proc clock_flop_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *lgcp* $cell] || $cell eq $::env(SRAM)} continue
    lappend pins $pin
  }
  return $pins
}

proc clock_sram_pins {} {
  set pins {}
  foreach cell [get_cells -filter "ref_name == $::env(SRAM)"] {
    lappend pins [get_pins [get_full_name $cell]/A_CLK]
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Proc: largest sink count on a net that drives flop clock pins
# ----------------------------------------------------------------------------
proc clock_leaf_sinks {pins} {
  set largest 0
  set nets {}
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    set sinks 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr sinks
      }
    }
    set largest [expr {max($largest, $sinks)}]
  }
  return $largest
}

# ----------------------------------------------------------------------------
# Proc: clock pins of the registers behind the data ports of one clock
# ----------------------------------------------------------------------------
# Registers that capture a data input through logic, or launch a data
# output, found by a walk of the netlist from each port. Clocks, resets and
# the test ports are left out.
proc port_register_walk {net forward depth found_name} {
  upvar 1 $found_name found
  if {$depth > 24 || $net eq "NULL"} return
  if {$forward} {
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        if {[[$term getMTerm] getName] eq "D"} {
          dict set found [$inst getName] 1
        }
      } elseif {![[$inst getMaster] isBlock] && ![string match *lgcp* $master]
                && ![string match sg13g2_dl* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            port_register_walk [$output getNet] 1 [expr {$depth + 1}] found
          }
        }
      }
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      dict set found [$inst getName] 1
    } elseif {![[$inst getMaster] isBlock] && ![string match sg13g2_dl* $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          port_register_walk [$input getNet] 0 [expr {$depth + 1}] found
        }
      }
    }
  }
}

proc clock_port_register_pins {clock} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(core_clk|apb_pclk|core_rst_n|apb_presetn|scan_|test_mode)} $name]} continue
    port_register_walk [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}] 0 found
  }
  set pins {}
  foreach pin [clock_flop_pins $clock] {
    if {[dict exists $found [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Proc: clock and slack figures of a stage
# ----------------------------------------------------------------------------
proc clock_report {file_name} {
  set file [open $file_name w]
  puts $file "Slack, worst of the slow and fast corners"
  puts $file [format "  %-28s %10.3f ns" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $file [format "  %-28s %10.3f ns" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $file [format "  %-28s %10.3f ns" "hold WNS" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $file [format "  %-28s %10.3f ns" "hold TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

  set clock_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr clock_cells
    }
  }
  puts $file [format "  %-28s %10d" "clock tree cells" $clock_cells]

  foreach clock {core_clk apb_pclk} {
    set flops [clock_flop_pins $clock]
    lassign [clock_statistics [clock_latencies $clock $flops]] count early mean late
    puts $file ""
    puts $file "Clock $clock, late latency of the rising edge"
    puts $file [format "  %-28s %10d" "flops" $count]
    puts $file [format "  %-28s %10.3f ns" "insertion delay, least" [sta::time_sta_ui $early]]
    puts $file [format "  %-28s %10.3f ns" "insertion delay, mean" [sta::time_sta_ui $mean]]
    puts $file [format "  %-28s %10.3f ns" "insertion delay, most" [sta::time_sta_ui $late]]
    puts $file [format "  %-28s %10.3f ns" "skew at flops" [sta::time_sta_ui [expr {$late - $early}]]]
    puts $file [format "  %-28s %10d" "largest leaf" [clock_leaf_sinks $flops]]
    lassign [clock_statistics [clock_latencies $clock [clock_port_register_pins $clock]]] \
      count early mean_ports late
    puts $file [format "  %-28s %10d" "port registers" $count]
    puts $file [format "  %-28s %10.3f ns" "skew at port registers" [sta::time_sta_ui [expr {$late - $early}]]]
    if {$clock ne "core_clk"} continue

    puts $file ""
    puts $file "SRAM clock pins against the mean flop latency"
    dict for {pin latency} [clock_latencies $clock [clock_sram_pins]] {
      puts $file [format "  %-40s %8.3f ns, %6.3f ns early" [get_full_name $pin] \
        [sta::time_sta_ui $latency] [sta::time_sta_ui [expr {$mean - $latency}]]]
    }
  }
  close $file
}
