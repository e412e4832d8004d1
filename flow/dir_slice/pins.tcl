# Top pins
# Local fabric on the west edge and remote link on the east edge, both within the spine's band
# between the bank rows. Register port, scan, clocks and resets on the south edge, on M7 over
# the south banks, which route no higher than M5.

source $::env(FLOW_DIR)/scripts/pins.tcl

set spine_bottom [expr {$bank_height + 1.0}]
set spine_top [expr {$north_bank_y - 1.0}]
edge_groups left $spine_bottom $spine_top [list \
  [ports_matching {lf_out_*}] \
  [ports_matching {lf_in_*}]]
edge_groups right $spine_bottom $spine_top [list \
  [ports_matching {rl_out_*}] \
  [ports_matching {rl_in_*}]]
bottom_rows M7 4.0 [expr {$width - 4.0}] [list \
  [ports_matching {reg_*}] \
  [ports_matching {rst_n clk test_mode scan_en}] \
  [ports_matching {scan_in* scan_out*}]] $::env(TOP_M7_STRAPS)
place_pins -hor_layers M6 -ver_layers M7 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
