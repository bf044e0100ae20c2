# ============================================================================
# route_repair_again.tcl : a further repair pass on the extracted wires of
# the pass before
# ============================================================================
# route_repair.tcl repairs the routed database on the kit's extraction, but
# the nets that it changes are timed on placement estimates until they are
# routed. Its fanout buffers (sg13g2_buf_1) read short there and drive about
# 200 fF once routed, which left -0.770 ns at slow on the flow's figures and
# -0.627 ns at sign-off (run r20d). A further pass reads the extraction of
# the pass before (REPAIR_IN, its checkpoint and SPEF names), so every net
# it starts from is extracted, and times the nets it changes on estimates
# scaled to each corner's capacitance factor. It writes REPAIR_OUT and its
# reports under REPAIR_STAGE. Ports are not buffered again: the first pass
# left a buffer on each. The steps after repair are the first pass's.
set repair_in    $::env(REPAIR_IN)
set repair_out   $::env(REPAIR_OUT)
set repair_stage $::env(REPAIR_STAGE)
source $::env(FLOW_DIR)/scripts/load.tcl
set_thread_count $::env(ROUTE_THREADS)
set ::clock_tree_built 1
load_checkpoint $repair_in.odb
source $::env(FLOW_DIR)/scripts/clock_report.tcl
source $::env(FLOW_DIR)/scripts/antennas.tcl
source $::env(FLOW_DIR)/scripts/repair_rounds.tcl

