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

# The core's M6 straps run to the west and east edges, where the power grid is built after the
# pins. The pin placer does not know them, and put 11 pins under them (run T5: 32 shorts on M6
# that the router could not clear), so the bands of the straps and two tracks either side are
# kept free of pins.
lassign $::env(TOP_M6_STRAPS) strap_width strap_spacing strap_pitch strap_offset
set m6_pitch [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M6] getPitch]]
set excluded {}
for {set center $strap_offset} {$center - $strap_width / 2 < $height} {set center [expr {$center + $strap_pitch}]} {
  set low [expr {max(0.0, $center - $strap_width / 2 - 2 * $m6_pitch)}]
  set high [expr {min($height, $center + 1.5 * $strap_width + $strap_spacing + 2 * $m6_pitch)}]
  foreach edge {left right} {
    lappend excluded -exclude [format "%s:%.3f-%.3f" $edge $low $high]
  }
}
place_pins -hor_layers M6 -ver_layers M7 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2 {*}$excluded
