export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME = oolong_qp
export DESIGN_NICKNAME = oolong_qp
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(PROJECT_DIR)/build/flow/orfs
export NUM_CORES = 5

# DESIGN
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
# Storage other than the SRAM macros is meant as flops. The register file writes each word on its
# own gated clock, which Yosys's memory mapper refuses, so arrays are not inferred as memories.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# SRAM MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast

# SYNTHESIS
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
# Mapping is done against the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8695
export ABC_AREA = 1
# The buffers ABC leaves are stripped at the start of the floorplan stage and the count is kept
# without them, so repair works from a clean netlist.
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
