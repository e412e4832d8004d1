# Flat link of every level with its parasitics and one mode's constraints, sourced by
# flat_timing.tcl and port_clocks.tcl in sta. Settings come from the environment:
#   FLAT_MODE       func (default) or shift
#   FLAT_SIGNOFF    signoff's output folder, build/signoff by default; each level's netlist is
#                   LEVEL/layout/final.v and its parasitics LEVEL/parasitics/CORNER.spef in it
#   FLAT_NETLIST_LEVEL, FLAT_SPEF_LEVEL_slow, FLAT_SPEF_LEVEL_fast   one file instead
#   FLAT_SLOW_NAME, FLAT_FAST_NAME   signoff's corner names (SS and FF)
#   FLAT_ESTIMATE=1 times the netlists without parasitics where none exist, with ideal clocks
#   FLAT_CLOCKS     propagated or ideal, to override the above
#   FLAT_SDC_DIR    the folder of the top's written constraints (below); FLAT_SDC one file
#   SLOW_LIB_FILES and FAST_LIB_FILES, or else FLOW_VARS (the top's ORFS settings), name the Liberty,
#                   read through the clock gates' mended copies in build/liberty
# It stops, and the check that sources it fails, when any register clock pin takes no clock in the mode.

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set problems {}
proc problem {message} {
  lappend ::problems $message
  puts "ERROR: $message"
}

proc stop_on_problems {} {
  if {[llength $::problems]} {
    puts "flat: FAIL, [llength $::problems] input problem(s), nothing timed"
    exit 1
  }
}

# Picoseconds from the timer's internal seconds
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# The level that owns a pin or instance: a partition instance, or top
proc owner {name} {
  set first [lindex [split $name /] 0]
  if {[dict exists $::partitions $first]} {
    return $first
  }
  return top
}

set mode [setting FLAT_MODE func]
set signoff_out [setting FLAT_SIGNOFF $root/build/signoff]
set estimate [expr {[setting FLAT_ESTIMATE 0] eq "1"}]
set corners {slow fast}
set corner_name [dict create slow [setting FLAT_SLOW_NAME SS] fast [setting FLAT_FAST_NAME FF]]
set levels {dir_slice dir_bank dir_engine}
puts "flat: mode $mode, inputs from $signoff_out"

# Inputs
set missing {}
set read_spefs [dict create]
foreach level $levels {
  set netlist($level) [setting FLAT_NETLIST_$level $signoff_out/$level/layout/final.v]
  if {![file readable $netlist($level)]} {
    problem "no netlist for $level: $netlist($level)"
  }
  foreach corner $corners {
    set spef($level,$corner) [setting FLAT_SPEF_${level}_$corner \
      $signoff_out/$level/parasitics/[dict get $corner_name $corner].spef]
    if {![file readable $spef($level,$corner)]} {
      lappend missing "$level at $corner ($spef($level,$corner))"
    }
  }
}
if {[llength $missing]} {
  puts "WARNING: no parasitics for [join $missing {, }]"
  puts "WARNING: those wires are timed with no resistance or capacitance; no placement estimate is read"
  if {!$estimate} {
    problem "parasitics missing; set FLAT_ESTIMATE=1 to time without them as an estimate"
  }
}
# The constraints timed are the ones handed off: FLAT_SDC_DIR names the folder of the constraints that the top's run
# wrote out (build/handoff/dir_slice from make handoff), whose port budgets count from the registers that the slice's
# constraints name (specification, *Clock trees*); FLAT_SDC names one file instead.
set sdc_dir [setting FLAT_SDC_DIR ""]
set sdc [setting FLAT_SDC [expr {$sdc_dir ne "" ? "$sdc_dir/dir_slice_$mode.sdc" : "$root/constraints/dir_slice_$mode.sdc"}]]
if {![file readable $sdc]} {
  problem "no constraints for mode $mode: $sdc"
}

# Liberty
# The lists are the flow's own (WC_NLDM_LIB_FILES or BC_NLDM_LIB_FILES with the SRAM's view).
if {![info exists ::env(SLOW_LIB_FILES)] || ![info exists ::env(FAST_LIB_FILES)]} {
  set flow_vars [setting FLOW_VARS $root/build/flow/dir_slice/orfs/objects/asap7/dir_slice/base/vars.tcl]
  if {[file readable $flow_vars]} {
    source $flow_vars
  } else {
    problem "no Liberty lists: set SLOW_LIB_FILES and FAST_LIB_FILES, or FLOW_VARS to the flow's vars.tcl ($flow_vars)"
  }
}
stop_on_problems

