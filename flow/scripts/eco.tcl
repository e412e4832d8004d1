# Timing ECO on the routed database
# Hold is repaired again on extracted parasitics, which can differ from the estimates that the tree
# and global route were repaired on. New and moved cells are legalized, only their nets are
# rerouted, and the fill is put back.

source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
load_stage $build/6_final.odb
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports

# Parasitics of the routed wires
# The kit has one set of extraction rules, so both corners read the same file.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/6_final.spef
}
set before_setup [worst_slack -max]
set before_hold [worst_slack -min]

# Names with brackets
# The scan output buffers of the tree stage took their port's name, brackets included, which the
# parasitics and power readers cannot match. They get plain names here.
foreach inst [$block getInsts] {
  if {[string match *_output_buffer [$inst getName]] && [string first {[} [$inst getName]] >= 0} {
    $inst rename [string map {[ _ ] _} [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[string match *_unbuffered [$net getName]] && [string first {[} [$net getName]] >= 0} {
    $net rename [string map {[ _ ] _} [$net getName]]
  }
}

# The repair runs only where ECO_REPAIR is set. On the bank, the detailed route after a one-cell
# repair left 345 markers that three more iterations did not clear (Bank first route, in runs/),
# so until that is understood every level goes to the hand-off files unchanged.
if {![info exists ::env(ECO_REPAIR)]} {
  puts "eco: no repair, the routed database goes to the hand-off files unchanged"
  save_stage 6_eco
} else {
  # Cells before the repair
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Repair
  # The resizer estimates a changed net from its global route, so the stored guides are reused and
  # only the changed nets are routed again.
  remove_fillers
  set top_layer $::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  # The router keeps a share of each layer for pin access, 0.25 unless the level sets its own.
  set adjustment 0.25
  if {[info exists ::env(GRT_ADJUSTMENT)]} {
    set adjustment $::env(GRT_ADJUSTMENT)
  }
  set_global_routing_layer_adjustment M2-$top_layer $adjustment
  global_route -start_incremental
  # The resizer cannot rebuild a few nets from their guides (RSZ-0074). A repair that stops on one
  # is reported and the run goes on, since the sign-off run judges the result.
  foreach repair {{-hold -hold_margin 5 -max_buffer_percent 10} {-setup -setup_margin 0}} {
    if {[catch {repair_timing {*}$repair} message]} {
      puts "WARNING eco: repair_timing $repair stopped: $message"
    }
  }
  detailed_placement

  # Nets of new, moved and resized cells lose their wires and are routed again.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength [dict keys $changed]] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

  detailed_route -output_drc $reports/eco_drc.rpt -or_seed 1 -verbose 1
  check_antennas -report_file $reports/eco_antennas.log
  if {![design_is_routed]} {
    error "unrouted nets after the ECO"
  }
}

# Fill and hand-off files
if {[info exists ::env(ECO_REPAIR)]} {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  save_stage 6_eco
}
write_def $build/6_eco.def
write_verilog $build/6_eco.v
write_verilog -include_pwr_gnd $build/6_eco_pg.v

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_eco.spef
set report [open $reports/eco_slack.txt w]
puts $report [format "before  setup %.1f ps  hold %.1f ps" $before_setup $before_hold]
puts $report [format "after   setup %.1f ps  hold %.1f ps" [worst_slack -max] [worst_slack -min]]
close $report
report_tns >> $reports/eco_slack.txt
report_checks -path_delay max -fields {slew cap fanout} > $reports/eco_worst_path.txt
report_checks -path_delay min -fields {slew cap fanout} > $reports/eco_worst_hold.txt
report_design_area
