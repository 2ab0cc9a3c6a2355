# CLOCK TREES
# Insertion and skew of every clock in each mode, on the latest layout that has its trees. The
# final stage's SPEF is read with the flow's final database; a routed database without one is
# extracted by the report itself. So is the layout of a folder given by LAYOUT_FROM, whose SPEF may
# be older than its database.
CLOCK_DB ?= $(if $(LAYOUT_FROM),$(LAYOUT_FOLDER)/final.odb,$(firstword $(wildcard $(OUT)/final.odb $(OUT)/route.odb) $(OUT)/cts.odb))
CLOCK_SPEF ?= $(if $(LAYOUT_FROM),,$(if $(filter $(OUT)/final.odb,$(CLOCK_DB)),$(wildcard $(OUT)/final.spef)))
CLOCK_OUT := $(if $(LAYOUT_FROM),$(LAYOUT_FOLDER)/checks/clocks,build/checks_own/clocks)

# database, parasitics or nothing, test edit or nothing, output folder
clock_report = mkdir -p $(4) && rm -f $(4)/clocks.txt && \
	CLOCK_DATABASE=$(1) CLOCK_SPEF=$(2) CLOCK_EDIT=$(3) CLOCK_REPORT=$(4)/clocks.txt \
	    $(LAYOUT) scripts/clock_report.tcl > $(4)/report.log 2>&1 || \
	    (tail -20 $(4)/report.log; false)

check-clocks: $(CLOCK_DB)
	@$(call clock_report,$(CLOCK_DB),$(CLOCK_SPEF),,$(CLOCK_OUT))
	@python3 scripts/check_clocks.py $(CLOCK_OUT)/clocks.txt

# The weak tree buffers raise the insertion of rx_clk3 alone, which is far inside the limit on a
# healthy layout, so the verdict must name that clock.
check-clocks-bad: $(CLOCK_DB)
	@$(call clock_report,$(CLOCK_DB),$(CLOCK_SPEF),tests/cases/clock_weak_root.tcl,$(CLOCK_OUT)_bad)
	@python3 scripts/check_clocks.py $(CLOCK_OUT)_bad/clocks.txt > $(CLOCK_OUT)_bad/check.log 2>&1; status=$$?; \
	cat $(CLOCK_OUT)_bad/check.log; \
	if [ $$status -eq 1 ] && grep -q "^CLOCKS FAIL: .*func/rx_clk3 (insertion" $(CLOCK_OUT)_bad/check.log; then \
	    echo "check_clocks.py finds rx_clk3 over the limit with tests/cases/clock_weak_root.tcl, as it must"; \
	else \
	    echo "check_clocks.py gave $$status with tests/cases/clock_weak_root.tcl, not its verdict on rx_clk3"; false; \
	fi

.PHONY: check-clocks check-clocks-bad
