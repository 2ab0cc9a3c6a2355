# LINK ERROR COUNTERS ECO
# Release 1.1 on the routed database of release 1.0. The frozen RTL and flow stay as they are, so
# the base stages above rebuild that database; the patch in eco/ goes onto a copy of the sources,
# and the stages below edit the base database into the ECO's. Each stage again runs only when the
# content of its inputs changes.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/link_errors.patch
ECO_BASE := build/flow/final.odb
ECO_BASE_SHA256 := eco/base.sha256
ECO_SOURCES := $(shell find rtl tb tests/unit -type f 2>/dev/null | sort) design.json
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
ECO_ENV = FLOW_OUT=$(ECO) SYNTH_NETLIST=$(ECO)/synth.v

$(ECO)/%.inputs: FORCE
	$(stamp)

# PATCHED SOURCES
# The ECO's sign-off configuration reads design.json from the copy, with paths from the
# project's root.
$(ECO)/src.inputs: $(ECO_PATCH) $(ECO_SOURCES) scripts/eco_design.py
$(ECO)/design.json: $(ECO)/src.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb design.json $(ECO_SRC)/
	cp -r tests/unit $(ECO_SRC)/tests/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@
	sed -e 's@//.*@@' -e '/^ *$$/d' -e 's@^@$(ECO_SRC)/@' $(ECO_SRC)/rtl/files.f > $(ECO)/files.f

# SYNTHESIS OF THE PATCHED RTL
$(ECO)/synth.inputs: $(ECO)/design.json tools/synth.tcl tools/tools.mk constraints/func.sdc scripts/restore_clock_muxes.py
$(ECO)/synth.v: $(ECO)/synth.inputs
	$(call synthesize,$(ECO)/files.f,$(ECO),$(PARAMETERS)) > $(ECO)/synth.log 2>&1 || (tail -20 $(ECO)/synth.log; false)
	python3 scripts/restore_clock_muxes.py $(ECO)/synth_no_muxes.v $@ >> $(ECO)/synth.log
	@grep -E "^(cells|registers|area|worst slack)" $(ECO)/synth.log

# WHAT CHANGED
# Both RTL versions are elaborated and flattened without optimisation, and the registers whose
# input logic differs in structure are listed; the plan takes the patched netlist's cones for them.
elaborate = yosys -q -p "read_verilog -lib $(MACRO_MODELS); read_slang --top kyoton_spa \
	$(foreach parameter,$(PARAMETERS),-G $(parameter)) $(1); hierarchy -top kyoton_spa; proc; flatten; opt_clean; \
	write_json $(2)" > $(2).log 2>&1 || (tail -20 $(2).log; false)
$(ECO)/changes.inputs: $(ECO)/design.json $(RTL_FILES) scripts/rtl_changes.py
$(ECO)/changes.txt: $(ECO)/changes.inputs
	$(call elaborate,$(RTL_FILES),$(ECO)/base_rtl.json)
	$(call elaborate,$(shell cat $(ECO)/files.f),$(ECO)/patched_rtl.json)
	python3 scripts/rtl_changes.py $(ECO)/base_rtl.json $(ECO)/patched_rtl.json --out $@

# START DATABASE
# The ECO starts from the database of release 1.0 and from no other.
$(ECO)/base.ok: $(ECO_BASE) $(ECO_BASE_SHA256)
	@mkdir -p $(ECO)
	@if [ "$$(sha256sum < $(ECO_BASE) | cut -d' ' -f1)" = "$$(cut -d' ' -f1 $(ECO_BASE_SHA256))" ]; then \
	    echo "$(ECO_BASE) is the database of release 1.0" > $@; cat $@; \
	else \
	    echo "$(ECO_BASE) has SHA-256 $$(sha256sum < $(ECO_BASE) | cut -d' ' -f1), not that of release 1.0 in $(ECO_BASE_SHA256)"; false; \
	fi

# PLAN AND EDIT
$(ECO)/plan.inputs: $(ECO)/base.ok $(ECO)/synth.v $(ECO)/changes.txt $(OUT)/synth.v $(OUT)/final.v $(OUT)/final.def \
	scripts/eco_plan.py $(SETTINGS)
$(ECO)/edits.tcl: $(ECO)/plan.inputs
	python3 scripts/eco_plan.py --base $(OUT)/synth.v --new $(ECO)/synth.v --changes $(ECO)/changes.txt \
	    --layout $(OUT)/final.v --def $(OUT)/final.def \
	    --lef "$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef" "$(PLATFORM_DIR)/lef/fakeram*.lef" \
	    --liberty "$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*" \
	    --chains $$(sed -n 's/^set scan_chains \([0-9]*\).*/\1/p' $(SETTINGS)) \
	    --scan-pairs "$$(sed -n '/^set scan_pairs {/,/^}/p' $(SETTINGS) | grep -v '[{}]' | tr '\n' ' ')" \
	    --edits $@ --report $(ECO)/plan.txt

