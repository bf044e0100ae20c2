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
# Leaves of 7 sinks leave room for one more flop under the fanout limit of 8.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list                     $::env(CTS_BUFFERS) \
  -root_buf                     $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size         $::env(CTS_LEAF_SINKS) \
  -sink_clustering_max_diameter $::env(CTS_LEAF_DIAMETER) \
  -macro_clustering_size        $::env(CTS_LEAF_SINKS) \
  -distance_between_buffers     $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets

set_placement_padding -global -left 1 -right 1
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock branch
# ----------------------------------------------------------------------------
# Port budgets and latencies follow the built tree from here on.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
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

set flop_mean [lindex [clock_statistics [clock_latencies core_clk [clock_flop_pins core_clk]]] 2]
set lead_low  $::env(SRAM_CLOCK_LEAD_MIN)
set lead_high $::env(SRAM_CLOCK_LEAD_MAX)
set target [expr {$flop_mean - ($lead_low + $lead_high) / 2.0e9}]

set bands [dict create]
foreach pin [clock_sram_pins] {
  set term [sta::sta_to_db_pin $pin]
  dict lappend bands [lindex [[$term getInst] getLocation] 1] $term
}

set branches {}
dict for {row terms} $bands {
  set name sram_clock_[expr {[llength $branches] / 4}]
  set chain [tree_chain [[lindex $terms 0] getNet]]
  set old_nets [lsort -unique [lmap term $terms {$term getNet}]]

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
    $term disconnect
    $term connect $branch_net
  }
  foreach net $old_nets {
    remove_idle_buffers $net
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
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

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
