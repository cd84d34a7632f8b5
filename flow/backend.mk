# CLOCK TREE, ROUTING, FINISH
BACKEND_OUT ?= build/oolong_qp
BACKEND_REPORTS ?= build/flow/reports
BACKEND_LOGS ?= build/flow/logs
BACKEND_SDC ?= constraints/func.sdc
BACKEND_THREADS ?= 8

# Each stage runs in its own openroad session with eight threads and logs its wall time and peak memory.
# The third argument names the log when a script runs as more than one stage.
define backend_stage
	@mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS) $(BACKEND_OUT)
	FLOW_DIR=flow OUT_DIR=$(BACKEND_OUT) REPORT_DIR=$(BACKEND_REPORTS) FLOW_SDC=$(BACKEND_SDC) \
	  BACKEND_THREADS=$(BACKEND_THREADS) $(2) /usr/bin/time -f "stage $(or $(3),$(1)): wall %e s, peak %M kB" \
	  openroad -no_init -exit flow/$(1).tcl > $(BACKEND_LOGS)/$(or $(3),$(1)).log 2>&1 || { tail -30 $(BACKEND_LOGS)/$(or $(3),$(1)).log; exit 1; }
	@tail -1 $(BACKEND_LOGS)/$(or $(3),$(1)).log
endef

.PHONY: cts route eco antenna clock-eco hold-eco final signoff-run check-clocks scan-sim xprop

cts: $(BACKEND_OUT)/4_cts.odb
route: $(BACKEND_OUT)/5_route.odb
final: $(BACKEND_OUT)/final.odb $(BACKEND_OUT)/final.gds

$(BACKEND_OUT)/4_cts.odb: $(BACKEND_OUT)/3_place.odb flow/cts.tcl flow/rebuffer_chains.tcl flow/setup.tcl $(BACKEND_SDC)
	$(call backend_stage,cts)

$(BACKEND_OUT)/5_route.odb: $(BACKEND_OUT)/4_cts.odb flow/route.tcl flow/rebuffer_chains.tcl
	$(call backend_stage,route)

# Electrical, setup and hold repair on the routed database, judged on extracted wires. Each round
# repairs only on a setup, slew or capacitance miss, since a repair routes the whole layout again;
# a round that finds none passes the database on.
eco: $(BACKEND_OUT)/5_2b_eco.odb

$(BACKEND_OUT)/5_2_eco_placed.odb: $(BACKEND_OUT)/5_route.odb flow/eco.tcl flow/rebuffer_chains.tcl flow/eco_common.tcl flow/wire_rc.tcl
	$(call backend_stage,eco,ECO_ONLY_ON_MISS=1)

$(BACKEND_OUT)/5_2_eco.odb: $(BACKEND_OUT)/5_2_eco_placed.odb flow/eco_route.tcl flow/eco_common.tcl
	$(call backend_stage,eco_route)

$(BACKEND_OUT)/5_2b_eco_placed.odb: $(BACKEND_OUT)/5_2_eco.odb flow/eco.tcl flow/rebuffer_chains.tcl flow/eco_common.tcl flow/wire_rc.tcl
	$(call backend_stage,eco,ECO_INPUT=5_2_eco.odb ECO_NAME=5_2b_eco ECO_ONLY_ON_MISS=1,eco_2)

$(BACKEND_OUT)/5_2b_eco.odb: $(BACKEND_OUT)/5_2b_eco_placed.odb flow/eco_route.tcl flow/eco_common.tcl
	$(call backend_stage,eco_route,ECO_NAME=5_2b_eco,eco_route_2)

# Antenna repair on the routed database, up to four rounds of diodes and routing.
antenna: $(BACKEND_OUT)/5_3_antenna.odb

$(BACKEND_OUT)/5_3_antenna.odb: $(BACKEND_OUT)/5_2b_eco.odb flow/antenna.tcl flow/eco_common.tcl
	$(call backend_stage,antenna)

# Clock ECO on the routed database: own leaf buffers for registers with a slow clock edge, late port
# registers' leaves one level up, hold repair, and the changed nets routed again. It reads the
# antenna stage's extraction of the same database.
clock-eco: $(BACKEND_OUT)/5_4_clock.odb

$(BACKEND_OUT)/5_4_clock.odb: $(BACKEND_OUT)/5_3_antenna.odb flow/clock_eco.tcl flow/eco_common.tcl flow/eco_antenna.tcl
	$(call backend_stage,clock_eco)

# Electrical and hold repair after the clock ECO, on its extraction, with only the changed nets
# routed again.
hold-eco: $(BACKEND_OUT)/5_5_hold.odb

$(BACKEND_OUT)/5_5_hold.odb: $(BACKEND_OUT)/5_4_clock.odb flow/hold_eco.tcl flow/eco_common.tcl flow/eco_antenna.tcl \
  flow/wire_rc.tcl
	$(call backend_stage,hold_eco)

$(BACKEND_OUT)/final.gds: $(BACKEND_OUT)/final.odb
$(BACKEND_OUT)/final.odb: $(BACKEND_OUT)/5_5_hold.odb flow/finish.tcl
	$(call backend_stage,finish)

# CHECKS OF OUR OWN
check-clocks: $(BACKEND_OUT)/4_cts.odb
	CLOCK_DB=$< CLOCK_SDC="constraints/case_func.sdc constraints/func.sdc" CLOCK_REPORT=$(BACKEND_REPORTS)/4_cts_clocks.txt \
	  openroad -no_init -exit scripts/check_clocks.tcl > $(BACKEND_LOGS)/check_clocks.log 2>&1; \
	  status=$$?; grep '^clocks:' $(BACKEND_LOGS)/check_clocks.log; exit $$status

