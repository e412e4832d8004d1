# The engine's repair on the routed database, sourced by the ECO stage in place of its own, after
# the threshold-voltage swaps of eco_swap.tcl, whose procedures it uses
#
# Only what the swaps leave is repaired here, and no buffer is added but for hold: slew drivers are
# sized up within their family, setup is repaired by resizing and pin swaps alone, and hold only
# where it falls under 0, since the routed engine read +5.1 ps at sign-off (run N14).
engine_size_slew_drivers
if {[worst_slack -max] < $setup_guard} {
  repair_timing -setup -setup_margin 15 -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 2 -max_buffer_percent 10
}
engine_size_slew_drivers
