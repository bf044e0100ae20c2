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

set column_left [list \
  [expr {$core_left + $::env(MACRO_WEST)}] \
  [expr {$core_left + $::env(MACRO_WEST) + $macro_width + $::env(MACRO_GAP_X)}]]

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

set macro_right [expr {[snap [lindex $column_left 1] $core_left $site_width] + $macro_width}]
set macro_left  [snap [lindex $column_left 0] $core_left $site_width]

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Placement blockages
# ----------------------------------------------------------------------------
proc blockage {left bottom right top soft} {
  set box [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]]
  if {$soft} {
    $box setSoft
  }
}

# Back-to-back gap between row banks 1 and 2
set gap_bottom [expr {[dict get $band_bottom bank2] + $macro_height}]
set gap_top    [dict get $band_bottom bank1]
blockage $macro_left $gap_bottom $macro_right $gap_top 0

# Channel mouths, so that unrelated logic does not fill them
set mouth $::env(MOUTH_DEPTH)
foreach {upper lower} {tile bank0 bank0 bank1 bank2 bank3} {
  set channel_top    [dict get $band_bottom $upper]
  set channel_bottom [expr {[dict get $band_bottom $lower] + $macro_height}]
  blockage $macro_left [expr {$channel_bottom + $halo}] [expr {$macro_left + $mouth}] \
    [expr {$channel_top - $halo}] 1
  blockage [expr {$macro_right - $mouth}] [expr {$channel_bottom + $halo}] $macro_right \
    [expr {$channel_top - $halo}] 1
}

puts [format "Macros: columns at %.2f and %.2f um, channels %.1f um" \
  {*}$column_left $channel]
