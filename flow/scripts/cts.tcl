# ============================================================================
# cts.tcl : clock trees, timing repair after the tree
# ============================================================================
source $::env(FLOW_DIR)/scripts/load.tcl
load_checkpoint 3_2_place.odb

set reports $::env(BUILD)/reports

# Delay cells are barred from synthesis only. Hold repair needs them here.
set dont_use {}
foreach pattern $::env(CELL_DONT_USE) {
  if {![string match sg13g2_dlygate* $pattern]} {
    lappend dont_use $pattern
  }
}
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The SRAM clock pins stay off the tree builder's nets. It would give them
# a macro tree of their own and delay the register tree by a chain of
# buffers to match it, while the SRAM branches below lead the registers.
set block [ord::get_db_block]
set sram_clock_terms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set term [$inst findITerm A_CLK]
  $term disconnect
  lappend sram_clock_terms $term
}

# Leaves of 7 sinks leave room for one more flop under the fanout limit of 8.
source $::env(FLOW_DIR)/scripts/spares.tcl
repair_clock_inverters
clock_tree_synthesis \
  -buf_list                     $::env(CTS_BUFFERS) \
  -root_buf                     $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size         $::env(CTS_LEAF_SINKS) \
  -sink_clustering_max_diameter $::env(CTS_LEAF_DIAMETER) \
  -macro_clustering_size        $::env(CTS_LEAF_SINKS) \
  -distance_between_buffers     $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets {*}$::env(CTS_OPTIONS)

set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)

# ----------------------------------------------------------------------------
# SRAM clock branch
# ----------------------------------------------------------------------------
# Port budgets and latencies follow the built tree from here on.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
source $::env(FLOW_DIR)/scripts/clock_report.tcl

# Each band of two SRAMs gets its own buffer, fed from the tree net whose
# arrival lies the chosen lead ahead of the flops' mean latency. The tree
# builder balances the SRAMs with the flops, which helps neither the read
# path nor the SRAM input hold.
set block [ord::get_db_block]

