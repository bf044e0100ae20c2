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
# The flow leaves scan_en free so that the shift paths into SCD get hold
# repair. Setup from scan_en and the chain ports is left out of the repair,
# because sign-off holds scan_en constant in every mode (0 in func, so no
# chain path exists, and 1 in shift, where they are timed at 40 ns).
proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
  set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

proc load_checkpoint {name} {
  read_db $::env(BUILD)/$name
  read_constraints
  source $::env(FLOW_DIR)/scripts/parasitics.tcl
}
