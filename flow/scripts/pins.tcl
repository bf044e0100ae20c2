# ============================================================================
# pins.tcl : block pins by interface and edge
# ============================================================================
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set middle [expr {$die_height / 2.0}]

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

# North and south pins stay east of the macro columns, so that none faces a
# macro. The macros block Metal1 to Metal4.
set strip_left  [expr {$macro_right + $halo + $::env(PIN_CLEARANCE)}]
set strip_right [expr {$die_width - $::env(PIN_CLEARANCE)}]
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
# West: bitmap stream, in front of the writer column
# ----------------------------------------------------------------------------
set west [port_names {bm_tvalid bm_tready bm_tlast bm_tuser bm_tdata[*]}]
set_io_pin_constraint -region left:[span $middle 160] -pin_names $west -group -order

# ----------------------------------------------------------------------------
# East: mirror formatter
# ----------------------------------------------------------------------------
set east [port_names {mf_valid mf_ready mf_row_end mf_band_end mf_states[*]}]
set_io_pin_constraint -region right:[span $middle 120] -pin_names $east -group -order

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2

set unplaced [expr {[llength [get_ports *]] - [llength $north] - [llength $south] \
  - [llength $west] - [llength $east]}]
if {$unplaced != 0} {
  error "pins.tcl: $unplaced ports have no edge"
}
