# ============================================================================
# eco_flow.mk : late-change revision from the routed base database
# ============================================================================

# Included at the end of the Makefile, since the prerequisites below use its
# variables.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
BUILD_BASE         ?= build/efg
BUILD_ECO          ?= build/efg_eco
ECO_RTL_DIR        ?= $(BUILD_ECO)/src/rtl
ECO_RTL_FILES      := $(addprefix $(ECO_RTL_DIR)/,$(notdir $(RTL_FILES)))
# Module that is synthesized again and replaced in the database
ECO_MODULE         := efg_issue_stop
# Instances added, removed, moved or resized against the base, fill included
ECO_MAX_CHANGES    ?= 200
# Half width (um) of the square around the old logic that is cleared of fill.
# At 15 um the new flop found no room on the base of run r20b (DPL-0036);
# at 25 um it was placed, with 71 instances changed against the limit of 200.
ECO_WINDOW         := 25
# Detailed-route passes: the router's default, so that it runs until the
# die is clean (a cap of 4 left 16 markers on the base of run r19)
ECO_DRT_ITERATIONS := 64

export ECO_MODULE ECO_MAX_CHANGES ECO_WINDOW ECO_DRT_ITERATIONS

# final.tcl reads the checkpoint that FINAL_SOURCE names, so the change is
# written under that name and final.tcl serves both revisions.
ECO_ROUTED         := $(FINAL_SOURCE)
$(if $(ECO_ROUTED),,$(error eco_flow.mk: FINAL_SOURCE is empty))

ECO_LOG            := $(BUILD_ECO)/logs
ECO_TIME            = /usr/bin/env time -f "%e s, %M kB" -o $(ECO_LOG)/$(1).time

.PHONY: eco eco-gate-sims

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
# The module netlist, the change on the base's final database, and the final
# database and netlists of the revision by final.tcl.
eco: $(BUILD_ECO)/6_final.odb

$(BUILD_ECO)/6_final.odb: $(BUILD_BASE)/6_final.odb $(BUILD_BASE)/1_synth.v $(ECO_RTL_FILES) \
                          $(SCRIPTS)/eco_synth.tcl $(SCRIPTS)/abc.script $(SCRIPTS)/eco.tcl \
                          $(SCRIPTS)/final.tcl $(SETTINGS) $(SDC_FUNC)
	@mkdir -p $(ECO_LOG) $(BUILD_ECO)/reports
	$(call ECO_TIME,eco_synth) env ECO_BUILD=$(BUILD_ECO) ECO_RTL_FILES="$(ECO_RTL_FILES)" \
	  yosys -c $(SCRIPTS)/eco_synth.tcl > $(ECO_LOG)/eco_synth.log 2>&1 \
	  || (tail -20 $(ECO_LOG)/eco_synth.log; exit 1)
	$(call ECO_TIME,eco) env ECO_BASE=$(BUILD_BASE) ECO_BUILD=$(BUILD_ECO) ECO_ROUTED=$(ECO_ROUTED) \
	  $(OPENROAD) $(SCRIPTS)/eco.tcl > $(ECO_LOG)/eco.log 2>&1 \
	  || (tail -20 $(ECO_LOG)/eco.log; exit 1)
	$(call ECO_TIME,final) env BUILD=$(BUILD_ECO) \
	  $(OPENROAD) $(SCRIPTS)/final.tcl > $(ECO_LOG)/final.log 2>&1 \
	  || (tail -20 $(ECO_LOG)/final.log; exit 1)
	@cat $(BUILD_ECO)/reports/eco_summary.txt
	@sed -n '1,/^$$/p;/^corner/,/^$$/p' $(BUILD_ECO)/reports/eco_timing.txt

$(BUILD_ECO)/6_final.v $(BUILD_ECO)/6_final_pg.v $(BUILD_ECO)/6_final.def: $(BUILD_ECO)/6_final.odb ;

# ----------------------------------------------------------------------------
# Scan shift and four-state reset simulations of the revision
# ----------------------------------------------------------------------------
ECO_SIM_BUILD      ?= build/gate-sim

eco-gate-sims: $(BUILD_ECO)/6_final.v
	python3 tb/gate/scan_shift.py --build $(ECO_SIM_BUILD)/scan_eco $< $(BUILD_ECO)/reports/scan_chains.txt
	python3 tb/gate/scan_shift.py --build $(ECO_SIM_BUILD)/scan_eco_negative --negative $< $(BUILD_ECO)/reports/scan_chains.txt
	python3 tb/gate/reset_xcheck.py --build $(ECO_SIM_BUILD)/xcheck_eco $<
	python3 tb/gate/reset_xcheck.py --build $(ECO_SIM_BUILD)/xcheck_eco_negative --negative $<
	python3 tb/gate/stop_threshold.py --build $(ECO_SIM_BUILD)/stop_eco $<
	python3 tb/gate/stop_threshold.py --build $(ECO_SIM_BUILD)/stop_eco_negative --negative --base $(BUILD_BASE)/6_final.v $<
