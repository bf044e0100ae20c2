# ============================================================================
# eco_route.tcl : route named nets with every other wire held
# ============================================================================
# Procedures of eco.tcl. route_nets writes the patched database as a DEF
# and routes the named nets in a scratch session from it (route_scratch),
# in which every other net is made special, so that the patched database
# is never changed that way. splice_wires encodes the routed wires into
# the patched database.
set eco_route_script [file normalize [info script]]

proc route_elapsed {step} {
  puts [format "eco_route.tcl: %-24s %5d s" $step [expr {[clock seconds] - $::route_start}]]
}

# ----------------------------------------------------------------------------
# Proc: wire of each net, to find the nets whose wires changed
# ----------------------------------------------------------------------------
# The encoded wire itself, opcodes and operands, so that any change to a
# path, via or extension counts.
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set data {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
      lappend data [$wire getOpcode $i] [$wire getData $i]
    }
    dict set signatures [$net getName] $data
  }
  return $signatures
}

# ----------------------------------------------------------------------------
# Proc: a held net becomes special
# ----------------------------------------------------------------------------
# Each segment and via of its wire becomes a special box of the net. The
# detailed router extends a box of shape NONE by half its width at both
# ends, so the boxes are COREWIRE, which it takes as they are.
proc hold_net {net} {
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
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set origin [odb::dbWirePathShape_point_get $piece]
          odb::dbSBox_create $special $via [$origin x] [$origin y] COREWIRE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $special [$shape getTechLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] COREWIRE
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# ----------------------------------------------------------------------------
# Proc: scratch session
# ----------------------------------------------------------------------------
# Options: lefs, def, nets (file of names), wires (file of their routing
# statements, written), reports, threads, grt_layers, adjustments, layers,
# iterations.
proc route_scratch {options} {
  set ::route_start [clock seconds]
  set_thread_count [dict get $options threads]
  foreach lef [dict get $options lefs] {
    read_lef $lef
  }
  read_def [dict get $options def]
  set block [ord::get_db_block]
  set reports [dict get $options reports]

  set file [open [dict get $options nets]]
  set routed [dict create]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route.tcl: no net $name in [dict get $options def]"
    }
    dict set routed $name $net
  }
  close $file
  if {![dict size $routed]} {
    error "eco_route.tcl: no net to route"
  }
  route_elapsed "read"

  # Held nets
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $routed [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      continue
    }
    hold_net $net
    incr held
  }
  set vias_before [lmap via [$block getVias] {$via getName}]
  puts "eco_route.tcl: [dict size $routed] nets to route, $held held"
  route_elapsed "held nets"

  # Blockages on the spots where the checker of the spliced wires found a
  # changed net too close to a held one (check_spliced), each on its layer
  if {[dict exists $options blockages]} {
    foreach blockage [dict get $options blockages] {
      lassign $blockage name x1 y1 x2 y2
      set layer [[ord::get_db_tech] findLayer $name]
      if {$layer eq "NULL"} {
        error "eco_route.tcl: unknown layer $name of a blockage"
      }
      odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    }
    puts "eco_route.tcl: [llength [dict get $options blockages]] blockages from the wire check"
  }

  # Global and detailed routing
  set_routing_layers -signal [dict get $options grt_layers] -clock [dict get $options grt_layers]
  foreach {layer adjustment} [dict get $options adjustments] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -verbose -congestion_report_file $reports/eco_route_congestion.rpt
  route_elapsed "global route"

  set_routing_layers -signal [dict get $options layers] -clock [dict get $options layers]
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 \
    -droute_end_iter [dict get $options iterations]
  route_elapsed "detailed route"

  dict for {name net} $routed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco_route.tcl: net $name has no wire after routing"
    }
  }

  if {[llength [$block getVias]] != [llength $vias_before]} {
    error "eco_route.tcl: routing added via definitions, which the splice does not carry"
  }

  # The routed nets' entries of the DEF, routing statements only
  write_def $reports/eco_route.def
  set input [open $reports/eco_route.def]
  set output [open [dict get $options wires] w]
  set section ""
  set keep 0
  set routing 0
  set written 0
  while {[gets $input line] >= 0} {
    set first [lindex [regexp -all -inline {\S+} $line] 0]
    if {$section eq ""} {
      if {$first eq "NETS"} {
        set section NETS
      }
      continue
    }
    if {$first eq "END"} break
    if {$first eq "-"} {
      set name [lindex [regexp -all -inline {\S+} $line] 1]
      set keep [dict exists $routed $name]
      set routing 0
      if {$keep} {
        puts $output "- $name"
      }
    }
    if {!$keep} continue
    if {!$routing && [regexp {^\s*\+ ROUTED\y} $line]} {
      set routing 1
    }
    if {$routing} {
      puts $output $line
    }
    if {[string match {*;} [string trimright $line]]} {
      if {!$routing} {
        puts $output ";"
      }
      set keep 0
      incr written
    }
  }
  close $input
  close $output
  if {$written != [dict size $routed]} {
    error "eco_route.tcl: $written of [dict size $routed] routed nets found in $reports/eco_route.def"
  }
  route_elapsed "wires written"
}

# ----------------------------------------------------------------------------
# Proc: route nets of the patched database in a scratch session
# ----------------------------------------------------------------------------
# Returns the DEF of their wires. The session's log is folder/route.log.
proc route_nets {names folder options} {
  file mkdir $folder
  set def $folder/patched.def
  write_def $def
  set file [open $folder/nets.txt w]
  puts $file [join $names \n]
  close $file
  set options [dict merge $options [dict create def $def nets $folder/nets.txt \
    wires $folder/wires.def reports $folder]]
  set file [open $folder/scratch.tcl w]
  puts $file [list source $::eco_route_script]
  puts $file [list route_scratch $options]
  close $file
  if {[catch {exec [info nameofexecutable] -no_init -exit $folder/scratch.tcl > $folder/route.log 2>@1} message]} {
    puts [exec tail -20 $folder/route.log]
    error "eco_route.tcl: scratch session failed, see $folder/route.log"
  }
  return $folder/wires.def
}

