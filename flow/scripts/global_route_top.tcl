# Repair of the top on its global routes, in a session of its own
# Repair runs from the saved routes inside the router's incremental mode. In the routing session
# itself the resizer's first pass over the congested top had not finished after 20 minutes; from
# the saved database, electrical and setup repair took 5 minutes.

source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
load_stage $build/5_1_grt.odb
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set reports $build/reports

# Layers and congestion, as at global routing
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(GRT_ADJUSTMENT)
set congestion {}
if {[info exists ::env(GRT_ALLOW_CONGESTION)]} {
  set congestion -allow_congestion
}

# Electrical and setup repair
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt {*}$congestion

# Partitions and hold
# The partitions are balanced again on the routed clock, and each endpoint short of hold gets a
# chain of delay buffers at its pin. Both are counted on global-route parasitics, and the buffers go
# in on placement estimates, since the router follows new nets only inside its incremental mode.
source $::env(FLOW_DIR)/scripts/cts_top.tcl
find_partition_feeds
estimate_parasitics -global_routing
set partition_delays [partition_delays_needed]
set hold_delays [hold_delays_needed]
global_route -start_incremental
estimate_parasitics -placement
detailed_placement
puts "top clock: [insert_delays $partition_delays $top_delay_buffer] delay buffers at partition clock pins"
puts "top hold: [insert_delays $hold_delays $hold_buffer] delay buffers"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt {*}$congestion
estimate_parasitics -global_routing
report_partition_clocks

# Setup again
# Legalizing the delay chains moved their neighbours, which cost the merge paths 80 ps in a trial.
global_route -start_incremental
repair_timing -setup -setup_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_setup.rpt {*}$congestion

# Antennas of the new nets
repair_antennas -ratio_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_antennas.rpt {*}$congestion
check_placement -verbose
global_connect
save_stage 5_1_grt

# Reports
estimate_parasitics -global_routing
report_worst_slack -max > $reports/grt_slack.txt
report_worst_slack -min >> $reports/grt_slack.txt
report_tns >> $reports/grt_slack.txt
report_clock_skew >> $reports/grt_slack.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/grt_endpoints.txt
report_checks -path_delay max -fields {slew cap fanout} > $reports/grt_worst_path.txt
report_checks -path_delay min -fields {slew cap fanout} > $reports/grt_worst_hold.txt
report_design_area