$(ECO)/route.inputs: $(ECO)/edits.tcl $(ECO_BASE) flow/eco.tcl $(SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(CONSTRAINTS)
$(ECO)/route.odb: $(ECO)/route.inputs
	$(ECO_ENV) ECO_BASE=$(ECO_BASE) ECO_EDITS=$(ECO)/edits.tcl $(call lay_out,flow/eco.tcl) > $(ECO)/route.log 2>&1 \
	    || (tail -20 $(ECO)/route.log; false)
	@grep -E "^(ECO|hold buffers|overflowing|antenna)" $(ECO)/route.log

# FINAL STAGE, GDS AND VIEWS
# The base's final stage runs on the ECO's folder: fill, checks, extraction and reports.
$(ECO)/final.inputs: $(ECO)/route.odb flow/final.tcl flow/report_placement.tcl scripts/report_clocks.tcl \
	$(SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(CONSTRAINTS)
$(ECO)/final.odb: $(ECO)/final.inputs
	cp $(OUT)/unit_areas.tcl $(ECO)/unit_areas.tcl
	$(ECO_ENV) $(call lay_out,flow/final.tcl) > $(ECO)/final.log 2>&1 || (tail -20 $(ECO)/final.log; false)
$(ECO)/final.def $(ECO)/final.v: $(ECO)/final.odb

# NAMES FOR THE EQUIVALENCE CHECK
# The sign-off command pairs the ECO's routed netlist with the patched synthesis by name. A gate
# of the base that the ECO kept, or rewired onto other registers, can carry the name that the
# patched synthesis gives to another gate, so that gate is renamed in the copy that is checked.
$(ECO)/synth_names.inputs: $(ECO)/synth.v $(ECO)/final.v scripts/eco_synth_names.py
$(ECO)/synth_checked.v: $(ECO)/synth_names.inputs
	python3 scripts/eco_synth_names.py $(ECO)/synth.v $(ECO)/final.v $@ --report $(ECO)/synth_names.txt

$(ECO)/final.gds: $(ECO)/final.odb $(ECO)/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(ECO)/final.def $@ > $(ECO)/gds.log 2>&1 || (tail -20 $(ECO)/gds.log; false)
	@tail -3 $(ECO)/gds.log

.PHONY: eco-synth eco-plan eco-route eco eco-ci
eco-synth: $(ECO)/synth.v
eco-plan: $(ECO)/edits.tcl
eco-route: $(ECO)/route.odb
eco: $(ECO)/final.gds $(ECO)/synth_checked.v
# CI's ECO: the base flow, then the ECO through detailed routing, fill and its GDS.
eco-ci: flow-ci eco

# PROJECT CHECKS ON THE ECO'S LAYOUT
# The base's own checks, pointed at the ECO's layout, its patched sources and its synthesis.
ECO_CHECKS := check-route check-clocks check-scan check-slvt check-gray check-equivalence-synthesis \
	check-equivalence-netlists check-floorplan
ECO_CHECK_VARIABLES := CHECK_FLOW=$(ECO) CHECK_OUT=build/checks_eco ROUTE_RESULTS=$(ECO) \
	CLOCK_DB=$(ECO)/final.odb CLOCK_SPEF=$(ECO)/final.spef CLOCK_OUT=build/checks_eco/clocks \
	EQUIVALENCE_NETLIST=$(ECO)/final.v EQUIVALENCE_GOLDEN=$(ECO)/synth_checked.v EQUIVALENCE_HINTS=$(ECO)/hints CHECK_FILE_LIST=$(ECO)/files.f \
	FLOORPLAN_DEF=$(ECO)/final.def PLACED_DEF=$(OUT)/place.def

.PHONY: eco-checks eco-check-xprop $(addprefix eco-,$(ECO_CHECKS) check-equivalence-netlists-bad)
eco-checks: $(ECO)/final.gds
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) check-xprop $(ECO_CHECK_VARIABLES)

eco-check-xprop: $(ECO)/design.json
	$(MAKE) --no-print-directory check-xprop $(ECO_CHECK_VARIABLES)

$(addprefix eco-,$(ECO_CHECKS) check-equivalence-netlists-bad): eco-%: $(ECO)/final.gds $(ECO)/synth_checked.v
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARIABLES)

# FUNCTION OF THE PATCHED RTL
ECO_CONFIG := signoff/kyoton_spa_eco.toml
.PHONY: eco-sources eco-function eco-coverage eco-mutants eco-unit
eco-sources: $(ECO)/design.json

eco-function: $(ECO)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_function -j 3

eco-coverage: $(ECO)/design.json
	signoff run $(ECO_CONFIG) --only coverage --out build/signoff/eco_coverage -j 3

eco-mutants: $(ECO)/design.json
	signoff run $(ECO_CONFIG) --only mutants --out build/signoff/eco_mutants -j 4

eco-unit: $(ECO)/design.json
	UNIT_SOURCES=$(ECO_SRC) UNIT_BUILD=build/eco_unit scripts/run_unit_tests.sh

# PICTURE
# The ECO's routed layout, cells coloured by unit, for the README.
runs/layout_eco.png: $(ECO)/final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO)/final.def $@
