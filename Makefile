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
-include eco/eco.mk

# SIGN-OFF
# Both revisions to GDS, every sign-off check on each, then the project's own checks. The base's
# sign-off starts once its GDS is written, while the ECO revision is built from the base's routed
# database and then signed off beside it. A failing check does not stop the others, and the target
# fails if any did.
# The sign-off build routes past the routing gate of flow/route.tcl (-0.43 ns). Global route reads
# -0.813 ns after repair on release 1.0's tree, from the sequencer's busy register to the cycle
# counter, while the routed layout extracts at +0.180 ns: the estimate there carries about twice the
# extracted capacitance on short nets and 1.5 times on the clock tree (runs/route_gate.rst).
# Working runs (make route, make final) keep the gate.
# SIGNOFF_ARGS=--record makes both sign-off runs write their figures to runs/signoff.csv (a release).
SIGNOFF_ARGS ?=
signoff: export ROUTE_ANYWAY = 1
signoff: final
	status=0; \
	{ $(MAKE) --no-print-directory eco-revision && signoff run $(ECO_CONFIG) -j 6 $(SIGNOFF_ARGS); } \
	  > build/signoff_eco.log 2>&1 & eco_run=$$!; \
	signoff run $(CONFIG) -j 6 $(SIGNOFF_ARGS) || status=1; \
	wait $$eco_run || status=1; \
	cat build/signoff_eco.log; \
	$(MAKE) --no-print-directory -k -j 3 check-floorplan check-clocks scan-sim eco-scan-sim check-eco-pins \
	  check-eco-frozen xprop check-power-sources || status=1; \
	exit $$status

ci: test place early check-floorplan check-power-sources eco-config

# RELEASE
# Sign-off of both revisions and the project's checks, then each revision's hand-off views, their
# comparison and the layout pictures. Nothing is written when a check fails.
.PHONY: release
release: signoff
	$(MAKE) --no-print-directory -j 3 views eco-views
	$(MAKE) --no-print-directory compare-views final-image eco-image

# A whole sign-off run of the base level that also writes its figures to runs/signoff.csv, the
# record that later runs are held to. Run it after a change that moves them, and commit the file.
.PHONY: record
record:
	signoff run $(CONFIG) -j $(BACKEND_THREADS) --record

clean:
	rm -rf build/oolong_qp build/oolong_qp_eco build/flow build/signoff
