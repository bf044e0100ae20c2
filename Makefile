# ============================================================================
# Makefile : build flow of the efg block
# ============================================================================
include flow/settings.mk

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
export KEEP_MODULES UTILIZATION ASPECT AREA_GROWTH CORE_MARGIN MACRO_WEST MACRO_GAP_X
export MACRO_GAP_BACK MACRO_HALO MOUTH_DEPTH PIN_CLEARANCE SIGNAL_LAYERS PLACE_DENSITY
export TIMING_DRIVEN FLOW_DIR SDC_FUNC SDC_SHIFT RTL_FILES
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_LEAF_SINKS CTS_LEAF_DIAMETER
export CTS_BUFFER_DISTANCE SRAM_CLOCK_LEAD_MIN SRAM_CLOCK_LEAD_MAX SRAM_BRANCH_DELAY
export SRAM_BRANCH_BUFFER SRAM_BRANCH_SLOWER HOLD_MARGIN ROUTE_ADJUSTMENT
export ANTENNA_DIODE ANTENNA_MARGIN FILL_CELLS ROUTE_THREADS RCX_RULES
export TMPDIR := /tmp

OPENROAD     := openroad -no_init -exit
LOG           = $(BUILD)/logs
REPORTS       = $(BUILD)/reports
TIME          = /usr/bin/env time -f "%e s, %M kB" -o $(LOG)/$(1).time

.PHONY: synth floorplan pdn global_place place cts global_route route ci-flow ci-checks early check-floorplan test clean FORCE

synth:        $(BUILD)/1_synth.v
floorplan:    $(BUILD)/2_1_floorplan.odb
pdn:          $(BUILD)/2_2_pdn.odb
global_place: $(BUILD)/3_1_global_place.odb
place:        $(BUILD)/3_2_place.odb
cts:          $(BUILD)/4_cts.odb
global_route: $(BUILD)/5_1_grt.odb
route:        $(BUILD)/5_2_route.odb

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates.
define hash
	@mkdir -p $(BUILD)/hash $(LOG) $(REPORTS)
	@cat $(2) | sha256sum > $(1).new
	@cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1)
endef

SETTINGS := Makefile flow/settings.mk $(SCRIPTS)/load.tcl $(SCRIPTS)/parasitics.tcl

$(BUILD)/hash/synth: FORCE
	$(call hash,$@,$(RTL_FILES) Makefile flow/settings.mk $(SCRIPTS)/synth.tcl $(SCRIPTS)/abc.script)

$(BUILD)/hash/floorplan: FORCE
	$(call hash,$@,$(SETTINGS) $(SDC_FUNC) $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/macros.tcl $(SCRIPTS)/pins.tcl)

$(BUILD)/hash/pdn: FORCE
	$(call hash,$@,$(SETTINGS) $(SDC_FUNC) $(SCRIPTS)/pdn.tcl)

$(BUILD)/hash/global_place: FORCE
	$(call hash,$@,$(SETTINGS) $(SDC_FUNC) $(SCRIPTS)/global_place.tcl)

$(BUILD)/hash/place: FORCE
	$(call hash,$@,$(SETTINGS) $(SDC_FUNC) $(SCRIPTS)/place.tcl $(SCRIPTS)/picture.py)

$(BUILD)/hash/cts: FORCE
	$(call hash,$@,$(SETTINGS) $(SDC_FUNC) $(SCRIPTS)/cts.tcl $(SCRIPTS)/clock_report.tcl)

$(BUILD)/hash/global_route: FORCE
	$(call hash,$@,$(SETTINGS) $(SDC_FUNC) $(SCRIPTS)/global_route.tcl $(SCRIPTS)/clock_report.tcl)

$(BUILD)/hash/route: FORCE
	$(call hash,$@,$(SETTINGS) $(SDC_FUNC) $(SCRIPTS)/route.tcl $(SCRIPTS)/clock_report.tcl)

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

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
ci-flow: $(BUILD)/3_1_global_place.odb
	$(OPENROAD) $(SCRIPTS)/ci_checks.tcl > $(LOG)/ci_checks.log 2>&1; status=$$?; \
	  grep -E '^(CHECK|FAIL)' $(LOG)/ci_checks.log; exit $$status

check-floorplan: $(BUILD)/3_2_place.odb
	CHECK_DB=$(BUILD)/3_2_place.odb $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl

early: $(BUILD)/3_1_global_place.odb
	signoff run signoff/efg.toml -j $(THREADS) --early $(BUILD)/3_1_global_place.odb --out build/signoff-early

# ----------------------------------------------------------------------------
# Test command of every landing
# ----------------------------------------------------------------------------
test:
	signoff run signoff/efg.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-function
	$(MAKE) ci-flow
	$(MAKE) early
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD)

FORCE:
