# EQUIVALENCE
# eqcheck proves the last netlist of the flow equal to the RTL, in functional mode (scan_en,
# test_mode and scan_clk at 0, the clock muxes set to it on both sides) and with the scan outputs
# left out of both sides. It refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder behind build/, with its inputs one folder below. Only
# exit 0 passes; 2 (no answer) fails like 1.
EQUIVALENCE_NETLIST ?= $(OUT)/final.v
EQUIVALENCE_HINTS ?= $(OUT)/hints
EQUIVALENCE_DIR = $(shell realpath -m $(dir $(EQUIVALENCE_NETLIST)))/equivalence
EQUIVALENCE_BAD_DIR = $(shell realpath -m $(dir $(EQUIVALENCE_NETLIST)))/equivalence_bad
EQUIVALENCE_BAD_EDIT := tests/cases/equivalence_bad.sed
EQUIVALENCE_BUDGET := 1800
EQUIVALENCE_THREADS := 4
EQUIVALENCE_LIBRARIES := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))
EQUIVALENCE_MACROS := $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# folder, netlist, edit of the netlist (a sed script, or none)
define prove_equal
	rm -rf $(1) && mkdir -p $(1)/in
	$(if $(3),sed -f $(3) $(2) > $(1)/edited.v,cp $(2) $(1)/edited.v)
	python3 tools/equivalence_job.py --folder $(1) --netlist $(1)/edited.v --hints $(EQUIVALENCE_HINTS) \
	    --budget $(EQUIVALENCE_BUDGET) --threads $(EQUIVALENCE_THREADS) --libraries $(EQUIVALENCE_LIBRARIES) $(EQUIVALENCE_MACROS)
	rm $(1)/edited.v
	$(SYNTHESIS) ref --top kyoton_spa --all-boxes --remove-port scan_out $(foreach parameter,$(PARAMETERS),-G $(parameter)) \
	    $(foreach lib,$(EQUIVALENCE_MACROS),--lib $(lib)) -o $(1)/in/reference.v --findings $(1)/in/reference.findings \
	    $(patsubst %rtl/spa_clock_mux.sv,$(1)/spa_clock_mux_functional.sv,$(CHECK_RTL_FILES)) > $(1)/reference.log 2>&1 \
	    || (tail -5 $(1)/reference.log; false)
	cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > $(1)/exit_status
endef

.PHONY: check-equivalence check-equivalence-bad

check-equivalence: $(EQUIVALENCE_NETLIST)
	$(call prove_equal,$(EQUIVALENCE_DIR),$(EQUIVALENCE_NETLIST),)
	@grep -i "verdict" $(EQUIVALENCE_DIR)/eqcheck.log | tail -1
	@status=$$(cat $(EQUIVALENCE_DIR)/exit_status); \
	if [ "$$status" = 0 ]; then \
	    echo "$(EQUIVALENCE_NETLIST) is equal to the RTL"; \
	else \
	    echo "eqcheck exit $$status on $(EQUIVALENCE_NETLIST): not proved equal (log in $(EQUIVALENCE_DIR))"; false; \
	fi

# The check must reject a netlist with one gate changed, by its verdict (exit 1).
check-equivalence-bad: $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_BAD_EDIT)
	@if sed -f $(EQUIVALENCE_BAD_EDIT) $(EQUIVALENCE_NETLIST) | cmp -s - $(EQUIVALENCE_NETLIST); then \
	    echo "$(EQUIVALENCE_BAD_EDIT) left $(EQUIVALENCE_NETLIST) as it was"; false; fi
	$(call prove_equal,$(EQUIVALENCE_BAD_DIR),$(EQUIVALENCE_NETLIST),$(EQUIVALENCE_BAD_EDIT))
	@grep -i "verdict" $(EQUIVALENCE_BAD_DIR)/eqcheck.log | tail -1
	@status=$$(cat $(EQUIVALENCE_BAD_DIR)/exit_status); \
	if [ "$$status" = 1 ]; then \
	    echo "eqcheck rejects the netlist edited by $(EQUIVALENCE_BAD_EDIT), as it must"; \
	else \
	    echo "eqcheck gave exit $$status on the edited netlist, not its rejection (log in $(EQUIVALENCE_BAD_DIR))"; false; \
	fi

