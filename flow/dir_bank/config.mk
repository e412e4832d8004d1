export DESIGN_NAME = dir_bank
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)

# Outline and grid
export CORE_UTILIZATION_TARGET = 52
export BLOCK_WIDTH = 105.6
export BLOCK_HEIGHT = 74.0
export MAX_ROUTING_LAYER = M5
export SUPPLY_PIN_LAYER = M5
export SCAN_MAX_LENGTH = 1250
export SCAN_OWN_CHAINS = 0:clk 1:clk 2:clk 3:clk
export PLACE_DENSITY = 0.64
