# ============================================================================
# scan_chains.tcl : stitch eight scan chains by placement
# ============================================================================
# Sourced by place.tcl on the globally placed database, before design
# repair. The flops were swapped for scan flops in the floorplan stage.
#
# - Every scan flop joins one of eight chains of near-equal length.
# - Flops are ordered along a serpentine over the core: stripes of
#   SCAN_STRIPE um from south to north, west to east in even stripes and
#   east to west in odd ones. Each chain takes one stretch of that order.
# - The apb_pclk flops lead chain 0 and are followed by a lockup latch
#   (sg13g2_dllrq_1, open while apb_pclk is low, RESET_B tied high) ahead
#   of the chain's core_clk flops. No other chain changes clock.
# - No chain starts or ends on a synchronizer's first stage.
# - scan_in[i] feeds the first flop's SCD. scan_out[i] takes the last
#   flop's Q through an AND with scan_en, in place of the RTL's tie cell,
#   so that it stays 0 in functional mode as in the RTL (the last flop has
#   no reset, and its Q is unknown after reset).
# - Every scan flop's SCE takes scan_en.
# The order is written to reports/scan_chains.txt, one chain per line, for
# the shift simulation.
set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 8
set stripe [ord::microns_to_dbu $::env(SCAN_STRIPE)]

# ----------------------------------------------------------------------------
# Proc: clock port behind a clock pin, through buffers and clock gates
# ----------------------------------------------------------------------------
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_chains.tcl: clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_chains.tcl: clock net [$net getName] is driven by $master"
    }
  }
  error "scan_chains.tcl: clock net [$net getName] has no port within 32 levels"
}

# ----------------------------------------------------------------------------
# Proc: net on an output pin, made if the pin has none
# ----------------------------------------------------------------------------
proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

proc new_cell {master name near} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect_input {inst pin net} {
  set term [$inst findITerm $pin]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_chains.tcl: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "scan_chains.tcl: port $name has no net"
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan flops by clock and place
# ----------------------------------------------------------------------------
set flops [dict create core_clk {} apb_pclk {}]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    error "scan_chains.tcl: [$inst getName] is not a scan flop ($master)"
  }
  if {![string match sg13g2_sdf* $master]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    error "scan_chains.tcl: [$inst getName] is clocked from $root"
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $stripe}]
  set key  [expr {$band % 2 ? -$x : $x}]
  dict lappend flops $root [list $band $key [$inst getName] $inst]
  incr count
}
# lsort is stable and the last sort ranks first, so the order is stripe
# first, then position in the stripe, with the name breaking ties.
foreach root {core_clk apb_pclk} {
  dict set flops $root [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 \
    [lsort -index 2 [dict get $flops $root]]]] {lindex $entry 3}]
}

set apb  [dict get $flops apb_pclk]
set core [dict get $flops core_clk]
set length [expr {($count + $chain_count - 1) / $chain_count}]
if {[llength $apb] >= $length} {
  error "scan_chains.tcl: [llength $apb] apb_pclk flops do not fit in one chain of $length"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set chains {}
set first_core [expr {$length - [llength $apb]}]
lappend chains [concat $apb [lrange $core 0 [expr {$first_core - 1}]]]
set rest [lrange $core $first_core end]
set others [expr {$chain_count - 1}]
for {set i 0} {$i < $others} {incr i} {
  set from [expr {($i * [llength $rest]) / $others}]
  set to   [expr {(($i + 1) * [llength $rest]) / $others - 1}]
  lappend chains [lrange $rest $from $to]
}

# A synchronizer's first stage neither starts nor ends a chain: swap it
# inward with its neighbour.
proc first_stage {inst} {
  return [string match *first_stage_reg* [$inst getName]]
}

# Swap the flop at index with the nearest one that is no first stage,
# searching in direction step.
proc settle {chain index step} {
  if {![first_stage [lindex $chain $index]]} {
    return $chain
  }
  for {set other [expr {$index + $step}]} {$other >= 0 && $other < [llength $chain]} {incr other $step} {
    if {![first_stage [lindex $chain $other]]} {
      set flop [lindex $chain $index]
      lset chain $index [lindex $chain $other]
      lset chain $other $flop
      return $chain
    }
  }
  error "scan_chains.tcl: no flop to swap with [[lindex $chain $index] getName]"
}

# Nor does one feed the lockup latch at the end of chain 0's APB flops.
if {[llength $apb]} {
  lset chains 0 [settle [lindex $chains 0] [expr {[llength $apb] - 1}] -1]
}

set checked {}
foreach chain $chains {
  set chain [settle $chain [expr {[llength $chain] - 1}] -1]
  set chain [settle $chain 0 1]
  lappend checked $chain
}
set chains $checked

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set scan_enable [port_net scan_en]
set report [open $::env(BUILD)/reports/scan_chains.txt w]
set apb_count [llength $apb]
set latches 0
for {set i 0} {$i < $chain_count} {incr i} {
  set chain [lindex $chains $i]
  set previous [port_net "scan_in\[$i\]"]
  set line [list "scan_in\[$i\]"]
  set index 0
  foreach inst $chain {
    # Lockup latch where chain 0 passes from apb_pclk to core_clk
    if {$i == 0 && $index == $apb_count && $apb_count > 0} {
      set source [lindex $chain [expr {$index - 1}]]
      set latch [new_cell sg13g2_dllrq_1 scan_lockup_0 $source]
      set tie   [new_cell sg13g2_tiehi scan_lockup_0_tie $source]
      set tie_net [odb::dbNet_create $block scan_lockup_0_reset_b]
      [$tie findITerm L_HI] connect $tie_net
      connect_input $latch RESET_B $tie_net
      connect_input $latch D $previous
      connect_input $latch GATE_N [[$source findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_0_q]
      [$latch findITerm Q] connect $previous
      lappend line [$latch getName]
      incr latches
    }
    connect_input $inst SCD $previous
    connect_input $inst SCE $scan_enable
    set previous [output_net $inst Q]
    lappend line [$inst getName]
    incr index
  }

  # scan_out[i]: the tie cell of the RTL gives way to a buffer from the
  # last flop.
  set out_net [port_net "scan_out\[$i\]"]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_chains.tcl: scan_out\[$i\] is driven by [[$tie getMaster] getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  if {[llength [lmap term [$out_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]} {
    error "scan_chains.tcl: scan_out\[$i\] net has other loads"
  }
  set gate [new_cell sg13g2_and2_1 scan_out_gate_$i [lindex $chain end]]
  connect_input $gate A $previous
  connect_input $gate B $scan_enable
  [$gate findITerm X] connect $out_net
  lappend line "scan_out\[$i\]"

  puts $report [join $line " "]
  puts [format "Scan chain %d: %d flops" $i [llength $chain]]
}
close $report

# Tie cells left without a load (the scan inputs' old ties) go.
set removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set used 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isOutputSignal]} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      set used 1
    } else {
      odb::dbNet_destroy $net
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Scan chains: $removed unused tie cells removed"
puts "Scan chains: $count flops in $chain_count chains, $latches lockup latch"
