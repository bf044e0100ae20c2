# ============================================================================
# eco.tcl : functional change on the routed database
# ============================================================================
source $::env(FLOW_DIR)/scripts/load.tcl

set base    $::env(ECO_BASE)
set build   $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports
set start_time [clock seconds]

read_db $base/6_final.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# Module netlist and the names of its port nets (eco_synth.tcl)
source $build/eco_module.tcl

proc elapsed {step} {
  puts [format "eco.tcl: %-28s %5d s" $step [expr {[clock seconds] - $::start_time}]]
}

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
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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

# ----------------------------------------------------------------------------
# Proc: clock port behind a clock pin, through buffers and clock gates
# ----------------------------------------------------------------------------
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Proc: clock trees from their ports
# ----------------------------------------------------------------------------
# Tree cells are buffers, inverters, delay cells and clock gates; every
# other load is a sink. Returns the cells with their places and the sinks
# of each tree net.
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
# Proc: wire signatures, to count the nets that routing changes
# ----------------------------------------------------------------------------
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signatures [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $signatures
}

# ============================================================================
# Base database
# ============================================================================
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [placement_of $inst]
}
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

check_antennas -report_file $reports/eco_base_antennas.txt
set antenna_before [antenna_nets $reports/eco_base_antennas.txt]

set wires_before [wire_signatures]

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

proc output_pins {inst} {
  return [get_pins [lmap term [$inst getITerms] {
    expr {[$term isOutputSignal] ? "[$inst getName]/[[$term getMTerm] getName]" : [continue]}}]]
}

elapsed "base read"

# ============================================================================
# Module netlist
# ============================================================================
set cells {}
set inputs {}
set outputs {}
set file [open $build/eco_module.blif]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    .inputs  { lappend inputs {*}[lrange $words 1 end] }
    .outputs { lappend outputs {*}[lrange $words 1 end] }
    .subckt  {
      set pins {}
      foreach pair [lrange $words 2 end] {
        lappend pins {*}[split $pair =]
      }
      lappend cells [list [lindex $words 1] "" $pins]
    }
    .cname   { lset cells end 1 [lindex $words 1] }
    .names   { error "eco.tcl: module netlist holds logic outside cells: $line" }
    .gate    { error "eco.tcl: module netlist holds logic outside cells: $line" }
  }
}
close $file

# Clock and reset nets of the module are those on its flops' pins.
set clock_input ""
set reset_input ""
foreach cell $cells {
  lassign $cell type name pins
  if {[dict exists $pins CLK]} {
    set clock_input [dict get $pins CLK]
  }
  if {[dict exists $pins RESET_B]} {
    set reset_input [dict get $pins RESET_B]
  }
}

# Names of a port bit's net, from the top down
proc port_names {bit} {
  global eco_port_names
  regexp {^([^\[]+)(.*)$} $bit -> port index
  return [lmap name [dict get $eco_port_names $port] {string cat $name $index}]
}

# A port bit in the database, by the first of its names that is found there
proc port_net {bit} {
  foreach name [port_names $bit] {
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return "NULL"
}

set input_nets [dict create]
foreach bit $inputs {
  if {$bit in [list $clock_input $reset_input]} continue
  set net [port_net $bit]
  if {$net eq "NULL"} {
    error "eco.tcl: no net in the database for input $bit ([port_names $bit])"
  }
  dict set input_nets $bit $net
}

# ============================================================================
# Old stop logic
# ============================================================================
# The output net keeps its RTL name unless the flow removed the buffer that
# carried it. The base's synthesized netlist then names the cell that drove
# it, through the buffers.
proc base_driver {netlist names} {
  set aliases [dict create]
  set drivers [dict create]
  set file [open $netlist]
  set cell ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*assign\s+\\?(\S+)\s*=\s*\\?(\S+)\s*;} $line -> left right]} {
      dict set aliases $left $right
    } elseif {[regexp {^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\($} $line -> type name]} {
      set cell [list $type $name {}]
    } elseif {$cell ne "" && [regexp {^\s*\.(\w+)\(\\?([^ )]+) ?\),?$} $line -> pin net]} {
      lset cell 2 [concat [lindex $cell 2] [list $pin $net]]
      if {$pin in {X Y}} {
        dict set drivers $net $cell
      }
    }
  }
  close $file
  foreach name $names {
    for {set depth 0} {$depth < 8 && [dict exists $aliases $name]} {incr depth} {
      set name [dict get $aliases $name]
    }
    for {set depth 0} {$depth < 32 && [dict exists $drivers $name]} {incr depth} {
      lassign [dict get $drivers $name] type cell pins
      if {![string match sg13g2_buf_* $type]} {
        return $cell
      }
      set name [dict get $pins A]
    }
  }
  return ""
}

