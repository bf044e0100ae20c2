# ============================================================================
# load.tcl : libraries, wire parasitics and threads for every stage
# ============================================================================
set_thread_count $::env(THREADS)

# Two corners: setup binds at slow, hold at fast, and repair sees both.
define_corners slow fast
read_liberty -corner slow $::env(CELL_LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB_SLOW)
read_liberty -corner fast $::env(CELL_LIB_FAST)
read_liberty -corner fast $::env(SRAM_LIB_FAST)

# ----------------------------------------------------------------------------
# Proc: read a checkpoint and its constraints
# ----------------------------------------------------------------------------
# The func constraints hold scan_en at 0. The flow lifts that case, so that
# the shift paths into SCD get hold repair, and leaves setup from scan_en
# and the chain ports out of repair, because no signed-off mode times them
# at the core period (func holds scan_en at 0, shift times them at 40 ns).
proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

proc load_checkpoint {name} {
  read_db $::env(BUILD)/$name
  read_constraints
  source $::env(FLOW_DIR)/scripts/parasitics.tcl
}
