export DESIGN_NAME = frame_builder
export PLATFORM = ihp-sg13g2

# Scripts shared with frame_builder are read from FLOW_DIR, the derivative's own from LEVEL_DIR.
export LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_DIR := $(abspath $(LEVEL_DIR)/..)
PROJECT_ROOT ?= $(abspath $(FLOW_DIR)/..)

# SOURCES
export DESIGN_JSON = $(PROJECT_ROOT)/designs/frame_builder_bw10.json
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
endif
export VERILOG_DEFINES := $(addprefix -D,$(shell $(PYTHON_EXE) -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["defines"]))' $(DESIGN_JSON)))
export FLOW_SDC = $(FLOW_DIR)/flow.sdc
export SDC_FILE = $(FLOW_SDC)
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints/bw10

# SRAM VIEWS, READ IN PLACE FROM THE KIT
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# CORNERS
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast

# PARASITICS
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# RUNS
export NUM_CORES ?= 8

include $(LEVEL_DIR)/synth.mk
include $(LEVEL_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(LEVEL_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/eco.mk
