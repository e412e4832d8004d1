# The engine's repair on the routed database, sourced by the ECO stage in place of its own, after
# the threshold-voltage swaps of eco_swap.tcl, whose procedures it uses
#
# Only what the swaps leave is repaired here, and no buffer is added but for hold: in the first round
# slew drivers are sized up within their family and setup is repaired by resizing and pin swaps
# alone, and hold is repaired only where it falls under 0, since the routed engine read +5.1 ps at
# sign-off (run N14).
#
# A second round changes no footprint: every net that the engine's router routes again through the
# crowded middle comes out longer. In run N14p a second round that moved two loads past buffers,
# moved three cells onto their paths' lines and resized 65 cells had 255 nets routed again, and
# setup fell from -13.7 ps to -147.6 ps: a bypassed buffer's input net went from 26.7 to 43.4 fF.
# So the second round keeps to the swaps of eco_swap.tcl, and repairs hold only if it falls under 0.
if {$source eq "6_final"} {
  engine_size_slew_drivers
  if {[worst_slack -max] < $setup_guard} {
    repair_timing -setup -setup_margin 15 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  }
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 2 -max_buffer_percent 10
}
if {$source eq "6_final"} {
  engine_size_slew_drivers
}
