# ============================================================================
# settings.mk : flow settings of the efg block
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
DESIGN         := efg
BUILD          := build/$(DESIGN)
KIT            := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_FAST  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM           := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIB_SLOW  := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_FAST  := $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
TECH_LEF       := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF       := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF       := $(KIT)/sg13g2_sram/lef/$(SRAM).lef
THREADS        := 4
# Parallel checks of each sign-off run; two runs go side by side
SIGNOFF_JOBS   := 6

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
CORE_PERIOD_PS := 8695
# Flops stay on cells that have a scan twin.
FLOP_DONT_USE  := sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_2
CELL_DONT_USE  := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* \
                  sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn*
KEEP_MODULES   := efg_issue_stop

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline declared at RTL freeze (run r15): 52% utilization at 1.3:1
UTILIZATION    := 0.52
CORE_WIDTH     := 2423.52
CORE_HEIGHT    := 1859.76
CORE_MARGIN    := 10.08
# Macro columns along the west and east edges, the spine between them
MACRO_WEST     := 20
MACRO_EAST     := 20
MACRO_GAP_BACK := 15
MACRO_HALO     := 10
# Open east end of each channel (um), where the lane select spreads, and
# the depth beyond the halo kept open along each SRAM pin edge. Of its five
# rows two hold the read registers and three the SRAM ties, input
# diodes and repair buffers, with little room for other logic, which would otherwise join cells in
# different channels across the macros (run r08).
MOUTH_DEPTH    := 150
PIN_ROW_DEPTH  := 18.9
PIN_CLEARANCE  := 40
# Open area for the bitmap port registers (width, height in um) at the west
# end of the read channel that the bm_ pins face; mf_ pins face the east end
PORT_AREA      := 60 70
# Spine regions north to south: name, bottom and top (um, die), density
# limit and units, sized from each unit's synthesized area (physical plan,
# section 3.3)
SPINE_REGIONS  := apb          1780 1870 0.60 u_apb,u_control,u_tile_store \
                  displacement 1290 1780 0.60 u_displacement \
                  issue        1041 1290 0.55 u_issue \
                  lanes         348 1041 0.60 u_lane_select,u_lane \
                  output         10  348 0.60 u_bitmap_writer,u_packer,u_out_fifo
