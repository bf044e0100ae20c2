# ============================================================================
# extract.tcl : parasitics of the routed wires by the kit's rules
# ============================================================================
# Extraction reorders the wires it reads into paths that the detailed router
# cannot read back (DRT-1010), so it runs in a session of its own and only
# its SPEF is kept.
source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(BUILD)/5_2_route.odb
set block [ord::get_db_block]

# A net that shares an instance's name would lose its parasitics, since the
# reader takes its inner nodes for that instance's pins. route_repair.tcl
# and final.tcl give such nets the same suffix.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# The kit's extraction rules and cut resistances, which sign-off also uses
foreach {layer ohms} $::env(CUT_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $::env(BUILD)/5_2_route_kit.spef

# Sign-off times the slow corner with the capacitance of the rules times
# RC_SCALE_SLOW and the fast corner times RC_SCALE_FAST (resistance as
# extracted), so the repair reads the same. adjust_rc scales the values
# as extracted, not the last scaled ones (seen on the r20b database: 0.786
# of nominal for 0.88 given relative to 1.12).
lassign $::env(RC_SCALE_SLOW) slow_cap
lassign $::env(RC_SCALE_FAST) fast_cap
adjust_rc -res_factor 1.0 -cc_factor $slow_cap -gndc_factor $slow_cap
write_spef $::env(BUILD)/5_2_route_kit_slow.spef
adjust_rc -res_factor 1.0 -cc_factor $fast_cap -gndc_factor $fast_cap
write_spef $::env(BUILD)/5_2_route_kit_fast.spef
