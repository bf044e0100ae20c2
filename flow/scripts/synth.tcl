# ============================================================================
# synth.tcl : Yosys synthesis of the efg netlist
# ============================================================================
yosys -import

set top        $::env(DESIGN)
set build      $::env(BUILD)
set cell_lib   $::env(CELL_LIB_SLOW)
set sram_lib   $::env(SRAM_LIB_SLOW)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
# Cells and the SRAM are black boxes taken from their slow Liberty.
read_liberty -lib -overwrite -setattr liberty_cell $cell_lib
read_liberty -lib -overwrite -setattr liberty_cell $sram_lib

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Register arrays are mapped to flops word by word before synthesis merges
# their ports into wider words, so that each flop keeps the RTL's word index.
yosys proc
memory_collect
memory_map

# The stop output stays a net of its own, so that a later change can replace
# only the stop logic. read_slang names each instance's module MODULE$PATH.
foreach module $::env(KEEP_MODULES) {
  setattr -set keep 1 "${module}\$*/o:*"
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top $top -flatten -noabc
opt_clean -purge

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
set flop_dont_use {}
foreach cell $::env(FLOP_DONT_USE) {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$flop_dont_use
opt

# Registers are named after the signals they hold, for reports and later
# netlist changes.
yosys rename -wire -suffix _reg t:sg13g2_df*

# ----------------------------------------------------------------------------
# Logic
# ----------------------------------------------------------------------------
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.015"
close $file

set cell_dont_use {}
foreach cell [concat $::env(FLOP_DONT_USE) $::env(CELL_DONT_USE)] {
  lappend cell_dont_use -dont_use $cell
}
abc -script $::env(FLOW_DIR)/scripts/abc.script -liberty $cell_lib \
  {*}$cell_dont_use -constr $constraints -D $::env(CORE_PERIOD_PS)

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
check -assert -mapped
tee -o $build/reports/synth_stat.txt stat -liberty $cell_lib -liberty $sram_lib

set cells   [lindex [tee -q -s result.string select -count t:*] 0]
set buffers [lindex [tee -q -s result.string select -count t:sg13g2_buf_*] 0]
set flops   [lindex [tee -q -s result.string select -count t:sg13g2_dfrbp*] 0]
set macros  [lindex [tee -q -s result.string select -count t:$::env(SRAM)] 0]
set file [open $build/reports/synth_cells.txt w]
puts $file [format "%-28s %8d" "cells" $cells]
puts $file [format "%-28s %8d" "buffers" $buffers]
puts $file [format "%-28s %8d" "cells without buffers" [expr {$cells - $buffers}]]
puts $file [format "%-28s %8d" "flops" $flops]
puts $file [format "%-28s %8d" "macros" $macros]
close $file

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
