# Abstract and timing view of a routed partition, for one corner a session
# With several corners loaded, every view would get the slow clock-to-output. The views are
# written from the functional SDC without its driving cells, which write_timing_model would
# otherwise count into every arc.

source $::env(FLOW_DIR)/scripts/load.tcl
set corner $::env(FLOW_CORNERS)
set views $build/views
file mkdir $views

foreach mode {func flow} {
  set source [open $::env(PROJECT_ROOT)/constraints/${level}_$mode.sdc]
  set copy [open $views/${level}_$mode.sdc w]
  foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
set ::env(SDC_FILE) $views/${level}_flow.sdc

set ::clock_tree_built 1
load_stage $build/$::env(VIEW_SOURCE).odb
set_propagated_clock [all_clocks]
read_spef $build/$::env(VIEW_SOURCE).spef
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
