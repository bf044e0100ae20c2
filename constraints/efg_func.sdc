# ============================================================================
# efg_func.sdc : functional mode constraints
# ============================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 8.695
set apb_period  20.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode keeps test_mode low, so the reset synchronizers stay in use,
# and scan_en low, so no scan path exists. The flow lifts the scan_en case
# so that its repair also sees the shift paths (flow/scripts/load.tcl).
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ----------------------------------------------------------------------------
# Mirror formatter (east)
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]
set mf_inputs  [get_ports mf_ready]
set mf_outputs [get_ports {mf_valid mf_states[*] mf_row_end mf_band_end}]
set_input_delay  {*}$core_outside -max 5.65 $mf_inputs
set_input_delay  {*}$core_outside -min 0.0  $mf_inputs
set_output_delay {*}$core_outside -max 5.65 $mf_outputs
set_output_delay {*}$core_outside -min 0.0  $mf_outputs

# ----------------------------------------------------------------------------
# Bitmap stream (west)
# ----------------------------------------------------------------------------
set bm_inputs  [get_ports {bm_tdata[*] bm_tvalid bm_tlast bm_tuser}]
set bm_outputs [get_ports bm_tready]
set_input_delay  {*}$core_outside -max 3.9 $bm_inputs
set_input_delay  {*}$core_outside -min 0.0 $bm_inputs
set_output_delay {*}$core_outside -max 3.9 $bm_outputs
set_output_delay {*}$core_outside -min 0.0 $bm_outputs

# ----------------------------------------------------------------------------
# Step strobe and index (north)
# ----------------------------------------------------------------------------
set step_inputs [get_ports {step_strobe step_index[*]}]
set_input_delay {*}$core_outside -max 3.5 $step_inputs
set_input_delay {*}$core_outside -min 0.0 $step_inputs

# ----------------------------------------------------------------------------
# Scan ports (south)
# ----------------------------------------------------------------------------
# Chain ports carry no functional path, since scan_en is held low.
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max 3.5 $scan_inputs
set_input_delay  {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 3.5 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# ----------------------------------------------------------------------------
# APB (north)
# ----------------------------------------------------------------------------
set apb_outside [at_mean_arrival apb_pclk]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0  $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0  $apb_outputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer or is a payload held stable under a synchronized toggle, so
# only the transfer delay is bounded, below one core period, and hold has no
# meaning across the crossing.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Resets assert asynchronously and are released through two-flop reset
# synchronizers in each domain, so the ports carry no clock. Their delay to
# every flop is bounded instead, and their hold is not checked.
set reset_inputs [get_ports {core_rst_n apb_presetn}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
