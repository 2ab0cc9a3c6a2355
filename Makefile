include tools/tools.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# The default size builds in build/flow; any other tracker size builds in a folder of its own.
TRACKER_ENTRIES := 32
OUT := build/flow$(if $(filter-out 32,$(TRACKER_ENTRIES)),_entries$(TRACKER_ENTRIES))
PARAMETERS := TRACKER_ENTRIES=$(TRACKER_ENTRIES)

# LAYOUT_FROM may name another folder that holds a routed layout (final.odb, final.def, final.gds),
# such as a copy kept from an earlier run. The hand-off views, their read-back and the clock check then take its
# files as they stand and write their results into it. The folder is named by its absolute path, so
# that make never rebuilds its files by the flow's rules, even where it is build/flow itself.
LAYOUT_FROM :=
LAYOUT_FOLDER := $(if $(LAYOUT_FROM),$(abspath $(LAYOUT_FROM)),$(OUT))

FILE_LIST := rtl/files.f
RTL_FILES := $(shell sed -e 's@//.*@@' -e 's@\#.*@@' -e '/^+/d' $(FILE_LIST) 2>/dev/null)
# The RTL that the checks compare with or simulate; the derivative's checks name its own copy.
CHECK_FILE_LIST ?= $(FILE_LIST)
CHECK_RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' -e '/^+/d' $(CHECK_FILE_LIST) 2>/dev/null)

export FLOW_OUT := $(OUT)
export SYNTH_NETLIST := $(OUT)/synth.v

SETTINGS := flow/settings.tcl
CTS_SETTINGS := flow/settings_cts.tcl
ROUTE_SETTINGS := flow/settings_route.tcl
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc /opt/signoff/sdc.tcl

# CONTENT STAMPS
# A stage runs again only when the content of one of its inputs changes: each stamp holds the
# hashes of its inputs and is rewritten only when they differ. The checks that read the layout
# run side by side and each of them renews every stamp, so each make writes its own temporary
# file (named by its shell's process number) and moves it in whole.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^) && echo "$(PARAMETERS)"; } > $@.$$$$ && \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

$(OUT)/%.inputs: FORCE
	$(stamp)

.PHONY: FORCE

