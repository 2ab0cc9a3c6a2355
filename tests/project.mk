# PROJECT CHECKS
# The README's test command is "make test", which CI runs through .ci/run.

SIGNOFF_CONFIG := signoff/kyoton_spa.toml

.PHONY: test check-function check-coverage check-mutants check-unit check-unit-bad model signoff release

test:
	scripts/run_checks.sh

# Lock, design and bench on the RTL, as sign-off judges them.
check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/function -j 3

check-coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage -j 3

check-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants -j 4

check-unit:
	scripts/run_unit_tests.sh

# The unit test runner must report a failing testbench as a failure.
check-unit-bad:
	@if scripts/run_unit_tests.sh tests/cases/unit_broken_tb.sv; then \
	    echo "the unit test runner passed tests/cases/unit_broken_tb.sv"; false; \
	else \
	    echo "the unit test runner rejects tests/cases/unit_broken_tb.sv, as it must"; \
	fi

# Murphi models, outside CI.
model:
	model/run.sh
	model/run.sh --bad

# Every check of the sign-off command and the project's own checks on the routed layout, from a
# clean checkout, outside CI. RECORD=--record renews runs/signoff.csv.
RECORD :=
signoff: gds views
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/kyoton_spa -j 10 $(RECORD); \
	status=$$?; \
	$(MAKE) --no-print-directory -k check-route check-clocks check-scan check-xprop check-slvt check-gray check-equivalence \
	    check-floorplan || status=1; \
	exit $$status

# The release bars, after a whole run.
release:
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff/release -j 10
