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

# Release 1.1 is the ECO. From a clean checkout the base flow rebuilds the routed 1.0 database, the
# ECO edits it into its own layout and GDS, the hand-off views come from that layout, and every
# check of the sign-off command and the project's own checks judge it (outside CI).
# RECORD=--record renews runs/signoff.csv.
RECORD :=
ECO_LAYOUT_FROM := build/eco
signoff: eco
	$(MAKE) --no-print-directory views LAYOUT_FROM=$(ECO_LAYOUT_FROM)
	signoff run $(ECO_CONFIG) --out build/signoff/kyoton_spa -j 10 $(RECORD); \
	status=$$?; \
	$(MAKE) --no-print-directory -k eco-checks || status=1; \
	exit $$status

# The release bars on the ECO's configuration, after a whole run.
release:
	signoff run $(ECO_CONFIG) --release --out build/signoff/release -j 10
