# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
OUT_DIR ?= build/oolong_qp
FLOW_WORK ?= build/flow
REPORT_DIR ?= $(FLOW_WORK)/reports
LOG_DIR ?= $(FLOW_WORK)/logs
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC ?= constraints/func.sdc
FLOW_THREADS ?= 6

export FLOW_DIR := flow
export OUT_DIR REPORT_DIR FLOW_SDC FLOW_THREADS

SETUP := flow/setup.tcl $(FLOW_SDC)

# Each stage runs in its own openroad session and logs its wall time and peak memory.
define stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR) $(OUT_DIR)
	$(2) /usr/bin/time -f "stage $(1): wall %e s, peak %M kB" openroad -no_init -exit flow/$(1).tcl \
	  > $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
	@tail -1 $(LOG_DIR)/$(1).log
endef

.PHONY: synth floorplan pdn scan place check-floorplan early place-image congestion

# SYNTHESIS
synth: $(OUT_DIR)/1_synth.v

$(OUT_DIR)/1_synth.v: $(RTL_FILES) flow/config.mk flow/synth.tcl $(FLOW_SDC)
	@mkdir -p $(LOG_DIR) $(REPORT_DIR) $(OUT_DIR)
	/usr/bin/time -f "stage synth: wall %e s, peak %M kB" \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	  WORK_HOME=$(abspath $(FLOW_WORK)/orfs) VERILOG_FILES="$(abspath $(RTL_FILES))" \
	  SDC_FILE=$(abspath $(FLOW_SDC)) synth > $(LOG_DIR)/synth.log 2>&1 || { tail -30 $(LOG_DIR)/synth.log; exit 1; }
	@tail -1 $(LOG_DIR)/synth.log
	cp $(FLOW_WORK)/orfs/results/ihp-sg13g2/oolong_qp/base/1_2_yosys.v $@
	{ git log -1 --format='rtl at %h' -- rtl; git status --short rtl; } > $(REPORT_DIR)/1_synth_rtl.txt

# FLOORPLAN, GRID, SCAN AND PLACEMENT
floorplan: $(OUT_DIR)/2_floorplan.odb

$(OUT_DIR)/2_floorplan.odb: $(OUT_DIR)/1_synth.v flow/floorplan.tcl flow/outline.tcl flow/pin_order.tcl $(SETUP)
	$(call stage,floorplan,SYNTH_NETLIST=$<)

pdn: $(OUT_DIR)/2_pdn.odb

$(OUT_DIR)/2_pdn.odb: $(OUT_DIR)/2_floorplan.odb flow/pdn.tcl $(SETUP)
	$(call stage,pdn)

scan: $(OUT_DIR)/3_scan.odb

$(OUT_DIR)/3_scan.odb: $(OUT_DIR)/2_pdn.odb flow/scan.tcl $(SETUP)
	$(call stage,scan)

place: $(OUT_DIR)/3_place.odb

$(OUT_DIR)/3_place.odb: $(OUT_DIR)/3_scan.odb flow/place.tcl flow/rebuffer_chains.tcl flow/timing_report.tcl $(SETUP)
	$(call stage,place)

# CHECKS
check-floorplan: $(OUT_DIR)/3_place.odb
	CHECK_DB=$< openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(REPORT_DIR)/check_floorplan.txt \
	  | grep '^check_floorplan'; test "$$(tail -1 $(REPORT_DIR)/check_floorplan.txt)" = "check_floorplan: all passed"

early: $(OUT_DIR)/3_place.odb
	signoff run signoff/oolong_qp.toml --early $<

# ROUTING ESTIMATE AT PLACEMENT
congestion: $(OUT_DIR)/3_place.odb flow/congestion.tcl
	$(call stage,congestion)

# LAYOUT PICTURE
place-image: $(OUT_DIR)/3_place.odb
	IMAGE_DB=$< IMAGE_BOXES=$(REPORT_DIR)/3_place_boxes.txt openroad -no_init -exit flow/layout_image.tcl > /dev/null
	klayout -b -r flow/layout_image.py -rd boxes=$(REPORT_DIR)/3_place_boxes.txt -rd image=$(REPORT_DIR)/3_place.png \
	  -rd width=1600 -rd height=1000

# POWER SOURCES FOR SIGN-OFF
# The committed table follows the grid; CI regenerates it and fails if it differs.
.PHONY: power-sources check-power-sources

power-sources: $(OUT_DIR)/2_pdn.odb
	POWER_DB=$< POWER_OUT=signoff/oolong_qp.power.toml openroad -no_init -exit scripts/power_sources.tcl

check-power-sources: $(OUT_DIR)/2_pdn.odb
	POWER_DB=$< POWER_OUT=$(REPORT_DIR)/power_sources.toml openroad -no_init -exit scripts/power_sources.tcl
	diff signoff/oolong_qp.power.toml $(REPORT_DIR)/power_sources.toml