BM_CHANNEL     := b
MF_CHANNEL     := b
SIGNAL_LAYERS  := Metal2-Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Run r27 placed at 0.55, the placer's floor for this core's free area (it
# raises any lower target to 0.55), to spread the lane select's mux fabric,
# where the detailed router spent about half an hour of each call on one
# core at 0.60 (run r26 record, section 6). Its route stage took 2,155 s
# against 5,300 s and the whole make 2 h 31 min against 3 h 32 min, but the
# spread tree missed the plan's register skew (0.586 ns at slow against at
# most 0.5 ns) and the routed utilization came to 54.1%, over the floorplan
# check's band of two points (run r27 record). 0.60 stands until the clock
# tree holds its skew on the spread placement.
PLACE_DENSITY  := 0.60
# Partial placement blockage for global placement only (global_place.tcl):
# x1 y1 x2 y2 (um) and the highest density there (percent). It spreads the
# south of the spine, where the lane select's mux fabric and the output
# units hold the densest pins, without spreading the rest of the spine and
# its clock tree as 0.55 did. On run r26's power-grid database (probes
# outside the flow; signal pins in 50 um squares at global placement):
# without it 49 squares over 350 pins, the densest 394, and the six squares
# at x 1150 to 1300, y 350 to 450, where the router spent its one-core
# tail, 317 to 392; with 85% over this box 2 squares over 350 pins (both
# north of it, the densest 367) and those six 295 to 332. At 80% the placer
# pushed cells into the east mouth of the read channels (up to 375 pins
# there), and 40% over a smaller box piled them on the box's edge.
PLACE_SPREAD_AREAS := 850 50 1600 700 85
# Output of the issue stop, whose logic stands by the FIFO count register
STOP_NET       := u_issue.issue_stop
# Height of the serpentine stripes along which the scan chains run (um)
SCAN_STRIPE    := 60
TIMING_DRIVEN  := 1
# Buffer of its own at every switching port
PORT_BUFFER    := sg13g2_buf_4
# Legalizer reach in sites and rows, so that a buffer that repair puts over
# a blocked channel finds a free site at the channel's ends
DPL_DISPLACEMENT := 1500 150

# ----------------------------------------------------------------------------
# Spare islands (spares.tcl; physical plan, section 9)
# ----------------------------------------------------------------------------
# Grid over the whole spine (um), so that every spine register has an
# island within about 110 um
SPARE_PITCH      := 150
# Finer grid over the issue controller's region and the east half of the
# output region, where the packer feeds the FIFO
SPARE_FINE_PITCH := 75
SPARE_FINE_AREAS := issue output:east
# Islands placed by query beside the issue stop logic, in the east mouth of
# read channel B beside the FIFO count register (design review DR-18)
SPARE_STOP       := 2

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
CTS_BUFFERS         := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
CTS_ROOT_BUFFER     := sg13g2_buf_16
CTS_LEAF_SINKS      := 7
CTS_LEAF_DIAMETER   := 60
CTS_BUFFER_DISTANCE := 250
# Further options of the tree builder
CTS_OPTIONS         :=
# The SRAM clock pins lead the mean flop latency by this much (ns).
SRAM_CLOCK_LEAD_MIN := 0.5
SRAM_CLOCK_LEAD_MAX := 1.0
SRAM_BRANCH_DELAY   := 0.3
SRAM_BRANCH_BUFFER  := sg13g2_buf_8
SRAM_BRANCH_SLOWER  := sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1
HOLD_MARGIN         := 0.05
# Gated branches are delayed until their mean is within this much (ns) of
# the free flops' mean.
GATE_BALANCE_BUFFER    := sg13g2_buf_2
GATE_BALANCE_TOLERANCE := 0.08
# Flops further than this (ns) from the mean latency are outliers: an early
# one on an inner tree net gets a leaf of CTS_EARLY_LEAF, and the parent of
# a late one's leaf goes from CTS_LATE_FROM to CTS_LATE_TO.
CTS_OUTLIER_MARGIN := 0.2
CTS_EARLY_LEAF     := sg13g2_buf_4
CTS_LATE_FROM      := sg13g2_buf_8
CTS_LATE_TO        := sg13g2_buf_16

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Repair on global-route parasitics. Hold keeps more margin than the tree
# stage, since sign-off times one corner at a time on extracted wires.
SETUP_MARGIN        := 0.10
GRT_HOLD_MARGIN     := 0.08
GRT_REPAIR_ROUNDS   := 2
# Capacity held back on each layer for the detailed router
ROUTE_ADJUSTMENT    := Metal2 0.3 Metal3 0.25 Metal4 0.1 Metal5 0.1 TopMetal1 1.0
# Layers of the global router: TopMetal1 only with no capacity (global_route.tcl)
GRT_LAYERS          := Metal2-TopMetal1
# Congestion iterations of each global-route phase (clock nets, then the rest)
GRT_ITERATIONS      := 20
ANTENNA_DIODE       := sg13g2_antennanp
ANTENNA_MARGIN      := 30
# Rounds of diodes and rerouting after detailed routing
ANTENNA_ITERATIONS  := 3
FILL_CELLS          := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# Threads of detailed routing and the repair passes on the routed wires:
# 14 of the machine's 15 cores (8 up to release 1.0). Runs repeat exactly
# only at one count, so it is pinned here.
ROUTE_THREADS       := 14
# Extraction rules of the router's own flow, for the route stage's report
RCX_RULES           := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------
# The kit's extraction rules and cut resistances (ohm), as sign-off extracts
KIT_RCX_RULES       := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CUT_RESISTANCE      := Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
# Capacitance factors of the slow (max RC) and fast (min RC) corners on the
# rules' nominal values, as sign-off applies them (its corners note)
RC_SCALE_SLOW       := 1.12
RC_SCALE_FAST       := 0.88
MAX_FANOUT          := 8
# Repair rounds of each pass at most: after each round, the nets that it
# changed are timed on their global routes, and the next round repairs on
# that (repair_rounds.tcl). A round that changes no cell ends them.
REPAIR_ROUNDS       := 3
# Further repair passes: an SRAM input over this extracted slew (ns, 80% of
# the SRAM's 0.5952 ns at slow) or an SRAM output over this extracted load
# (pF, 80% of its 0.064 pF) gets a buffer beside the pin
MACRO_PIN_SLEW      := 0.476
MACRO_PIN_CAP       := 0.0512
MACRO_PIN_BUFFER    := sg13g2_buf_4
ROUTED_SLEW_MARGIN  := 20
ROUTED_CAP_MARGIN   := 20
# Checkpoint that the final database is written from: the third repair
# pass on the routed wires. Up to release 1.1 four passes ran, since each
# timed the nets that it changed on placement estimates, which read long
# nets short: on run r24 the first pass believed +0.053 ns of setup at slow
# and its routed extraction read -0.315 ns. With the changed nets timed on
# their global routes between repair rounds (REPAIR_ROUNDS), the first
# pass is expected to leave about what the third left. The second and the
# third pass (route_repair_again.tcl) both buffer the SRAM pins over their
# limits on the extraction and size up the cells over their capacitance
# limit; the third is there for what the second's routing leaves.
FINAL_SOURCE        := 5_5_repair3.odb
# The third pass writes its input as its output when that input meets
# setup at slow to within this (ns) on the flow's extraction, hold, and every
# slew and capacitance limit (route_repair_again.tcl). The flow's extraction
# has read setup 0.17 to 0.18 ns below sign-off's (runs r24 and r25).
REPAIR3_SKIP_WNS    := -0.08
