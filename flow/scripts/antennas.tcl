# ============================================================================
# antennas.tcl : diode repair that keeps fixed cells fixed
# ============================================================================
# repair_antennas legalizes its diodes with the fixed cells beside them
# unfixed, and leaves those PLACED: a spare flop lost its FIRM status so in
# the first route of release 1.1, though it did not move. Each fixed cell
# that the call leaves in place gets its status back; a moved one is left
# for the spare check to find.
proc repair_antennas_fixed {args} {
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {FIRM LOCKED}} {
      lappend fixed $inst $status [$inst getLocation]
    }
  }
  repair_antennas {*}$args
  set restored 0
  foreach {inst status location} $fixed {
    if {[$inst getPlacementStatus] ne $status && [$inst getLocation] eq $location} {
      $inst setPlacementStatus $status
      incr restored
    }
  }
  puts "Antennas: $restored fixed cells beside new diodes fixed again"
}
