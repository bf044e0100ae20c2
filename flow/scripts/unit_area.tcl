# ============================================================================
# unit_area.tcl : synthesized cell area of each unit
# ============================================================================
yosys -import

set top      $::env(DESIGN)
set build    $::env(BUILD)
set cell_lib $::env(CELL_LIB_SLOW)

read_liberty -lib -overwrite -setattr liberty_cell $cell_lib
read_liberty -lib -overwrite -setattr liberty_cell $::env(SRAM_LIB_SLOW)
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top
yosys proc
memory_collect
memory_map

# Same mapping as the netlist, but each unit keeps its own module, so that
# stat gives its area. Module boundaries stop some optimization, so the sum
# is slightly above the flat netlist's.
synth -top $top -noabc
opt_clean -purge

set flop_dont_use {}
foreach cell $::env(FLOP_DONT_USE) {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$flop_dont_use
opt

set cell_dont_use {}
foreach cell [concat $::env(FLOP_DONT_USE) $::env(CELL_DONT_USE)] {
  lappend cell_dont_use -dont_use $cell
}
abc -script $::env(FLOW_DIR)/scripts/abc.script -liberty $cell_lib \
  {*}$cell_dont_use -constr $build/abc.constr -D $::env(CORE_PERIOD_PS)
opt_clean -purge

tee -o $build/reports/unit_area.txt stat -liberty $cell_lib -top $top
