# oolong-qp build and sign-off

SHELL := /bin/bash
CONFIG := signoff/oolong_qp.toml
export TMPDIR ?= /tmp

.PHONY: all test test-model test-units bench mutants ci signoff clean

all: place

# FUNCTION
test: test-model test-units
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

test-model:
	python3 model/fp32.py --selftest
	python3 model/gen_cases.py --check

test-units:
	tests/unit/run.sh

bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants

-include flow/flow.mk
-include flow/backend.mk

# SIGN-OFF
# The whole base level to GDS, every sign-off check, then the project's own checks. A failing check
# does not stop the others, and the target fails if any did.
signoff: final
	status=0; \
	signoff run $(CONFIG) -j $(BACKEND_THREADS) || status=1; \
	$(MAKE) --no-print-directory -k check-floorplan check-clocks scan-sim xprop check-power-sources || status=1; \
	exit $$status

ci: test place early check-floorplan check-power-sources

clean:
	rm -rf build/oolong_qp build/flow build/signoff