set output_bit [lindex $outputs 0]
if {[llength $outputs] != 1} {
  error "eco.tcl: the module has [llength $outputs] outputs, this script replaces one"
}
set stop_net [port_net $output_bit]
if {$stop_net ne "NULL"} {
  set root [[$stop_net getFirstOutput] getInst]
  while {[is_buffer $root]} {
    set root [[[$root findITerm A] getNet] getFirstOutput]
    if {$root eq "NULL"} {
      error "eco.tcl: $output_bit is driven by a buffer without an input"
    }
    set root [$root getInst]
  }
} else {
  set name [base_driver $base/1_synth.v [port_names $output_bit]]
  if {$name eq ""} {
    error "eco.tcl: no driver of $output_bit in $base/1_synth.v"
  }
  set root [$block findInst [db_name $name]]
  if {$root eq "NULL"} {
    error "eco.tcl: $name, the driver of $output_bit in the base netlist, is not in the database"
  }
}
set stop_net ""
foreach term [$root getITerms] {
  if {[$term isOutputSignal]} {
    set stop_net [$term getNet]
  }
}
puts "eco.tcl: $output_bit is [$stop_net getName], driven by [$root getName]"
set stop_loads [lsort [lmap term [loads $stop_net] {expr {"[[$term getInst] getName]/[[$term getMTerm] getName]"}}]]

set timing_before [dict create]
foreach {corner delay} {slow max slow min fast max fast min} {
  dict set timing_before $corner $delay [list [format %.3f [sta::worst_slack -corner $corner -$delay]] \
    [worst_through [output_pins $root] $corner $delay]]
}

# Cone from the module's inputs to the stop net
set boundary [lmap net [dict values $input_nets] {$net getName}]
set cone [dict create [$root getName] $root]
set todo [list $root]
while {[llength $todo]} {
  set inst [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    if {[$net getName] in $boundary || [$net getSigType] in {POWER GROUND}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco.tcl: the stop logic reads [$net getName], which has no driver"
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[string match sg13g2_tie* [$master getName]]} continue
    if {[$master isSequential] || [$master isBlock]} {
      error "eco.tcl: the stop logic reads [$net getName] from [$source getName], not a module input"
    }
    if {![dict exists $cone [$source getName]]} {
      dict set cone [$source getName] $source
      lappend todo $source
    }
  }
}

# Cells whose every load lies in the removed part go; shared cells stay.
set removed [dict create [$root getName] $root]
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $cone {
    if {[dict exists $removed $name]} continue
    set own 1
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      if {[llength [[$term getNet] getBTerms]]} {
        set own 0
      }
      foreach load [loads [$term getNet]] {
        if {![dict exists $removed [[$load getInst] getName]]} {
          set own 0
        }
      }
    }
    if {$own} {
      dict set removed $name $inst
      set changed 1
    }
  }
}
puts "eco.tcl: old stop logic of [dict size $cone] cells, [dict size $removed] only serve the stop"

