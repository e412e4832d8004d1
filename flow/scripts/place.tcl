# Electrical repair and detailed placement

source $::env(FLOW_DIR)/scripts/load.tcl
load_stage $build/4_1_global.odb
set_dont_use $::env(DONT_USE_CELLS)

# Electrical repair
estimate_parasitics -placement
repair_design
global_connect

# Legal placement
detailed_placement

# Setup repair
# Hold is repaired after the clock tree, since ideal clocks give it nothing real to fix.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_connect
save_stage 4_place

# Reports
estimate_parasitics -placement
set reports $build/reports
report_worst_slack -max > $reports/place_slack.txt
report_worst_slack -min >> $reports/place_slack.txt
report_tns >> $reports/place_slack.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_endpoints.txt
report_checks -path_delay max -fields {slew cap fanout} > $reports/place_worst_path.txt
report_checks -path_delay min -fields {slew cap fanout} > $reports/place_worst_hold.txt
report_design_area

# Utilization after repair
source $::env(FLOW_DIR)/scripts/utilization.tcl
set report [open $reports/place_utilization.txt w]
puts $report [outline_report]
close $report
puts [outline_report]
