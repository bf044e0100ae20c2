# ============================================================================
# Makefile : build flow of the efg block
# ============================================================================
include flow/settings.mk
include eco/eco.mk

SHELL        := /bin/bash
FLOW_DIR     := flow
SCRIPTS      := $(FLOW_DIR)/scripts
SDC_FUNC     := constraints/efg_func.sdc
SDC_SHIFT    := constraints/efg_shift.sdc
RTL_FILES    := $(shell /usr/bin/python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES    := $(sort $(wildcard rtl/*.sv))
endif

export DESIGN BUILD KIT CELL_LIB_SLOW CELL_LIB_FAST SRAM SRAM_LIB_SLOW SRAM_LIB_FAST
export TECH_LEF CELL_LEF SRAM_LEF THREADS CORE_PERIOD_PS FLOP_DONT_USE CELL_DONT_USE
export KEEP_MODULES UTILIZATION CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_WEST MACRO_EAST PORT_AREA BM_CHANNEL MF_CHANNEL SPINE_REGIONS
export MACRO_GAP_BACK MACRO_HALO MOUTH_DEPTH PIN_ROW_DEPTH PIN_CLEARANCE SIGNAL_LAYERS PLACE_DENSITY PLACE_SPREAD_AREAS
export TIMING_DRIVEN FLOW_DIR SDC_FUNC SDC_SHIFT RTL_FILES
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_LEAF_SINKS CTS_LEAF_DIAMETER
export CTS_OUTLIER_MARGIN CTS_EARLY_LEAF CTS_LATE_FROM CTS_LATE_TO
export GATE_BALANCE_BUFFER GATE_BALANCE_TOLERANCE CTS_OPTIONS CTS_BUFFER_DISTANCE SRAM_CLOCK_LEAD_MIN SRAM_CLOCK_LEAD_MAX SRAM_BRANCH_DELAY
export SRAM_BRANCH_BUFFER SRAM_BRANCH_SLOWER HOLD_MARGIN SETUP_MARGIN GRT_HOLD_MARGIN GRT_REPAIR_ROUNDS ROUTE_ADJUSTMENT GRT_LAYERS GRT_ITERATIONS
export DPL_DISPLACEMENT STOP_NET SCAN_STRIPE ANTENNA_DIODE ANTENNA_MARGIN ANTENNA_ITERATIONS FILL_CELLS ROUTE_THREADS RCX_RULES
export MACRO_PIN_SLEW MACRO_PIN_CAP MACRO_PIN_BUFFER
export SPARE_PITCH SPARE_FINE_PITCH SPARE_FINE_AREAS SPARE_STOP
export KIT_RCX_RULES CUT_RESISTANCE RC_SCALE_SLOW RC_SCALE_FAST MAX_FANOUT PORT_BUFFER FINAL_SOURCE ROUTED_SLEW_MARGIN ROUTED_CAP_MARGIN REPAIR_ROUNDS
export TMPDIR := /tmp

OPENROAD     := openroad -no_init -exit
LOG           = $(BUILD)/logs
REPORTS       = $(BUILD)/reports
TIME          = /usr/bin/env time -f "%e s, %M kB" -o $(LOG)/$(1).time

.PHONY: script-checks faults eco-synth eco-views eco-signoff-run handoff unit-area run-klayout signoff signoff-run check-final xcheck-synth run-script synth floorplan pdn global_place place cts global_route route route_repair route_repair2 route_repair3 route_repair4 ci-flow ci-checks early check-floorplan negative-checks test clean FORCE

synth:        $(BUILD)/1_synth.v
floorplan:    $(BUILD)/2_1_floorplan.odb
pdn:          $(BUILD)/2_2_pdn.odb
global_place: $(BUILD)/3_1_global_place.odb
place:        $(BUILD)/3_2_place.odb
cts:          $(BUILD)/4_cts.odb
global_route: $(BUILD)/5_1_grt.odb
route:        $(BUILD)/5_2_route.odb
route_repair: $(BUILD)/5_3_repair.odb
route_repair2: $(BUILD)/5_4_repair2.odb
route_repair3: $(BUILD)/5_5_repair3.odb
route_repair4: $(BUILD)/5_6_repair4.odb
final:        $(BUILD)/6_final.odb
gds:          $(BUILD)/6_final.gds
views:        $(BUILD)/views/efg_slow.lib $(BUILD)/views/efg_typ.lib $(BUILD)/views/efg_fast.lib \
              $(BUILD)/views/efg_shift_slow.lib $(BUILD)/views/efg_shift_typ.lib $(BUILD)/views/efg_shift_fast.lib \
              $(BUILD)/views/efg.lef $(BUILD)/views/efg.sdc

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates.
# The hash covers the stage's files and the value of every setting that
# they read as ::env(NAME), so a setting reruns only the stages that use it.
define hash
	@mkdir -p $(BUILD)/hash $(LOG) $(REPORTS)
	@{ cat $(2); $(if $(3),echo '$(3)';) for v in $$(grep -ohE 'env\([A-Z_0-9]+\)' $(2) | sort -u | sed -E 's/env\((.*)\)/\1/'); \
	   do echo "$$v=$${!v}"; done; } | sha256sum > $(1).new.$$PPID
	@cmp -s $(1).new.$$PPID $(1) && rm $(1).new.$$PPID || mv $(1).new.$$PPID $(1)
endef

SETTINGS := $(SCRIPTS)/load.tcl $(SCRIPTS)/parasitics.tcl

$(BUILD)/hash/synth: FORCE
	$(call hash,$@,$(RTL_FILES) $(SCRIPTS)/synth.tcl $(SCRIPTS)/abc.script)

$(BUILD)/hash/floorplan: FORCE
	$(call hash,$@,$(SETTINGS) $(SDC_FUNC) $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/macros.tcl $(SCRIPTS)/pins.tcl $(SCRIPTS)/read_registers.tcl)

$(BUILD)/hash/pdn: FORCE
	$(call hash,$@,$(SETTINGS) $(SDC_FUNC) $(SCRIPTS)/pdn.tcl)

$(BUILD)/hash/global_place: FORCE
	$(call hash,$@,$(SETTINGS) $(SDC_FUNC) $(SCRIPTS)/global_place.tcl)

$(BUILD)/hash/place: FORCE
	$(call hash,$@,$(SCRIPTS)/spares.tcl $(SETTINGS) $(SDC_FUNC) $(SCRIPTS)/place.tcl $(SCRIPTS)/scan_chains.tcl $(SCRIPTS)/picture.py)

$(BUILD)/hash/cts: FORCE
	$(call hash,$@,$(SCRIPTS)/spares.tcl $(SETTINGS) $(SDC_FUNC) $(SCRIPTS)/cts.tcl $(SCRIPTS)/clock_report.tcl)

$(BUILD)/hash/global_route: FORCE
	$(call hash,$@,$(SCRIPTS)/spares.tcl $(SETTINGS) $(SDC_FUNC) $(SCRIPTS)/global_route.tcl $(SCRIPTS)/macro_antennas.tcl $(SCRIPTS)/clock_report.tcl)

$(BUILD)/hash/route: FORCE
	$(call hash,$@,$(SCRIPTS)/spares.tcl $(SCRIPTS)/antennas.tcl $(SETTINGS) $(SDC_FUNC) $(SCRIPTS)/route.tcl $(SCRIPTS)/clock_report.tcl)

$(BUILD)/hash/extract: FORCE
	$(call hash,$@,$(SETTINGS) $(SCRIPTS)/extract.tcl)

$(BUILD)/hash/route_repair: FORCE
	$(call hash,$@,$(SCRIPTS)/spares.tcl $(SCRIPTS)/antennas.tcl $(SETTINGS) $(SDC_FUNC) $(SCRIPTS)/route_repair.tcl $(SCRIPTS)/repair_rounds.tcl $(SCRIPTS)/spef_merge.py $(SCRIPTS)/clock_report.tcl)

# The further repair passes run one script; the rule gives each its input,
# output and report names, whether it buffers the SRAM pins and whether it
# sizes up the cells over their capacitance limit on the extraction.
# The settings on the recipe line go into the content hash too.
PASS_route_repair2 := REPAIR_IN=5_3_repair REPAIR_OUT=5_4_repair2 REPAIR_STAGE=route_repair2 REPAIR_MACRO_PINS=1 REPAIR_RESIZE_EXTRACTED=1
PASS_route_repair3 := REPAIR_IN=5_4_repair2 REPAIR_OUT=5_5_repair3 REPAIR_STAGE=route_repair3 REPAIR_MACRO_PINS=1 REPAIR_RESIZE_EXTRACTED=1 REPAIR_SKIP_WNS=$(REPAIR3_SKIP_WNS)
PASS_route_repair4 := REPAIR_IN=5_5_repair3 REPAIR_OUT=5_6_repair4 REPAIR_STAGE=route_repair4 REPAIR_MACRO_PINS=1 REPAIR_RESIZE_EXTRACTED=1

$(BUILD)/hash/route_repair2 $(BUILD)/hash/route_repair3 $(BUILD)/hash/route_repair4: FORCE
	$(call hash,$@,$(SCRIPTS)/spares.tcl $(SCRIPTS)/antennas.tcl $(SETTINGS) $(SDC_FUNC) $(SCRIPTS)/route_repair_again.tcl $(SCRIPTS)/repair_rounds.tcl $(SCRIPTS)/spef_merge.py $(SCRIPTS)/clock_report.tcl,$(PASS_$(notdir $@)))

$(BUILD)/hash/final: FORCE
	$(call hash,$@,$(SCRIPTS)/spares.tcl $(SCRIPTS)/port_buffers.tcl $(SETTINGS) $(SDC_FUNC) $(SCRIPTS)/final.tcl)

$(BUILD)/hash/gds: FORCE
	$(call hash,$@,$(SCRIPTS)/gds.py)

$(BUILD)/hash/views: FORCE
	$(call hash,$@,$(SDC_FUNC) $(SDC_SHIFT) $(SCRIPTS)/views.tcl)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(BUILD)/1_synth.v: $(BUILD)/hash/synth
	$(call TIME,synth) yosys -c $(SCRIPTS)/synth.tcl > $(LOG)/synth.log 2>&1 \
	  || (tail -20 $(LOG)/synth.log; exit 1)
	@cat $(REPORTS)/synth_cells.txt

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/hash/floorplan
	$(call TIME,floorplan) $(OPENROAD) $(SCRIPTS)/floorplan.tcl > $(LOG)/floorplan.log 2>&1 \
	  || (tail -20 $(LOG)/floorplan.log; exit 1)

$(BUILD)/2_2_pdn.odb: $(BUILD)/2_1_floorplan.odb $(BUILD)/hash/pdn
	$(call TIME,pdn) $(OPENROAD) $(SCRIPTS)/pdn.tcl > $(LOG)/pdn.log 2>&1 \
	  || (tail -20 $(LOG)/pdn.log; exit 1)

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_2_pdn.odb $(BUILD)/hash/global_place
	$(call TIME,global_place) $(OPENROAD) $(SCRIPTS)/global_place.tcl > $(LOG)/global_place.log 2>&1 \
	  || (tail -20 $(LOG)/global_place.log; exit 1)

$(BUILD)/3_2_place.odb: $(BUILD)/3_1_global_place.odb $(BUILD)/hash/place
	$(call TIME,place) $(OPENROAD) $(SCRIPTS)/place.tcl > $(LOG)/place.log 2>&1 \
	  || (tail -20 $(LOG)/place.log; exit 1)
	DEF=$(BUILD)/3_2_place.def PNG=$(BUILD)/place.png klayout -zz -r $(SCRIPTS)/picture.py
	@cat $(REPORTS)/place_summary.txt

$(BUILD)/4_cts.odb: $(BUILD)/3_2_place.odb $(BUILD)/hash/cts
	$(call TIME,cts) $(OPENROAD) $(SCRIPTS)/cts.tcl > $(LOG)/cts.log 2>&1 \
	  || (tail -20 $(LOG)/cts.log; exit 1)
	@cat $(REPORTS)/cts_clock.txt

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(BUILD)/hash/global_route
	$(call TIME,global_route) $(OPENROAD) $(SCRIPTS)/global_route.tcl > $(LOG)/global_route.log 2>&1 \
	  || (tail -20 $(LOG)/global_route.log; exit 1)
	@cat $(REPORTS)/global_route_clock.txt

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb $(BUILD)/hash/route
	$(call TIME,route) $(OPENROAD) $(SCRIPTS)/route.tcl > $(LOG)/route.log 2>&1 \
	  || (tail -20 $(LOG)/route.log; exit 1)
	@cat $(REPORTS)/route_clock.txt

$(BUILD)/5_2_route_kit.spef: $(BUILD)/5_2_route.odb $(BUILD)/hash/extract
	$(call TIME,extract) $(OPENROAD) $(SCRIPTS)/extract.tcl > $(LOG)/extract.log 2>&1 \
	  || (tail -20 $(LOG)/extract.log; exit 1)

$(BUILD)/5_3_repair.odb: $(BUILD)/5_2_route.odb $(BUILD)/5_2_route_kit.spef $(BUILD)/hash/route_repair
	$(call TIME,route_repair) $(OPENROAD) $(SCRIPTS)/route_repair.tcl > $(LOG)/route_repair.log 2>&1 \
	  || (tail -20 $(LOG)/route_repair.log; exit 1)
	@cat $(REPORTS)/route_repair_before.txt $(REPORTS)/route_repair_after.txt

$(BUILD)/5_4_repair2.odb: $(BUILD)/5_3_repair.odb $(BUILD)/hash/route_repair2
	$(call TIME,route_repair2) env $(PASS_route_repair2) \
	  $(OPENROAD) $(SCRIPTS)/route_repair_again.tcl > $(LOG)/route_repair2.log 2>&1 \
	  || (tail -20 $(LOG)/route_repair2.log; exit 1)
	@cat $(REPORTS)/route_repair2_before.txt $(REPORTS)/route_repair2_after.txt

$(BUILD)/5_5_repair3.odb: $(BUILD)/5_4_repair2.odb $(BUILD)/hash/route_repair3
	$(call TIME,route_repair3) env $(PASS_route_repair3) \
	  $(OPENROAD) $(SCRIPTS)/route_repair_again.tcl > $(LOG)/route_repair3.log 2>&1 \
	  || (tail -20 $(LOG)/route_repair3.log; exit 1)
	@cat $(REPORTS)/route_repair3_before.txt $(REPORTS)/route_repair3_after.txt

$(BUILD)/5_6_repair4.odb: $(BUILD)/5_5_repair3.odb $(BUILD)/hash/route_repair4
	$(call TIME,route_repair4) env $(PASS_route_repair4) \
	  $(OPENROAD) $(SCRIPTS)/route_repair_again.tcl > $(LOG)/route_repair4.log 2>&1 \
	  || (tail -20 $(LOG)/route_repair4.log; exit 1)
	@cat $(REPORTS)/route_repair4_before.txt $(REPORTS)/route_repair4_after.txt

$(BUILD)/6_final.odb: $(BUILD)/$(FINAL_SOURCE) $(BUILD)/hash/final
	$(call TIME,final) $(OPENROAD) $(SCRIPTS)/final.tcl > $(LOG)/final.log 2>&1 \
	  || (tail -20 $(LOG)/final.log; exit 1)

# final.tcl writes the netlists with the database.
$(BUILD)/6_final.v: $(BUILD)/6_final.odb ;

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/hash/gds
	$(call TIME,gds) klayout -zz -r $(SCRIPTS)/gds.py > $(LOG)/gds.log 2>&1 \
	  || (tail -20 $(LOG)/gds.log; exit 1)

# The typical session also writes the abstract and the integration SDC.
$(BUILD)/views/efg.lef $(BUILD)/views/efg.sdc: $(BUILD)/views/efg_typ.lib ;

# One session a corner, so that no view takes another corner's delays
$(BUILD)/views/efg_%.lib: $(BUILD)/6_final.odb $(BUILD)/hash/views
	$(call TIME,views_$*) env CORNER=$* $(OPENROAD) $(SCRIPTS)/views.tcl > $(LOG)/views_$*.log 2>&1 \
	  || (tail -20 $(LOG)/views_$*.log; exit 1)

# The shift model of a corner reads the SPEF of its func session.
$(BUILD)/views/efg_shift_%.lib: $(BUILD)/views/efg_%.lib
	$(call TIME,views_shift_$*) env CORNER=$* MODE=shift $(OPENROAD) $(SCRIPTS)/views.tcl > $(LOG)/views_shift_$*.log 2>&1 \
	  || (tail -20 $(LOG)/views_shift_$*.log; exit 1)

# Area of each unit with its module kept, for the spine regions
unit-area: $(BUILD)/1_synth.v
	yosys -c $(SCRIPTS)/unit_area.tcl > $(LOG)/unit_area.log 2>&1 || (tail -20 $(LOG)/unit_area.log; exit 1)
	@grep -A3 "^=== " $(REPORTS)/unit_area.txt | grep -E "^===|Chip area" || true

# Resolved constraints of each mode, for integration
$(BUILD)/views/efg_func.sdc $(BUILD)/views/efg_shift.sdc: $(BUILD)/views/efg_%.sdc: \
    $(BUILD)/6_final.odb constraints/efg_%.sdc $(SCRIPTS)/mode_sdc.tcl
	@mkdir -p $(BUILD)/views
	env MODE=$* $(OPENROAD) $(SCRIPTS)/mode_sdc.tcl > $(LOG)/mode_sdc_$*.log 2>&1 \
	  || (tail -20 $(LOG)/mode_sdc_$*.log; exit 1)

# Hand-off folder of a revision: GDS, LEF, Liberty and SPEF per corner,
# netlists and SDC per mode, with a manifest naming the run and commit
REVISION ?= $(DESIGN)
RUN_NAME ?= $(REVISION)
handoff: gds views $(BUILD)/views/efg_func.sdc $(BUILD)/views/efg_shift.sdc
	RUN_NAME=$(RUN_NAME) python3 $(SCRIPTS)/manifest.py $(BUILD) $(REVISION) build/handoff/$(REVISION)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
ci-flow: $(BUILD)/3_1_global_place.odb
	$(OPENROAD) $(SCRIPTS)/ci_checks.tcl > $(LOG)/ci_checks.log 2>&1; status=$$?; \
	  grep -E '^(CHECK|FAIL)' $(LOG)/ci_checks.log; exit $$status

check-floorplan: $(BUILD)/3_2_place.odb
	CHECK_DB=$(BUILD)/3_2_place.odb $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl

# The spare, port-buffer and island checks on broken copies of the placed
# database: each must fail.
negative-checks: $(BUILD)/3_2_place.odb
	$(OPENROAD) $(SCRIPTS)/negative_checks.tcl > $(LOG)/negative_checks.log 2>&1; status=$$?; \
	  grep -E '^(CAUGHT|MISSED)|negative_checks.tcl:' $(LOG)/negative_checks.log; exit $$status
	CHECK_DB=$(BUILD)/negative_islands.odb $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl \
	  > $(LOG)/negative_floorplan.log 2>&1; status=$$?; grep -A2 "spare islands" $(LOG)/negative_floorplan.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL spare islands' $(LOG)/negative_floorplan.log; \
	  then echo "CAUGHT stop islands removed"; else echo "MISSED stop islands removed"; exit 1; fi

# The same targets on the final database, with the routed clock tree
FINAL_CLOCK_REPORT := $(or $(patsubst $(FINAL_SOURCE):%,%,$(filter $(FINAL_SOURCE):%,5_2_route.odb:route_clock.txt \
                        5_3_repair.odb:route_repair_clock.txt 5_4_repair2.odb:route_repair2_clock.txt \
                        5_5_repair3.odb:route_repair3_clock.txt 5_6_repair4.odb:route_repair4_clock.txt)),$(error no clock report for $(FINAL_SOURCE)))
check-final: $(BUILD)/6_final.odb
	set -o pipefail; CHECK_DB=$(BUILD)/6_final.odb CLOCK_REPORT=$(REPORTS)/$(FINAL_CLOCK_REPORT) \
	  $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl | tee $(REPORTS)/check_final.txt

early: $(BUILD)/3_1_global_place.odb
	signoff run signoff/efg.toml -j $(THREADS) --early $(BUILD)/3_1_global_place.odb --out build/signoff-early

# Scan shift and four-state reset simulations of a gate-level netlist; each
# also runs its deliberately broken inputs, which must fail.
$(BUILD)/3_2_place.v: $(BUILD)/3_2_place.odb
	NETLIST_DB=$< NETLIST=$@ $(OPENROAD) $(SCRIPTS)/netlist.tcl > $(LOG)/netlist_place.log 2>&1

gate-sims-%: $(BUILD)/%.v
	python3 tb/gate/scan_shift.py --build build/gate-sim/scan_$* $< $(REPORTS)/scan_chains.txt
	python3 tb/gate/scan_shift.py --build build/gate-sim/scan_$*_negative --negative $< $(REPORTS)/scan_chains.txt
	python3 tb/gate/reset_xcheck.py --build build/gate-sim/xcheck_$* $<
	python3 tb/gate/reset_xcheck.py --build build/gate-sim/xcheck_$*_negative --negative $<

xcheck-synth: $(BUILD)/1_synth.v
	python3 tb/gate/reset_xcheck.py --build build/gate-sim/xcheck_synth $<

# ----------------------------------------------------------------------------
# Test command of every landing
# ----------------------------------------------------------------------------
test:
	signoff run signoff/efg.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-function
	$(MAKE) ci-flow
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) negative-checks
	$(MAKE) xcheck-synth gate-sims-3_2_place
	$(MAKE) script-checks
	$(MAKE) faults

# The top testbench against the one-line RTL faults of tb/faults.tsv
faults:
	python3 tb/run_faults.py

# spef_merge.py and the third pass's stage_figures on good and bad inputs
script-checks:
	python3 flow/tests/script_checks.py

# ----------------------------------------------------------------------------
# Sign-off from a clean checkout: GDS, hand-off views, own checks, signoff
# ----------------------------------------------------------------------------
# Every step runs even when an earlier one fails, and the target fails at the
# end if any did, so that one run shows every miss. Steps that do not depend
# on each other go side by side: the late change's sources and synthesis
# with the base's stages; once the final database is made, the late
# change's chain (it reads only that database and its spare list) beside
# the base's GDS, three corners' views and own checks; then the base's
# sign-off run, still beside the late change's chain (each sign-off run on
# SIGNOFF_JOBS jobs).
SIGNOFF_EARLY := eco-copy eco-synth
SIGNOFF_STEPS := gds views check-final gate-sims-6_final
SIGNOFF_BASE  := signoff-run
SIGNOFF_ECO   := eco eco-gate-sims eco-views eco-signoff-run

signoff:
	@mkdir -p $(BUILD) $(LOG); failed=$(BUILD)/signoff_failed.txt; rm -f $$failed; touch $$failed; \
	( for step in $(SIGNOFF_EARLY); do $(MAKE) $$step > $(LOG)/signoff_$$step.log 2>&1 \
	    || { tail -20 $(LOG)/signoff_$$step.log; echo $$step >> $$failed; break; }; done ) & early=$$!; \
	$(MAKE) final || echo final >> $$failed; \
	wait $$early; \
	( for step in $(SIGNOFF_ECO); do $(MAKE) $$step || echo $$step >> $$failed; done ) & \
	steps=""; for step in $(SIGNOFF_STEPS); do ( $(MAKE) -j 3 $$step || echo $$step >> $$failed ) & steps="$$steps $$!"; done; \
	for pid in $$steps; do wait $$pid; done; \
	( for step in $(SIGNOFF_BASE); do $(MAKE) $$step || echo $$step >> $$failed; done ) & \
	wait; \
	if [ -s $$failed ]; then echo "make signoff: failed: $$(tr '\n' ' ' < $$failed)"; exit 1; fi

# The feed points follow the final grid and are committed.
signoff/feed_points.toml: $(BUILD)/6_final.odb
	FEED_DB=$< FEED_TOML=$@ $(OPENROAD) $(SCRIPTS)/feed_points.tcl > $(LOG)/feed_points.log 2>&1

signoff-run: $(BUILD)/6_final.gds signoff/feed_points.toml
	signoff run signoff/efg.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/efg

clean:
	rm -rf $(BUILD)

FORCE:

# Any OpenROAD or KLayout script with the flow's settings
run-script:
	$(OPENROAD) $(SCRIPT)

run-klayout:
	klayout -zz -r $(SCRIPT)

# Picture of the final GDS with the spare islands outlined (runs/layout.png)
layout-picture: $(BUILD)/6_final.gds
	GDS=$< PNG=runs/layout.png SPARES=$(BUILD)/reports/spares.txt klayout -zz -r $(SCRIPTS)/layout_picture.py

include flow/eco_flow.mk

# ----------------------------------------------------------------------------
# Late change
# ----------------------------------------------------------------------------
# The patched RTL is synthesized whole for sign-off's reference netlist; the
# database is the base's with only the stop logic replaced (eco_flow.mk).
eco-synth: $(BUILD_ECO)/1_synth.v

$(BUILD_ECO)/1_synth.v: $(ECO_RTL_FILES) $(SCRIPTS)/synth.tcl $(SCRIPTS)/abc.script
	@mkdir -p $(BUILD_ECO)/logs $(BUILD_ECO)/reports
	env BUILD=$(BUILD_ECO) RTL_FILES="$(ECO_RTL_FILES)" yosys -c $(SCRIPTS)/synth.tcl \
	  > $(BUILD_ECO)/logs/synth.log 2>&1 || (tail -20 $(BUILD_ECO)/logs/synth.log; exit 1)
	@cat $(BUILD_ECO)/reports/synth_cells.txt

# GDS, views and resolved SDC of the revision, by the base's scripts
eco-views: $(BUILD_ECO)/6_final.odb
	BUILD=$(BUILD_ECO) klayout -zz -r $(SCRIPTS)/gds.py > $(ECO_LOG)/gds.log 2>&1 \
	  || (tail -20 $(ECO_LOG)/gds.log; exit 1)
	pids=""; for corner in slow typ fast; do \
	  ( env BUILD=$(BUILD_ECO) CORNER=$$corner $(OPENROAD) $(SCRIPTS)/views.tcl > $(ECO_LOG)/views_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_LOG)/views_$$corner.log; exit 1; } ) & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	pids=""; for corner in slow typ fast; do \
	  ( env BUILD=$(BUILD_ECO) CORNER=$$corner MODE=shift $(OPENROAD) $(SCRIPTS)/views.tcl > $(ECO_LOG)/views_shift_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_LOG)/views_shift_$$corner.log; exit 1; } ) & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	for mode in func shift; do \
	  env BUILD=$(BUILD_ECO) MODE=$$mode $(OPENROAD) $(SCRIPTS)/mode_sdc.tcl > $(ECO_LOG)/mode_sdc_$$mode.log 2>&1 \
	    || { tail -20 $(ECO_LOG)/mode_sdc_$$mode.log; exit 1; }; done
	RUN_NAME=$(RUN_NAME)_eco python3 $(SCRIPTS)/manifest.py $(BUILD_ECO) efg_eco build/handoff/efg_eco

eco-signoff-run: $(BUILD_ECO)/6_final.odb
	signoff run signoff/efg_eco.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/efg_eco