# FIFO count register: its reset goes to the new flops. The reset net of a
# count register, or a net that a sibling buffer drives from the same
# source, is taken if it has room under the library's fanout limit
# (MAX_FANOUT); the one with the fewest loads wins. On the r20b base the
# first count register's reset net had eight loads already, and the new
# flop made nine (sign-off's fanout check, run r20b).
proc load_count {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}
set reset_net ""
set candidates {}
dict for {bit net} $input_nets {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]} {
    set reset_term [[$driver getInst] findITerm RESET_B]
    if {$reset_term ne "NULL" && [$reset_term getNet] ne "NULL"} {
      set candidate [$reset_term getNet]
      dict set candidates [$candidate getName] [list $candidate [$driver getInst]]
      set source_driver [$candidate getFirstOutput]
      if {$source_driver ne "NULL" && [string match sg13g2_buf_* [[[$source_driver getInst] getMaster] getName]]} {
        set source [[[$source_driver getInst] findITerm A] getNet]
        foreach term [$source getITerms] {
          set inst [$term getInst]
          if {[$term getIoType] ne "INPUT" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
          set sibling [[$inst findITerm X] getNet]
          if {$sibling ne "NULL"} {
            dict set candidates [$sibling getName] [list $sibling [$driver getInst]]
          }
        }
      }
    }
  }
}
set fewest ""
dict for {name entry} $candidates {
  set loads [load_count [lindex $entry 0]]
  if {$loads < $::env(MAX_FANOUT) && ($fewest eq "" || $loads < $fewest)} {
    set fewest $loads
    lassign $entry reset_net count_register
  }
}
if {$reset_input ne "" && $reset_net ne ""} {
  puts "eco.tcl: reset net [$reset_net getName] with $fewest loads, of [dict size $candidates] candidates"
}
if {$reset_input ne "" && $reset_net eq ""} {
  error "eco.tcl: no reset net of the count registers, or of a sibling buffer, has room under the fanout limit"
}

# ============================================================================
# Netlist change
# ============================================================================
# Nets whose pins change lose their wires before incremental routing.
set_routing_layers -signal $::env(GRT_LAYERS) -clock $::env(GRT_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
elapsed "incremental routing open"

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] 1
  }
}

# Old cells
set anchor_x 0
set anchor_y 0
dict for {name inst} $removed {
  lassign [center $inst] x y
  incr anchor_x [expr {$x / [dict size $removed]}]
  incr anchor_y [expr {$y / [dict size $removed]}]
  foreach term [$inst getITerms] {
    touch [$term getNet]
  }
}
dict for {name inst} $removed {
  odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# New nets: inputs and the output by their database nets, the rest by name
set nets [dict merge $input_nets [dict create $output_bit $stop_net]]
proc module_net {name} {
  global nets eco_path block
  if {![dict exists $nets $name]} {
    set local [expr {[string match {$*} $name] ? "eco_net_[dict size $nets]" : $name}]
    set full [db_name "$eco_path.$local"]
    if {[$block findNet $full] ne "NULL"} {
      error "eco.tcl: net $full exists already"
    }
    dict set nets $name [odb::dbNet_create $block $full]
  }
  return [dict get $nets $name]
}

set new_cells {}
set flops {}
set index 0
foreach cell $cells {
  lassign $cell type name pins
  set master [$db findMaster $type]
  if {[$master isSequential]} {
    set type [regsub {^sg13g2_df} $type sg13g2_sdf]
    set master [$db findMaster $type]
    if {$master eq "NULL"} {
      error "eco.tcl: no scan twin of [lindex $cell 0]"
    }
  }
  if {$name eq "" || [string match {$*} $name]} {
    set name "eco_cell_$index"
  }
  incr index
  set full [db_name "$eco_path.$name"]
  if {[$block findInst $full] ne "NULL"} {
    error "eco.tcl: instance $full exists already"
  }
  set inst [odb::dbInst_create $block $master $full]
  foreach {pin net} $pins {
    if {$net eq $clock_input || $net eq $reset_input} continue
    [$inst findITerm $pin] connect [module_net $net]
    touch [module_net $net]
  }
  if {$reset_input ne "" && [dict exists $pins RESET_B]} {
    [$inst findITerm RESET_B] connect $reset_net
    touch $reset_net
  }
  lappend new_cells $inst
  if {[$master isSequential]} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  error "eco.tcl: the module netlist has no flop"
}
puts "eco.tcl: [llength $new_cells] new cells, [llength $flops] flops"

# ============================================================================
# Placement
# ============================================================================
# Fill is taken out around the old stop logic, and the new cells are
# legalized into the space with every other instance locked. The padding
# holds for the new cells only, since the base was not placed with it.
set window [ord::microns_to_dbu $::env(ECO_WINDOW)]
set area_box [list [expr {$anchor_x - $window}] [expr {$anchor_y - $window}] \
  [expr {$anchor_x + $window}] [expr {$anchor_y + $window}]]
set fill_removed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  if {[$box xMax] <= [lindex $area_box 0] || [$box xMin] >= [lindex $area_box 2]
      || [$box yMax] <= [lindex $area_box 1] || [$box yMin] >= [lindex $area_box 3]} continue
  lappend fill_removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
}