scan-sim: $(BACKEND_OUT)/final.odb
	scripts/scan_shift_sim.sh $(BACKEND_OUT)/6_final.v $(BACKEND_OUT)/final.odb

xprop:
	scripts/xprop_sim.sh

signoff-run: final
	signoff run $(CONFIG) -j $(BACKEND_THREADS) --out build/signoff/full

# ROUTED LAYOUT PICTURE
.PHONY: route-image
route-image: $(BACKEND_OUT)/final.gds
	klayout -b -r flow/route_image.py -rd gds=$< -rd image=$(BACKEND_REPORTS)/6_final.png -rd width=1600 -rd height=1000

# HAND-OFF VIEWS
# GDS, abstract LEF, netlists, SPEF at three corners and the SDCs in one session, then a timing
# model for each mode and corner, each in a session of its own (flow/views.tcl), and the pin list
# from the same database (scripts/pin_list.tcl).
VIEWS_DIR ?= build/views
VIEWS_SOURCE ?= $(BACKEND_OUT)
VIEW_COMMON := $(addprefix $(VIEWS_DIR)/,oolong_qp.gds oolong_qp.lef oolong_qp.v oolong_qp_pg.v \
  $(foreach corner,slow typ fast,oolong_qp_$(corner).spef) func.sdc case_func.sdc shift.sdc $(notdir $(ECO_SDC)))
VIEW_MODELS := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(VIEWS_DIR)/oolong_qp_$(mode)_$(corner).lib))
VIEW_SDCS := $(VIEW_MODELS:.lib=.sdc)
VIEW_PINS := $(VIEWS_DIR)/oolong_qp_pins.csv

define view_session
	@mkdir -p $(VIEWS_DIR) $(BACKEND_LOGS)
	FLOW_DIR=flow OUT_DIR=$(VIEWS_SOURCE) REPORT_DIR=$(BACKEND_REPORTS) FLOW_SDC=$(BACKEND_SDC) \
	  VIEWS_DIR=$(VIEWS_DIR) VIEW=$(1) BACKEND_THREADS=$(2) $(if $(ECO_SDC),ECO_SDC=$(ECO_SDC)) \
	  /usr/bin/time -f "views $(1): wall %e s, peak %M kB" \
	  openroad -no_init -exit flow/views.tcl > $(BACKEND_LOGS)/views_$(1).log 2>&1 || { tail -30 $(BACKEND_LOGS)/views_$(1).log; exit 1; }
	@tail -1 $(BACKEND_LOGS)/views_$(1).log
endef

.PHONY: views
views: $(VIEW_COMMON) $(VIEW_MODELS) $(VIEW_SDCS) $(VIEW_PINS)

# The common session writes every file of VIEW_COMMON. They are removed first, so that a file the
# session failed to write is not left over from an earlier run, and touched after it, because Tcl's
# file copy keeps the GDS's and SDCs' times and make would otherwise find the GDS out of date.
$(VIEW_COMMON) &: $(VIEWS_SOURCE)/final.odb $(VIEWS_SOURCE)/final.gds flow/views.tcl flow/eco_common.tcl \
  constraints/func.sdc constraints/case_func.sdc constraints/shift.sdc $(ECO_SDC)
	@rm -f $(VIEW_COMMON)
	$(call view_session,common,4)
	@for view in $(VIEW_COMMON); do test -s $$view || { echo "views: $$view was not written"; exit 1; }; done
	@touch $(VIEW_COMMON)

$(VIEWS_DIR)/oolong_qp_%.lib $(VIEWS_DIR)/oolong_qp_%.sdc: $(VIEWS_DIR)/oolong_qp.lef flow/views.tcl $(ECO_SDC)
	$(call view_session,$*,2)

$(VIEW_PINS): $(VIEWS_SOURCE)/final.odb scripts/pin_list.tcl
	@mkdir -p $(VIEWS_DIR) $(BACKEND_LOGS)
	PIN_DB=$< PIN_LIST=$@ openroad -no_init -exit scripts/pin_list.tcl > $(BACKEND_LOGS)/views_pins.log 2>&1 \
	  || { tail -30 $(BACKEND_LOGS)/views_pins.log; exit 1; }
	@tail -1 $(BACKEND_LOGS)/views_pins.log

# SIGNED-OFF LAYOUT PICTURE
# The labels are painted with Qt, which batch mode (-b) cannot do, so klayout runs headless instead.
.PHONY: final-image
final-image: $(BACKEND_REPORTS)/final.png

$(BACKEND_REPORTS)/final.png: $(BACKEND_OUT)/final.odb flow/layout_image.tcl flow/layout_image.py
	@mkdir -p $(BACKEND_REPORTS)
	IMAGE_DB=$< IMAGE_BOXES=$(BACKEND_REPORTS)/final_boxes.txt IMAGE_CLOCK=1 IMAGE_STRAPS=TopMetal1 IMAGE_PIN_NAMES=1 \
	  openroad -no_init -exit flow/layout_image.tcl > /dev/null
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/layout_image.py -rd boxes=$(BACKEND_REPORTS)/final_boxes.txt \
	  -rd image=$@ -rd width=1600 -rd labels=45 -rd "title=oolong_qp base revision, final.odb"
