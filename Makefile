include tools/tools.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

OUT := build/flow
FILE_LIST := rtl/files.f
RTL_FILES := $(shell sed -e 's@//.*@@' -e 's@\#.*@@' -e '/^+/d' $(FILE_LIST) 2>/dev/null)
PARAMETERS :=

export FLOW_OUT := $(OUT)
export SYNTH_NETLIST := $(OUT)/synth.v

SETTINGS := flow/settings.tcl
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl

# CONTENT STAMPS
# A stage runs again only when the content of one of its inputs changes: each stamp holds the
# hashes of its inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(PARAMETERS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(OUT)/%.inputs: FORCE
	$(stamp)

.PHONY: FORCE

# SYNTHESIS
$(OUT)/synth.inputs: $(FILE_LIST) $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc
$(OUT)/synth.v: $(OUT)/synth.inputs
	@mkdir -p $(OUT)
	$(call synthesize,$(FILE_LIST),$(OUT),$(PARAMETERS)) > $(OUT)/synth.log 2>&1 || (tail -20 $(OUT)/synth.log; false)
	@grep -E "^(cells|registers|area|worst slack)" $(OUT)/synth.log

# LAYOUT STAGES
$(OUT)/floorplan.inputs: $(OUT)/synth.v flow/floorplan.tcl $(SETTINGS) $(CONSTRAINTS) tools/tools.mk
$(OUT)/macros.inputs: $(OUT)/floorplan.odb flow/macros.tcl $(SETTINGS)
$(OUT)/pins.inputs: $(OUT)/macros.odb flow/pins.tcl $(SETTINGS)
$(OUT)/taps.inputs: $(OUT)/pins.odb flow/taps.tcl $(SETTINGS)
$(OUT)/pdn.inputs: $(OUT)/taps.odb flow/pdn.tcl $(SETTINGS)
$(OUT)/scan.inputs: $(OUT)/pdn.odb flow/scan.tcl $(SETTINGS)
$(OUT)/place.inputs: $(OUT)/scan.odb flow/place.tcl flow/scan_stitch.tcl flow/report_placement.tcl $(SETTINGS) $(CONSTRAINTS)

$(OUT)/floorplan.odb: $(OUT)/floorplan.inputs
$(OUT)/macros.odb: $(OUT)/macros.inputs
$(OUT)/pins.odb: $(OUT)/pins.inputs
$(OUT)/taps.odb: $(OUT)/taps.inputs
$(OUT)/pdn.odb: $(OUT)/pdn.inputs
$(OUT)/scan.odb: $(OUT)/scan.inputs
$(OUT)/place.odb: $(OUT)/place.inputs

$(OUT)/%.odb:
	$(call lay_out,flow/$*.tcl) > $(OUT)/$*.log 2>&1 || (tail -20 $(OUT)/$*.log; false)

$(OUT)/place.def: $(OUT)/place.odb

# PICTURE
runs/placement.png: $(OUT)/place.odb flow/picture.tcl
	PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen $(VIEWER) flow/picture.tcl > $(OUT)/picture.log 2>&1

# CHECKS
check-floorplan: $(OUT)/place.odb
	python3 scripts/check_floorplan.py $(OUT)/place.def $(SETTINGS)

# The check must reject a layout that breaks the floorplan, with its verdict (exit 1) and not a crash.
check-floorplan-bad:
	@python3 scripts/check_floorplan.py tests/cases/bad_floorplan.def $(SETTINGS); status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "check_floorplan.py rejects tests/cases/bad_floorplan.def, as it must"; \
	else \
	    echo "check_floorplan.py gave $$status on tests/cases/bad_floorplan.def, not its rejection"; false; \
	fi

early: $(OUT)/place.odb
	$(SIGNOFF) run signoff/kyoton_spa.toml --early $(OUT)/place.def

# TARGETS
.PHONY: synth floorplan place picture check-floorplan check-floorplan-bad early flow-ci all
synth: $(OUT)/synth.v
floorplan: $(OUT)/pdn.odb
place: $(OUT)/place.odb
picture: runs/placement.png
flow-ci: place check-floorplan check-floorplan-bad
all: flow-ci picture