# ----------------------------------------------------------------------------
# Proc: the router's checker on the spliced wires of named nets
# ----------------------------------------------------------------------------
# The scratch session holds every other net as special wires, and its router
# does not hold every rule against them: in run r26 the scratch route ended
# with no marker, and sign-off's check of the late change found a Metal2
# spacing between a held net's wire (_000046_) and the new wire of a changed
# net (fifo_count[2]). This runs the router's checker on the patched
# database, where every wire is a regular one, over the box of the named
# nets' pins with a margin (um), writes its markers to report and returns
# those that name one of the nets: {layer xmin ymin xmax ymax} in database
# units. A report that it cannot read stops it. The checker runs in a
# session of its own on a copy of the database (folder), since a second
# check in one session read the wires of the first.
proc check_spliced {names margin report folder} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route.tcl: no net $name to check"
    }
    foreach term [$net getITerms] {
      set box [[$term getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach term [$net getBTerms] {
      set box [$term getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  if {![llength $xs]} {
    error "eco_route.tcl: no pins of the nets to check"
  }
  set grow [ord::microns_to_dbu $margin]
  set box [list [expr {[tcl::mathfunc::min {*}$xs] - $grow}] [expr {[tcl::mathfunc::min {*}$ys] - $grow}] \
                [expr {[tcl::mathfunc::max {*}$xs] + $grow}] [expr {[tcl::mathfunc::max {*}$ys] + $grow}]]
  file delete $report
  file mkdir $folder
  write_db $folder/check.odb
  set file [open $folder/check.tcl w]
  puts $file [list read_db $folder/check.odb]
  puts $file [list drt::check_drc -box $box -output_file $report]
  close $file
  if {[catch {exec [info nameofexecutable] -no_init -exit $folder/check.tcl > $folder/check.log 2>@1} message]} {
    puts [exec tail -20 $folder/check.log]
    error "eco_route.tcl: check session failed, see $folder/check.log"
  }
  file delete $folder/check.odb
  if {![file exists $report]} {
    error "eco_route.tcl: the checker wrote no $report"
  }
  set found {}
  set sources {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type} $line]} {
      set sources {}
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> text]} {
      set sources [regexp -all -inline {\S+} $text]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && $name in $names} {
          lappend found [list $layer [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
                                     [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
          break
        }
      }
    } elseif {[string trim $line] ne ""} {
      error "eco_route.tcl: unread line in $report: $line"
    }
  }
  close $file
  return $found
}

# ----------------------------------------------------------------------------
# Proc: routed wires into the patched database
# ----------------------------------------------------------------------------
# read_def -incremental reads no NETS, so each routing statement is encoded
# here as the DEF reader does it: a path for each layer (with the net's
# non-default rule unless TAPER), points ("*" keeps the last coordinate, a
# third number is the extension), vias and RECT patches.
proc encode_routing {net text} {
  set tech  [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set tokens [regexp -all -inline {[()]|[^\s()]+} $text]
  set layer ""
  set x 0
  set y 0
  set i 0
  while {$i < [llength $tokens]} {
    set token [lindex $tokens $i]
    if {$token in {+ ;}} {
      incr i
      continue
    }
    if {$token in {ROUTED NEW}} {
      set layer [$tech findLayer [lindex $tokens [incr i]]]
      if {$layer eq "NULL"} {
        error "eco_route.tcl: unknown layer [lindex $tokens $i] in the routing of [$net getName]"
      }
      set rule "NULL"
      if {[lindex $tokens [expr {$i + 1}]] eq "TAPER"} {
        incr i
      } elseif {[$net getNonDefaultRule] ne "NULL"} {
        set rule [[$net getNonDefaultRule] getLayerRule $layer]
      }
      if {$rule eq "NULL"} {
        $encoder newPath $layer ROUTED
      } else {
        $encoder newPath $layer ROUTED $rule
      }
      incr i
    } elseif {$token eq "("} {
      set close [lsearch -start $i $tokens ")"]
      set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
      if {[lindex $values 0] ne "*"} {
        set x [lindex $values 0]
      }
      if {[lindex $values 1] ne "*"} {
        set y [lindex $values 1]
      }
      if {[llength $values] == 3} {
        $encoder addPoint $x $y [lindex $values 2]
      } else {
        $encoder addPoint $x $y
      }
      set i [expr {$close + 1}]
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] x1 y1 x2 y2
      $encoder addRect $x1 $y1 $x2 $y2
      incr i 7
    } elseif {[set via [$tech findVia $token]] ne "NULL"} {
      $encoder addTechVia $via
      incr i
    } elseif {[set via [$block findVia $token]] ne "NULL"} {
      $encoder addVia $via
      incr i
    } else {
      error "eco_route.tcl: cannot read \"$token\" in the routing of [$net getName]"
    }
  }
  $encoder end
}

proc splice_wires {wires} {
  set block [ord::get_db_block]
  set file [open $wires]
  set names {}
  set net ""
  set text ""
  while {[gets $file line] >= 0} {
    if {[regexp {^- (\S+)$} $line -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco_route.tcl: no net $name for the routed wires"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend names $name
      set text ""
      continue
    }
    append text " " $line
    if {[string match {*;} [string trimright $line]]} {
      if {[string trim $text] ne ";"} {
        encode_routing $net $text
      }
      set net ""
    }
  }
  close $file
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco_route.tcl: net $name has no wire after the splice"
    }
  }
  return $names
}
