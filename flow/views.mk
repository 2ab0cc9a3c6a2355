# HAND-OFF VIEWS
# The hand-off of one routed layout, in one folder with its manifest. The layout views come from
# one session; the timing views of each mode from a session that holds one corner's libraries
# alone. The layout is the flow's, or that of the folder given by LAYOUT_FROM, whose views are then
# written without running the flow. About five minutes.
VIEWS_DATABASE := $(LAYOUT_FOLDER)/final.odb
HANDOFF := $(LAYOUT_FOLDER)/handoff
# The cell that the views name, which is the layout's own design.
HANDOFF_CELL := kyoton_spa
HANDOFF_WORK := $(LAYOUT_FOLDER)/handoff_work

HANDOFF_FILES := $(addprefix $(HANDOFF)/$(HANDOFF_CELL),.gds .lef .v _slow.spef _fast.spef \
	_func_slow.lib _func_fast.lib _shift_slow.lib _shift_fast.lib _func.sdc _shift.sdc _capture.sdc _clocks.csv)
HANDOFF_MODES := func shift capture
VIEWS_INPUTS := $(VIEWS_DATABASE) $(FLOW_SCRIPTS)/views.tcl $(SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(CONSTRAINTS) $(TIMING_MODEL_FINISH)

# mode (layout, func, shift or capture), corner (slow, fast, or none for the layout views)
write_views = mkdir -p $(HANDOFF) $(HANDOFF_WORK) && \
	VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_HANDOFF=$(HANDOFF) VIEWS_WORK=$(HANDOFF_WORK) \
	    $(LAYOUT) $(FLOW_SCRIPTS)/views.tcl > $(HANDOFF_WORK)/$(1)_$(2).log 2>&1 || \
	    (tail -20 $(HANDOFF_WORK)/$(1)_$(2).log; false)

$(HANDOFF)/$(HANDOFF_CELL).lef $(HANDOFF)/$(HANDOFF_CELL).v &: $(VIEWS_DATABASE) $(FLOW_SCRIPTS)/views.tcl $(SETTINGS) $(ROUTE_SETTINGS)
	$(call write_views,layout,none)

# The functional session of each corner also extracts that corner's SPEF, which the test modes read.
# Each timing model is finished with the mode's written constraints, which also name the registers
# whose arrivals the fast sessions report.
$(HANDOFF)/$(HANDOFF_CELL)_slow.spef $(HANDOFF)/$(HANDOFF_CELL)_func_slow.lib $(HANDOFF)/$(HANDOFF_CELL)_func.sdc \
$(HANDOFF_WORK)/func_slow_clocks.csv $(HANDOFF_WORK)/func_writer_check.txt &: $(VIEWS_INPUTS)
	$(call write_views,func,slow)
	$(call finish_timing_model,$(HANDOFF)/$(HANDOFF_CELL)_func_slow.lib,$(HANDOFF)/$(HANDOFF_CELL)_func.sdc)

$(HANDOFF)/$(HANDOFF_CELL)_fast.spef $(HANDOFF)/$(HANDOFF_CELL)_func_fast.lib $(HANDOFF_WORK)/func_fast_clocks.csv &: $(VIEWS_INPUTS) \
		$(HANDOFF)/$(HANDOFF_CELL)_func.sdc
	$(call write_views,func,fast)
	$(call finish_timing_model,$(HANDOFF)/$(HANDOFF_CELL)_func_fast.lib,$(HANDOFF)/$(HANDOFF_CELL)_func.sdc)

$(HANDOFF)/$(HANDOFF_CELL)_shift_slow.lib $(HANDOFF)/$(HANDOFF_CELL)_shift.sdc \
$(HANDOFF_WORK)/shift_slow_clocks.csv $(HANDOFF_WORK)/shift_writer_check.txt &: $(VIEWS_INPUTS) $(HANDOFF)/$(HANDOFF_CELL)_slow.spef
	$(call write_views,shift,slow)
	$(call finish_timing_model,$(HANDOFF)/$(HANDOFF_CELL)_shift_slow.lib,$(HANDOFF)/$(HANDOFF_CELL)_shift.sdc)

$(HANDOFF)/$(HANDOFF_CELL)_shift_fast.lib $(HANDOFF_WORK)/shift_fast_clocks.csv &: $(VIEWS_INPUTS) $(HANDOFF)/$(HANDOFF_CELL)_fast.spef \
		$(HANDOFF)/$(HANDOFF_CELL)_shift.sdc
	$(call write_views,shift,fast)
	$(call finish_timing_model,$(HANDOFF)/$(HANDOFF_CELL)_shift_fast.lib,$(HANDOFF)/$(HANDOFF_CELL)_shift.sdc)

$(HANDOFF)/$(HANDOFF_CELL)_capture.sdc $(HANDOFF_WORK)/capture_slow_clocks.csv $(HANDOFF_WORK)/capture_writer_check.txt &: \
		$(VIEWS_INPUTS) $(HANDOFF)/$(HANDOFF_CELL)_slow.spef
	$(call write_views,capture,slow)

CLOCK_TABLES := $(addprefix $(HANDOFF_WORK)/,func_slow_clocks.csv func_fast_clocks.csv shift_slow_clocks.csv \
	shift_fast_clocks.csv capture_slow_clocks.csv)
$(HANDOFF)/$(HANDOFF_CELL)_clocks.csv: $(CLOCK_TABLES)
	(echo "mode,corner,clock,sinks,mean_ps,early_ps,late_ps"; cat $^) > $@

$(HANDOFF)/$(HANDOFF_CELL).gds: $(LAYOUT_FOLDER)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# SDC READ-BACK
# Each mode's written constraints must read alone in a fresh session on the hand-off's own netlist
# and SPEF, without a message, and time the same endpoints with the same slack as the session
# that wrote them.
# mode, constraints, prefix of the reports
sdc_readback = { READBACK_HANDOFF=$(HANDOFF) READBACK_DESIGN=$(HANDOFF_CELL) READBACK_SDC=$(2) READBACK_PREFIX=$(3) \
	    $(LAYOUT) scripts/sdc_readback.tcl > $(3).log 2>&1 || { tail -20 $(3).log; false; }; } && \
	python3 scripts/check_sdc_readback.py --mode $(1) --sdc $(2) --log $(3).log \
	    --writer $(HANDOFF_WORK)/$(1)_writer --reader $(3)

$(HANDOFF_WORK)/%_readback.txt: $(HANDOFF)/$(HANDOFF_CELL)_%.sdc $(HANDOFF_WORK)/%_writer_check.txt $(HANDOFF)/$(HANDOFF_CELL).v \
		$(HANDOFF)/$(HANDOFF_CELL)_slow.spef scripts/sdc_readback.tcl scripts/check_sdc_readback.py
	@($(call sdc_readback,$*,$<,$(HANDOFF_WORK)/$*_reader)) > $@.new; status=$$?; \
	tail -1 $@.new; \
	if [ $$status -eq 0 ]; then mv $@.new $@; else cat $@.new; rm -f $@.new; false; fi

# The check must reject constraints that source a file and have lost a lane's input delays.
check-handoff-sdc-bad: $(HANDOFF)/$(HANDOFF_CELL)_func.sdc $(HANDOFF_WORK)/func_writer_check.txt $(HANDOFF)/$(HANDOFF_CELL).v \
		$(HANDOFF)/$(HANDOFF_CELL)_slow.spef
	@mkdir -p $(HANDOFF_WORK)/sdc_bad
	@sed -f tests/cases/handoff_sdc_bad.sed $< > $(HANDOFF_WORK)/sdc_bad/$(HANDOFF_CELL)_func.sdc
	@($(call sdc_readback,func,$(HANDOFF_WORK)/sdc_bad/$(HANDOFF_CELL)_func.sdc,$(HANDOFF_WORK)/sdc_bad/func_reader)) \
	    > $(HANDOFF_WORK)/sdc_bad/check.log 2>&1; status=$$?; \
	grep -v "^lost: \|^constraint check" $(HANDOFF_WORK)/sdc_bad/check.log; \
	if [ $$status -eq 1 ] && grep -q "^SDC READBACK FAIL: func: reaches outside the file on 1 line; 64 endpoints lost" \
	        $(HANDOFF_WORK)/sdc_bad/check.log; then \
	    echo "check_sdc_readback.py rejects the constraints of tests/cases/handoff_sdc_bad.sed, as it must"; \
	else \
	    echo "check_sdc_readback.py gave $$status on the constraints of tests/cases/handoff_sdc_bad.sed, not its rejection"; false; \
	fi

# MANIFEST
# Rewritten on every run, since it records the commit and whether the tree was clean.
$(HANDOFF)/manifest.json: $(HANDOFF_FILES) $(addprefix $(HANDOFF_WORK)/,$(addsuffix _readback.txt,$(HANDOFF_MODES))) \
		scripts/handoff_manifest.py FORCE
	@python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_FILES) --database $(VIEWS_DATABASE) --parameter $(PARAMETERS) --block $(HANDOFF_CELL)

views: $(HANDOFF)/manifest.json

# RELEASE NOTES
# The release commit and the table of hand-off files come from the manifest, the figures and open
# items from the release run's own section in doc/release_figures.inc.
release-notes: $(HANDOFF)/manifest.json scripts/release_notes.py doc/release_figures.inc
	python3 scripts/release_notes.py --manifest $< --figures doc/release_figures.inc doc/release.rst

.PHONY: check-handoff-sdc-bad release-notes

# INTEGRATION NOTES
# The pin table and outline of the integration notes, and the clock arrivals of the port budgets,
# from the routed layout and its hand-off, into the files that INTEGRATION_OUT begins.
INTEGRATION_OUT := doc/integration
integration-notes: $(LAYOUT_FOLDER)/final.def $(HANDOFF)/manifest.json scripts/integration_layout.py
	python3 scripts/integration_layout.py $< $(INTEGRATION_OUT)_pins.inc --clocks $(HANDOFF)/$(HANDOFF_CELL)_clocks.csv \
	    --arrivals-output $(INTEGRATION_OUT)_arrivals.inc --manifest $(HANDOFF)/manifest.json

.PHONY: integration-notes
