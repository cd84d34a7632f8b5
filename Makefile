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
# The sign-off build routes past the routing gate of flow/route.tcl. The gate reads the global
# route's estimate after its repair, which on run r9-2 was -1.388 ns, largely from chained rebuffer
# cells that the ECO stage removes; the ECO stages on extracted wires then closed the routed layout
# (runs/r9_route.rst). Working runs (make route, make final) keep the gate.
signoff: export ROUTE_ANYWAY = 1
signoff: final
	status=0; \
	signoff run $(CONFIG) -j $(BACKEND_THREADS) || status=1; \
	$(MAKE) --no-print-directory -k check-floorplan check-clocks scan-sim xprop check-power-sources || status=1; \
	exit $$status

ci: test place early check-floorplan check-power-sources

# The run record that sign-off's 'record' check compares with, from the last full sign-off run.
.PHONY: record
record:
	python3 scripts/record_figures.py build/signoff/oolong_qp/report.json > runs/signoff.csv.new
	mv runs/signoff.csv.new runs/signoff.csv

clean:
	rm -rf build/oolong_qp build/flow build/signoff