foreach inst $new_cells {
  $inst setLocation $anchor_x $anchor_y
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || $inst in $new_cells} continue
  lappend locked $inst
  $inst setPlacementStatus LOCKED
}
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement [expr {2 * $::env(ECO_WINDOW)}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set_placement_padding -global -left 0 -right 0

# Fill that filler_placement puts where it was before takes its old name.
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
set lifted [dict create]
foreach fill $fill_removed {
  dict set lifted [lrange $fill 1 end] [lindex $fill 0]
}
set restored 0
foreach inst [$block getInsts] {
  if {![string match ECO_FILL_* [$inst getName]]} continue
  set key [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $lifted $key]} {
    $inst rename [dict get $lifted $key]
    incr restored
  }
}
global_connect
check_placement -verbose
puts "eco.tcl: [llength $fill_removed] fill cells lifted, $restored put back"
elapsed "placement"

# ============================================================================
# Clock and scan of the new flops
# ============================================================================
# Leaves of the clock's ungated tree: nets reached from the port through
# buffers alone, whose every load is a flop's clock pin. A net that feeds
# the SRAM branch or a clock gate has another load, so it is no leaf.
set clock_port [lindex [port_names $clock_input] 0]
if {[$block findBTerm $clock_port] eq "NULL"} {
  error "eco.tcl: the module clock $clock_input reaches no port ($clock_port)"
}
set leaves {}
set frontier [list [[$block findBTerm $clock_port] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  set leaf 1
  foreach term [loads $net] {
    set inst [$term getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      if {[[$inst findITerm X] getNet] ne "NULL"} {
        lappend frontier [[$inst findITerm X] getNet]
      }
      set leaf 0
    } elseif {[[$term getMTerm] getName] ne "CLK" || ![[$inst getMaster] isSequential]
              || [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      set leaf 0
    }
  }
  if {$leaf && [llength [loads $net]]} {
    lappend leaves $net
  }
}

set leaf_report {}
foreach flop $flops {
  set best ""
  foreach net $leaves {
    set sinks [llength [loads $net]]
    if {$sinks >= 8} continue
    set reach ""
    foreach term [$net getITerms] {
      set length [distance [center $flop] [center [$term getInst]]]
      if {$reach eq "" || $length < $reach} {
        set reach $length
      }
    }
    if {$best eq "" || $reach < $best} {
      set best $reach
      set chosen $net
      set chosen_sinks $sinks
    }
  }
  if {$best eq ""} {
    error "eco.tcl: no ungated leaf of $clock_port with a free slot"
  }
  [$flop findITerm CLK] connect $chosen
  touch $chosen
  set leaf_driver [[$chosen getFirstOutput] getInst]
  lappend leaf_report [format "%-40s leaf %s (driver %s, %d sinks before), %.2f um away" \
    [$flop getName] [$chosen getName] [$leaf_driver getName] $chosen_sinks [ord::dbu_to_microns $best]]
}

# Scan: the link of a core chain that costs the least wire when the flop
# is put into it
set scan_report {}
foreach flop $flops {
  set here [center $flop]
  set links {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || $inst in $flops} continue
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    set source [[$net getFirstOutput] getInst]
    set upstream $source
    while {[is_buffer $upstream]} {
      set driver [[[$upstream findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set upstream [$driver getInst]
    }
    if {![is_scan_flop $upstream]} continue
    set cost [expr {[distance [center $source] $here] + [distance $here [center $inst]]
                    - [distance [center $source] [center $inst]]}]
    lappend links [list $cost $inst $upstream $net]
  }
  set chosen ""
  foreach link [lsort -integer -index 0 $links] {
    lassign $link cost next previous net
    set root_next [clock_root [[$next findITerm CLK] getNet]]
    set root_previous [clock_root [[$previous findITerm CLK] getNet]]
    if {$root_next eq $clock_port && $root_previous eq $clock_port} {
      set chosen $link
      break
    }
  }
  if {$chosen eq ""} {
    error "eco.tcl: no link between two $clock_port scan flops"
  }
  lassign $chosen cost next previous link_net
  set enable [[$next findITerm SCE] getNet]
  set q_net [[$flop findITerm Q] getNet]
  [$flop findITerm SCD] connect $link_net
  [$flop findITerm SCE] connect $enable
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $q_net
  foreach net [list $link_net $enable $q_net] {
    touch $net
  }
  lappend scan_report [list [$flop getName] [$previous getName] [$next getName] [ord::dbu_to_microns $cost]]
}

# ============================================================================
# Changes against the base
# ============================================================================
proc changes {} {
  global before physical_only
  set block [ord::get_db_block]
  set found [dict create added {} removed {} moved {} resized {}]
  set seen [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    set now [placement_of $inst]
    if {![dict exists $before $name]} {
      dict lappend found added [list $name {*}$now]
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $now 0]} {
      dict lappend found resized [list $name {*}$now]
    }
    if {[lrange $old 1 end] ne [lrange $now 1 end]} {
      dict lappend found moved [list $name {*}$now]
    }
  }
  dict for {name old} $before {
    if {![dict exists $seen $name]} {
      dict lappend found removed [list $name {*}$old]
    }
  }
  return $found
}

proc write_changes {found file} {
  global physical_only
  set out [open $file w]
  set total 0
  puts $out [format "%-10s %8s %8s %8s" change logic fill total]
  dict for {kind entries} $found {
    set fill [llength [lmap entry $entries {expr {[lindex $entry 1] in $physical_only ? 1 : [continue]}}]]
    puts $out [format "%-10s %8d %8d %8d" $kind [expr {[llength $entries] - $fill}] $fill [llength $entries]]
    incr total [llength $entries]
  }
  puts $out [format "%-10s %26d" total $total]
  puts $out ""
  dict for {kind entries} $found {
    foreach entry $entries {
      lassign $entry name master x y orient
      puts $out [format "%-8s %-48s %-22s %10.3f %10.3f %s" $kind $name $master \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient]
    }
  }
  close $out
  return $total
}

# Routing moves no cell, so the count is final here. A change past the
# limit stops before any routing.
set max_changes [expr {[info exists ::env(ECO_MAX_CHANGES)] ? $::env(ECO_MAX_CHANGES) : 200}]
set total [write_changes [changes] $reports/eco_changes.txt]
puts "eco.tcl: $total instances added, removed, moved or resized (limit $max_changes)"
if {$total > $max_changes} {
  error "eco.tcl: $total instance changes exceed the limit of $max_changes, see $reports/eco_changes.txt"
}

# ============================================================================
# Incremental routing
# ============================================================================
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco.tcl: [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
elapsed "global route"

# Router markers that name a changed net or a new cell
proc route_markers {report nets cells} {
  set found {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    set names {}
    set ours 0
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.*)$} $source -> name]} {
        lappend names $name
        set ours [expr {$ours || [dict exists $nets $name]}]
      } elseif {[regexp {^inst:(.*)$} $source -> name]} {
        set ours [expr {$ours || [dict exists $cells $name]}]
      }
    }
    if {$ours} {
      lappend found $names
    }
  }
  close $file
  return $found
}

