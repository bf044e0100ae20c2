# ============================================================================
# efg_shift.sdc : scan shift mode constraints
# ============================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both clock ports carry the 25 MHz scan clock from the tester, in phase.
set shift_period 40.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name apb_pclk -period $shift_period [get_ports apb_pclk]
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
# Shift holds the test controls high: reset synchronizers are bypassed and
# every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while it shifts, so no reset edge
# reaches a flop in this mode and the reset inputs take no timing here.
set_case_analysis 1 [get_ports {core_rst_n apb_presetn}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]
set core_inputs  [get_ports {core_rst_n mf_ready bm_tdata[*] bm_tvalid bm_tlast bm_tuser \
                             step_strobe step_index[*] scan_in[*]}]
set core_outputs [get_ports {mf_valid mf_states[*] mf_row_end mf_band_end bm_tready scan_out[*]}]
set_input_delay  {*}$core_outside -max 16.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs

# ----------------------------------------------------------------------------
# APB clock ports
# ----------------------------------------------------------------------------
set apb_outside [at_mean_arrival apb_pclk]
set apb_inputs  [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] \
                            apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 16.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0  $apb_inputs
set_output_delay {*}$apb_outside -max 16.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0  $apb_outputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# While shifting, every scan flop takes its scan input, so data that crosses
# from apb_pclk to core_clk reaches no D pin it could load. Those paths keep
# the shift period as their bound, and their hold is not checked. The chain
# itself crosses through the lockup latch into a SCD pin and stays timed.
set core_d_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend core_d_pins $pin
  }
}
set_false_path -hold -from [get_clocks apb_pclk] -to $core_d_pins
