# TOOLS
LAYOUT ?= laypnr -exit
SIMULATE := poppy sim
SIMULATION_THREADS := --threads 4 --build-threads 4
TIMER := openroad -no_init -exit

# PATHS
CHECK_FLOW ?= $(or $(OUT),build/flow)
CHECK_OUT := build/checks_own
MACRO_MODELS := tb/macros/fakeram_256x64.v tb/macros/fakeram7_256x32.v tb/macros/fakeram7_128x64.v

# The latest layout: routed once the router has run, else placed.
CHECK_DB ?= $(firstword $(wildcard $(CHECK_FLOW)/final.odb $(CHECK_FLOW)/route.odb) $(CHECK_FLOW)/place.odb)
CHECK_DEF ?= $(firstword $(wildcard $(CHECK_FLOW)/final.def $(CHECK_FLOW)/route.def) $(CHECK_FLOW)/place.def)
CHECK_SPEF ?= $(firstword $(wildcard $(CHECK_FLOW)/final.spef $(CHECK_FLOW)/route.spef))
PLACED_DEF ?= $(CHECK_FLOW)/place.def

# SCAN SHIFT
# The netlist is written again on every run, so that it always matches the database named.
# database, netlist
export_netlist = NETLIST_DATABASE=$(1) NETLIST_OUT=$(2) $(LAYOUT) scripts/export_netlist.tcl > $(2).log 2>&1 || \
	{ tail -20 $(2).log; false; }

# netlist, output folder
scan_shift = python3 scripts/check_scan_shift.py prepare --netlist $(1) --out $(2) \
	    --testbench tests/scan/scan_shift_tb.sv $(addprefix --macro ,$(MACRO_MODELS)) && \
	{ $(SIMULATE) -f $(2)/files.f --top scan_shift_tb -nospecify $(SIMULATION_THREADS) > $(2)/sim.log 2>&1 || \
	    { tail -20 $(2)/sim.log; false; }; } && \
	python3 scripts/check_scan_shift.py judge --out $(2)

check-scan: $(CHECK_DB) scripts/export_netlist.tcl
	@mkdir -p $(CHECK_OUT)/scan
	@$(call export_netlist,$(CHECK_DB),$(CHECK_OUT)/scan/netlist.v)
	@$(call scan_shift,$(CHECK_OUT)/scan/netlist.v,$(CHECK_OUT)/scan)

# A -bad target passes only when its check rejects the input under tests/cases with its own verdict.
check-scan-bad: $(CHECK_DB) scripts/export_netlist.tcl
	@mkdir -p $(CHECK_OUT)/scan_bad
	@$(call export_netlist,$(CHECK_DB),$(CHECK_OUT)/scan_bad/stitched.v)
	@sed -f tests/cases/scan_cut.sed $(CHECK_OUT)/scan_bad/stitched.v > $(CHECK_OUT)/scan_bad/netlist.v
	@if cmp -s $(CHECK_OUT)/scan_bad/stitched.v $(CHECK_OUT)/scan_bad/netlist.v; then \
	    echo "tests/cases/scan_cut.sed left the netlist as it was"; false; \
	fi
	@($(call scan_shift,$(CHECK_OUT)/scan_bad/netlist.v,$(CHECK_OUT)/scan_bad)) > $(CHECK_OUT)/scan_bad/check.log 2>&1; status=$$?; \
	cat $(CHECK_OUT)/scan_bad/check.log; \
	if [ $$status -eq 1 ] && grep -qx "SCAN FAIL: broken chains: 5" $(CHECK_OUT)/scan_bad/check.log; then \
	    echo "check_scan_shift.py finds chain 5 cut by tests/cases/scan_cut.sed, as it must"; \
	else \
	    echo "check_scan_shift.py gave $$status on the cut netlist, not the verdict on chain 5 alone"; false; \
	fi

# FOUR-STATE START
# The RTL's concurrent assertions are dropped here: their disable iff reads a reset that is still
# unknown on the first core_clk edges from X, so they would fire before any reset has acted.
xcheck = $(SIMULATE) -f $(CHECK_FILE_LIST) $(abspath $(MACRO_MODELS) tests/xcheck/xcheck_tb.sv) --top xcheck_tb \
	--timescale 1ns/1ps --no-assert --threads 3 --build-threads 3

check-xprop:
	@mkdir -p $(CHECK_OUT)/xprop
	@$(xcheck) > $(CHECK_OUT)/xprop/sim.log 2>&1; status=$$?; \
	sed -n '/^output /,/^XCHECK /p' $(CHECK_OUT)/xprop/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q "^XCHECK PASS" $(CHECK_OUT)/xprop/sim.log; then \
	    tail -5 $(CHECK_OUT)/xprop/sim.log; echo "four-state check failed (simulator status $$status)"; false; \
	fi