# SYNTHESIS
# Synthesis builds the design with pass-through clock muxes, so that it can gate register banks;
# the restore step puts the muxes back in front of every clock pin.
$(OUT)/synth.inputs: $(FILE_LIST) $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc scripts/restore_clock_muxes.py
$(OUT)/synth.v: $(OUT)/synth.inputs
	@mkdir -p $(OUT)
	$(call synthesize,$(FILE_LIST),$(OUT),$(PARAMETERS)) > $(OUT)/synth.log 2>&1 || (tail -20 $(OUT)/synth.log; false)
	python3 scripts/restore_clock_muxes.py $(OUT)/synth_no_muxes.v $@ >> $(OUT)/synth.log
	@grep -E "^(cells|registers|area|worst slack)" $(OUT)/synth.log

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, so a change restarts the
# flow from the first stage whose inputs changed. FLOW_SCRIPTS may name a folder of generated
# copies of the stage scripts, as the derivative's build does.
FLOW_SCRIPTS := flow
$(OUT)/floorplan.inputs: $(OUT)/synth.v $(FLOW_SCRIPTS)/floorplan.tcl $(SETTINGS) $(CONSTRAINTS) tools/tools.mk
$(OUT)/macros.inputs: $(OUT)/floorplan.odb $(FLOW_SCRIPTS)/macros.tcl $(SETTINGS)
$(OUT)/pins.inputs: $(OUT)/macros.odb $(FLOW_SCRIPTS)/pins.tcl $(SETTINGS)
$(OUT)/taps.inputs: $(OUT)/pins.odb $(FLOW_SCRIPTS)/taps.tcl $(SETTINGS)
$(OUT)/pdn.inputs: $(OUT)/taps.odb $(FLOW_SCRIPTS)/pdn.tcl $(SETTINGS)
$(OUT)/scan.inputs: $(OUT)/pdn.odb $(FLOW_SCRIPTS)/scan.tcl $(SETTINGS)
$(OUT)/place.inputs: $(OUT)/scan.odb $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/scan_ends.tcl $(FLOW_SCRIPTS)/report_placement.tcl $(SETTINGS) $(CONSTRAINTS)
$(OUT)/cts.inputs: $(OUT)/place.odb $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/clock_trunk.tcl $(FLOW_SCRIPTS)/report_placement.tcl scripts/report_clocks.tcl $(SETTINGS) $(CTS_SETTINGS) $(CONSTRAINTS)
$(OUT)/scan_clock.inputs: $(OUT)/cts.odb $(FLOW_SCRIPTS)/scan_clock.tcl $(SETTINGS) $(CTS_SETTINGS) constraints/shift.sdc constraints/capture.sdc /opt/signoff/sdc.tcl
$(OUT)/global_route.inputs: $(OUT)/scan_clock.odb $(FLOW_SCRIPTS)/global_route.tcl $(FLOW_SCRIPTS)/report_placement.tcl scripts/report_clocks.tcl $(SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(CONSTRAINTS)
$(OUT)/scan_hold.inputs: $(OUT)/global_route.odb $(FLOW_SCRIPTS)/scan_hold.tcl $(SETTINGS) $(CTS_SETTINGS) constraints/shift.sdc constraints/capture.sdc /opt/signoff/sdc.tcl
$(OUT)/route.inputs: $(OUT)/scan_hold.odb $(FLOW_SCRIPTS)/route.tcl $(SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(CONSTRAINTS)
$(OUT)/final.inputs: $(OUT)/route.odb $(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/report_placement.tcl scripts/report_clocks.tcl $(SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(CONSTRAINTS)

$(OUT)/floorplan.odb: $(OUT)/floorplan.inputs
$(OUT)/macros.odb: $(OUT)/macros.inputs
$(OUT)/pins.odb: $(OUT)/pins.inputs
$(OUT)/taps.odb: $(OUT)/taps.inputs
$(OUT)/pdn.odb: $(OUT)/pdn.inputs
$(OUT)/scan.odb: $(OUT)/scan.inputs
$(OUT)/place.odb: $(OUT)/place.inputs
$(OUT)/cts.odb: $(OUT)/cts.inputs
$(OUT)/scan_clock.odb: $(OUT)/scan_clock.inputs
$(OUT)/global_route.odb: $(OUT)/global_route.inputs
$(OUT)/scan_hold.odb: $(OUT)/scan_hold.inputs
$(OUT)/route.odb: $(OUT)/route.inputs
$(OUT)/final.odb: $(OUT)/final.inputs

$(OUT)/%.odb:
	$(call lay_out,$(FLOW_SCRIPTS)/$*.tcl) > $(OUT)/$*.log 2>&1 || (tail -20 $(OUT)/$*.log; false)

$(OUT)/place.def $(OUT)/place.v: $(OUT)/place.odb
$(OUT)/final.def $(OUT)/final.v: $(OUT)/final.odb

# GDS
$(OUT)/final.gds: $(OUT)/final.odb $(OUT)/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(OUT)/final.def $@ > $(OUT)/gds.log 2>&1 || (tail -20 $(OUT)/gds.log; false)
	@tail -3 $(OUT)/gds.log

# The GDS carries no dates, so writing the same layout again must give the same bytes.
GDS_CHECK_OUT := $(if $(LAYOUT_FROM),$(LAYOUT_FOLDER)/checks/gds,build/checks_own/gds)
check-gds-repeat: $(LAYOUT_FOLDER)/final.gds $(LAYOUT_FOLDER)/final.def scripts/merge_gds.py scripts/compare_gds.py
	@mkdir -p $(GDS_CHECK_OUT)
	@$(PYTHON_EXE) scripts/merge_gds.py $(LAYOUT_FOLDER)/final.def $(GDS_CHECK_OUT)/again.gds > $(GDS_CHECK_OUT)/again.log 2>&1 || \
	    (tail -20 $(GDS_CHECK_OUT)/again.log; false)
	@python3 scripts/compare_gds.py --bytes $(LAYOUT_FOLDER)/final.gds $(GDS_CHECK_OUT)/again.gds

# The comparison sets the dates aside and nothing else: a small layout must match its dated copy,
# and fail against a copy with one box moved by one database unit, and against its dated copy when
# the bytes must match.
check-gds-compare-bad:
	@mkdir -p build/checks_own/gds_pair
	@$(PYTHON_EXE) tests/cases/gds_pair.py build/checks_own/gds_pair
	@cd build/checks_own/gds_pair && \
	python3 $(CURDIR)/scripts/compare_gds.py undated.gds dated.gds > dated.log 2>&1; dated=$$?; \
	python3 $(CURDIR)/scripts/compare_gds.py undated.gds moved.gds > moved.log 2>&1; moved=$$?; \
	python3 $(CURDIR)/scripts/compare_gds.py --bytes undated.gds dated.gds > bytes.log 2>&1; bytes=$$?; \
	tail -qn 1 dated.log moved.log bytes.log; \
	if [ $$dated -eq 0 ] && [ $$moved -eq 1 ] && grep -q "^GDS COMPARE FAIL: record XY " moved.log && \
	        [ $$bytes -eq 1 ] && grep -q "^GDS COMPARE FAIL: .* but for the dates" bytes.log; then \
	    echo "compare_gds.py sets the dates aside and finds the moved box of tests/cases/gds_pair.py, as it must"; \
	else \
	    echo "compare_gds.py gave $$dated, $$moved and $$bytes on the layouts of tests/cases/gds_pair.py, not 0, 1 and 1"; false; \
	fi

# PICTURES
runs/placement.png: $(OUT)/place.odb flow/picture.tcl
	PICTURE=$(abspath $@) PICTURE_DEF=$(OUT)/place.def QT_QPA_PLATFORM=offscreen $(VIEWER) flow/picture.tcl > $(OUT)/picture.log 2>&1

# Cells coloured by unit, after the clock trees.
runs/layout.png: $(OUT)/cts.odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(OUT)/cts.def $@

runs/congestion.png: $(OUT)/global_route.odb flow/picture.tcl $(ROUTE_SETTINGS)
	PICTURE=$(abspath $@) PICTURE_DEF=$(OUT)/global_route.def PICTURE_CONGESTION=1 QT_QPA_PLATFORM=offscreen \
	    $(VIEWER) flow/picture.tcl > $(OUT)/congestion_picture.log 2>&1

# CHECKS
FLOORPLAN_DEF ?= $(OUT)/place.def
check-floorplan: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py $(FLOORPLAN_DEF) $(SETTINGS)

# The check must reject a layout that breaks the floorplan, with its verdict (exit 1) and not a crash.
check-floorplan-bad:
	@python3 scripts/check_floorplan.py tests/cases/bad_floorplan.def $(SETTINGS); status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "check_floorplan.py rejects tests/cases/bad_floorplan.def, as it must"; \
	else \
	    echo "check_floorplan.py gave $$status on tests/cases/bad_floorplan.def, not its rejection"; false; \
	fi

include tools/equivalence.mk
include flow/views.mk
include flow/derivative.mk
include scripts/chip_top.mk
include scripts/clocks.mk

# The routed flow's own results against signoff/pending: router DRC markers, antennas, and setup
# and hold of every clock on extracted wires.
ROUTE_RESULTS ?= $(OUT)
ROUTE_PREFIX :=
check-route: $(ROUTE_RESULTS)/final.odb
	python3 scripts/check_route.py --checks $(ROUTE_RESULTS)/final_checks.txt --timing $(ROUTE_RESULTS)/final_timing.txt \
	    $(if $(ROUTE_PREFIX),--prefix $(ROUTE_PREFIX))

check-route-bad:
	@mkdir -p build
	@python3 scripts/check_route.py --checks tests/cases/route_bad_checks.txt --timing tests/cases/route_bad_timing.txt \
	    --pending /dev/null > build/check_route_bad.log 2>&1; status=$$?; \
	tail -4 build/check_route_bad.log; \
	if [ $$status -eq 1 ] && grep -qx "ROUTE FAIL: 3 unlisted misses, 0 stale rows" build/check_route_bad.log; then \
	    echo "check_route.py rejects the results under tests/cases, as it must"; \
	else \
	    echo "check_route.py gave $$status on the results under tests/cases, not its rejection"; false; \
	fi

# Placed cells of the routed layout by class, with the hold buffers that each mode's repair added.
cell-classes: $(OUT)/final.odb
	python3 scripts/count_cells.py $(OUT)/final.def $(OUT)/cts.log $(OUT)/scan_clock.log $(OUT)/global_route.log

# Five jobs take the nine timing runs of the early check (three modes at three corners) in two
# rounds, as eight would, and the audits that follow run one to a mode.
early: $(OUT)/place.odb
	$(SIGNOFF) run signoff/kyoton_spa.toml -j 5 --out build/signoff/early --early $(OUT)/place.def

# TARGETS
.PHONY: synth floorplan place cts global-route route final gds picture congestion check-floorplan check-floorplan-bad \
	check-route check-route-bad early flow-ci views all cell-classes check-gds-repeat check-gds-compare-bad
synth: $(OUT)/synth.v
floorplan: $(OUT)/pdn.odb
place: $(OUT)/place.odb
cts: $(OUT)/cts.odb
global-route: $(OUT)/global_route.odb
route: $(OUT)/route.odb
final: $(OUT)/final.odb
gds: $(OUT)/final.gds
picture: runs/placement.png
congestion: runs/congestion.png
# CI's flow: the full-size design through detailed routing, fill and the GDS.
flow-ci: gds check-floorplan check-floorplan-bad
all: flow-ci picture congestion runs/layout.png views

# PROJECT CHECKS
include tools/checks.mk
include tests/project.mk
