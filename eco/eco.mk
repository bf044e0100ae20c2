# ============================================================================
# eco.mk : patched sources and benches of the late change
# ============================================================================
BUILD_ECO   ?= build/efg_eco
ECO_SOURCE  := $(BUILD_ECO)/src
$(if $(strip $(BUILD_ECO)),,$(error BUILD_ECO is empty))
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch

# Included ahead of the main rules, this file must not take the default goal.
ECO_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: eco-copy eco-bench

# The case files are generated again by the patched model. Sign-off runs the
# benches from the project root, so the copy's design.json names the copy's
# files and case folder from there.
eco-copy:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb tests design.json $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --fuzz=0 --batch --quiet < $$patch || exit 1; done
	cd $(ECO_SOURCE) && python3 tests/gen_cases.py > /dev/null && python3 tests/gen_issue_cases.py > /dev/null
	sed -i -e 's#"\(rtl\|tb\|tests\|model\)/#"$(ECO_SOURCE)/\1/#' \
	  -e 's#"\(+test=[^"]*\)"#"\1 +case_dir=$(ECO_SOURCE)/tests/cases"#' $(ECO_SOURCE)/design.json

eco-bench: eco-copy
	cd $(ECO_SOURCE) && bash tb/run_bench.sh
	cd $(ECO_SOURCE) && bash tb/run_issue_bench.sh

.DEFAULT_GOAL := $(ECO_DEFAULT_GOAL)
