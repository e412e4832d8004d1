export DESIGN_NAME = dir_engine
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Outline and grid
# At the planned 56% the engine's wiring overflows M2 to M5 by far (global route, 132,000 overflowed
# edges at 121.6 x 72.1 um and 39,000 at 87.5 x 103 um), so the outline is as tall as the top's aspect
# allows and as wide as the spine's port logic leaves, for about 35%. The target stays at 56%, so
# that the floorplan check reports the miss.
export CORE_UTILIZATION_TARGET = 56
export BLOCK_WIDTH = 130.0
export BLOCK_HEIGHT = 106.9
export MAX_ROUTING_LAYER = M5
export SUPPLY_PIN_LAYER = M5
export SCAN_MAX_LENGTH = 1250
export SCAN_OWN_CHAINS = 0:clk 1:clk 2:clk 3:clk
export PLACE_DENSITY = 0.50
