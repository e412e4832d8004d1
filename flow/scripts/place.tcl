# Electrical repair and detailed placement

source $::env(FLOW_DIR)/scripts/load.tcl
load_stage $build/4_1_global.odb
set_dont_use $::env(DONT_USE_CELLS)

# Electrical repair
# A level may bar buffers from this repair alone (REPAIR_DONT_USE). On the engine, repair_design
# buffered 549 nets with 2,355 buffers, 385 of them BUFx16f and 45 BUFx24 on nets of 9 to 24
# loads, and utilization after placement read 60.1% against the starting 56% +-3. Barring
# BUFx12f and BUFx16f alone, it took BUFx24 instead (60.4%); barring BUFx6f and every stronger
# buffer, 58.3% with setup slack +6.2 ps after the stage (+4.7 ps before), on R1's global
# placement. The clock tree and the later repairs keep every buffer.
estimate_parasitics -placement
if {[info exists ::env(REPAIR_DONT_USE)]} {
  set_dont_use $::env(REPAIR_DONT_USE)
}
repair_design
if {[info exists ::env(REPAIR_DONT_USE)]} {
  unset_dont_use $::env(REPAIR_DONT_USE)
  set_dont_use $::env(DONT_USE_CELLS)
}
global_connect

# Legal placement
detailed_placement

# Setup repair
# Hold is repaired after the clock tree, since ideal clocks give it nothing real to fix. A level
# may give the placement stages its clocks as the tree will build them (placement_clocks.tcl).
estimate_parasitics -placement
set level_dir $::env(FLOW_DIR)/$level
if {[file exists $level_dir/placement_clocks.tcl]} {
  source $level_dir/placement_clocks.tcl
  model_placement_clocks
}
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
