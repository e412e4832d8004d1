# Detailed routing, antenna repair and fill

source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
load_stage $build/5_1_grt.odb
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "no global routes in 5_1_grt.odb"
}

# Route
set reports $build/reports
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set route_args [list -output_drc $reports/route_drc.rpt -or_seed 1 -verbose 1]
# The markers of every fifth iteration are written as well, to be read while the router runs.
set step_args [list -drc_report_iter_step 5]
# A level may cap the router's iterations, leaving the markers of the last one in the report.
if {[info exists ::env(DRT_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DRT_END_ITERATION)
}
detailed_route {*}$route_args {*}$step_args

# Antennas
# Each repair needs another detailed route, so at most three rounds are run.
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas -ratio_margin 20
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $reports/route_antennas.log
if {![design_is_routed]} {
  error "unrouted nets after detailed routing"
}
save_stage 5_2_route

# Fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
save_stage 6_final

# Hand-off files
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
# The reports read the extracted parasitics back: without them they gave the engine +31.4 ps where
# its extraction gave -80.6 ps.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/6_final.spef
}
report_worst_slack -max > $reports/route_slack.txt
report_worst_slack -min >> $reports/route_slack.txt
report_tns >> $reports/route_slack.txt
report_clock_skew >> $reports/route_slack.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/route_endpoints.txt
report_checks -path_delay max -fields {slew cap fanout} > $reports/route_worst_path.txt
report_checks -path_delay min -fields {slew cap fanout} > $reports/route_worst_hold.txt
report_design_area
