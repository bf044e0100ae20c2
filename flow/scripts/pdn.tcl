# ============================================================================
# pdn.tcl : power grid with SRAM straps
# ============================================================================
source $::env(FLOW_DIR)/scripts/load.tcl
load_checkpoint 2_1_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The SRAM array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 4.92 -pitch 49.2 -offset 12.3 \
  -spacing 19.68
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# Metal5 straps run east-west across the SRAM's Metal4 supply pins. With a
# pitch of 16.8 um and this offset, three VDD straps land on the VDD! pins
# and none ends on the break between VDD! and VDDARRAY!.
define_pdn_grid -name sram -macro -cells $::env(SRAM) -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width 2.4 -pitch 16.8 -offset 2.0 -spacing 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $::env(BUILD)/2_2_pdn.odb
