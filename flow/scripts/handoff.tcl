# Hand-off SPEF of one corner, or constraints of one mode, from a level's final database

# The session that writes a mode's constraints reads the clock gates' mended Liberty copies
# (liberty_mend.tcl), through a copy of the level's settings that names them: with the kit's files the
# shift mode's SE=1 passes no clock through any gate, and the slice's constraints would find no clock at
# the named register of clk, which sits behind one. The other hand-off sessions read the kit's files.
proc mended_settings {} {
  uplevel #0 [list source $::env(FLOW_VARS)]
  source $::env(FLOW_DIR)/scripts/liberty_mend.tcl
  set settings [open $::env(FLOW_VARS)]
  set text [read $settings]
  close $settings
  foreach corner $::env(FLOW_CORNERS) {
    set name [string toupper $corner]_LIB_FILES
    set files [mend_liberty $::env($name) $::env(PROJECT_ROOT)/build/liberty]
    append text "\nset env($name) {$files}\n"
  }
  set path $::env(FLOW_LEVEL_DIR)/handoff_vars.tcl
  set settings [open $path w]
  puts -nonewline $settings $text
  close $settings
  set ::env(FLOW_VARS) $path
}
if {[info exists ::env(HANDOFF_MODE)]} {
  mended_settings
}

source $::env(FLOW_DIR)/scripts/load.tcl
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
set ::clock_tree_built 1

# Constraints, written out by the timer so that they stand without the project's scripts
# They are read with the extracted parasitics. The slice's count its port budgets from the registers that they name,
# moved by those registers' offsets from the mean clock arrival at all three corners, which this session loads for
# the constraints (constraints/dir_slice_references.tcl); a partition's take the register nearest the mean clock
# arrival, here the one of its own session at the slow corner. Flat timing reads the slice's.
# The stages' loader holds the constraints' messages, and an error inside them leaves the rest unread without
# stopping the session. So the database and
# its parasitics are loaded with empty constraints, and the mode's are read here, where an error stops the session
# before anything is written; the file of an earlier run is removed first.
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  file delete $handoff/${level}_$mode.sdc
  set ::env(SDC_FILE) $build/handoff_none.sdc
  close [open $::env(SDC_FILE) w]
  load_stage $build/6_eco.odb $build/6_eco.spef
  read_sdc $::env(PROJECT_ROOT)/constraints/${level}_$mode.sdc
  set_propagated_clock [all_clocks]
  source $::env(PROJECT_ROOT)/scripts/clock_reach.tcl
  if {[report_clock_reach handoff]} {
    error "handoff: register clock pins that no clock reaches in mode $mode"
  }
  write_sdc $handoff/${level}_$mode.sdc
  exit
}

# Parasitics
# The kit has one set of extraction rules, so every corner's SPEF carries the same values.
set corner $::env(FLOW_CORNERS)
load_stage $build/6_eco.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $handoff/${level}_$corner.spef
