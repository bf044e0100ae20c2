# ============================================================================
# macro_antennas.tcl : diodes at the SRAM pins
# ============================================================================
# The SRAM's LEF states no antenna areas, so check_antennas sees no gate
# behind its inputs. Each net into an SRAM input gets an sg13g2_antennanp
# beside the SRAM pin, tied inputs too (run r16: 84 antenna nets at sign-off,
# some on tie nets that the flow's check passed). The outputs are left out,
# since their read registers stand beside their pins. Sourced by
# global_route.tcl ahead of global routing; detailed placement follows.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set diodes 0

proc add_diode {net x y} {
  global block diode diodes
  set inst [odb::dbInst_create $block $diode "macro_antenna_$diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  foreach term [$macro getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    # Just outside the pin edge, beyond the halo
    set edge_y [expr {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax]
      ? [$macro_box yMin] - [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 2}]]
      : [$macro_box yMax] + [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 2}]]}]
    if {[$mterm getIoType] eq "INPUT"} {
      add_diode $net $x $edge_y
    }
  }
}
puts "Macro antennas: $diodes diodes"
