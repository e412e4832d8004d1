# Engine pins
# Each bank's table port faces that bank: banks 0 and 1 (north-west, north-east) on the north
# edge and banks 2 and 3 (south-west, south-east) on the south edge, each half nearest its bank.
# The proxy's local-fabric and command ports face the west end of the spine, where the
# local-fabric ports, register port and CSRs sit, and its remote-link and replay ports face east.

source $::env(FLOW_DIR)/scripts/pins.tcl

# Table port bits by bank: every tbl_ bus is four equal slices, bank 0 in the lowest.
set widths {}
foreach name [ports_matching {tbl_*}] {
  regexp {^([^\[]+)} $name -> base
  dict incr widths $base
}
set table {0 {} 1 {} 2 {} 3 {}}
foreach name [ports_matching {tbl_*}] {
  regexp {^([^\[]+)\[([0-9]+)\]$} $name -> base bit
  dict lappend table [expr {$bit * 4 / [dict get $widths $base]}] $name
}

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
edge_groups top 4.0 [expr {$width - 4.0}] [list [dict get $table 0] [dict get $table 1]]
edge_groups bottom 4.0 [expr {$width - 4.0}] [list [dict get $table 2] [dict get $table 3]]
edge_groups left 4.0 [expr {$height - 4.0}] [list \
  [ports_matching {prx_lf_*}] \
  [ports_matching {prx_cmd_*}] \
  [ports_matching {clk}] \
  [ports_matching {csr_* err_* scan_* rst_n}]]
edge_groups right 4.0 [expr {$height - 4.0}] [list \
  [ports_matching {prx_rl_*}] \
  [ports_matching {prx_rp_*}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
