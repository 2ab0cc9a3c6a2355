# CHIP TOP READ-BACK
# Two blocks, one per expander port, at a small chip top (tests/cases/chip_top.v), read from the
# hand-off's LEF and Liberty in a fresh session for each mode and corner, with the block's port
# budgets on the top's ports. The worst path into and out of each port group of each block must be
# constrained and meet its budget. The block's own timing of the same groups, on the hand-off's
# netlist and SPEF, is printed beside it. Outside CI; about half a minute once the views exist.
CHIP_TOP_OUT := $(HANDOFF_WORK)/chip_top
# The chip top instantiates the cell that the hand-off names; for a cell other than kyoton_spa the
# top's netlist is a copy with that name.
CHIP_TOP_NETLIST := $(if $(filter kyoton_spa,$(HANDOFF_CELL)),tests/cases/chip_top.v,$(HANDOFF_WORK)/chip_top_$(HANDOFF_CELL).v)
$(HANDOFF_WORK)/chip_top_$(HANDOFF_CELL).v: tests/cases/chip_top.v
	@mkdir -p $(HANDOFF_WORK)
	sed -e 's/^  kyoton_spa u_port/  $(HANDOFF_CELL) u_port/' $< > $@
	test "$$(grep -c '^  $(HANDOFF_CELL) u_port' $@)" = 2

CHIP_TOP_VIEWS := $(addprefix $(HANDOFF)/$(HANDOFF_CELL),.lef _func_slow.lib _func_fast.lib _shift_slow.lib _shift_fast.lib \
	_clocks.csv)
CHIP_TOP_INPUTS := $(CHIP_TOP_VIEWS) $(CHIP_TOP_NETLIST) scripts/chip_top_timing.tcl scripts/port_groups.tcl \
	scripts/check_chip_top.py

# In functional mode the top leaves the scan inputs untimed: the block bounds them only at SI pins,
# which a timing model cannot carry. Shift mode times them.
CHIP_TOP_UNTIMED := --untimed 'func:u_port*/scan_in*'

# mode, corner, constraints, output folder, test edit or nothing
chip_top_timing = mkdir -p $(4) && \
	TOP_HANDOFF=$(HANDOFF) TOP_DESIGN=$(HANDOFF_CELL) TOP_NETLIST=$(abspath $(CHIP_TOP_NETLIST)) TOP_MODE=$(1) TOP_CORNER=$(2) TOP_SDC=$(3) TOP_REPORT=$(4)/$(1)_$(2).txt TOP_EDIT=$(5) \
	    $(LAYOUT) scripts/chip_top_timing.tcl > $(4)/$(1)_$(2).log 2>&1 || \
	    { tail -20 $(4)/$(1)_$(2).log; false; }

# mode, corner, output folder
block_port_timing = mkdir -p $(3) && \
	BLOCK_HANDOFF=$(HANDOFF) BLOCK_DESIGN=$(HANDOFF_CELL) BLOCK_MODE=$(1) BLOCK_CORNER=$(2) BLOCK_REPORT=$(3)/block_$(1)_$(2).txt \
	    $(LAYOUT) scripts/block_port_timing.tcl > $(3)/block_$(1)_$(2).log 2>&1 || \
	    { tail -20 $(3)/block_$(1)_$(2).log; false; }

CHIP_TOP_SESSIONS := func_slow func_fast shift_slow shift_fast

check-chip-top: $(CHIP_TOP_INPUTS) tests/cases/chip_top_func.sdc tests/cases/chip_top_shift.sdc scripts/block_port_timing.tcl \
		$(HANDOFF)/$(HANDOFF_CELL).v $(HANDOFF)/$(HANDOFF_CELL)_slow.spef $(HANDOFF)/$(HANDOFF_CELL)_fast.spef $(HANDOFF)/$(HANDOFF_CELL)_func.sdc \
		$(HANDOFF)/$(HANDOFF_CELL)_shift.sdc
	@rm -rf $(CHIP_TOP_OUT)
	@$(call chip_top_timing,func,slow,tests/cases/chip_top_func.sdc,$(CHIP_TOP_OUT))
	@$(call chip_top_timing,func,fast,tests/cases/chip_top_func.sdc,$(CHIP_TOP_OUT))
	@$(call chip_top_timing,shift,slow,tests/cases/chip_top_shift.sdc,$(CHIP_TOP_OUT))
	@$(call chip_top_timing,shift,fast,tests/cases/chip_top_shift.sdc,$(CHIP_TOP_OUT))
	@$(call block_port_timing,func,slow,$(CHIP_TOP_OUT))
	@$(call block_port_timing,func,fast,$(CHIP_TOP_OUT))
	@$(call block_port_timing,shift,slow,$(CHIP_TOP_OUT))
	@$(call block_port_timing,shift,fast,$(CHIP_TOP_OUT))
	@python3 scripts/check_chip_top.py $(CHIP_TOP_UNTIMED) $(addprefix $(CHIP_TOP_OUT)/,$(addsuffix .txt,$(CHIP_TOP_SESSIONS))) \
	    $(addprefix --block $(CHIP_TOP_OUT)/block_,$(addsuffix .txt,$(CHIP_TOP_SESSIONS)))

