# ============================================================================
# eco.tcl : metal-only late change on a spare island
# ============================================================================
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/eco_route.tcl

set base     $::env(ECO_BASE)
set build    $::env(ECO_BUILD)
set reports  $build/reports
set scratch  $build/eco_route
file mkdir $reports

# ECO_START reads another database (a placed one, with ECO_ROUTE=0), and
# ECO_NEGATIVE makes one deliberate bad change, which must fail the script.
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set start_db [setting ECO_START $base/6_final.odb]
set routing  [setting ECO_ROUTE 1]
set negative [setting ECO_NEGATIVE none]
if {$negative ni {none held antenna logic instance}} {
  error "eco.tcl: ECO_NEGATIVE is none, held, antenna, logic or instance, not $negative"
}
set start_time [clock seconds]

proc elapsed {step} {
  puts [format "eco.tcl: %-28s %5d s" $step [expr {[clock seconds] - $::start_time}]]
}

read_db $start_db
set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Procs
# ----------------------------------------------------------------------------
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc placement_of {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc loads {net} {
  return [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  error "eco.tcl: [$inst getName] has no output"
}

proc instances {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [placement_of $inst]
  }
  return $found
}

# Pins of every net, ports included
proc net_pins {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins [lmap term [$net getITerms] {string cat [[$term getInst] getName]/[[$term getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {string cat port/[$bterm getName]}]
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

proc instance_changes {before} {
  set after [instances]
  set found {}
  dict for {name old} $before {
    if {![dict exists $after $name]} {
      lappend found "$name removed"
    } elseif {[dict get $after $name] ne $old} {
      lappend found "$name was $old, is [dict get $after $name]"
    }
  }
  dict for {name new} $after {
    if {![dict exists $before $name]} {
      lappend found "$name added ($new)"
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Proc: clock trees from their ports
# ----------------------------------------------------------------------------
# Tree cells are buffers, inverters, delay cells and clock gates; every
# other load is a sink.
proc clock_tree {ports} {
  set block [ord::get_db_block]
  set cells [dict create]
  set sinks [dict create]
  set nets {}
  foreach port $ports {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach term [loads $net] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set output ""
      if {[string match sg13g2_*lgcp_* $master]} {
        set output GCLK
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set output X
      } elseif {[string match sg13g2_inv_* $master]} {
        set output Y
      }
      if {$output eq ""} {
        dict lappend sinks [$net getName] "[$inst getName]/[[$term getMTerm] getName]"
      } elseif {![dict exists $cells [$inst getName]]} {
        dict set cells [$inst getName] [placement_of $inst]
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return [list $cells $sinks]
}

# ----------------------------------------------------------------------------
# Proc: scan chains from scan_in to scan_out
# ----------------------------------------------------------------------------
# A chain link may pass through buffers and hold delay cells.
proc ports_behind {net} {
  set ports {}
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    lappend ports {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    set next "NULL"
    foreach term [loads $net] {
      if {[is_buffer [$term getInst]]} {
        set next [[[$term getInst] findITerm X] getNet]
      }
    }
    set net $next
  }
  return $ports
}

proc chain_next {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [loads $net] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {($pin eq "SCD" && [is_scan_flop $inst]) || ($pin eq "D" && [string match sg13g2_dl* $master])} {
        lappend found $inst
      } elseif {[string match sg13g2_and2_* $master]} {
        foreach port [ports_behind [[$inst findITerm X] getNet]] {
          if {[string match scan_out* $port]} {
            lappend found $port
          }
        }
      }
    }
  }
  return $found
}

proc scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set i 0} {[set port [$block findBTerm "scan_in\[$i\]"]] ne "NULL"} {incr i} {
    set line [list "scan_in\[$i\]"]
    set net [$port getNet]
    while 1 {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        error "eco.tcl: chain $i after [lindex $line end] has [llength $next] successors"
      }
      set next [lindex $next 0]
      if {[string match scan_out* $next]} {
        lappend line $next
        break
      }
      lappend line [$next getName]
      set net [[$next findITerm Q] getNet]
      if {[llength $line] > 100000} {
        error "eco.tcl: chain $i does not end"
      }
    }
    lappend chains $line
  }
  if {![llength $chains]} {
    error "eco.tcl: no scan_in port"
  }
  return $chains
}

# ----------------------------------------------------------------------------
# Proc: die, core and pin shapes
# ----------------------------------------------------------------------------
proc outline {} {
  set block [ord::get_db_block]
  set shapes {}
  foreach area [list [$block getDieArea] [$block getCoreArea]] {
    lappend shapes [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# ----------------------------------------------------------------------------
# Proc: nets in a check_antennas report
# ----------------------------------------------------------------------------
proc antenna_nets {report} {
  if {![file exists $report]} {
    error "eco.tcl: no antenna report $report"
  }
  set names {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $file
  return $names
}

# ----------------------------------------------------------------------------
# Proc: logic value of a net from the count bits and the stopped flop
# ----------------------------------------------------------------------------
# Each cell is evaluated by its Liberty function, back from the net to the
# nets whose values are given. Any register or undriven net on the way fails.
proc pin_function {master pin} {
  global pin_functions
  set key $master/$pin
  if {![dict exists $pin_functions $key]} {
    set ports [get_lib_pins */$key]
    if {![llength $ports]} {
      error "eco.tcl: no Liberty pin $key"
    }
    dict set pin_functions $key [string map {* && + ||} [[lindex $ports 0] function]]
  }
  return [dict get $pin_functions $key]
}
set pin_functions [dict create]

proc logic_value {net} {
  global logic_known logic_cache
  set name [$net getName]
  if {[dict exists $logic_known $name]} {
    return [dict get $logic_known $name]
  }
  if {[dict exists $logic_cache $name]} {
    return [dict get $logic_cache $name]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco.tcl: net $name of the stop logic has no driver"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    error "eco.tcl: the stop logic reads $name from [$inst getName], which is neither a count register nor the stopped flop"
  }
  set values {}
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} continue
    if {[$term getNet] eq "NULL"} {
      error "eco.tcl: [$inst getName]/[[$term getMTerm] getName] in the stop logic is not connected"
    }
    lappend values [list [[$term getMTerm] getName] [logic_value [$term getNet]]]
  }
  set mapping {}
  foreach pair [lsort -command {apply {{a b} {expr {[string length [lindex $b 0]] - [string length [lindex $a 0]]}}}} $values] {
    lappend mapping {*}$pair
  }
  set value [expr [string map $mapping [pin_function [$master getName] [[$driver getMTerm] getName]]]]
  dict set logic_cache $name $value
  return $value
}

# Nets that break the rule, over every count and stopped state. The rule
# takes free entries in five bits, as the RTL does, so counts over 16 wrap
# to large free counts and stop nothing.
set fifo_depth  16
set stop_free   6
set resume_free 8
proc rule_misses {nets hysteresis} {
  global logic_known logic_cache count_nets stopped_net fifo_depth stop_free resume_free
  set misses {}
  for {set count 0} {$count < 32} {incr count} {
    foreach stopped [expr {$hysteresis ? {0 1} : {0}}] {
      set logic_known [dict create]
      for {set k 0} {$k < 5} {incr k} {
        dict set logic_known [[lindex $count_nets $k] getName] [expr {($count >> $k) & 1}]
      }
      if {$hysteresis} {
        dict set logic_known [$stopped_net getName] $stopped
      }
      set logic_cache [dict create]
      set free [expr {($fifo_depth - $count) & 31}]
      set expected [expr {$free < $stop_free || ($stopped && $free < $resume_free)}]
      foreach net $nets {
        if {[logic_value $net] != $expected} {
          lappend misses "count $count stopped $stopped: [$net getName] is [logic_value $net], the rule gives $expected"
        }
      }
    }
  }
  return $misses
}

# ============================================================================
# Base database
# ============================================================================
set before_instances [instances]
set before_pins [net_pins]
set outline_before [outline]

set ::clock_tree_built 1
read_constraints
source $::env(FLOW_DIR)/scripts/parasitics.tcl

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
lassign [clock_tree $clock_ports] tree_before sinks_before
set chains_before [scan_chains]

if {$routing} {
  set wires_before [wire_signatures]
  check_antennas -report_file $reports/eco_base_antennas.txt
  set antenna_before [antenna_nets $reports/eco_base_antennas.txt]
}
elapsed "base read"

# ----------------------------------------------------------------------------
# Count register and old stop logic
# ----------------------------------------------------------------------------
set count_registers {}
set count_nets {}
for {set k 0} {$k < 5} {incr k} {
  set register [$block findInst [db_name "$::env(ECO_COUNT)\[$k\]_reg"]]
  if {$register eq "NULL" || [[$register findITerm Q] getNet] eq "NULL"} {
    error "eco.tcl: no count register $::env(ECO_COUNT)\[$k\]_reg with a Q net"
  }
  lappend count_registers $register
  lappend count_nets [[$register findITerm Q] getNet]
}
if {[$block findInst [db_name "$::env(ECO_COUNT)\[5\]_reg"]] ne "NULL"} {
  error "eco.tcl: the count register $::env(ECO_COUNT) has more than five bits"
}

# The stop net of the settings may be behind buffers that repair added; the
# net that the root gate drives is the one that is cut.
set named_stop [$block findNet $::env(STOP_NET)]
if {$named_stop eq "NULL" || [$named_stop getFirstOutput] eq "NULL"} {
  error "eco.tcl: no driven stop net $::env(STOP_NET)"
}
set root [[$named_stop getFirstOutput] getInst]
while {[is_buffer $root]} {
  set driver [[[$root findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco.tcl: the stop net is driven by a buffer without an input"
  }
  set root [$driver getInst]
}
set stop_net [[output_term $root] getNet]
set root_pin [[[output_term $root] getMTerm] getName]
puts "eco.tcl: stop net [$stop_net getName], root gate [$root getName] ([[$root getMaster] getName])"

set stopped_net ""
set misses [rule_misses [list $stop_net $named_stop] 0]
if {[llength $misses]} {
  error "eco.tcl: the base's stop logic does not give stop below $stop_free free: [lindex $misses 0]"
}

# ----------------------------------------------------------------------------
# Island
# ----------------------------------------------------------------------------
# The island nearest the count register, by the distance from the centre of
# the five registers to the centre of the island's cells
set spare_list $base/reports/spares.txt
if {![file exists $spare_list]} {
  error "eco.tcl: no spare list $spare_list"
}
set register_x 0
set register_y 0
foreach register $count_registers {
  lassign [center $register] x y
  incr register_x [expr {$x / 5}]
  incr register_y [expr {$y / 5}]
}
set island ""
set file [open $spare_list]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] ne "island"} continue
  lassign $line - kind n
  set cells [lmap inst [$block getInsts] {expr {[string match spare_${n}_* [$inst getName]] ? $inst : [continue]}}]
  if {![llength $cells]} {
    error "eco.tcl: island $n of $spare_list has no cells in the database"
  }
  set island_x 0
  set island_y 0
  foreach inst $cells {
    lassign [center $inst] x y
    incr island_x [expr {$x / [llength $cells]}]
    incr island_y [expr {$y / [llength $cells]}]
  }
  set reach [distance [list $register_x $register_y] [list $island_x $island_y]]
  if {$island eq "" || $reach < $island_reach} {
    set island $n
    set island_kind $kind
    set island_reach $reach
  }
}
close $file
if {$island eq ""} {
  error "eco.tcl: $spare_list lists no island"
}

set spare [dict create]
foreach name {flop mux0 buf0 nand0 nand1 nor0 nor1 aoi0 oai0 inv0 inv1 lo0 lo1 hi0 dio0} {
  set inst [$block findInst spare_${island}_$name]
  if {$inst eq "NULL"} {
    error "eco.tcl: island $island has no spare_${island}_$name"
  }
  dict set spare $name $inst
}
set flop [dict get $spare flop]
set stopped_net [[$flop findITerm Q] getNet]
set tie_nets [lmap tie {lo0 lo1 hi0} {[output_term [dict get $spare $tie]] getNet}]
foreach inst [dict values $spare] {
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] in {CLK SCD SCE}} continue
    if {[$term getNet] ni $tie_nets} {
      error "eco.tcl: [$inst getName]/[[$term getMTerm] getName] is not on a tie of its island"
    }
  }
}
puts [format "eco.tcl: island %d (%s), %.1f um from the count register" $island $island_kind \
  [ord::dbu_to_microns $island_reach]]

# ----------------------------------------------------------------------------
# Reset net
# ----------------------------------------------------------------------------
# The reset net of a count register, or a net that a sibling buffer drives
# from the same source, with room under the library's fanout limit
# (MAX_FANOUT); the one with the fewest loads wins.
proc load_count {net} {
  return [expr {[llength [loads $net]] + [llength [$net getBTerms]]}]
}
set candidates [dict create]
foreach register $count_registers {
  set candidate [[$register findITerm RESET_B] getNet]
  if {$candidate eq "NULL"} continue
  dict set candidates [$candidate getName] $candidate
  set source_driver [$candidate getFirstOutput]
  if {$source_driver eq "NULL" || ![string match sg13g2_buf_* [[[$source_driver getInst] getMaster] getName]]} continue
  set source [[[$source_driver getInst] findITerm A] getNet]
  foreach term [loads $source] {
    set inst [$term getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set sibling [[$inst findITerm X] getNet]
    if {$sibling ne "NULL"} {
      dict set candidates [$sibling getName] $sibling
    }
  }
}
set reset_net ""
dict for {name net} $candidates {
  set count [load_count $net]
  if {$count < $::env(MAX_FANOUT) && ($reset_net eq "" || $count < $reset_loads)} {
    set reset_net $net
    set reset_loads $count
  }
}
# Where none has room (run r30: the count registers' reset net and its
# siblings all had eight loads), the buffer tree that the count registers'
# reset comes through: every net driven by an sg13g2_buf_* cell below the
# last buffer ahead of the reset's source, the source net itself left out.
# The net with room whose nearest pin stands closest to the island's flop
# wins, so that the change adds the least wire; recovery and removal at the
# flop are timed in sign-off.
set reset_tier "a count register's reset net or a sibling's"
if {$reset_net eq ""} {
  set top [[[lindex $count_registers 0] findITerm RESET_B] getNet]
  while 1 {
    set driver [$top getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set above [[[$driver getInst] findITerm A] getNet]
    set above_driver [$above getFirstOutput]
    if {$above_driver eq "NULL" || ![string match sg13g2_buf_* [[[$above_driver getInst] getMaster] getName]]} break
    set top $above
  }
  set tree [dict create]
  set pending [list $top]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $tree [$net getName]]} continue
    dict set tree [$net getName] $net
    foreach term [loads $net] {
      set inst [$term getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set below [[$inst findITerm X] getNet]
      if {$below ne "NULL"} {
        lappend pending $below
      }
    }
  }
  lassign [[$flop findITerm RESET_B] getAvgXY] found flop_x flop_y
  set reset_reach ""
  dict for {name net} $tree {
    set count [load_count $net]
    if {$count >= $::env(MAX_FANOUT)} continue
    set reach ""
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] found x y
      if {!$found} continue
      set d [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
      if {$reach eq "" || $d < $reach} {
        set reach $d
      }
    }
    if {$reach eq ""} continue
    if {$reset_net eq "" || $reach < $reset_reach || ($reach == $reset_reach && $count < $reset_loads)} {
      set reset_net $net
      set reset_loads $count
      set reset_reach $reach
    }
  }
  set candidates $tree
  set reset_tier [format "the reset's buffer tree, nearest pin %.1f um from the flop" \
    [expr {$reset_net eq "" ? 0 : [ord::dbu_to_microns $reset_reach]}]]
}
if {$reset_net eq ""} {
  error "eco.tcl: no net of the count registers' reset buffer tree has room under the fanout limit"
}
puts "eco.tcl: reset net [$reset_net getName] ($reset_tier), $reset_loads loads"

# ----------------------------------------------------------------------------
# Timing ahead of the change
# ----------------------------------------------------------------------------
# Placement parasitics on both sides of the change, so that the two can be
# compared. They read worse than extraction.
estimate_parasitics -placement
proc worst_through {pins corner delay} {
  set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner]
  return [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
}

proc worst_to {pins corner delay} {
  set paths [find_timing_paths -to $pins -path_delay $delay -corner $corner]
  return [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
}

set timing_before [dict create]
foreach {corner delay} {slow max slow min fast max fast min} {
  dict set timing_before $corner $delay [list [format %.3f [sta::worst_slack -corner $corner -$delay]] \
    [worst_through [get_pins [$root getName]/$root_pin] $corner $delay]]
}
elapsed "objects found"

# ============================================================================
# Netlist change
# ============================================================================
# New stop = free < 6, or stopped and free < 8. Since free < 6 implies
# free < 8, this is free < 6, or stopped and 9 <= count <= 15, and the
# island's gates make the second term as nor(nand(count[3], count[2] |
# count[1] | count[0]), count[4]). The term that c4 | c3 & (c2 | c1 | c0)
# would give also stops at counts 17 to 31, where the RTL's five-bit free
# count wraps and stops nothing. Inputs: count bit k, the stopped flop, the
# old term, or another cell's output.
set logic {
  nor0  A   count1
  nor0  B   count0
  inv0  A   count2
  nand0 A   inv0
  nand0 B   nor0
  nand1 A   count3
  nand1 B   nand0
  nor1  A   nand1
  nor1  B   count4
  aoi0  A1  stopped
  aoi0  A2  nor1
  aoi0  B1  free_below_6
  inv1  A   aoi0
}
set stop_driver inv1
if {$negative eq "logic"} {
  set logic {
    nor0  A   count1
    nor0  B   count0
    inv0  A   count2
    nand0 A   inv0
    nand0 B   nor0
    aoi0  A1  count3
    aoi0  A2  nand0
    aoi0  B1  count4
    inv1  A   aoi0
    mux0  A0  free_below_6
    mux0  A1  inv1
    mux0  S   stopped
  }
  set stop_driver mux0
}

set used [lsort -unique [concat flop $stop_driver [lmap {cell pin source} $logic {set cell}]]]
foreach name $used {
  [dict get $spare $name] setDoNotTouch 0
}
foreach net $tie_nets {
  $net setDoNotTouch 0
}

# The one cut in the old logic: its root gate drives the old term alone.
set free_below_6 [odb::dbNet_create $block spare_${island}_free_below_6]
[output_term $root] connect $free_below_6

proc source_net {source} {
  global count_nets stopped_net free_below_6 spare island block
  if {[regexp {^count([0-4])$} $source -> k]} {
    return [lindex $count_nets $k]
  }
  switch -- $source {
    stopped      { return $stopped_net }
    free_below_6 { return $free_below_6 }
  }
  set term [output_term [dict get $spare $source]]
  if {[$term getNet] in [list "NULL" {*}$::tie_nets]} {
    $term connect [odb::dbNet_create $block spare_${island}_${source}_[string tolower [[$term getMTerm] getName]]]
  }
  return [$term getNet]
}

set connections {}
foreach {cell pin source} $logic {
  lappend connections [list [dict get $spare $cell] $pin [source_net $source]]
}
[output_term [dict get $spare $stop_driver]] connect $stop_net
lappend connections [list $flop D $stop_net] [list $flop RESET_B $reset_net]
foreach connection $connections {
  lassign $connection inst pin net
  [$inst findITerm $pin] connect $net
}

foreach name $used {
  if {$name ne "flop"} {
    [dict get $spare $name] setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

if {$negative eq "instance"} {
  set buffer [dict get $spare buf0]
  lassign [$buffer getLocation] x y
  $buffer setPlacementStatus PLACED
  $buffer setLocation [expr {$x + [ord::microns_to_dbu 0.48]}] $y
}
elapsed "netlist change"

# ----------------------------------------------------------------------------
# Checks of the netlist change
# ----------------------------------------------------------------------------
set failures {}
set moved [instance_changes $before_instances]
if {[llength $moved]} {
  error "eco.tcl: [llength $moved] instances differ from the base, first: [lindex $moved 0]"
}

set misses [rule_misses [list $stop_net $named_stop [[$flop findITerm D] getNet]] 1]
if {[llength $misses]} {
  error "eco.tcl: [llength $misses] states break the stop rule, first: [lindex $misses 0]"
}
set misses [rule_misses [list $free_below_6] 0]
if {[llength $misses]} {
  error "eco.tcl: the old term breaks free < $stop_free: [lindex $misses 0]"
}

set after_pins [net_pins]
set changed {}
foreach name [lsort -unique [concat [dict keys $before_pins] [dict keys $after_pins]]] {
  set old [expr {[dict exists $before_pins $name] ? [dict get $before_pins $name] : {}}]
  set new [expr {[dict exists $after_pins $name] ? [dict get $after_pins $name] : {}}]
  if {$old ne $new} {
    lappend changed $name
  }
}
set fanout_high 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco.tcl: net $name was removed"
  }
  set fanout_high [expr {max($fanout_high, [load_count $net])}]
  if {[load_count $net] > $::env(MAX_FANOUT)} {
    lappend failures "net $name has [load_count $net] loads, over the limit of $::env(MAX_FANOUT)"
  }
}
puts "eco.tcl: [llength $changed] nets with changed pins"

# ============================================================================
# Routing of the changed nets
# ============================================================================
set rerouted {}
set held_changed {}
set freed {}
set frees 0
set check_freed 0
set antenna_new {}
set markers "not routed"
set diode_net ""
if {$routing} {
  set route_options [dict create \
    lefs        [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] \
    threads     $::env(ROUTE_THREADS) \
    grt_layers  $::env(GRT_LAYERS) \
    adjustments $::env(ROUTE_ADJUSTMENT) \
    layers      $::env(SIGNAL_LAYERS) \
    iterations  $::env(ECO_DRT_ITERATIONS)]

  # Markers of the scratch route that name a changed net
  proc route_markers {report nets} {
    if {![file exists $report]} {
      error "eco.tcl: no router report $report"
    }
    set total 0
    set ours 0
    set file [open $report]
    while {[gets $file line] >= 0} {
      if {[regexp {^violation type} $line]} {
        incr total
      } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source [regexp -all -inline {\S+} $sources] {
          if {[regexp {^net:(.*)$} $source -> name] && $name in $nets} {
            incr ours
            break
          }
        }
      }
    }
    close $file
    return [list $total $ours]
  }

  set routed $changed
  if {$negative eq "held"} {
    lappend routed [[[$flop findITerm SCE] getNet] getName]
  }
  # Held nets that a marker of the scratch route names with a changed net:
  # signal nets only, never a clock, supply, special or dont_touch net
  proc marker_partners {report nets} {
    set block [ord::get_db_block]
    set partners {}
    set file [open $report]
    while {[gets $file line] >= 0} {
      if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
      set names {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend names $name
        }
      }
      set ours [llength [lmap name $names {expr {$name in $nets ? $name : [continue]}}]]
      if {!$ours} continue
      foreach name $names {
        if {$name in $nets || $name in $partners} continue
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
        lappend partners $name
      }
    }
    close $file
    return $partners
  }

  # A scratch route of the nets in ::routed into folder. Where it leaves a
  # marker on one of them, the held signal nets named with it are freed
  # (added to ::routed and ::freed) and the nets are routed again, at most
  # ECO_FREE_ROUNDS times: in run r29 the router left two Metal2 shorts
  # between the stop net and a held net whose wire passed the root gate's
  # output pin, and it cannot move a held wire. Freed nets keep their pins,
  # and the report lists them. Returns the router's marker count in the die.
  proc route_freeing {folder} {
    splice_wires [route_nets $::routed $folder $::route_options]
    lassign [route_markers $folder/eco_route_drc.rpt $::routed] markers ours
    set rounds 0
    while {$ours} {
      set partners [marker_partners $folder/eco_route_drc.rpt $::routed]
      if {$rounds >= $::env(ECO_FREE_ROUNDS) || ![llength $partners]} {
        error "eco.tcl: $ours router markers on changed nets after [llength $::freed] held nets freed, see $folder/eco_route_drc.rpt"
      }
      incr rounds
      incr ::frees
      puts "eco.tcl: $ours router markers on changed nets; held nets freed: [join $partners { }]"
      lappend ::freed {*}$partners
      lappend ::routed {*}$partners
      set folder $folder/free_$rounds
      splice_wires [route_nets $::routed $folder $::route_options]
      lassign [route_markers $folder/eco_route_drc.rpt $::routed] markers ours
    }
    return $markers
  }
  set markers [route_freeing $scratch]
  elapsed "routing"

  check_antennas -report_file $reports/eco_antennas.txt
  set antenna_new [lmap name [antenna_nets $reports/eco_antennas.txt] {expr {$name in $antenna_before ? [continue] : $name}}]

  # The island's diode takes the one changed net that breaks an antenna
  # ratio, and the two nets are routed again.
  set diode [dict get $spare dio0]
  if {[llength $antenna_new] == 1 && [lindex $antenna_new 0] in $changed && $negative ne "antenna"} {
    set diode_net [$block findNet [lindex $antenna_new 0]]
    set diode_tie [[$diode findITerm A] getNet]
    $diode setDoNotTouch 0
    $diode_tie setDoNotTouch 0
    [$diode findITerm A] connect $diode_net
    $diode setDoNotTouch 1
    $diode_tie setDoNotTouch 1
    if {[load_count $diode_net] > $::env(MAX_FANOUT)} {
      lappend failures "net [$diode_net getName] has [load_count $diode_net] loads with the diode, over the limit of $::env(MAX_FANOUT)"
    }
    lappend changed [$diode_tie getName]
    set changed [lsort -unique $changed]
    set repaired [list [$diode_net getName] [$diode_tie getName]]
    splice_wires [route_nets $repaired $scratch/diode $route_options]
    lassign [route_markers $scratch/diode/eco_route_drc.rpt $repaired] markers ours
    if {$ours} {
      error "eco.tcl: $ours router markers on [join $repaired { and }], see $scratch/diode/eco_route_drc.rpt"
    }
    check_antennas -report_file $reports/eco_antennas.txt
    set antenna_new [lmap name [antenna_nets $reports/eco_antennas.txt] {expr {$name in $antenna_before ? [continue] : $name}}]
    elapsed "diode"
  }

  # The router's checker on the spliced wires (eco_route.tcl, check_spliced).
  # The held signal nets that its markers name with a changed net are freed
  # and every changed net is routed again (route_freeing); a marker that
  # names no net that can be freed becomes a blockage on its layer, a margin
  # of ECO_CHECK_GROW wider, for the routes after it. At most
  # ECO_CHECK_ROUNDS routes again; a marker left after that stops the
  # change. In run r30's base the first check found five Metal2 spacings
  # between changed nets and five held nets; blockages on them alone left
  # the next route with markers against the blockages at the count
  # register's pins.
  set checked $routed
  if {$diode_net ne ""} {
    set checked [lsort -unique [concat $checked $repaired]]
  }
  set blockages {}
  set reroutes 0
  set check_freed 0
  set grow [ord::microns_to_dbu $::env(ECO_CHECK_GROW)]
  while 1 {
    set report $reports/eco_check_$reroutes.rpt
    set found [check_spliced $checked $::env(ECO_CHECK_MARGIN) $report $scratch/check_session]
    puts "eco.tcl: wire check $reroutes: [llength $found] markers on changed nets"
    if {![llength $found]} break
    if {$reroutes >= $::env(ECO_CHECK_ROUNDS)} {
      error "eco.tcl: [llength $found] checker markers on changed nets after $reroutes routes again, see $report"
    }
    incr reroutes
    set partners [marker_partners $report $checked]
    if {[llength $partners]} {
      puts "eco.tcl: held nets freed by wire check [expr {$reroutes - 1}]: [join $partners { }]"
      lappend freed {*}$partners
      lappend checked {*}$partners
      incr check_freed [llength $partners]
    } else {
      foreach marker $found {
        lassign $marker layer x1 y1 x2 y2
        lappend blockages [list $layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] \
                                       [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
      }
      dict set route_options blockages $blockages
    }
    set routed $checked
    route_freeing $scratch/check_$reroutes
    set checked $routed
  }
  set check_summary "0 on changed nets after $check_freed held nets freed, [llength $blockages] blockages and $reroutes routes again"
  if {$reroutes} {
    check_antennas -report_file $reports/eco_antennas.txt
    set antenna_new [lmap name [antenna_nets $reports/eco_antennas.txt] {expr {$name in $antenna_before ? [continue] : $name}}]
  }
  elapsed "wire check"

  # A dangling 1 mm Metal1 wire on a gate pin of the island, toward the
  # die's centre
  if {$negative eq "antenna"} {
    set term [[dict get $spare aoi0] findITerm A1]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set die [$block getDieArea]
    set step [expr {$x > ([$die xMin] + [$die xMax]) / 2 ? -1 : 1}]
    set encoder [odb::dbWireEncoder]
    $encoder append [[$term getNet] getWire]
    $encoder newPath [[$db getTech] findLayer Metal1] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + $step * [ord::microns_to_dbu 1000]}] $y
    $encoder end
    check_antennas -report_file $reports/eco_antennas.txt
    set antenna_new [lmap name [antenna_nets $reports/eco_antennas.txt] {expr {$name in $antenna_before ? [continue] : $name}}]
  }

  if {[llength $antenna_new]} {
    lappend failures "new antenna violations on [join $antenna_new { }]"
  }

  set wires_after [wire_signatures]
  foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
    set old [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
    set new [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : {}}]
    if {$old ne $new} {
      lappend rerouted $name
      if {$name ni $changed && $name ni $freed} {
        lappend held_changed $name
      }
    }
  }
  if {[llength $held_changed]} {
    lappend failures "wires of [llength $held_changed] held nets changed: [join [lrange $held_changed 0 9] { }]"
  }
  elapsed "antenna and wire checks"
}