set build   $::env(BUILD)
set reports $build/reports
set block   [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# ----------------------------------------------------------------------------
# Proc: extracted parasitics on both corners
# ----------------------------------------------------------------------------
# The kit's extraction rules and cut resistances, which sign-off also uses.
# The rules hold one model; sign-off scales its capacitance for the slow
# and fast corners (RC_SCALE_SLOW, RC_SCALE_FAST), and extract.tcl writes
# one SPEF for each.
proc read_both {name} {
  read_spef -corner slow $::env(BUILD)/${name}_slow.spef
  read_spef -corner fast $::env(BUILD)/${name}_fast.spef
}

proc extract_both {name} {
  foreach {layer ohms} $::env(CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 rc
  extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
  write_spef $::env(BUILD)/$name.spef
  lassign $::env(RC_SCALE_SLOW) slow_cap
  lassign $::env(RC_SCALE_FAST) fast_cap
  adjust_rc -res_factor 1.0 -cc_factor $slow_cap -gndc_factor $slow_cap
  write_spef $::env(BUILD)/${name}_slow.spef
  adjust_rc -res_factor 1.0 -cc_factor $fast_cap -gndc_factor $fast_cap
  write_spef $::env(BUILD)/${name}_fast.spef
  read_both $name
}

proc net_signature {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc report_stage {file_name} {
  set checks $file_name.checks
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $checks
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set kind ""
  set file [open $checks]
  foreach line [split [read $file] "\n"] {
    regexp {^max (slew|capacitance|fanout)} $line -> kind
    if {$kind ne "" && [string match *VIOLATED* $line]} {
      dict incr counts $kind
    }
  }
  close $file
  set file [open $file_name w]
  puts $file [format "%-24s %12.3f ns" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $file [format "%-24s %12.3f ns" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $file [format "%-24s %12.3f ns" "hold WNS" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  dict for {kind count} $counts {
    puts $file [format "%-24s %12d" "$kind misses" $count]
  }
  close $file
}

# ----------------------------------------------------------------------------
# Timing on the routed wires of the pass before
# ----------------------------------------------------------------------------
# The first pass gave nets that share an instance's name the suffix _net
# before it wrote its database; a net that gets one here is new.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Repair again ($repair_stage): $renamed nets renamed"
set_max_fanout $::env(MAX_FANOUT) [current_design]

# Estimates of changed nets at each corner's capacitance factor: the layer
# values of parasitics.tcl are fitted to the rules' nominal extraction,
# while sign-off times slow at RC_SCALE_SLOW and fast at RC_SCALE_FAST.
lassign $::env(RC_SCALE_SLOW) slow_cap
lassign $::env(RC_SCALE_FAST) fast_cap
foreach {corner factor} [list slow $slow_cap fast $fast_cap] {
  set_wire_rc -corner $corner -signal -resistance 0.60E-03 -capacitance [expr {1.82E-04 * $factor}]
  set_wire_rc -corner $corner -clock  -resistance 0.60E-03 -capacitance [expr {1.82E-04 * $factor}]
}
scale_layer_rc
set repair_spef $repair_in
read_both $repair_spef
est::set_parasitics_src placement
report_stage $reports/${repair_stage}_before.txt

# ----------------------------------------------------------------------------
# A pass with nothing to mend
# ----------------------------------------------------------------------------
# With REPAIR_SKIP_WNS set (the third pass), a pass whose input already
# meets setup at slow to within it, hold, and every slew and capacitance
# limit on the extraction writes its input as its output and routes nothing.
# The flow's extraction has read setup 0.17 to 0.18 ns below sign-off's on
# the same database (runs r24 and r25), and run r25's third pass, at 642 s,
# left the flow's worst endpoint where the second had left it (-0.068 ns).
proc stage_figures {file_name} {
  set figures [dict create]
  set file [open $file_name]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(setup WNS|hold WNS|slew misses|capacitance misses)\s+(\S+)} $line -> name value]} {
      dict set figures $name $value
    }
  }
  close $file
  foreach name {{setup WNS} {hold WNS} {slew misses} {capacitance misses}} {
    # A plain decimal only: no infinity (no path timed), no NaN.
    if {![dict exists $figures $name] || ![regexp {^-?[0-9]+(\.[0-9]+)?$} [dict get $figures $name]]} {
      error "route_repair_again: no $name in $file_name"
    }
  }
  return $figures
}
if {[info exists ::env(REPAIR_SKIP_WNS)] && $::env(REPAIR_SKIP_WNS) ne ""} {
  set before [stage_figures $reports/${repair_stage}_before.txt]
  if {[dict get $before {setup WNS}] >= $::env(REPAIR_SKIP_WNS) && [dict get $before {hold WNS}] >= 0
      && [dict get $before {slew misses}] == 0 && [dict get $before {capacitance misses}] == 0} {
    puts "Repair again ($repair_stage): nothing to mend (setup WNS [dict get $before {setup WNS}] ns,\
      at least $::env(REPAIR_SKIP_WNS) ns; hold WNS [dict get $before {hold WNS}] ns; no slew or\
      capacitance miss): the input is written as the output"
    source $::env(FLOW_DIR)/scripts/spares.tcl
    spares_check $repair_stage
    write_db $build/$repair_out.odb
    foreach suffix {"" _slow _fast} {
      file copy -force $build/$repair_in$suffix.spef $build/$repair_out$suffix.spef
    }
    set file [open $reports/${repair_stage}_after.txt w]
    puts $file "# Pass skipped: its input ($repair_in) is its output; figures as before"
    close $file
    exec cat $reports/${repair_stage}_before.txt >> $reports/${repair_stage}_after.txt
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 3 > $reports/${repair_stage}_setup.txt
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
      -digits 3 > $reports/${repair_stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
      > $reports/${repair_stage}_drv.txt
    clock_report $reports/${repair_stage}_clock.txt
    exit
  }
  puts "Repair again ($repair_stage): the input leaves something to mend; the pass runs"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# As in the first pass: only new and resized cells may move, and nets whose
# pins change lose their wires and are routed again.
remove_fillers
set signatures [dict create]
foreach net [$block getNets] {
  dict set signatures [$net getName] [net_signature $net]
}
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------------
# The SRAM pins at the end of a long wire keep their slew and capacitance
# misses through repair_design, since it plans its buffers on the estimate
# of the wire, which reads it shorter than the extraction: A_ADDR[7] of
# bank_r3_c1 read 0.643 ns against the SRAM's 0.5952 ns after the first and
# second pass alike, driven by an sg13g2_buf_8 over 305 fF of wire (run r21).
# An SRAM input whose extracted slew is over MACRO_PIN_SLEW gets a buffer of
# its own beside the pin; an SRAM output whose extracted load is over
# MACRO_PIN_CAP gets one beside the pin that drives all its loads. The
# Makefile turns it on (REPAIR_MACRO_PINS) in the second and third pass.
# Up to release 1.1 it ran from the third of four passes, on the second
# pass's extraction, the order that run r21b tried; with the repair rounds
# the first pass leaves about what the second did then.
proc net_load {net corner} {
  sta::redirect_string_begin
  report_net -corner $corner -digits 4 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low range high]} {
    error "net_load: no total capacitance for [get_full_name $net]"
  }
  return [expr {$high ne "" ? $high : $low}]
}

# A net routed again after a buffer takes one of its SRAM pins runs a new
# path to its other SRAM pins: in a trial that buffered only the pins over
# the limit, two write-data pins on such nets went from under MACRO_PIN_SLEW
# to 0.67 ns (run r21). So every SRAM input of a net with one over the
# limit gets its own buffer.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set slow_nets {}
set loaded_outputs {}
foreach inst [$block getInsts] {
  if {!$::env(REPAIR_MACRO_PINS) || ![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [sta_pin $iterm]
    if {[$iterm isInputSignal]} {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $::env(MACRO_PIN_SLEW) && [lsearch -exact $slow_nets $net] < 0} {
        lappend slow_nets $net
      }
    } elseif {[$iterm isOutputSignal]} {
      if {[net_load [get_nets -of_objects $pin] slow] > $::env(MACRO_PIN_CAP)} {
        lappend loaded_outputs $iterm
      }
    }
  }
}
set macro_inputs 0
foreach net $slow_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    set pin [sta_pin $iterm]
    insert_buffer -buffer_cell $::env(MACRO_PIN_BUFFER) -net [get_nets -of_objects $pin] \
      -load_pins $pin -location [pin_location $iterm] \
      -buffer_name macro_in_buffer_$macro_inputs -net_name macro_in_buffer_${macro_inputs}_net
    incr macro_inputs
  }
}
set macro_outputs 0
foreach iterm $loaded_outputs {
  insert_buffer -buffer_cell $::env(MACRO_PIN_BUFFER) -net [get_nets -of_objects [sta_pin $iterm]] \
    -location [pin_location $iterm] \
    -buffer_name macro_out_buffer_$macro_outputs -net_name macro_out_buffer_${macro_outputs}_net
  incr macro_outputs
}
puts "Repair again ($repair_stage): [llength $slow_nets] nets over the SRAM slew limit, $macro_inputs SRAM inputs and $macro_outputs SRAM outputs buffered at the pin"