# The check must reject a top whose host stream has no input delays and whose transmit lanes are
# given more output delay than the block's budget.
check-chip-top-bad: $(CHIP_TOP_INPUTS) tests/cases/chip_top_func.sdc tests/cases/chip_top_bad.sed
	@rm -rf $(CHIP_TOP_OUT)_bad
	@mkdir -p $(CHIP_TOP_OUT)_bad
	@sed -f tests/cases/chip_top_bad.sed tests/cases/chip_top_func.sdc > $(CHIP_TOP_OUT)_bad/chip_top_bad.sdc
	@$(call chip_top_timing,func,slow,$(CHIP_TOP_OUT)_bad/chip_top_bad.sdc,$(CHIP_TOP_OUT)_bad)
	@python3 scripts/check_chip_top.py $(CHIP_TOP_UNTIMED) $(CHIP_TOP_OUT)_bad/func_slow.txt \
	    > $(CHIP_TOP_OUT)_bad/check.log 2>&1; status=$$?; \
	grep -v "^func slow " $(CHIP_TOP_OUT)_bad/check.log; \
	if [ $$status -eq 1 ] && grep -q "^fail: func slow: u_port1 host_request_in setup: unconstrained, no path" \
	        $(CHIP_TOP_OUT)_bad/check.log && \
	    grep -q "^fail: func slow: u_port0 transmit_lane_out setup: misses by" $(CHIP_TOP_OUT)_bad/check.log; then \
	    echo "check_chip_top.py rejects the top of tests/cases/chip_top_bad.sed, as it must"; \
	else \
	    echo "check_chip_top.py gave $$status on the top of tests/cases/chip_top_bad.sed, not its rejection"; false; \
	fi

# The check must reject a model that reads better than the block's own timing: the second block's
# arcs are made 5% faster at the top, so its output groups must fail in setup, while the first block's
# stay within the tolerance.
check-chip-top-model-bad: $(CHIP_TOP_INPUTS) tests/cases/chip_top_func.sdc tests/cases/chip_top_fast_model.tcl \
		scripts/block_port_timing.tcl $(HANDOFF)/$(HANDOFF_CELL).v $(HANDOFF)/$(HANDOFF_CELL)_slow.spef $(HANDOFF)/$(HANDOFF_CELL)_func.sdc
	@rm -rf $(CHIP_TOP_OUT)_model_bad
	@$(call chip_top_timing,func,slow,tests/cases/chip_top_func.sdc,$(CHIP_TOP_OUT)_model_bad,tests/cases/chip_top_fast_model.tcl)
	@$(call block_port_timing,func,slow,$(CHIP_TOP_OUT)_model_bad)
	@python3 scripts/check_chip_top.py $(CHIP_TOP_UNTIMED) $(CHIP_TOP_OUT)_model_bad/func_slow.txt \
	    --block $(CHIP_TOP_OUT)_model_bad/block_func_slow.txt > $(CHIP_TOP_OUT)_model_bad/check.log 2>&1; status=$$?; \
	grep -v "^func slow " $(CHIP_TOP_OUT)_model_bad/check.log; \
	if [ $$status -eq 1 ] && grep -q "^fail: func slow: u_port1 transmit_lane_out setup: reads .* better than" \
	        $(CHIP_TOP_OUT)_model_bad/check.log && \
	    ! grep -q "^fail: func slow: u_port0 " $(CHIP_TOP_OUT)_model_bad/check.log; then \
	    echo "check_chip_top.py rejects the faster model of tests/cases/chip_top_fast_model.tcl, as it must"; \
	else \
	    echo "check_chip_top.py gave $$status with tests/cases/chip_top_fast_model.tcl, not its rejection of u_port1 alone"; false; \
	fi

.PHONY: check-chip-top check-chip-top-bad check-chip-top-model-bad