# ============================================================================
# Checks against the base
# ============================================================================
set moved [instance_changes $before_instances]
if {[llength $moved]} {
  lappend failures "[llength $moved] instances differ from the base, first: [lindex $moved 0]"
}
if {[outline] ne $outline_before} {
  lappend failures "die, core or pins differ from the base"
}

lassign [clock_tree $clock_ports] tree_after sinks_after
if {$tree_after ne $tree_before || $sinks_after ne $sinks_before} {
  lappend failures "clock tree cells or sinks differ from the base"
}

set chains_after [scan_chains]
if {$chains_after ne $chains_before} {
  lappend failures "scan chains differ from the base"
}
set file [open $reports/scan_chains.txt w]
foreach chain $chains_after {
  puts $file [join $chain " "]
}
close $file

# ----------------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set used_cells [lmap name $used {expr {$name eq "flop" ? [continue] : "spare_${island}_$name"}}]
set used_outputs [get_pins -of_objects [get_cells $used_cells] -filter "direction == output"]
set driver_pin [get_pins spare_${island}_$stop_driver/[[[output_term [dict get $spare $stop_driver]] getMTerm] getName]]
set flop_input [get_pins [$flop getName]/D]

set file [open $reports/eco_timing.txt w]
puts $file "Worst slack (ns) with placement parasitics: over all paths, through the"
puts $file "driver of the stop net (the old root gate in the base, the island's"
puts $file "gate after the change), through the outputs of the spare gates used and"
puts $file "into the spare flop"
puts $file ""
puts $file [format "%-6s %-6s %8s %8s %8s %8s %11s %10s" corner check all all stop stop "spare gates" "spare flop"]
puts $file [format "%-6s %-6s %8s %8s %8s %8s %11s %10s" "" "" base eco base eco eco eco]
foreach {corner delay} {slow max slow min fast max fast min} {
  lassign [dict get $timing_before $corner $delay] all_before stop_before
  puts $file [format "%-6s %-6s %8s %8.3f %8s %8s %11s %10s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
    $all_before [sta::worst_slack -corner $corner -$delay] $stop_before \
    [worst_through $driver_pin $corner $delay] \
    [worst_through $used_outputs $corner $delay] [worst_to $flop_input $corner $delay]]
}
puts $file ""
close $file
foreach {corner delay} {slow max fast min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  exec echo "Worst path through the stop driver, $corner corner, $check" >> $reports/eco_timing.txt
  report_checks -through $driver_pin -path_delay $delay -corner $corner -fields {slew cap fanout} \
    -digits 3 >> $reports/eco_timing.txt
  exec echo "Worst path into the spare flop, $corner corner, $check" >> $reports/eco_timing.txt
  report_checks -to $flop_input -path_delay $delay -corner $corner -fields {slew cap fanout} \
    -digits 3 >> $reports/eco_timing.txt
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
set file [open $reports/eco_changes.txt w]
puts $file "Instances compared   [dict size $before_instances] (name, master, location, orientation, status)"
puts $file "Instances changed    [llength $moved]"
foreach line $moved {
  puts $file "  $line"
}
puts $file ""
puts $file "Nets with changed pins ([llength $changed]): pins taken off (-) and put on (+)"
set after_pins [net_pins]
foreach name $changed {
  set old [expr {[dict exists $before_pins $name] ? [dict get $before_pins $name] : {}}]
  set new [dict get $after_pins $name]
  puts $file "  $name[expr {[dict exists $before_pins $name] ? {} : { (new)}}]"
  foreach pin $old {
    if {$pin ni $new} {
      puts $file "    - $pin"
    }
  }
  foreach pin $new {
    if {$pin ni $old} {
      puts $file "    + $pin"
    }
  }
}
puts $file ""
puts $file "Nets with changed wires ([llength $rerouted])"
foreach name $rerouted {
  puts $file "  $name[expr {$name in $held_changed ? { (held)} : $name in $freed ? { (held, freed)} : {}}]"
}
close $file

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set file [open $reports/eco_summary.txt w]
puts $file "Base database        $start_db"
puts $file [format "Island               %d (%s), %.1f um from the count register (centre of its five flops to the centre of the island's cells, x plus y)" \
  $island $island_kind [ord::dbu_to_microns $island_reach]]
puts $file "Cells used           [$flop getName] (stopped), [join $used_cells { }]"
puts $file "Stop net             [$stop_net getName], now driven by spare_${island}_$stop_driver"
puts $file "Old term free < 6    [$free_below_6 getName], from [$root getName] ([[$root getMaster] getName]), the one cut"
puts $file "Reset net            [$reset_net getName], [expr {$reset_loads + 1}] loads with the flop (of [dict size $candidates] candidates: $reset_tier)"
puts $file "Logic                64 states of count and stopped give the stop rule"
puts $file "Instances changed    [llength $moved]"
puts $file "Nets, pins changed   [llength $changed] (highest load count $fanout_high, limit $::env(MAX_FANOUT))"
if {$routing} {
  puts $file "Nets, wires changed  [llength $rerouted]"
  puts $file "Held nets changed    [llength $held_changed]"
  puts $file "Held nets freed      [llength $freed][expr {[llength $freed] ? " ([join $freed { }]): [expr {[llength $freed] - $check_freed}] for the router's markers in $frees routes again, $check_freed for the wire check's" : ""}]"
  puts $file "Router markers       $markers in the die after the scratch route, none on changed nets"
  puts $file "Checker markers      $check_summary (check_drc on the spliced wires)"
  puts $file "Antenna violations   [llength [antenna_nets $reports/eco_antennas.txt]] nets, [llength $antenna_before] in the base, new: [expr {[llength $antenna_new] ? [join $antenna_new { }] : "none"}]"
  puts $file "Spare diode          [expr {$diode_net eq "" ? "not used" : "on [$diode_net getName]"}]"
} else {
  puts $file "Routing              not run (ECO_ROUTE=0)"
}
puts $file ""
puts $file "Frozen items"
puts $file "  [expr {[llength $failures] ? [join $failures "\n  "] : "instances, outline, pins, clock tree, scan chains and held wires as in the base"}]"
close $file
puts [exec cat $reports/eco_summary.txt]

if {[llength $failures]} {
  error "eco.tcl: [join $failures {; }]"
}

write_db $build/$::env(ECO_ROUTED)
elapsed "done"
