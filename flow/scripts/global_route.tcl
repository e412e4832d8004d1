# Global routing and timing repair on its parasitics

source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
load_stage $build/5_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Layers
# M1 holds the cells' pins and rails. The clock stays on M4 and above, where the tree was estimated.
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# The router keeps a share of each layer for pin access, 0.25 unless the level sets its own:
# one share for every layer, or pairs of layer and share (M2 0.45 M3 0.3 ...).
set adjustment 0.25
if {[info exists ::env(GRT_ADJUSTMENT)]} {
  set adjustment $::env(GRT_ADJUSTMENT)
}
if {[llength $adjustment] == 1} {
  set_global_routing_layer_adjustment M2-$top_layer $adjustment
} else {
  foreach {layer share} $adjustment {
    set_global_routing_layer_adjustment $layer $share
  }
}

# Route
set reports $build/reports
# A level may let the last few overflowed edges through to detailed routing, which has the real
# tracks; the congestion report keeps them.
# Such a level's clock nets also lose their double-spacing rule up front, which the router would
# otherwise drop a few nets at a time, with a new round of iterations for each.
set congestion {}
if {[info exists ::env(GRT_ALLOW_CONGESTION)]} {
  set congestion -allow_congestion
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}
set iterations 30
if {[info exists ::env(GRT_ITERATIONS)]} {
  set iterations $::env(GRT_ITERATIONS)
}
global_route -congestion_iterations $iterations -congestion_report_file $reports/congestion.rpt -verbose {*}$congestion

# A level may leave repair to a session of its own (global_route_top.tcl, for the top).
if {![info exists ::env(GRT_SKIP_REPAIR)]} {
  # Repair on global-route parasitics
  # Cells that repair adds or moves are legalized and their nets routed again incrementally.
  # Routed wires came out slower than their global-route estimate (60 ps on one resistive net of
  # the bank), so repair leaves margins for slew, capacitance and setup.
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt {*}$congestion

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 20
  repair_timing -hold -hold_margin 10 -max_buffer_percent 40
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt {*}$congestion
}

# Antennas
# Diodes now, while the wires are still guides, save a round of detailed routing later.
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
