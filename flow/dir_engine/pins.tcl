# Engine pins
# Each bank's table port stands straight across the channel from the bank's own table pins, in
# the same order: banks 0 and 1 (north-west, north-east) on the north edge and banks 2 and 3
# (south-west, south-east) on the south edge. The proxy's local-fabric and command ports face the
# west end of the spine, where the local-fabric ports, register port and CSRs sit, and its
# remote-link and replay ports face east.

source $::env(FLOW_DIR)/scripts/pins.tcl
source $::env(FLOW_DIR)/scripts/slice_outline.tcl

# Bank's table pins, from its floorplan
# The east banks are mirrored about their vertical axis, the north banks about their horizontal one.
set bank_db [odb::dbDatabase_create]
odb::read_db $bank_db $::env(PROJECT_ROOT)/build/flow/dir_bank/2_floorplan.odb
set bank_block [[$bank_db getChip] getBlock]
set bank_die [$bank_block getDieArea]
set bank_width [ord::dbu_to_microns [$bank_die dx]]
set bank_height [ord::dbu_to_microns [$bank_die dy]]
set bank_pin_x {}
foreach bterm [$bank_block getBTerms] {
  if {![string match tbl_* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  dict set bank_pin_x [$bterm getName] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set spine [slice_outline $bank_width $bank_height $width $height]
set east_bank_x [dict get $spine east_bank_x]
set engine_x [dict get $spine engine_x]

# Table pins
# Every tbl_ bus is four equal slices, bank 0 in the lowest. A pin takes the nearest M5 track.
# The victim's allocation carries only its tag, the bank's address bits above the set.
set bank_fields [dict create tbl_alloc1_tag [list tbl_alloc1_addr 8]]
set widths {}
foreach name [ports_matching {tbl_*}] {
  regexp {^([^\[]+)} $name -> base
  dict incr widths $base
}
set layer [[[ord::get_db] getTech] findLayer M5]
set pin_width [ord::dbu_to_microns [$layer getWidth]]
set track_pitch [ord::dbu_to_microns [$layer getPitch]]
set track_origin [ord::dbu_to_microns [lindex [[[ord::get_db_block] findTrackGrid $layer] getGridX] 0]]
set pin_length 0.2
foreach name [ports_matching {tbl_*}] {
  regexp {^([^\[]+)\[([0-9]+)\]$} $name -> base bit
  set slice [expr {[dict get $widths $base] / 4}]
  set bank [expr {$bit / $slice}]
  set bank_base $base
  set bank_bit [expr {$bit % $slice}]
  if {[dict exists $bank_fields $base]} {
    lassign [dict get $bank_fields $base] bank_base offset
    incr bank_bit $offset
  }
  set bank_name [expr {$slice == 1 ? $bank_base : "$bank_base\[$bank_bit\]"}]
  if {![dict exists $bank_pin_x $bank_name]} {
    error "engine pin $name has no bank pin $bank_name"
  }
  set x [dict get $bank_pin_x $bank_name]
  if {$bank in {1 3}} {
    set x [expr {$east_bank_x + $bank_width - $x}]
  }
  set x [expr {$x - $engine_x}]
  set x [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
  set y [expr {$bank in {0 1} ? $height - $pin_length / 2 : $pin_length / 2}]
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list $pin_width $pin_length]
}

# Proxy, clock and test pins
edge_groups left 4.0 [expr {$height - 4.0}] [list \
  [ports_matching {prx_lf_*}] \
  [ports_matching {prx_cmd_*}] \
  [ports_matching {clk}] \
  [ports_matching {csr_* err_* scan_* rst_n}]]
edge_groups right 4.0 [expr {$height - 4.0}] [list \
  [ports_matching {prx_rl_*}] \
  [ports_matching {prx_rp_*}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
