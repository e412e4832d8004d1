export DESIGN_NAME = dir_engine
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Outline and grid
export CORE_UTILIZATION_TARGET = 56
export BLOCK_WIDTH = 121.6
export BLOCK_HEIGHT = 72.1
export MAX_ROUTING_LAYER = M5
export SUPPLY_PIN_LAYER = M5
export SCAN_MAX_LENGTH = 1250
export SCAN_OWN_CHAINS = 0:clk 1:clk 2:clk 3:clk
export PLACE_DENSITY = 0.68
