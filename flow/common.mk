# Settings shared by every level, read by OpenROAD-flow-scripts for synthesis
# and exported to the project's own stages

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)
export VERILOG_FILES = $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[2]))["files"]))' $(PROJECT_ROOT) $(PROJECT_ROOT)/designs/$(DESIGN_NAME).json)
export SDC_FILE = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME)_flow.sdc

# Synthesis
# slang reads the package imports in module headers that Yosys's own reader rejects.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_MEMORY_MAX_BITS = 8192

# Corners for the stages after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SRAM macro
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Placement
export PLACE_SITE = asap7sc7p5t
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export PLACE_SETUP_MARGIN = 5