proc tree_chain {net} {
  set chain {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    lappend chain $net [get_pins [$inst getName]/X]
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

proc remove_idle_buffers {net} {
  while {$net ne "NULL" && ![llength [lmap term [$net getITerms] {
      expr {[$term isInputSignal] ? $term : [continue]}}]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# ----------------------------------------------------------------------------
# Clock gates against the free branches
# ----------------------------------------------------------------------------
# The tree builder gives each gate's branch its own subtree and leaves it
# about 0.35 ns ahead of the free leaves (run r08). Buffers ahead of each
# early gate's clock pin bring its flops' mean to the free flops' mean.
proc gated_flop_pins {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend pins {*}[gated_flop_pins [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_sdf* $master]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

set gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set pins [gated_flop_pins [[$inst findITerm GCLK] getNet]]
  if {[llength $pins] && [llength [clock_latencies core_clk [lrange $pins 0 0]]]} {
    lappend gates $inst $pins
  }
}
set free_pins {}
set gated_names [dict create]
foreach {gate pins} $gates {
  foreach pin $pins {
    dict set gated_names [get_full_name $pin] 1
  }
}
foreach pin [clock_flop_pins core_clk] {
  if {![dict exists $gated_names [get_full_name $pin]]} {
    lappend free_pins $pin
  }
}

set gate_buffer [[ord::get_db] findMaster $::env(GATE_BALANCE_BUFFER)]
set inserted 0
for {set pass 0} {$pass < 8} {incr pass} {
  estimate_parasitics -placement
  set free_mean [lindex [clock_statistics [clock_latencies core_clk $free_pins]] 2]
  set settled 1
  foreach {gate pins} $gates {
    set gate_mean [lindex [clock_statistics [clock_latencies core_clk $pins]] 2]
    set early [expr {($free_mean - $gate_mean) * 1e9}]
    if {$pass == 0 || $early > $::env(GATE_BALANCE_TOLERANCE)} {
      puts [format "Clock gate %s: %d flops, %.3f ns ahead of the free flops" \
        [$gate getName] [llength $pins] $early]
    }
    if {$early <= $::env(GATE_BALANCE_TOLERANCE)} continue
    set clock_term [$gate findITerm CLK]
    set tree_net [$clock_term getNet]
    set buffer [odb::dbInst_create $block $gate_buffer "gate_balance_$inserted"]
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "gate_balance_$inserted"]
    $net setSigType CLOCK
    $clock_term disconnect
    $clock_term connect $net
    [$buffer findITerm A] connect $tree_net
    [$buffer findITerm X] connect $net
    incr inserted
    set settled 0
  }
  if {$settled} break
}
puts "Clock gates: $inserted balance buffers"
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)
estimate_parasitics -placement

set flop_mean [lindex [clock_statistics [clock_latencies core_clk [clock_flop_pins core_clk]]] 2]
set lead_low  $::env(SRAM_CLOCK_LEAD_MIN)
set lead_high $::env(SRAM_CLOCK_LEAD_MAX)
set target [expr {$flop_mean - ($lead_low + $lead_high) / 2.0e9}]

set bands [dict create]
foreach term $sram_clock_terms {
  dict lappend bands [lindex [[$term getInst] getLocation] 1] $term
}

# Tree path from the leaf of the nearest flop whose clock is not gated
set free_leaves {}
foreach pin [clock_flop_pins core_clk] {
  set term [sta::sta_to_db_pin $pin]
  set chain [tree_chain [$term getNet]]
  if {![llength $chain]} continue
  set top [[sta::sta_to_db_pin [lindex $chain end]] getInst]
  if {![llength [[[$top findITerm A] getNet] getBTerms]]} continue
  lappend free_leaves [$term getInst] $chain
}

proc nearest_chain {x y} {
  global free_leaves
  set best ""
  foreach {inst chain} $free_leaves {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set found $chain
    }
  }
  if {$best eq ""} {
    error "cts.tcl: no flop on an ungated leaf of core_clk"
  }
  return $found
}

set branches {}
dict for {row terms} $bands {
  set name sram_clock_[expr {[llength $branches] / 4}]
  set box [[lindex $terms 0] getBBox]
  set chain [nearest_chain [$box xMin] [$box yMin]]

  # Deepest tree net that still leaves room for the branch buffer
  set arrivals {}
  foreach {net pin} $chain {
    lappend arrivals [dict get [clock_latencies core_clk [list $pin]] $pin]
  }
  set level [expr {[llength $arrivals] - 1}]
  for {set i 0} {$i < [llength $arrivals]} {incr i} {
    if {[lindex $arrivals $i] <= $target - $::env(SRAM_BRANCH_DELAY) * 1e-9} {
      set level $i
      break
    }
  }

  set x 0
  set y 0
  foreach term $terms {
    set box [$term getBBox]
    set term_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set term_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr x [expr {$term_x / [llength $terms]}]
    incr y [expr {$term_y / [llength $terms]}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_BRANCH_BUFFER)] ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block $name]
  $branch_net setSigType CLOCK
  [$buffer findITerm X] connect $branch_net
  [$buffer findITerm A] connect [lindex $chain [expr {2 * $level}]]
  foreach term $terms {
    $term connect $branch_net
  }
  lappend branches $buffer [lmap {net pin} $chain {set net}] $level $terms
}

# Move a branch up the tree while it is late, and onto a weaker cell while
# it is early.
set slower $::env(SRAM_BRANCH_SLOWER)
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set flop_mean [lindex [clock_statistics [clock_latencies core_clk [clock_flop_pins core_clk]]] 2]
  set settled 1
  set adjusted {}
  foreach {buffer chain level terms} $branches {
    set pins [lmap term $terms {get_pins [[$term getInst] getName]/A_CLK}]
    set latest [tcl::mathfunc::max {*}[dict values [clock_latencies core_clk $pins]]]
    set earliest [tcl::mathfunc::min {*}[dict values [clock_latencies core_clk $pins]]]
    set lead_least [expr {($flop_mean - $latest) * 1e9}]
    set lead_most  [expr {($flop_mean - $earliest) * 1e9}]
    puts [format "SRAM branch %s: level %d, lead %.3f to %.3f ns" [$buffer getName] $level $lead_least $lead_most]
    if {$lead_least < $lead_low && $level + 1 < [llength $chain]} {
      set old [[$buffer findITerm A] getNet]
      [$buffer findITerm A] disconnect
      incr level
      [$buffer findITerm A] connect [lindex $chain $level]
      remove_idle_buffers $old
      set settled 0
    } elseif {$lead_most > $lead_high} {
      set index [lsearch $slower [[$buffer getMaster] getName]]
      if {$index >= 0 && $index + 1 < [llength $slower]} {
        $buffer swapMaster [[ord::get_db] findMaster [lindex $slower [expr {$index + 1}]]]
        set settled 0
      }
    }
    lappend adjusted $buffer $chain $level $terms
  }
  set branches $adjusted
  if {$settled} break
}

set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)

