# ============================================================================
# pins.tcl : block pins by interface and edge
# ============================================================================
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc span {center length} {
  return "[format %.2f [expr {$center - $length / 2.0}]]-[format %.2f [expr {$center + $length / 2.0}]]"
}

# North and south pins stay over the spine, so that none faces a macro.
# The macros block Metal1 to Metal4.
set strip_left  [expr {$spine_left + $::env(PIN_CLEARANCE)}]
set strip_right [expr {$spine_right - $::env(PIN_CLEARANCE)}]
set strip "[format %.2f $strip_left]-[format %.2f $strip_right]"

# ----------------------------------------------------------------------------
# North: clocks, resets, step and APB
# ----------------------------------------------------------------------------
set north [port_names {core_clk core_rst_n step_strobe step_index[*] \
  apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] \
  apb_pstrb[*] apb_prdata[*] apb_pready apb_pslverr}]
set_io_pin_constraint -region top:$strip -pin_names $north -group -order

# ----------------------------------------------------------------------------
# South: scan
# ----------------------------------------------------------------------------
set south [port_names {test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region bottom:$strip -pin_names $south -group -order

# ----------------------------------------------------------------------------
# West: bitmap stream, in front of its port registers in read channel B
# ----------------------------------------------------------------------------
set west [port_names {bm_tvalid bm_tready bm_tlast bm_tuser bm_tdata[*]}]
set west_middle [expr {[dict get $channel_middle $::env(BM_CHANNEL)]}]
set_io_pin_constraint -region left:[span $west_middle [lindex $::env(PORT_AREA) 1]] -pin_names $west -group -order

# ----------------------------------------------------------------------------
# East: mirror formatter, at the east end of read channel B
# ----------------------------------------------------------------------------
set east [port_names {mf_valid mf_ready mf_row_end mf_band_end mf_states[*]}]
set east_middle [expr {[dict get $channel_middle $::env(MF_CHANNEL)]}]
set_io_pin_constraint -region right:[span $east_middle 40] -pin_names $east -group -order

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1.68

set unplaced [expr {[llength [get_ports *]] - [llength $north] - [llength $south] \
  - [llength $west] - [llength $east]}]
if {$unplaced != 0} {
  error "pins.tcl: $unplaced ports have no edge"
}
