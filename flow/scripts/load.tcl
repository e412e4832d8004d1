# Common start of every stage: settings, libraries and the previous database

source $::env(FLOW_VARS)
set level $::env(DESIGN_NAME)
set build $::env(FLOW_LEVEL_DIR)

proc env_or_empty {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# Hardened partitions at the top, from their own views
set partitions [env_or_empty PARTITIONS]
proc partition_view {name suffix} {
  return $::env(PROJECT_ROOT)/build/flow/$name/views/$name$suffix
}

# Corners, all of them unless the stage names one
source $::env(PLATFORM_TCL)
if {[info exists ::env(FLOW_CORNERS)]} {
  set ::env(CORNERS) $::env(FLOW_CORNERS)
}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
  # A partition's early view, with clock-to-output arcs from its earliest paths, serves min delays.
  # The flow's views time the scan paths through the partition as well.
  foreach partition $partitions {
    read_liberty -corner $corner [partition_view $partition _flow_$corner.lib]
    read_liberty -corner $corner -min [partition_view $partition _flow_${corner}_early.lib]
  }
}

# Previous stage, or the netlist at the first one
# With parasitics given, they are read before the SDC, whose port budgets count from the mean clock
# arrival at the registers: measured before them, that mean differs from sign-off's, which reads the
# extracted clock wires (4.6 ps on the bank's issue register, which the ECO then took for met).
proc load_stage {source {spef ""}} {
  if {[file extension $source] eq ".odb"} {
    read_db $source
  } else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    foreach partition $::partitions {
      read_lef [partition_view $partition .lef]
    }
    read_verilog $source
    link_design $::env(DESIGN_NAME)
  }
  if {$spef ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
  # Messages of the SDC stay at hand, so that a stage can fail on a name that matches nothing.
  with_output_to_variable ::sdc_messages {
    read_sdc $::env(SDC_FILE)
  }
  puts -nonewline $::sdc_messages
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
  write_db $::env(FLOW_LEVEL_DIR)/$name.odb
}