proc router_marker_count {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# The router's first three passes route only the nets without wires. The
# later passes repair markers, on every marker of the die, so their time
# grows with the markers that the base already has.
set added_cells [dict create]
foreach entry [dict get [changes] added] {
  dict set added_cells [lindex $entry 0] 1
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_DRT_ITERATIONS)
elapsed "detailed route"
set markers [route_markers $reports/eco_route_drc.rpt $touched $added_cells]
if {[llength $markers]} {
  error "eco.tcl: [llength $markers] router markers on changed nets or new cells, see $reports/eco_route_drc.rpt"
}

check_antennas -report_file $reports/eco_antennas.txt
set antenna_after [antenna_nets $reports/eco_antennas.txt]
set antenna_new [lmap name $antenna_after {expr {$name in $antenna_before ? [continue] : $name}}]
global_connect

# ============================================================================
# Checks against the base
# ============================================================================
set failures {}
if {[outline] ne $outline_before} {
  lappend failures "die, core or pins differ from the base"
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[placement_of $inst] ne [dict get $before [$inst getName]]} {
    lappend failures "macro [$inst getName] moved"
  }
}

lassign [clock_tree $clock_ports] tree_after sinks_after
if {[dict size $tree_after] != [dict size $tree_before]} {
  lappend failures "clock tree has [dict size $tree_after] cells, the base [dict size $tree_before]"
}
dict for {name cell} $tree_before {
  if {![dict exists $tree_after $name] || [dict get $tree_after $name] ne $cell} {
    lappend failures "clock tree cell $name moved, resized or removed"
  }
}
set flop_pins [lmap flop $flops {expr {"[$flop getName]/CLK"}}]
dict for {net pins} $sinks_after {
  set old [expr {[dict exists $sinks_before $net] ? [dict get $sinks_before $net] : {}}]
  set extra [lmap pin $pins {expr {$pin in $old ? [continue] : $pin}}]
  set lost [lmap pin $old {expr {$pin in $pins ? [continue] : $pin}}]
  if {[llength $lost] || [llength [lmap pin $extra {expr {$pin in $flop_pins ? [continue] : $pin}}]]} {
    lappend failures "clock net $net changed sinks beyond the new flops"
  }
}
dict for {net pins} $sinks_before {
  if {![dict exists $sinks_after $net]} {
    lappend failures "clock net $net lost its sinks"
  }
}