check-xprop-bad:
	@rm -rf $(CHECK_OUT)/xprop_bad
	@mkdir -p $(CHECK_OUT)/xprop_bad
	@cp -r rtl $(CHECK_OUT)/xprop_bad/
	@patch -s -p1 -d $(CHECK_OUT)/xprop_bad < tests/cases/xcheck_no_sop_reset.patch
	@cd $(CHECK_OUT)/xprop_bad && $(xcheck) > sim.log 2>&1; status=$$?; \
	sed -n '/^output /,/^XCHECK /p' sim.log; \
	if [ $$status -ne 0 ] && grep -q "^XCHECK FAIL: 1 outputs" sim.log && grep -q "^host_rsp_sop .* FAIL$$" sim.log; then \
	    echo "the four-state check finds host_rsp_sop unknown without its reset, as it must"; \
	else \
	    echo "the four-state check gave $$status on tests/cases/xcheck_no_sop_reset.patch, not its verdict on host_rsp_sop"; false; \
	fi

# SLVT SHARE
check-slvt: $(CHECK_DEF)
	@python3 scripts/check_slvt.py $(CHECK_DEF)

check-slvt-bad: $(PLACED_DEF)
	@mkdir -p $(CHECK_OUT)
	@sed -f tests/cases/slvt_swap.sed $(PLACED_DEF) > $(CHECK_OUT)/slvt_bad.def
	@python3 scripts/check_slvt.py $(CHECK_OUT)/slvt_bad.def > $(CHECK_OUT)/slvt_bad.log 2>&1; status=$$?; \
	cat $(CHECK_OUT)/slvt_bad.log; \
	if [ $$status -eq 1 ] && grep -q "^SLVT FAIL: .* above 25%" $(CHECK_OUT)/slvt_bad.log; then \
	    echo "check_slvt.py rejects the layout of tests/cases/slvt_swap.sed, as it must"; \
	else \
	    echo "check_slvt.py gave $$status on the layout of tests/cases/slvt_swap.sed, not its rejection"; false; \
	fi

# GRAY BUSES
# layout, 1 if routed, parasitics or nothing, output folder
gray_buses = mkdir -p $(4) && rm -f $(4)/bits.txt && \
	GRAY_DEF=$(1) GRAY_ROUTED=$(2) GRAY_SPEF=$(3) GRAY_REPORT=$(4)/bits.txt \
	    $(TIMER) scripts/gray_bus_timing.tcl > $(4)/timing.log 2>&1 || \
	    (tail -20 $(4)/timing.log; false)

check-gray: $(CHECK_DEF)
	@$(call gray_buses,$(CHECK_DEF),$(if $(filter $(PLACED_DEF),$(CHECK_DEF)),0,1),$(CHECK_SPEF),$(CHECK_OUT)/gray)
	@python3 scripts/check_gray_buses.py $(CHECK_OUT)/gray/bits.txt

# The moved flop changes only the placement estimate, so this case always runs on the placed layout.
# Its scan input also stretches the output net of the flop before it in its chain, which may launch
# another bus, so the verdict must name the moved flop's bus, not that bus alone.
check-gray-bad: $(PLACED_DEF)
	@mkdir -p $(CHECK_OUT)/gray_bad
	@sed -f tests/cases/gray_far_flop.sed $(PLACED_DEF) > $(CHECK_OUT)/gray_bad/layout.def
	@if cmp -s $(PLACED_DEF) $(CHECK_OUT)/gray_bad/layout.def; then echo "tests/cases/gray_far_flop.sed left the layout as it was"; false; fi
	@$(call gray_buses,$(CHECK_OUT)/gray_bad/layout.def,0,,$(CHECK_OUT)/gray_bad)
	@python3 scripts/check_gray_buses.py $(CHECK_OUT)/gray_bad/bits.txt > $(CHECK_OUT)/gray_bad/check.log 2>&1; status=$$?; \
	cat $(CHECK_OUT)/gray_bad/check.log; \
	if [ $$status -eq 1 ] && grep -q "^GRAY FAIL: .* of 22 buses out of bounds or missing: .*u_host.u_rsp_fifo.wr_gray\\b" $(CHECK_OUT)/gray_bad/check.log; then \
	    echo "check_gray_buses.py finds the bus of the moved flop, as it must"; \
	else \
	    echo "check_gray_buses.py gave $$status on tests/cases/gray_far_flop.sed, not its verdict on that bus"; false; \
	fi

.PHONY: check-scan check-scan-bad check-xprop check-xprop-bad check-slvt check-slvt-bad check-gray check-gray-bad
