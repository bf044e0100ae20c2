# ============================================================================
# eco_synth.tcl : Yosys synthesis of the changed module alone
# ============================================================================
yosys -import

set top      $::env(DESIGN)
set module   $::env(ECO_MODULE)
set build    $::env(ECO_BUILD)
set cell_lib $::env(CELL_LIB_SLOW)
set sram_lib $::env(SRAM_LIB_SLOW)

proc found {args} {
  set text [string trim [tee -q -s result.string select -list {*}$args]]
  return [expr {$text eq "" ? {} : [split $text \n]}]
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_liberty -lib -overwrite -setattr liberty_cell $cell_lib
read_liberty -lib -overwrite -setattr liberty_cell $sram_lib

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$::env(ECO_RTL_FILES)
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Instance of the module and the names of its port nets
# ----------------------------------------------------------------------------
# read_slang names each instance's module MODULE$PATH. The flat netlist names
# a net after one of its hierarchical names, so every name of each port net
# is listed, from the module's own up to the top.
proc instance_path {module_name} {
  global top
  return [expr {$module_name eq $top ? "" : [regsub "^${top}\\.?" [lindex [split $module_name \$] end] ""]}]
}

set instances [found "t:${module}\$*"]
if {[llength $instances] != 1} {
  error "eco_synth.tcl: [llength $instances] instances of $module, one expected"
}
lassign [split [lindex $instances 0] /] parent cell
set path [string trimleft "[instance_path $parent].$cell" .]
set instance_module "${module}\$${top}.$path"
if {![llength [found "$instance_module/o:*"]]} {
  error "eco_synth.tcl: no module $instance_module"
}

set names {}
foreach port [found "$instance_module/i:*" "$instance_module/o:*" %u] {
  set port [lindex [split $port /] end]
  set aliases [list "$path.$port"]
  set owner $parent
  set owner_cell $cell
  set owner_port $port
  while 1 {
    set direction [expr {[found "$instance_module/$port" o:* %i] ne "" ? "%co1" : "%ci1"}]
    set wires [found "$owner/$owner_cell" $direction:+\[$owner_port\] "$owner/w:*" %i]
    if {[llength $wires] != 1} break
    set wire [lindex [split [lindex $wires 0] /] end]
    lappend aliases [string trimleft "[instance_path $owner].$wire" .]
    if {$owner eq $top || [found "$owner/$wire" i:* o:* %u %i] eq ""} break
    set above [found "t:$owner"]
    if {[llength $above] != 1} break
    set owner_port $wire
    lassign [split [lindex $above 0] /] owner owner_cell
  }
  lappend names $port [lreverse $aliases]
}

# ----------------------------------------------------------------------------
# Generic synthesis of the module alone
# ----------------------------------------------------------------------------
hierarchy -top $instance_module
synth -top $instance_module -flatten -noabc
opt_clean -purge

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
set flop_dont_use {}
foreach pattern $::env(FLOP_DONT_USE) {
  lappend flop_dont_use -dont_use $pattern
}
dfflibmap -liberty $cell_lib {*}$flop_dont_use
opt
yosys rename -wire -suffix _reg t:sg13g2_df*

# ----------------------------------------------------------------------------
# Logic
# ----------------------------------------------------------------------------
set constraints $build/eco_abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.015"
close $file

set cell_dont_use {}
foreach pattern [concat $::env(FLOP_DONT_USE) $::env(CELL_DONT_USE)] {
  lappend cell_dont_use -dont_use $pattern
}
abc -script $::env(FLOW_DIR)/scripts/abc.script -liberty $cell_lib \
  {*}$cell_dont_use -constr $constraints -D $::env(CORE_PERIOD_PS)

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
check -assert -mapped

# ----------------------------------------------------------------------------
# Netlist and port names
# ----------------------------------------------------------------------------
# Output ports that another net merely renames become buffers, so that the
# database change only has cells to copy.
tee -o $build/reports/eco_synth_stat.txt stat -liberty $cell_lib
write_blif -cname -buf sg13g2_buf_1 A X -impltf $build/eco_module.blif
write_verilog -noattr -noexpr -nohex -nodec $build/eco_module.v

set file [open $build/eco_module.tcl w]
puts $file [list set eco_path $path]
puts $file [list set eco_port_names $names]
close $file
