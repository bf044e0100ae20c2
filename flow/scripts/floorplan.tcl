# ============================================================================
# floorplan.tcl : outline, macros, pins and scan flops
# ============================================================================
source $::env(FLOW_DIR)/scripts/load.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_verilog $::env(BUILD)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# ABC buffers
# ----------------------------------------------------------------------------
# The kept stop net must survive buffer removal here and in global
# placement, which removes buffers too. Yosys writes it as an alias of the
# issue controller's own stop net, which is the one the netlist reader
# keeps. place.tcl releases it.
set kept_nets [get_nets -quiet $::env(STOP_NET)]
if {![llength $kept_nets]} {
  error "floorplan.tcl: no stop net $::env(STOP_NET)"
}
set_dont_touch $kept_nets
remove_buffers

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Fixed at RTL freeze, with the core on the cell grid
set core_width  $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin      $::env(CORE_MARGIN)
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
if {abs($core_width / 0.48 - round($core_width / 0.48)) > 1e-6
    || abs($core_height / 3.78 - round($core_height / 3.78)) > 1e-6} {
  error "floorplan.tcl: core $core_width x $core_height um is off the cell grid"
}

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Tracks on the cell grid of 0.48 um by 0.42 um, so that pins sit on tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# ----------------------------------------------------------------------------
# Macros, keep-outs and pins
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/macros.tcl
source $::env(FLOW_DIR)/scripts/pins.tcl

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Flops become scan flops before the power grid, since scan_replace fails
# once the grid exists. Placement then sees their real size and timing.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# ----------------------------------------------------------------------------
# Read registers
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/read_registers.tcl

report_design_area
write_db $::env(BUILD)/2_1_floorplan.odb
