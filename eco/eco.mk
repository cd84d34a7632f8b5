# ECO REVISION
# The load stream on the south edge with tightened budgets, as a stage on the base's routed
# database before fill (eco/load_south.tcl), then the base's fill and stream (flow/finish.tcl).
ECO_OUT ?= build/oolong_qp_eco
ECO_REPORTS ?= build/flow/reports_eco
ECO_CONFIG := signoff/oolong_qp_eco.toml

.PHONY: eco-revision eco-signoff-run eco-views compare-views eco-scan-sim check-eco-pins check-eco-frozen eco-config

eco-revision: $(ECO_OUT)/final.odb $(ECO_OUT)/final.gds

$(ECO_OUT)/0_base.odb: $(BACKEND_OUT)/5_5_hold.odb
	@mkdir -p $(ECO_OUT)
	cp $< $@

$(ECO_OUT)/5_5_hold.odb: $(ECO_OUT)/0_base.odb eco/load_south.tcl eco/func_budgets.sdc flow/pin_order.tcl \
  flow/eco_common.tcl flow/eco_antenna.tcl flow/wire_rc.tcl flow/setup.tcl
	@mkdir -p $(BACKEND_LOGS) $(ECO_REPORTS)
	FLOW_DIR=flow OUT_DIR=$(ECO_OUT) REPORT_DIR=$(ECO_REPORTS) FLOW_SDC=constraints/func.sdc \
	  ECO_SDC=eco/func_budgets.sdc BASE_REPORTS=$(BACKEND_REPORTS) BACKEND_THREADS=$(BACKEND_THREADS) \
	  /usr/bin/time -f "stage eco_load_south: wall %e s, peak %M kB" \
	  openroad -no_init -exit eco/load_south.tcl > $(BACKEND_LOGS)/eco_load_south.log 2>&1 || { tail -30 $(BACKEND_LOGS)/eco_load_south.log; exit 1; }
	@tail -1 $(BACKEND_LOGS)/eco_load_south.log

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.odb
$(ECO_OUT)/final.odb: $(ECO_OUT)/5_5_hold.odb flow/finish.tcl
	FLOW_DIR=flow OUT_DIR=$(ECO_OUT) REPORT_DIR=$(ECO_REPORTS) FLOW_SDC=constraints/func.sdc \
	  BACKEND_THREADS=$(BACKEND_THREADS) /usr/bin/time -f "stage eco finish: wall %e s, peak %M kB" \
	  openroad -no_init -exit flow/finish.tcl > $(BACKEND_LOGS)/eco_finish.log 2>&1 || { tail -30 $(BACKEND_LOGS)/eco_finish.log; exit 1; }
	@tail -1 $(BACKEND_LOGS)/eco_finish.log

eco-signoff-run: eco-revision
	signoff run $(ECO_CONFIG) -j $(BACKEND_THREADS)

# The ECO revision's hand-off views, written as the base's are, with its budgets.
ECO_VIEWS_DIR ?= build/views_eco

eco-views: eco-revision
	$(MAKE) --no-print-directory views VIEWS_SOURCE=$(ECO_OUT) BACKEND_LOGS=build/flow/logs_eco \
	  VIEWS_DIR=$(ECO_VIEWS_DIR) ECO_SDC=eco/func_budgets.sdc

# Only the load-stream pins may differ between the two revisions' abstracts and pin lists. The
# folders are read as they stand, so make views and make eco-views must have written them.
compare-views:
	python3 scripts/compare_views.py $(VIEWS_DIR) $(ECO_VIEWS_DIR)

eco-scan-sim: $(ECO_OUT)/final.odb
	SCAN_OUT=build/scan_eco scripts/scan_shift_sim.sh $(ECO_OUT)/6_final.v $(ECO_OUT)/final.odb

# The moved pins' edge, stretch, layers and order, which sign-off's frozen check leaves to the
# project.
check-eco-pins: $(ECO_OUT)/final.odb
	CHECK_DB=$< openroad -no_init -exit scripts/check_eco_pins.tcl 2>&1 | grep '^check_eco_pins'; \
	  test $${PIPESTATUS[0]} -eq 0

# The macros and the supply straps on Metal5 and TopMetal1, with the vias between them, against
# the base. Sign-off's frozen check holds TopMetal1 and TopVia1 as layers but cannot name Metal5's
# straps apart from its signal wires, nor the macros apart from the other cells.
check-eco-frozen: $(BACKEND_OUT)/final.odb $(ECO_OUT)/final.odb
	BASE_DB=$(BACKEND_OUT)/final.odb ECO_DB=$(ECO_OUT)/final.odb openroad -no_init -exit scripts/check_eco_frozen.tcl 2>&1 | \
	  grep '^check_eco_frozen'; test $${PIPESTATUS[0]} -eq 0

# The ECO revision's configuration, read against the lock, in CI.
eco-config:
	signoff run $(ECO_CONFIG) --only lock,design

# SIGNED-OFF LAYOUT PICTURE
.PHONY: eco-image
eco-image: $(ECO_REPORTS)/final.png

$(ECO_REPORTS)/final.png: $(ECO_OUT)/final.odb flow/layout_image.tcl flow/layout_image.py
	@mkdir -p $(ECO_REPORTS)
	IMAGE_DB=$< IMAGE_BOXES=$(ECO_REPORTS)/final_boxes.txt IMAGE_CLOCK=1 IMAGE_STRAPS=TopMetal1 IMAGE_PIN_NAMES=1 \
	  openroad -no_init -exit flow/layout_image.tcl > /dev/null
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/layout_image.py -rd boxes=$(ECO_REPORTS)/final_boxes.txt \
	  -rd image=$@ -rd width=1600 -rd labels=45 -rd "title=oolong_qp ECO revision, final.odb"
