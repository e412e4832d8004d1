# Bank pins, all on the spine-facing (north) edge
# The table port takes the end nearest the engine (east), the crossbar's request and response
# ports follow it, and the status, scan, clock and reset pins take the west end.

source $::env(FLOW_DIR)/scripts/pins.tcl

set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
edge_groups top 4.0 [expr {$width - 4.0}] [list \
  [ports_matching {csr_* err_* scan_* rst_n}] \
  [ports_matching {clk}] \
  [ports_matching {req_lf_*}] \
  [ports_matching {req_rl_*}] \
  [ports_matching {req_rp_*}] \
  [ports_matching {rsp_*}] \
  [ports_matching {tbl_*}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
