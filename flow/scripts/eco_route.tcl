# ============================================================================
# eco_route.tcl : route named nets with every other wire held
# ============================================================================
# Scratch session of eco.tcl, from a DEF: the database itself crashes the
# router once nets are made special in it. The nets listed in
# ECO_ROUTE_NETS lose their wires and are routed; every other signal net
# becomes special with its wires as special wires, which both routers keep
# as they are. The routed nets' wires are written to ECO_ROUTE_WIRES as a
# DEF of their NETS entries alone, for read_def -incremental.
set start_time [clock seconds]
set_thread_count $::env(ECO_ROUTE_THREADS)

proc elapsed {step} {
  puts [format "eco_route.tcl: %-24s %5d s" $step [expr {[clock seconds] - $::start_time}]]
}

foreach lef $::env(ECO_ROUTE_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]
set reports $::env(ECO_ROUTE_REPORTS)
file mkdir $reports

set file [open $::env(ECO_ROUTE_NETS)]
set routed [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route.tcl: no net $name in $::env(ECO_ROUTE_DEF)"
  }
  dict set routed $name $net
}
close $file
if {![dict size $routed]} {
  error "eco_route.tcl: no net to route in $::env(ECO_ROUTE_NETS)"
}
elapsed "read"

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# Each segment and via of a held wire becomes a special box of its net.
proc hold {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        set box [$shape getBox]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set origin [odb::dbWirePathShape_point_get $piece]
          odb::dbSBox_create $special $via [$origin x] [$origin y] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $routed [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  hold $net
  incr held
}
set vias_before [lmap via [$block getVias] {$via getName}]
puts "eco_route.tcl: [dict size $routed] nets to route, $held held"
elapsed "held nets"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(GRT_LAYERS) -clock $::env(GRT_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $reports/eco_route_congestion.rpt
elapsed "global route"

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_DRT_ITERATIONS)
elapsed "detailed route"

foreach name [dict keys $routed] {
  if {[[dict get $routed $name] getWire] eq "NULL" && [llength [[dict get $routed $name] getITerms]] > 1} {
    error "eco_route.tcl: net $name has no wire after routing"
  }
}

# ----------------------------------------------------------------------------
# Wires of the routed nets
# ----------------------------------------------------------------------------
# The DEF keeps its header, the vias that routing added, and the NETS
# entries of the routed nets without their connections, so that reading it
# into the patched database changes wires only.
write_def $reports/eco_route.def
set names [dict create]
foreach name [dict keys $routed] {
  dict set names $name 1
}
set input [open $reports/eco_route.def]
set output [open $::env(ECO_ROUTE_WIRES) w]
set section ""
set keep 0
set entries {}
set via_lines {}
set written 0
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  set first [lindex $words 0]
  if {$section eq "" && $first in {VERSION DIVIDERCHAR BUSBITCHARS DESIGN UNITS}} {
    puts $output $line
    continue
  }
  if {$first in {VIAS NETS} && $section eq ""} {
    set section $first
    continue
  }
  if {$first eq "END" && [lindex $words 1] eq $section} {
    set section ""
    continue
  }
  switch -- $section {
    VIAS {
      if {$first eq "-"} {
        set keep [expr {[lindex $words 1] ni $vias_before}]
      }
      if {$keep} {
        lappend via_lines $line
      }
    }
    NETS {
      if {$first eq "-"} {
        set keep [dict exists $names [lindex $words 1]]
        if {$keep} {
          lappend entries "    - [lindex $words 1]"
          set routing 0
        }
        continue
      }
      if {!$keep} continue
      if {!$routing && [regexp {^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\y} $line]} {
        set routing 1
      }
      if {$routing} {
        lappend entries [string map {" + USE SIGNAL" "" " + USE RESET" "" " + USE SCAN" ""} $line]
        if {[string match *\; [string trimright $line]]} {
          set keep 0
          incr written
        }
      } elseif {[string match *\; [string trimright $line]]} {
        lappend entries "    ;"
        set keep 0
        incr written
      }
    }
  }
}
close $input
if {[llength $via_lines]} {
  puts $output "VIAS [regexp -all -line {^\s*- } [join $via_lines \n]] ;"
  puts $output [join $via_lines \n]
  puts $output "END VIAS"
}
puts $output "NETS $written ;"
puts $output [join $entries \n]
puts $output "END NETS"
puts $output "END DESIGN"
close $output
if {$written != [dict size $routed]} {
  error "eco_route.tcl: $written of [dict size $routed] routed nets found in $reports/eco_route.def"
}
elapsed "wires written"
