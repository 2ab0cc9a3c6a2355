# FULL-RATE DERIVATIVE
# kyoton_spa_128 is the 1.x line's function at 128 tracker entries, on a deeper strip. It is a layer
# over the project's sources: a copy of them with the derivative's own patches and a default of 128
# entries in the top and the bench top, and a settings file that reads the 1.x settings and
# overrides the outline, regions, channels and spare cells. The stage scripts run as
# generated copies whose settings.tcl reads that file; the derivative's grid stage also places the
# spare cells. The base rules of the Makefile build it in a make of its own with the variables below.
DERIVATIVE := build/kyoton_spa_128
DERIVATIVE_ENTRIES := 128
DERIVATIVE_SRC := $(DERIVATIVE)/src
DERIVATIVE_SETTINGS := flow/settings_128.tcl
DERIVATIVE_PATCHES := $(sort $(wildcard derivative/*.patch))
DERIVATIVE_FLOW := $(DERIVATIVE)/flow
DERIVATIVE_FLOW_PATCHES := $(sort $(wildcard derivative/flow/*.patch))
DERIVATIVE_CONFIG := signoff/kyoton_spa_128.toml

# The derivative's own stamps name its size, not PARAMETERS, which the top make and the
# derivative's make set differently; with PARAMETERS they changed at every call from the other.
define derivative_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^) && echo "TRACKER_ENTRIES=$(DERIVATIVE_ENTRIES)"; } > $@.$$$$ && \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

$(DERIVATIVE)/src.inputs $(DERIVATIVE_FLOW)/scripts.inputs: FORCE
	$(derivative_stamp)

# SOURCES
DERIVATIVE_SOURCES := $(shell find rtl tb tests/unit -type f 2>/dev/null | sort) design.json
$(DERIVATIVE)/src.inputs: $(DERIVATIVE_SOURCES) $(DERIVATIVE_PATCHES) scripts/derivative_sources.py
$(DERIVATIVE)/design.json: $(DERIVATIVE)/src.inputs
	python3 scripts/derivative_sources.py . $(DERIVATIVE_SRC) $@ --entries $(DERIVATIVE_ENTRIES) \
	    --settings $(DERIVATIVE_SETTINGS) $(addprefix --patch ,$(DERIVATIVE_PATCHES))
	sed -e 's@//.*@@' -e '/^ *$$/d' -e 's@^@$(DERIVATIVE_SRC)/@' $(DERIVATIVE_SRC)/rtl/files.f > $(DERIVATIVE)/files.f

# STAGE SCRIPTS
# Copies of the 1.x stage scripts. Their settings.tcl reads the derivative's settings file and
# carries the checksums of both settings files, so that every stage's stamp follows their content;
# their settings_cts.tcl reads the 1.x clock settings and then the derivative's. The patches in
# derivative/flow change a copy where the derivative's layout meets a case that the 1.x layout
# never did.
# The grid stage places the spare cells before it writes its database, and its copy carries the
# checksum of the spare cell script.
DERIVATIVE_SCRIPTS := $(filter-out flow/settings.tcl flow/settings_cts.tcl $(DERIVATIVE_SETTINGS) flow/spares.tcl,$(wildcard flow/*.tcl))
$(DERIVATIVE_FLOW)/scripts.inputs: $(DERIVATIVE_SCRIPTS) flow/settings.tcl flow/settings_cts.tcl $(DERIVATIVE_SETTINGS) flow/spares.tcl \
	$(DERIVATIVE_FLOW_PATCHES)
$(DERIVATIVE_FLOW)/settings.tcl: $(DERIVATIVE_FLOW)/scripts.inputs
	cp $(DERIVATIVE_SCRIPTS) flow/spares.tcl $(DERIVATIVE_FLOW)/
	for patch in $(DERIVATIVE_FLOW_PATCHES); do patch -d $(DERIVATIVE_FLOW) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	sed -i -e "s@^write_db \$$out/pdn.odb\$$@source [file dirname [info script]]/spares.tcl  ;# $$(sha256sum < flow/spares.tcl | cut -c1-64)\n&@" \
	    $(DERIVATIVE_FLOW)/pdn.tcl
	grep -q "^source .*/spares.tcl" $(DERIVATIVE_FLOW)/pdn.tcl
	{ sha256sum flow/settings_cts.tcl $(DERIVATIVE_SETTINGS) | sed 's@^@# @'; echo "source $(CURDIR)/flow/settings_cts.tcl"; \
	    echo "derivative_clock_settings"; } > $(DERIVATIVE_FLOW)/settings_cts.tcl
	{ sha256sum flow/settings.tcl $(DERIVATIVE_SETTINGS) | sed 's@^@# @'; echo "source $(CURDIR)/$(DERIVATIVE_SETTINGS)"; } > $@

DERIVATIVE_VARIABLES := OUT=$(DERIVATIVE) FILE_LIST=$(DERIVATIVE)/files.f TRACKER_ENTRIES=$(DERIVATIVE_ENTRIES) \
	FLOW_SCRIPTS=$(DERIVATIVE_FLOW) SETTINGS=$(DERIVATIVE_FLOW)/settings.tcl \
	CTS_SETTINGS=$(DERIVATIVE_FLOW)/settings_cts.tcl ROUTE_SETTINGS=$(DERIVATIVE_FLOW)/settings_route.tcl \
	CHECK_FILE_LIST=$(DERIVATIVE)/files.f CHECK_OUT=build/checks_128 CLOCK_OUT=build/checks_128/clocks \
	GDS_CHECK_OUT=build/checks_128/gds ROUTE_PREFIX=kyoton_spa_128_

# A target of the base flow or of its checks, on the derivative: make derivative-place, and so on.
derivative-%: $(DERIVATIVE)/design.json $(DERIVATIVE_FLOW)/settings.tcl FORCE
	$(MAKE) --no-print-directory $* $(DERIVATIVE_VARIABLES)

.PHONY: derivative-sources
derivative-sources: $(DERIVATIVE)/design.json $(DERIVATIVE_FLOW)/settings.tcl

# SIGN-OFF CHECKS OF THE DERIVATIVE
# Each has its own configuration and output folder, so that both levels can run side by side.
DERIVATIVE_SIGNOFF := build/signoff/kyoton_spa_128
.PHONY: derivative-function derivative-coverage derivative-mutants derivative-early
derivative-function: derivative-sources
	$(SIGNOFF) run $(DERIVATIVE_CONFIG) --only lock,design,bench --out $(DERIVATIVE_SIGNOFF)_function -j 3

derivative-coverage: derivative-sources
	$(SIGNOFF) run $(DERIVATIVE_CONFIG) --only coverage --out $(DERIVATIVE_SIGNOFF)_coverage -j 3

derivative-mutants: derivative-sources
	$(SIGNOFF) run $(DERIVATIVE_CONFIG) --only mutants --out $(DERIVATIVE_SIGNOFF)_mutants -j 4

derivative-early: derivative-place
	$(SIGNOFF) run $(DERIVATIVE_CONFIG) -j 5 --out $(DERIVATIVE_SIGNOFF)_early --early $(DERIVATIVE)/place.def

# PIN PLACES
# The derivative's pins keep the layer, x and distance from their edge of the 1.1 layout's pins.
# Every 1.x release has the same pins, so the 1.x layout stands for 1.1.
DERIVATIVE_PIN_REFERENCE := build/flow/final.def
.PHONY: derivative-check-pins derivative-check-pins-bad
derivative-check-pins: derivative-place
	python3 scripts/compare_pins.py $(DERIVATIVE_PIN_REFERENCE) $(DERIVATIVE)/place.def

# The check must reject a layout with one host request pin moved by one M5 track.
derivative-check-pins-bad: derivative-place
	@mkdir -p build/checks_128
	@sed -f tests/cases/pin_moved.sed $(DERIVATIVE)/place.def > build/checks_128/pin_moved.def
	@if cmp -s $(DERIVATIVE)/place.def build/checks_128/pin_moved.def; then echo "tests/cases/pin_moved.sed left the layout as it was"; false; fi
	@python3 scripts/compare_pins.py $(DERIVATIVE_PIN_REFERENCE) build/checks_128/pin_moved.def > build/checks_128/pin_moved.log 2>&1; \
	status=$$?; cat build/checks_128/pin_moved.log; \
	if [ $$status -eq 1 ] && grep -q "^PINS FAIL: 1 of " build/checks_128/pin_moved.log && \
	        grep -q "^host_req_data\[100\]: " build/checks_128/pin_moved.log; then \
	    echo "compare_pins.py finds the pin moved by tests/cases/pin_moved.sed, as it must"; \
	else \
	    echo "compare_pins.py gave $$status on the layout of tests/cases/pin_moved.sed, not its verdict on that pin"; false; \
	fi

# NAMED LAYOUT AND HAND-OFF VIEWS
# The RTL's top stays kyoton_spa, and so does the design of the routed layout that sign-off
# judges. The hand-off names the cell kyoton_spa_128: a copy of the routed layout under that name,
# read back from its DEF, gives the views, and its GDS is the routed GDS with the top cell renamed.
DERIVATIVE_CELL := kyoton_spa_128
DERIVATIVE_NAMED := $(DERIVATIVE)/named
$(DERIVATIVE_NAMED)/final.def: $(DERIVATIVE)/final.def
	@mkdir -p $(DERIVATIVE_NAMED)
	sed -e 's/^DESIGN kyoton_spa ;$$/DESIGN $(DERIVATIVE_CELL) ;/' $< > $@
	grep -q "^DESIGN $(DERIVATIVE_CELL) ;$$" $@

$(DERIVATIVE_NAMED)/final.odb: $(DERIVATIVE_NAMED)/final.def flow/named_layout.tcl $(DERIVATIVE_FLOW)/settings.tcl
	NAMED_DEF=$< NAMED_DB=$@ FLOW_OUT=$(DERIVATIVE) SYNTH_NETLIST=$(DERIVATIVE)/synth.v \
	    $(call lay_out,flow/named_layout.tcl) > $(DERIVATIVE_NAMED)/named.log 2>&1 || (tail -20 $(DERIVATIVE_NAMED)/named.log; false)

$(DERIVATIVE_NAMED)/final.gds: $(DERIVATIVE)/final.gds scripts/rename_gds.py
	@mkdir -p $(DERIVATIVE_NAMED)
	$(PYTHON_EXE) scripts/rename_gds.py $< $@ $(DERIVATIVE_CELL)

DERIVATIVE_VIEW_VARIABLES := $(DERIVATIVE_VARIABLES) LAYOUT_FROM=$(DERIVATIVE_NAMED) HANDOFF_CELL=$(DERIVATIVE_CELL)
.PHONY: derivative-views derivative-named
derivative-named: derivative-gds
	$(MAKE) --no-print-directory $(DERIVATIVE_NAMED)/final.odb $(DERIVATIVE_NAMED)/final.gds

derivative-views: derivative-named
	$(MAKE) --no-print-directory views $(DERIVATIVE_VIEW_VARIABLES)

# SPARE CELLS
# Every spare cell of the grid stage's list stands in the latest layout at its listed place.
DERIVATIVE_LAYOUT_DEF = $(firstword $(wildcard $(DERIVATIVE)/final.def) $(DERIVATIVE)/place.def)
.PHONY: derivative-check-spares derivative-check-spares-bad
derivative-check-spares: derivative-place
	python3 scripts/check_spares.py $(DERIVATIVE)/spares.txt $(DERIVATIVE_LAYOUT_DEF)

# The check must reject a layout in which one spare cell has moved.
derivative-check-spares-bad: derivative-place
	@mkdir -p build/checks_128
	@sed -f tests/cases/spare_moved.sed $(DERIVATIVE_LAYOUT_DEF) > build/checks_128/spare_moved.def
	@if cmp -s $(DERIVATIVE_LAYOUT_DEF) build/checks_128/spare_moved.def; then echo "tests/cases/spare_moved.sed left the layout as it was"; false; fi
	@python3 scripts/check_spares.py $(DERIVATIVE)/spares.txt build/checks_128/spare_moved.def > build/checks_128/spare_moved.log 2>&1; \
	status=$$?; cat build/checks_128/spare_moved.log; \
	if [ $$status -eq 1 ] && grep -q "^SPARES FAIL: 1 faults" build/checks_128/spare_moved.log && \
	        grep -q "^spare_17_nand2x1_5: " build/checks_128/spare_moved.log; then \
	    echo "check_spares.py finds the spare cell moved by tests/cases/spare_moved.sed, as it must"; \
	else \
	    echo "check_spares.py gave $$status on the layout of tests/cases/spare_moved.sed, not its verdict on that cell"; false; \
	fi

# CI AND WHOLE RUNS
# CI's flow of the derivative: through detailed routing, fill and the GDS, with the floorplan check
# on the placed layout.
.PHONY: derivative-flow-ci derivative-checks derivative-signoff derivative-release
derivative-flow-ci: derivative-sources
	$(MAKE) --no-print-directory gds check-floorplan $(DERIVATIVE_VARIABLES)

# The project's checks on the derivative's routed layout and its RTL.
DERIVATIVE_CHECKS := check-route check-clocks check-scan check-slvt check-gray check-equivalence check-floorplan check-xprop
derivative-checks: derivative-gds
	$(MAKE) --no-print-directory -k $(DERIVATIVE_CHECKS) $(DERIVATIVE_VARIABLES) FLOORPLAN_DEF=$(DERIVATIVE)/final.def; \
	status=$$?; \
	$(MAKE) --no-print-directory -k derivative-check-pins derivative-check-spares || status=1; \
	exit $$status

# From a clean checkout: the derivative's layout, its hand-off views, the sign-off command on its
# configuration and the project's checks on its layout (outside CI), with six sign-off jobs at a
# time for memory at this size. RECORD=--record renews runs/signoff.csv.
derivative-signoff: derivative-views
	$(SIGNOFF) run $(DERIVATIVE_CONFIG) --out $(DERIVATIVE_SIGNOFF) -j 6 $(RECORD); \
	status=$$?; \
	$(MAKE) --no-print-directory derivative-checks || status=1; \
	exit $$status

derivative-release:
	$(SIGNOFF) run $(DERIVATIVE_CONFIG) --release --out $(DERIVATIVE_SIGNOFF)_release -j 6

# A target on the derivative's named layout and hand-off: make derivative-handoff-check-chip-top,
# and so on.
derivative-handoff-%: derivative-named FORCE
	$(MAKE) --no-print-directory $* $(DERIVATIVE_VIEW_VARIABLES)

# PICTURES
# The derivative's routed layout, cells coloured by unit, and its congestion map on global routes.
runs/layout_128.png: $(DERIVATIVE)/final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@

runs/congestion_128.png: $(DERIVATIVE)/global_route.def flow/picture.tcl
	PICTURE=$(abspath $@) PICTURE_DEF=$< PICTURE_CONGESTION=1 QT_QPA_PLATFORM=offscreen FLOW_OUT=$(DERIVATIVE) \
	    SYNTH_NETLIST=$(DERIVATIVE)/synth.v $(VIEWER) flow/picture.tcl > $(DERIVATIVE)/congestion_picture.log 2>&1

.PHONY: derivative-pictures
derivative-pictures: runs/layout_128.png runs/congestion_128.png

# INTEGRATION NOTES
# The derivative's pin table, outline and clock arrivals from its named layout and hand-off, and
# its spare cell clusters from the grid stage's list.
.PHONY: derivative-integration-notes
derivative-integration-notes: derivative-views
	$(MAKE) --no-print-directory integration-notes $(DERIVATIVE_VIEW_VARIABLES) INTEGRATION_OUT=doc/integration_128
	python3 scripts/spare_table.py $(DERIVATIVE)/spares.txt doc/integration_128_spares.inc

# RELEASE NOTES
# The notes of release 2.0 from the manifest of the derivative's hand-off and the release run's own
# section in doc/release_2_0_figures.inc.
.PHONY: derivative-release-notes
derivative-release-notes: derivative-views scripts/release_notes.py doc/release_2_0_figures.inc
	python3 scripts/release_notes.py --derivative --manifest $(DERIVATIVE_NAMED)/handoff/manifest.json \
	    --figures doc/release_2_0_figures.inc doc/release_2_0.rst