# TWO-STEP PROOF OF AN ECO
# An ECO's netlist mixes the base's synthesis with cones of the patched synthesis, so eqcheck
# finds no hint that pairs it with the patched RTL. The proof then runs in two steps: the patched
# synthesis against the patched RTL, with the synthesis's hints, and the routed netlist against
# the patched synthesis, two gate netlists whose registers carry the same names.
EQUIVALENCE_GOLDEN ?= $(OUT)/synth.v
EQUIVALENCE_STEPS_DIR = $(shell realpath -m $(dir $(EQUIVALENCE_NETLIST)))/equivalence_steps

# folder, golden netlist, candidate netlist
define prove_netlists_equal
	rm -rf $(1) && mkdir -p $(1)/in
	python3 tools/equivalence_job.py --folder $(1) --netlist $(3) --golden $(2) \
	    --budget $(EQUIVALENCE_BUDGET) --threads $(EQUIVALENCE_THREADS) --libraries $(EQUIVALENCE_LIBRARIES) $(EQUIVALENCE_MACROS)
	cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > $(1)/exit_status
endef

# folder, what is proved
define equivalence_verdict
	@grep -i "verdict" $(1)/eqcheck.log | tail -1
	@status=$$(cat $(1)/exit_status); \
	if [ "$$status" = 0 ]; then \
	    echo "$(2): proved equal"; \
	else \
	    echo "eqcheck exit $$status: $(2) not proved equal (log in $(1))"; false; \
	fi
endef

.PHONY: check-equivalence-synthesis check-equivalence-netlists check-equivalence-netlists-bad

check-equivalence-synthesis: $(EQUIVALENCE_GOLDEN)
	$(call prove_equal,$(EQUIVALENCE_STEPS_DIR)/synthesis,$(EQUIVALENCE_GOLDEN),)
	$(call equivalence_verdict,$(EQUIVALENCE_STEPS_DIR)/synthesis,$(EQUIVALENCE_GOLDEN) against the RTL)

check-equivalence-netlists: $(EQUIVALENCE_GOLDEN) $(EQUIVALENCE_NETLIST)
	$(call prove_netlists_equal,$(EQUIVALENCE_STEPS_DIR)/netlists,$(EQUIVALENCE_GOLDEN),$(EQUIVALENCE_NETLIST))
	$(call equivalence_verdict,$(EQUIVALENCE_STEPS_DIR)/netlists,$(EQUIVALENCE_NETLIST) against $(EQUIVALENCE_GOLDEN))

# The netlist step must reject a routed netlist with one gate changed, by its verdict (exit 1).
check-equivalence-netlists-bad: $(EQUIVALENCE_GOLDEN) $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_BAD_EDIT)
	mkdir -p $(EQUIVALENCE_STEPS_DIR)
	sed -f $(EQUIVALENCE_BAD_EDIT) $(EQUIVALENCE_NETLIST) > $(EQUIVALENCE_STEPS_DIR)/edited.v
	$(call prove_netlists_equal,$(EQUIVALENCE_STEPS_DIR)/netlists_bad,$(EQUIVALENCE_GOLDEN),$(EQUIVALENCE_STEPS_DIR)/edited.v)
	@grep -i "verdict" $(EQUIVALENCE_STEPS_DIR)/netlists_bad/eqcheck.log | tail -1
	@status=$$(cat $(EQUIVALENCE_STEPS_DIR)/netlists_bad/exit_status); \
	if [ "$$status" = 1 ]; then \
	    echo "eqcheck rejects the netlist edited by $(EQUIVALENCE_BAD_EDIT) against $(EQUIVALENCE_GOLDEN), as it must"; \
	else \
	    echo "eqcheck gave exit $$status on the edited netlist, not its rejection (log in $(EQUIVALENCE_STEPS_DIR)/netlists_bad)"; false; \
	fi
