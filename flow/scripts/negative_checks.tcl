# ============================================================================
# negative_checks.tcl : spare and port checks on broken copies
# ============================================================================
source $::env(FLOW_DIR)/scripts/load.tcl
load_checkpoint 3_2_place.odb
source $::env(FLOW_DIR)/scripts/spares.tcl
source $::env(FLOW_DIR)/scripts/port_buffers.tcl

set block [ord::get_db_block]
set reports $::env(BUILD)/reports/negative
file mkdir $reports
set missed 0

proc expect_failure {name script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "CAUGHT $name: [lindex [split $message \n] 0]"
  } else {
    puts "MISSED $name: the check passed"
    incr ::missed
  }
}

# ----------------------------------------------------------------------------
# Good database
# ----------------------------------------------------------------------------
# The clock ports get their root buffers with the tree.
spares_check negative_good
set clock_ports {core_clk apb_pclk}
port_buffers_check $reports/port_buffers_good.txt $clock_ports

# ----------------------------------------------------------------------------
# Spare moved, resized, retied
# ----------------------------------------------------------------------------
set spare [$block findInst spare_5_nand0]
lassign [$spare getLocation] x y
$spare setPlacementStatus PLACED
$spare setLocation [expr {$x + 960}] $y
$spare setPlacementStatus FIRM
expect_failure "spare moved" {spares_check negative_moved}
$spare setPlacementStatus PLACED
$spare setLocation $x $y
$spare setPlacementStatus FIRM

set spare [$block findInst spare_5_flop]
$spare swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
expect_failure "spare resized" {spares_check negative_resized}
$spare swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_1]

set spare [$block findInst spare_5_inv0]
$spare setDoNotTouch 0
set term [$spare findITerm A]
set tie_net [$term getNet]
set other_net [$block findNet spare_5_lo0_net]
$tie_net setDoNotTouch 0
$other_net setDoNotTouch 0
$term disconnect
$term connect $other_net
expect_failure "spare input retied" {spares_check negative_retied}
$term disconnect
$term connect $tie_net

# ----------------------------------------------------------------------------
# Port buffered twice
# ----------------------------------------------------------------------------
set port [$block findBTerm mf_ready]
set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [[[$buffer findITerm X] getNet] getName]] \
  -buffer_name negative_port_buffer
expect_failure "port buffered twice" {port_buffers_check $reports/port_buffers_twice.txt $clock_ports}

# ----------------------------------------------------------------------------
# Stop islands removed, for the floorplan check
# ----------------------------------------------------------------------------
foreach net [$block getNets] {
  if {[regexp {^spare_[01]_} [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[01]_} [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
write_db $::env(BUILD)/negative_islands.odb

if {$missed} {
  error "negative_checks.tcl: $missed broken inputs passed"
}
puts "negative_checks.tcl: every broken input caught"