set libraries(slow) $::env(SLOW_LIB_FILES)
set libraries(fast) $::env(FAST_LIB_FILES)
foreach corner $corners {
  if {![llength [lsearch -all -glob $libraries($corner) */fakeregfile_128x64.lib]]} {
    problem "the $corner Liberty list has no fakeregfile_128x64 view"
  }
  foreach lib $libraries($corner) {
    if {![file readable $lib]} {
      problem "Liberty file missing: $lib"
    }
  }
}
stop_on_problems

# The clock gates' cells are read from copies with their falling-only arc condition removed, the
# copies that every session timing the shift mode reads (flow/scripts/liberty_mend.tcl).
source $root/flow/scripts/liberty_mend.tcl
foreach corner $corners {
  if {[catch {mend_liberty $libraries($corner) $root/build/liberty} mended]} {
    problem "the $corner Liberty list: $mended"
  } else {
    set libraries($corner) $mended
  }
}
stop_on_problems

# The kit's corners disagree on a few arcs, and the SRAM's one typical view is read for both
# corners, so those three warnings are dropped.
suppress_msg 1111 1212 1140
foreach corner $corners {
  foreach lib $libraries($corner) {
    read_liberty $lib
  }
}

# Link
# The top is read first, because a later module of the same name replaces an earlier one and
# the top's netlist may hold empty stubs of the partitions.
foreach level {dir_slice dir_bank dir_engine} {
  read_verilog $netlist($level)
}
with_output_to_variable link_messages { link_design dir_slice }
puts -nonewline $link_messages
foreach {line module} [regexp -all -inline {module (\S+) not found} $link_messages] {
  # Taps and fillers have no Liberty view and no signal pins.
  if {![string match TAPCELL_* $module] && ![string match FILLER* $module]} {
    problem "$module has no Liberty view or netlist, so it stands as a black box"
  }
}

set partitions [dict create]
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  if {$reference in {dir_bank dir_engine}} {
    dict set partitions [get_full_name $cell] $reference
  }
}
set found [lsort [dict keys $partitions]]
if {$found ne {u_bank0 u_bank1 u_bank2 u_bank3 u_engine}} {
  problem "partition instances are {$found}, not u_bank0 to u_bank3 and u_engine"
}
dict for {instance reference} $partitions {
  if {![llength [get_cells -quiet $instance/*]]} {
    problem "$instance ($reference) is linked empty"
  }
}
set memories 0
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] eq "fakeregfile_128x64"} {
    incr memories
  }
}
if {$memories != 16} {
  problem "$memories fakeregfile_128x64 instances are linked to the SRAM's Liberty view, not 16"
}
stop_on_problems
puts "flat: linked [sta::network_leaf_instance_count] leaf instances; partitions [dict keys $partitions]"

# Parasitics
# Every SPEF of a corner is read under the corner's name, which adds the partitions' SPEFs to the
# top's. Without -name each file replaces the one before.
foreach corner $corners {
  set readings [list dir_slice {}]
  dict for {instance reference} $partitions {
    lappend readings $reference $instance
  }
  foreach {level instance} $readings {
    set file $spef($level,$corner)
    if {![file readable $file]} {
      continue
    }
    if {$instance eq ""} {
      read_spef -name $corner $file
    } else {
      read_spef -name $corner -path $instance $file
    }
    dict set read_spefs $corner 1
  }
}

# Corners
set_mode $mode
foreach corner $corners {
  set options [list -mode $mode -liberty $libraries($corner)]
  if {[dict exists $read_spefs $corner]} {
    lappend options -spef $corner
    puts "flat: parasitics at $corner"
    report_parasitic_annotation -name $corner
  }
  define_scene $corner {*}$options
}

# Constraints
# Signoff's clock helpers, which the SDC sources, propagate every clock once the tree is built.
set clocks [setting FLAT_CLOCKS [expr {$estimate ? "ideal" : "propagated"}]]
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
with_output_to_variable sdc_messages [list read_sdc $sdc]
puts -nonewline $sdc_messages
foreach line [split $sdc_messages \n] {
  if {[string match "Warning*" $line] || [string match "Error*" $line]} {
    problem "constraints: $line"
  }
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
stop_on_problems
puts "flat: [file tail $sdc] read, clocks $clocks"

# Every register clock pin must take both edges of a clock in the mode timed, or its register has no check.
source $root/scripts/clock_reach.tcl
if {[report_clock_reach flat]} {
  problem "register clock pins that no clock reaches in mode $mode"
}
stop_on_problems
set estimated [expr {[llength $missing] > 0 || $clocks eq "ideal"}]
