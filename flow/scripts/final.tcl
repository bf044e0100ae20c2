# ============================================================================
# final.tcl : final database, DEF and netlists
# ============================================================================
source $::env(FLOW_DIR)/scripts/load.tcl

set build $::env(BUILD)
read_db $build/$::env(FINAL_SOURCE)

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# Verilog cannot hold a net and an instance of one name, as the tree stage's
# balance and split buffers and their nets have: such nets get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "final.tcl: $renamed nets renamed"

proc stamp {file comment} {
  exec sed -i "1i $comment Written by flow/scripts/final.tcl" $file
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
port_buffers_check $build/reports/port_buffers.txt {core_clk apb_pclk}

# ----------------------------------------------------------------------------
# Database and DEF
# ----------------------------------------------------------------------------
# Supplies of the fill and diode cells that routing added
global_connect

source $::env(FLOW_DIR)/scripts/spares.tcl
spares_check final
write_db  $build/6_final.odb
write_def $build/6_final.def
stamp $build/6_final.def "#"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
set physical_only {}
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_FEEDTHROUGH} || [string match ENDCAP* $type]} {
      lappend physical_only [$master getName]
    }
    if {$type eq "CORE_SPACER"} {
      lappend fill [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $build/6_final.v
stamp $build/6_final.v "//"

# The netlist for LVS keeps the antenna diodes, which hold a device, and
# drops the fill cells, which hold none.
write_verilog -include_pwr_gnd -remove_cells $fill $build/6_final_pg.v
stamp $build/6_final_pg.v "//"

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set counts [dict create logic 0 physical 0 unplaced 0]
foreach inst [$block getInsts] {
  dict incr counts [expr {[[$inst getMaster] getName] in $physical_only ? "physical" : "logic"}]
  if {![$inst isPlaced]} {
    dict incr counts unplaced
  }
}
puts [format "%-24s %8d" "netlist instances" [dict get $counts logic]]
puts [format "%-24s %8d" "physical-only instances" [dict get $counts physical]]
puts [format "%-24s %8d" "unplaced instances" [dict get $counts unplaced]]
if {[dict get $counts unplaced] > 0} {
  error "final.tcl: [dict get $counts unplaced] instances are not placed"
}
