export DESIGN_NAME = dir_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Partitions stand as hardened blocks, read from their own views.
export SYNTH_BLACKBOXES = dir_bank dir_engine
export PARTITIONS = dir_bank dir_engine
# The layout merge also needs the partitions' abstracts, which only the GDS rule names. They go
# ahead of the platform's own additions (the cell LEFs of the other thresholds), so that a
# command-line setting does not drop those.
export ADDITIONAL_LEFS = $(SRAM_LEF) $(GDS_PARTITION_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIB)

# Outline and grid
export MAX_ROUTING_LAYER = M7
export SUPPLY_PIN_LAYER = M9
# M7 supply straps (width, spacing between the nets, pitch, offset), which the south pins avoid
export TOP_M7_STRAPS = 0.544 0.192 5.4 2.0
# M6 supply straps (the same four figures; the offset is the first strap's centre), which the west
# and east pins avoid
export TOP_M6_STRAPS = 0.288 0.096 5.4 0.513
export SCAN_MAX_LENGTH = 1250
export SCAN_OWN_CHAINS = 21:clk 22:clk 23:clk 24:clk 25:clk 26:clk 27:reg_clk
export PLACE_DENSITY = 0.60
# The placement's setup repair reads the partitions' arcs 1.6 times as long (flow/scripts/place.tcl).