# ----------------------------------------------------------------------------
# Leaves over the sink limit
# ----------------------------------------------------------------------------
# A leaf with more than CTS_LEAF_SINKS sinks gets a second driver of the same
# cell for its eastern half, so that a late flop can still join any leaf.
# Inner tree nets are split the same way, since the builder gives the root
# buffer of each gated branch 16 buffers (run r17) against the library's
# fanout limit of 8.
set split 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set sinks {}
  set clocked 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lappend sinks [list [lindex [[$term getInst] getLocation] 0] $term]
    if {[[$term getMTerm] getName] in {CLK A_CLK}} {
      set clocked 1
    }
  }
  set leaf $clocked
  if {[$net getSigType] eq "CLOCK"} {
    set clocked 1
  }
  if {!$clocked || [llength $sinks] <= $::env(CTS_LEAF_SINKS)} continue
  set sinks [lsort -integer -index 0 $sinks]
  set half [expr {[llength $sinks] / 2}]
  set clone [odb::dbInst_create $block [$inst getMaster] "leaf_split_$split"]
  # A leaf's second driver stands by its sinks; an inner net's stands by the
  # first driver, so that both halves see the same input wire.
  if {$leaf} {
    lassign [[[lindex $sinks end 1] getInst] getLocation] x y
  } else {
    lassign [$inst getLocation] x y
  }
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  set clone_net [odb::dbNet_create $block "leaf_split_$split"]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  [$clone findITerm X] connect $clone_net
  foreach entry [lrange $sinks $half end] {
    set term [lindex $entry 1]
    $term disconnect
    $term connect $clone_net
  }
  incr split
}
puts "Clock leaves: $split split"
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)

# ----------------------------------------------------------------------------
# Register skew outliers
# ----------------------------------------------------------------------------
# The tree builder hangs a few flops on inner tree nets beside the leaf
# buffers, which leaves them a leaf stage ahead of the mean (run r32: 14
# flops of the gated branches, 0.2 to 0.29 ns early). Each gets a leaf
# buffer of its own. A buf_8 whose leaves lie far apart ends late (run r32:
# two, 0.22 to 0.27 ns behind the mean) and becomes a buf_16.
estimate_parasitics -placement
set latencies [clock_latencies core_clk [clock_flop_pins core_clk]]
set flop_mean [lindex [clock_statistics $latencies] 2]
set margin [expr {$::env(CTS_OUTLIER_MARGIN) * 1e-9}]
set early_master [[ord::get_db] findMaster $::env(CTS_EARLY_LEAF)]
set early 0
set late_parents [dict create]
foreach {pin latency} $latencies {
  set term [sta::sta_to_db_pin $pin]
  set net [$term getNet]
  if {$latency > $flop_mean + $margin} {
    set leaf [[$net getFirstOutput] getInst]
    if {[string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
      set driver [[[$leaf findITerm A] getNet] getFirstOutput]
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::env(CTS_LATE_FROM)} {
        dict set late_parents [[$driver getInst] getName] [$driver getInst]
      }
    }
    continue
  }
  if {$latency >= $flop_mean - $margin} continue
  set inner 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal] && [string match sg13g2_buf_* [[[$other getInst] getMaster] getName]]} {
      set inner 1
    }
  }
  if {!$inner} continue
  lassign [[$term getInst] getLocation] x y
  set buffer [odb::dbInst_create $block $early_master "early_leaf_$early"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block "early_leaf_$early"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf_net
  $term disconnect
  $term connect $leaf_net
  incr early
}
foreach inst [dict values $late_parents] {
  $inst swapMaster [[ord::get_db] findMaster $::env(CTS_LATE_TO)]
}
puts "Clock outliers: $early early flops on leaf buffers of their own, [dict size $late_parents] late parents sized up"
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
read_constraints
estimate_parasitics -placement
# The tree builder clones clock gates onto their enable nets, which leaves
# those nets without repair (one at 0.4 pF and a 7.7 ns slew in run r08).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)
optimize_mirroring
check_placement -verbose
global_connect

spares_check cts
write_db $::env(BUILD)/4_cts.odb

# ----------------------------------------------------------------------------
# Reports at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 3 > $reports/cts_hold.txt
clock_report $reports/cts_clock.txt
