# ============================================================================
# global_place.tcl : global placement of the standard cells
# ============================================================================
source $::env(FLOW_DIR)/scripts/load.tcl
load_checkpoint 2_2_pdn.odb

# Partial placement blockages over PLACE_SPREAD_AREAS (x1 y1 x2 y2 in um,
# and the highest density in percent, for each), for global placement only:
# the placer fills the rest of each area to PLACE_DENSITY, and the blockages
# are removed before the checkpoint, so that no later stage sees them.
set block [ord::get_db_block]
set spread_blockages {}
set blockages_before [llength [$block getBlockages]]
foreach {x1 y1 x2 y2 limit} $::env(PLACE_SPREAD_AREAS) {
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  $blockage setMaxDensity $limit
  lappend spread_blockages $blockage
  puts "global_place.tcl: partial blockage ($x1 $y1) to ($x2 $y2) um at most $limit%"
}

set place_args [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(TIMING_DRIVEN)} {
  lappend place_args -timing_driven
}
global_placement {*}$place_args

foreach blockage $spread_blockages {
  odb::dbBlockage_destroy $blockage
}
if {[llength [$block getBlockages]] != $blockages_before} {
  error "global_place.tcl: [llength [$block getBlockages]] blockages after global placement, $blockages_before before the partial ones"
}

# Buffers from timing-driven placement join the supplies here.
global_connect

write_db $::env(BUILD)/3_1_global_place.odb
