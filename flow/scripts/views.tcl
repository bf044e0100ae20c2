# ============================================================================
# views.tcl : timing, parasitic and abstract views of one corner
# ============================================================================
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set build  $::env(BUILD)
set views  $build/views
file mkdir $views

proc stamp {file comment} {
  exec sed -i "1i $comment Written by flow/scripts/views.tcl" $file
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
# Each corner runs in a session of its own with only its libraries. With
# several corners loaded, write_timing_model does not keep to the one it is
# given, and a fast view gets slow clock-to-output delays that hide hold
# misses at the top.
# The SRAM has no -40 C table, so the fast corner reads its -55 C one.
set conditions {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $conditions $corner]} {
  error "views.tcl: CORNER is '$corner', not one of [dict keys $conditions]"
}
lassign [dict get $conditions $corner] cell_condition sram_condition
read_liberty $::env(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_condition.lib
read_liberty $::env(KIT)/sg13g2_sram/lib/$::env(SRAM)_$sram_condition.lib
read_db $build/6_final.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Under func, scan_en is 0 by case analysis, so scan_out is constant and the
# func model has no arc for it and no check at scan_en. The shift session
# writes a second model from the shift SDC for the chip's scan timing.
set modes [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
if {![dict exists $modes $mode]} {
  error "views.tcl: MODE is '$mode', not one of [dict keys $modes]"
}
set mode_sdc [dict get $modes $mode]

# write_timing_model adds the input driving cell to every arc, the clock
# port's too, so the model is written from a copy of the mode's SDC without
# set_driving_cell. The dropped lines are applied again for efg.sdc.
set source [open $mode_sdc]
set lines [split [read $source] "\n"]
close $source
set kept {}
set drivers {}
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    lappend drivers $line
  } else {
    lappend kept $line
  }
}
if {[lsearch -regexp $kept {^\s*[^#\s].*set_driving_cell}] >= 0} {
  error "views.tcl: $mode_sdc has a set_driving_cell that is not a line of its own"
}
set views_sdc $build/efg_${mode}_views_$corner.sdc
set file [open $views_sdc w]
puts $file "# Written by flow/scripts/views.tcl from $mode_sdc, without set_driving_cell"
puts $file [join $kept "\n"]
close $file

set ::clock_tree_built 1
read_sdc $views_sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The shift session reads the SPEF that the func session of its corner wrote.
if {$mode eq "shift"} {
  set spef $views/efg_$corner.spef
  if {![file exists $spef]} {
    error "views.tcl: $spef is missing, the func session of $corner writes it"
  }
  read_spef $spef
} else {
  # The kit's rules and cut resistances, as sign-off extracts. They hold a
  # single model (index 0), which is scaled for each corner below.
  set rules [open $::env(KIT_RCX_RULES)]
  set models [regexp -all -inline -line {^DensityModel\s+(\d+)} [read $rules]]
  close $rules
  set rc_index 0
  if {$rc_index ni $models} {
    error "views.tcl: $::env(KIT_RCX_RULES) has no model $rc_index"
  }
  foreach {layer ohms} $::env(CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index $rc_index $corner
  extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
  # Sign-off times the slow corner at RC_SCALE_SLOW times the rules'
  # capacitance and the fast corner at RC_SCALE_FAST (typical as extracted),
  # so each corner's SPEF and model are written at its factor.
  set cap_scale [dict get [list slow $::env(RC_SCALE_SLOW) typ 1.0 fast $::env(RC_SCALE_FAST)] $corner]
  adjust_rc -res_factor 1.0 -cc_factor $cap_scale -gndc_factor $cap_scale

  # write_spef only notes a lack of extracted wires and leaves no file.
  set spef $views/efg_$corner.spef
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "views.tcl: no parasitics were extracted from $build/6_final.odb"
  }
  stamp $spef "//"
  read_spef $spef
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
puts [format "%-5s %-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set name  [expr {$mode eq "func" ? "efg_$corner" : "efg_${mode}_$corner"}]
set model $views/$name.lib
write_timing_model -library_name $name -cell_name efg $model

# The model's area is that of its cells. The chip floorplan needs the outline.
set block [ord::get_db_block]
set die [$block getDieArea]
set outline [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]

set file [open $model]
set text [read $file]
close $file
regsub {area\s*:\s*[0-9.]+} $text [format "area : %.3f" $outline] text
set file [open $model w]
puts -nonewline $file "/* Written by flow/scripts/views.tcl */\n$text"
close $file

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  regsub {\[\d+\]$} $name "" base
  set key [expr {$base eq $name ? "pin(\"$name\")" : "bus(\"$base\")"}]
  if {[string first $key $text] < 0} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "views.tcl: $model has no pin for [join $missing]"
}
if {![regexp {timing_type\s*:\s*"?hold_rising} $text] || ![regexp {timing_type\s*:\s*"?setup_rising} $text]} {
  error "views.tcl: $model has no setup and hold arcs"
}
if {$mode eq "shift"} {
  set first [string first {bus("scan_out")} $text]
  set last  -1
  set depth 0
  if {$first >= 0} {
    for {set index [string first "\{" $text $first]} {$index >= 0 && $index < [string length $text]} {incr index} {
      switch -- [string index $text $index] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} { set last $index; break } }
      }
    }
  }
  if {$last < 0 || ![regexp {timing_type\s*:\s*"?rising_edge} [string range $text $first $last]]} {
    error "views.tcl: $model has no clock-to-output arc at scan_out"
  }
}

# ----------------------------------------------------------------------------
# Abstract and integration constraints, once
# ----------------------------------------------------------------------------
if {$mode eq "func" && $corner eq "typ"} {
  set lef $views/efg.lef
  write_abstract_lef -bloat_occupied_layers $lef
  stamp $lef "#"
  set file [open $lef]
  set text [read $file]
  close $file
  foreach supply {VDD VSS} {
    set first [string first "PIN $supply\n" $text]
    set last  [string first "END $supply\n" $text $first]
    if {$first < 0 || $last < 0 || ![string match "*LAYER TopMetal1 ;*" [string range $text $first $last]]} {
      error "views.tcl: $lef has no $supply pin on TopMetal1"
    }
  }

  foreach line $drivers {
    eval $line
  }
  write_sdc -no_timestamp $views/efg.sdc
  stamp $views/efg.sdc "#"
}