# A cell whose extracted load is over its library limit kept it through
# repair_design for the same reason: fanout29382/X, an sg13g2_buf_1 that
# the third pass added, drove 0.32 pF against 0.30 after it and again after
# a fourth pass without this step (run r21b). With REPAIR_RESIZE_EXTRACTED, each buffer or
# inverter that drives over its capacitance limit on the extraction takes
# the next drive strength before repair_design.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set text [sta::redirect_string_end]
set resized 0
foreach line [split $text "\n"] {
  if {!$::env(REPAIR_RESIZE_EXTRACTED)} break
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_(buf|inv))_([0-9]+)$} $master -> family kind strength]} continue
  set bigger ${family}_[expr {$strength * 2}]
  if {[get_lib_cells -quiet */$bigger] eq ""} continue
  replace_cell $inst_name $bigger
  puts "Repair again ($repair_stage): $inst_name $master to $bigger"
  incr resized
}
puts "Repair again ($repair_stage): $resized cells over the capacitance limit sized up"

# The SRAM pin buffers stand where insert_buffer put them, at the pin over
# the SRAM's edge, and the sized-up cells over their neighbours. They are
# legalized here against the pass's starting placement, since the first
# round's snapshot would otherwise lock them where they stand (run r25:
# DPL-0033, 80 buffers off the sites).
if {$macro_inputs + $macro_outputs + $resized > 0} {
  legalize_changed $locations
}

# Repair rounds, the last of which leaves the changed nets routed
# globally (repair_rounds.tcl)
repair_rounds $repair_stage
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  set moved 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set before [expr {[dict exists $locations [$inst getName]] ? [dict get $locations [$inst getName]] : ""}]
    if {$before ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      set moved 1
      break
    }
  }
  if {$moved || ![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "Routed repair: $changed nets to route again"

# Buffers inserted on routed nets can leave slanted pieces of the old wire,
# which the detailed router refuses (DRT-1010): such wires go as well.
proc slanted {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH} {
      set last ""
    } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
              || $op == $odb::dbWireDecoder_VWIRE} {
      set last [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && [lindex $last 0] != [lindex $point 0] && [lindex $last 1] != [lindex $point 1]} {
        return 1
      }
      set last $point
    }
  }
  return 0
}
set slanted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [slanted $wire]} {
    odb::dbWire_destroy $wire
    incr slanted
  }
}
puts "Routed repair: $slanted slanted wires removed"
detailed_route -output_drc $reports/${repair_stage}_drc.rpt -verbose 1 -drc_report_iter_step 1

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------
for {set round 1} {$round <= $::env(ANTENNA_ITERATIONS)} {incr round} {
  if {![check_antennas -report_file $reports/${repair_stage}_antennas_$round.txt]} break
  repair_antennas_fixed $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $reports/${repair_stage}_drc.rpt -verbose 1
}
check_antennas -report_file $reports/${repair_stage}_antennas.txt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

source $::env(FLOW_DIR)/scripts/spares.tcl
if {[catch {spares_check $repair_stage} message]} {
  write_db $build/${repair_out}_unchecked.odb
  error $message
}
write_db $build/$repair_out.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Extraction may reorder the wires in memory, which no longer matters once
# the database is written.
extract_both $repair_out
report_stage $reports/${repair_stage}_after.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/${repair_stage}_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 3 > $reports/${repair_stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/${repair_stage}_drv.txt
clock_report $reports/${repair_stage}_clock.txt
