# ============================================================================
# parasitics.tcl : layer resistance and capacitance for estimates
# ============================================================================
# Fitted to the kit-rule extraction of the routed run r19 (12,059 nets over
# 50 um, least squares on each net's length by layer). The platform's values
# read Metal5 at 0.086 fF/um against 0.211 extracted, so repair on them
# left the long lane-select and write-data nets about 1.3 ns short at slow.
# Vias keep the extracted 20 ohm each. Folded into the length (0.061 vias per
# um on average, mostly pin access on short nets), they made the long write
# data nets read 0.5 ns of slew at the SRAM pins at global route (run r20a).
# The values stay in ::layer_rc (layer, resistance, capacitance), from which
# global routing and the repair passes on the routed wires scale each
# corner's capacitance (scale_layer_rc below).
set ::layer_rc {
  Metal1 0.44E-03 1.57E-04
  Metal2 0.44E-03 1.57E-04
  Metal3 0.44E-03 1.81E-04
  Metal4 0.44E-03 1.79E-04
  Metal5 0.44E-03 2.11E-04
}
foreach {layer resistance capacitance} $::layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
# Layer values of each corner: the values above are fitted to the rules'
# nominal extraction, and sign-off times slow at RC_SCALE_SLOW and fast at
# RC_SCALE_FAST. Global routing and the repair passes on the routed wires
# estimate with these (global_route.tcl, repair_rounds.tcl).
proc scale_layer_rc {} {
  lassign $::env(RC_SCALE_SLOW) slow_cap
  lassign $::env(RC_SCALE_FAST) fast_cap
  foreach {corner factor} [list slow $slow_cap fast $fast_cap] {
    foreach {layer resistance capacitance} $::layer_rc {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $factor}]
    }
  }
}
set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3

# Placement estimates, weighted by the routed length on each layer, with a
# via every 125 um of a long net
set_wire_rc -signal -resistance 0.60E-03 -capacitance 1.82E-04
set_wire_rc -clock  -resistance 0.60E-03 -capacitance 1.82E-04
