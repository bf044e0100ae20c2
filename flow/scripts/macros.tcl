# ============================================================================
# macros.tcl : SRAM bands, halos and placement blockages
# ============================================================================
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]

# ----------------------------------------------------------------------------
# Find the SRAMs by name
# ----------------------------------------------------------------------------
# Row bank r and column c of the line buffer, and the two tile sets.
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {bank_r([0-3])_c([01])} $name -> row column]} {
    dict set macros bank$row $column $inst
  } elseif {[regexp {set([01])} $name -> column]} {
    dict set macros tile $column $inst
  } else {
    error "macros.tcl: no band for macro $name"
  }
}
foreach band {tile bank0 bank1 bank2 bank3} {
  foreach column {0 1} {
    if {![dict exists $macros $band $column]} {
      error "macros.tcl: no macro for $band column $column"
    }
  }
}

# ----------------------------------------------------------------------------
# Bands from north to south
# ----------------------------------------------------------------------------
set master [[dict get $macros tile 0] getMaster]
set macro_width  [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set row_height 3.78
set site_width 0.48
set back_gap $::env(MACRO_GAP_BACK)

# Tile row and row bank 3 touch the core edges. The three channels share
# the rest of the height equally.
set channel [expr {($core_top - $core_bottom - 5 * $macro_height - $back_gap) / 3.0}]
if {$channel < 100} {
  error "macros.tcl: channels of [format %.1f $channel] um are too narrow"
}

set bands {
  tile  R0 channel
  bank0 R0 channel
  bank1 MX back
  bank2 R0 channel
  bank3 MX none
}

# West and east columns along the core's side edges, with the logic spine
# between them
set column_left [list \
  [expr {$core_left + $::env(MACRO_WEST)}] \
  [expr {$core_right - $::env(MACRO_EAST) - $macro_width}]]

proc snap {value origin pitch} {
  return [expr {$origin + $pitch * floor(($value - $origin) / $pitch + 1e-6)}]
}

set top $core_top
set band_bottom [dict create]
foreach {band orientation below} $bands {
  set bottom [snap [expr {$top - $macro_height}] $core_bottom $row_height]
  if {$band eq "bank3"} {
    set bottom $core_bottom
  }
  dict set band_bottom $band $bottom
  foreach column {0 1} {
    set inst [dict get $macros $band $column]
    set x [snap [lindex $column_left $column] $core_left $site_width]
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $bottom]
    $inst setPlacementStatus FIRM
  }
  switch $below {
    channel { set top [expr {$bottom - $channel}] }
    back    { set top [expr {$bottom - $back_gap}] }
  }
}

set west_left   [snap [lindex $column_left 0] $core_left $site_width]
set west_right  [expr {$west_left + $macro_width}]
set east_left   [snap [lindex $column_left 1] $core_left $site_width]
set east_right  [expr {$east_left + $macro_width}]
set spine_left  [expr {$west_right + $::env(MACRO_HALO)}]
set spine_right [expr {$east_left - $::env(MACRO_HALO)}]

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# Row stubs in the side margins beside the columns get no supply strap
foreach row [$block getRows] {
  if {[ord::dbu_to_microns [[$row getBBox] dx]] < 20.0} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------------
# Placement blockages
# ----------------------------------------------------------------------------
proc blockage {left bottom right top} {
  if {$right <= $left || $top <= $bottom} return
  odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
}

# Back-to-back gap between row banks 1 and 2, in both columns
set gap_bottom [expr {[dict get $band_bottom bank2] + $macro_height}]
set gap_top    [dict get $band_bottom bank1]
blockage $core_left $gap_bottom $spine_left $gap_top
blockage $spine_right $gap_bottom $core_right $gap_top

# Channel interiors. Each channel is split by the spine into two halves,
# and only the rows along a pin edge (read registers, SRAM input logic and
# its hold cells) and the mouth of each half on the spine take cells. All
# other logic lies in the spine, so that no unit straddles an SRAM band. The
# halves stay open for the east-west wiring between the pin rows and the
# spine. The bitmap port registers get an open area at the west end of
# read channel B, in front of their pins.
set pin_row $::env(PIN_ROW_DEPTH)
set mouth   $::env(MOUTH_DEPTH)
lassign $::env(PORT_AREA) port_width port_height
set channel_middle [dict create]
foreach {name upper lower upper_pins lower_pins} {
  displacement tile  bank0 1 0
  a            bank0 bank1 1 1
  b            bank2 bank3 1 1
} {
  set channel_top    [expr {[dict get $band_bottom $upper] - $halo}]
  set channel_bottom [expr {[dict get $band_bottom $lower] + $macro_height + $halo}]
  set free_top    [expr {$upper_pins ? $channel_top - $pin_row : $channel_top}]
  set free_bottom [expr {$lower_pins ? $channel_bottom + $pin_row : $channel_bottom}]
  set middle [expr {($channel_top + $channel_bottom) / 2.0}]
  dict set channel_middle $name $middle

  if {$name eq $::env(BM_CHANNEL)} {
    set port_right  [expr {$core_left + $port_width}]
    set port_bottom [expr {$middle - $port_height / 2.0}]
    set port_top    [expr {$middle + $port_height / 2.0}]
    blockage $core_left $free_bottom $port_right $port_bottom
    blockage $core_left $port_top $port_right $free_top
    blockage $port_right $free_bottom [expr {$spine_left - $mouth}] $free_top
  } else {
    blockage $core_left $free_bottom [expr {$spine_left - $mouth}] $free_top
  }
  blockage [expr {$spine_right + $mouth}] $free_bottom $core_right $free_top
}

puts [format "Macros: columns at %.2f and %.2f um, spine %.2f to %.2f um, channels %.1f um" \
  $west_left $east_left $spine_left $spine_right $channel]
