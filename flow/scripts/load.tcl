# ============================================================================
# load.tcl : libraries, wire parasitics and threads for every stage
# ============================================================================
set_thread_count $::env(THREADS)

read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)

# ----------------------------------------------------------------------------
# Proc: read a checkpoint and its constraints
# ----------------------------------------------------------------------------
proc load_checkpoint {name} {
  read_db $::env(BUILD)/$name
  read_sdc $::env(SDC_FUNC)
  source $::env(FLOW_DIR)/scripts/parasitics.tcl
}
