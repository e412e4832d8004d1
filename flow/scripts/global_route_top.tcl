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

# The slice's port budgets follow its named registers' offsets from the mean clock arrival, which its
# constraints measure as they are read (constraints/dir_slice_references.tcl). Read at the start of this
# session, before any parasitics, they measure the tree with no wire: on run L3 clk's register read -35.8
# to -22.7 ps from the mean here, and on the stage's saved routes -41.6 to -26.1 ps with no wire against
# -18.1 to -11.0 ps on the routes' estimates. So they are read again on the global routes' estimates here,
# and once more after the clock's delays below.
proc read_constraints_on_estimates {} {
  estimate_parasitics -global_routing
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

# Electrical and setup repair
read_constraints_on_estimates
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt {*}$congestion

# Gated branches and partitions, then hold
# The gated branches that end early and the partitions are balanced again on the routed clock, and
# then each endpoint short of hold gets a chain of delay buffers at its pin. Each is counted on
# global-route parasitics, and the buffers go in on placement estimates, since the router follows
# new nets only inside its incremental mode. Hold is counted after the clock's delays are in and
# routed: on the first run of this order, counted together, 47 delay buffers at gates moved the
# registers behind them after their hold delays had been counted, and hold read -42.7 ps after them.
source $::env(FLOW_DIR)/scripts/cts_top.tcl
find_partition_feeds
estimate_parasitics -global_routing
collect_register_clock_pins
set gate_delays [gate_delays_needed]
lassign [partition_delays_needed] partition_delays partition_removals
global_route -start_incremental
estimate_parasitics -placement
detailed_placement
puts "top clock: [insert_delays $gate_delays $top_delay_buffer] delay buffers at clock gates"
puts "top clock: [insert_delays $partition_delays $top_delay_buffer] delay buffers at partition clock pins"
puts "top clock: [remove_delays $partition_removals] delay buffers taken out at partition clock pins"
set arrival_shift [dict create]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_clock.rpt {*}$congestion
read_constraints_on_estimates
report_partition_clocks

set hold_delays [hold_delays_needed]
global_route -start_incremental
estimate_parasitics -placement
detailed_placement
puts "top hold: [insert_delays $hold_delays $hold_buffer] delay buffers"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt {*}$congestion

# Setup again
# Legalizing the delay chains moved their neighbours, which cost the merge paths 80 ps in a trial.
# No buffer is removed here: the hold and clock delay buffers just placed are buffers too, and on
# the top built with the engine's fifth scan chain (T12) a removal stopped the stage with GRT-0013
# (a net of the incremental route's new ones missing from the router when it was to be merged).
global_route -start_incremental
repair_timing -setup -setup_margin 10 -skip_buffer_removal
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