set new_names [lmap inst $new_cells {$inst getName}]
set outside [lmap term [loads $stop_net] {
  expr {[[$term getInst] getName] in $new_names ? [continue] : "[[$term getInst] getName]/[[$term getMTerm] getName]"}}]
if {[lsort $outside] ne $stop_loads} {
  lappend failures "the stop net [$stop_net getName] has other loads than in the base"
}

# The repair passes also reroute base nets at the base's own markers, as
# the flow's routing stage does, so only the changed nets must stay clean.
set antenna_changed [lmap name $antenna_new {expr {[dict exists $touched $name] ? $name : [continue]}}]
if {[llength $antenna_changed]} {
  lappend failures "antenna violations on changed nets [join $antenna_changed { }]"
}

set wires_after [wire_signatures]
set rerouted 0
foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
  if {![dict exists $wires_before $name] || ![dict exists $wires_after $name]
      || [dict get $wires_before $name] ne [dict get $wires_after $name]} {
    incr rerouted
  }
}

# Every base chain must reappear with the new flops inserted.
set chains_after [scan_chains]
set chain_changes {}
foreach old $chains_before new $chains_after {
  set kept [lmap name $new {expr {[$block findInst $name] in $flops ? [continue] : $name}}]
  if {$kept ne $old} {
    lappend failures "scan chain [lindex $old 0] changed beyond the new flops"
  }
  if {[llength $new] != [llength $old]} {
    lappend chain_changes [lindex $old 0] [expr {[llength $new] - 2}]
  }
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
set new_outputs [get_pins -of_objects [get_cells $new_names] -filter "direction == output"]
set flop_inputs [get_pins [concat {*}[lmap inst $flops {list [$inst getName]/D [$inst getName]/SCD}]]]
set stop_driver [[$stop_net getFirstOutput] getInst]

proc worst_to {pins corner delay} {
  set paths [find_timing_paths -to $pins -path_delay $delay -corner $corner]
  return [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
}

set file [open $reports/eco_timing.txt w]
puts $file "Worst slack (ns) with placement parasitics: over all paths, through the"
puts $file "driver of the stop net, through the outputs of the new cells and into"
puts $file "the new flops"
puts $file ""
puts $file [format "%-6s %-6s %8s %8s %8s %8s %10s %10s" corner check all all stop stop "new cells" "new flops"]
puts $file [format "%-6s %-6s %8s %8s %8s %8s %10s %10s" "" "" base eco base eco eco eco]
foreach {corner delay} {slow max slow min fast max fast min} {
  lassign [dict get $timing_before $corner $delay] all_before stop_before
  puts $file [format "%-6s %-6s %8s %8.3f %8s %8s %10s %10s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
    $all_before [sta::worst_slack -corner $corner -$delay] $stop_before \
    [worst_through [output_pins $stop_driver] $corner $delay] \
    [worst_through $new_outputs $corner $delay] [worst_to $flop_inputs $corner $delay]]
}
puts $file ""
close $file
foreach {corner delay} {slow max fast min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  exec echo "Worst path through the new cells, $corner corner, $check" >> $reports/eco_timing.txt
  report_checks -through $new_outputs -path_delay $delay -corner $corner -fields {slew cap fanout} \
    -digits 3 >> $reports/eco_timing.txt
  exec echo "Worst path into the new flops, $corner corner, $check" >> $reports/eco_timing.txt
  report_checks -to $flop_inputs -path_delay $delay -corner $corner -fields {slew cap fanout} \
    -digits 3 >> $reports/eco_timing.txt
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set file [open $reports/eco_summary.txt w]
puts $file "Base database        $base/6_final.odb"
puts $file "Changed module       $eco_path ([llength $new_cells] cells, [llength $flops] flops)"
puts $file "Old stop logic       [dict size $removed] of [dict size $cone] cells removed ([join [dict keys $removed] { }])"
puts $file "Stop net             [$stop_net getName]"
if {$reset_net ne ""} {
  puts $file "Reset net            [$reset_net getName] (from [$count_register getName])"
}
puts $file "Fill                 [llength $fill_removed] lifted, $restored put back"
puts $file "Nets routed          [dict size $touched] with changed pins, $rerouted with changed wires"
puts $file "Router markers       [router_marker_count $reports/eco_route_drc.rpt] in the die, none on changed nets or new cells"
puts $file "Antenna violations   [llength $antenna_after] nets, [llength $antenna_before] in the base, new: [expr {[llength $antenna_new] ? [join $antenna_new { }] : "none"}]"
puts $file ""
puts $file "Clock leaves"
foreach line $leaf_report {
  puts $file "  $line"
}
puts $file ""
puts $file "Scan chain links"
foreach entry $scan_report {
  lassign $entry flop previous next cost
  puts $file [format "  %s between %s and %s, %.2f um added" $flop $previous $next $cost]
}
foreach {chain length} $chain_changes {
  puts $file "  chain from $chain: $length flops"
}
puts $file ""
puts $file "Frozen items"
puts $file "  [expr {[llength $failures] ? [join $failures "\n  "] : "outline, pins, macros, clock tree, chains and stop loads as in the base"}]"
close $file
puts [exec cat $reports/eco_summary.txt]

if {[llength $failures]} {
  error "eco.tcl: [join $failures {; }]"
}

write_db $build/$::env(ECO_ROUTED)
elapsed "done"
