# ============================================================================
# read_registers.tcl : read registers in two rows along each SRAM pin edge
# ============================================================================
# The read data has about 1.2 ns after the SRAM's access time at slow, so
# each macro's 64 read registers stand in the two cell rows nearest its pin
# edge, each at the x of its A_DOUT pin as far as the row allows. 64 scan
# flops do not fit in one row of 784 um (design review DR-9). They are set
# FIRM, so that neither placer moves them. Sourced by floorplan.tcl after
# the scan flops are in and the rows are cut round the macro halos.
set block [ord::get_db_block]
set site_width [ord::microns_to_dbu 0.48]

# Rows that lie along a macro's pin edge, nearest first
proc pin_edge_rows {macro} {
  set box  [$macro getBBox]
  set down [expr {[$macro getOrient] eq "R0"}]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    if {$down} {
      if {[$row_box yMax] > [$box yMin]} continue
      set distance [expr {[$box yMin] - [$row_box yMax]}]
    } else {
      if {[$row_box yMin] < [$box yMax]} continue
      set distance [expr {[$row_box yMin] - [$box yMax]}]
    }
    lappend rows [list $distance $row]
  }
  return [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
}

set placed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue

  # Read registers: the flops that take an A_DOUT bit directly
  set registers {}
  foreach term [$macro getITerms] {
    if {![string match A_DOUT* [[$term getMTerm] getName]]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set box [$term getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || ![$load isInputSignal]} continue
      if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
      lappend registers [list $pin_x $inst]
    }
  }
  # The tile store selects between its two macros ahead of its register, so
  # only the line-buffer banks have read registers of their own.
  if {![string match *bank_r* [$macro getName]]} continue
  if {[llength $registers] != 64} {
    error "read_registers.tcl: [$macro getName] has [llength $registers] read registers, not 64"
  }
  set registers [lsort -integer -index 0 $registers]

  # Two rows nearest the pin edge, each within the macro's x span
  set rows [lrange [pin_edge_rows $macro] 0 1]
  if {[llength $rows] != 2} {
    error "read_registers.tcl: no two rows along the pin edge of [$macro getName]"
  }
  set macro_box [$macro getBBox]
  foreach row_index {0 1} {
    set row [lindex $rows $row_index]
    set row_box [$row getBBox]
    set left  [expr {max([$row_box xMin], [$macro_box xMin])}]
    set right [expr {min([$row_box xMax], [$macro_box xMax])}]
    set next $left
    set members [lmap entry $registers {
      expr {([lsearch -exact $registers $entry] % 2) == $row_index ? $entry : [continue]}
    }]
    set count [llength $members]
    set index 0
    foreach entry $members {
      lassign $entry pin_x inst
      set width [[$inst getMaster] getWidth]
      # Leave room on the right for the registers still to come.
      set room [expr {$right - ($count - $index) * $width}]
      set x [expr {$pin_x - $width / 2}]
      set x [expr {$left + $site_width * (($x - $left) / $site_width)}]
      set x [expr {max($x, $next)}]
      set x [expr {min($x, $left + $site_width * (($room - $left) / $site_width))}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      set next [expr {$x + $width}]
      incr index
      incr placed
    }
  }
}
puts "Read registers: $placed placed along the SRAM pin edges"
