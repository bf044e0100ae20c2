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
# Register whose five Q nets are the FIFO count that the stop logic reads
ECO_COUNT          := fifo_count
# Detailed-route passes of the changed nets. With every other net held, the
# router leaves only markers that it cannot mend, and any marker on a
# changed net fails the change, so the cap only shortens a failing run.
ECO_DRT_ITERATIONS := 20

# The router's checker on the spliced wires (eco_route.tcl, check_spliced),
# over the changed nets' pins and this margin (um). A marker on a changed net
# is blocked on its layer, this much wider on each side (um), and the changed
# nets are routed again, at most this many times. The scratch route holds
# the other nets as special wires and missed a spacing to one of them in run
# r26, which sign-off's routing check found.
ECO_CHECK_MARGIN   := 20
ECO_CHECK_GROW     := 0.3
ECO_CHECK_ROUNDS   := 3

# Where the scratch route leaves a marker on a changed net, the held signal
# nets that the marker names are freed and routed again with the changed
# nets, at most this many times (eco.tcl). In run r29 the first scratch
# route left two Metal2 shorts between the stop net and a held net.
ECO_FREE_ROUNDS    := 2

export ECO_COUNT ECO_DRT_ITERATIONS ECO_CHECK_MARGIN ECO_CHECK_GROW ECO_CHECK_ROUNDS ECO_FREE_ROUNDS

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
# The change on the base's final database by connections and wires alone,
# then the final database and netlists of the revision by final.tcl, whose
# spare check compares the cells with the base's list but not their inputs,
# which the change moves off their ties.
eco: $(BUILD_ECO)/6_final.odb

$(BUILD_ECO)/6_final.odb: $(BUILD_BASE)/6_final.odb $(BUILD_BASE)/reports/spares.txt \
                          $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/final.tcl \
                          $(SCRIPTS)/port_buffers.tcl $(SCRIPTS)/spares.tcl $(SETTINGS) $(SDC_FUNC)
	@mkdir -p $(ECO_LOG) $(BUILD_ECO)/reports
	$(call ECO_TIME,eco) env ECO_BASE=$(BUILD_BASE) ECO_BUILD=$(BUILD_ECO) ECO_ROUTED=$(ECO_ROUTED) \
	  $(OPENROAD) $(SCRIPTS)/eco.tcl > $(ECO_LOG)/eco.log 2>&1 \
	  || (tail -20 $(ECO_LOG)/eco.log; exit 1)
	$(call ECO_TIME,final) env BUILD=$(BUILD_ECO) SPARE_LIST=$(BUILD_BASE)/reports/spares.txt SPARE_CONNECTIONS=0 \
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
