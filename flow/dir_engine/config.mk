export DESIGN_NAME = dir_engine
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Outline and grid
# The core is 56% of the synthesized cells with scan flops, once synthesis's buffers are taken out
# (4,298.4 um2), inside the supply ring. It is as tall as the spine allows (80 um), because the
# horizontal layers M2 and M4 carry most of the engine's wiring.
export CORE_UTILIZATION_TARGET = 56
export BLOCK_WIDTH = 105.9
export BLOCK_HEIGHT = 79.92
export MAX_ROUTING_LAYER = M5
export SUPPLY_PIN_LAYER = M5
export SCAN_MAX_LENGTH = 1250
export SCAN_OWN_CHAINS = 0:clk 1:clk 2:clk 3:clk 4:clk
# The placer pads every cell by a site on each side, which leaves no feasible density below 0.77.
export PLACE_DENSITY = 0.77
# Synthesis's buffer chains are taken out before placement (floorplan stage), so that the repairs
# after placement buffer the wide nets of the table's arbiters by where their loads are.
export REMOVE_SYNTH_BUFFERS = 1
# The electrical repair after placement buffers those nets with BUFx5 and smaller, which holds the
# placed utilization inside the starting 56% +-3 (flow/scripts/place.tcl).
export REPAIR_DONT_USE = BUFx6f_* BUFx8_* BUFx10_* BUFx12_* BUFx12f_* BUFx16f_* BUFx24_*
