# Clock reach of one level's database in one mode, at the slow corner and with ideal clocks.
# Usage: openroad -exit -no_init -no_splash scripts/clock_reach_check.tcl, with FLOW_VARS (the level's
# settings), REACH_DB (the database), REACH_SDC (the mode's constraints) and REACH_LIBERTY: mended
# (the clock gates' copies that every shift-mode session reads, flow/scripts/liberty_mend.tcl) or kit
# (the kit's files as they are). Exits with 1 when any register clock pin takes no clock.

set root [file normalize [file join [file dirname [info script]] ..]]
source $::env(FLOW_VARS)
source $root/flow/scripts/liberty_mend.tcl
source $root/scripts/clock_reach.tcl
set files $::env(SLOW_LIB_FILES)
switch $::env(REACH_LIBERTY) {
  mended { set files [mend_liberty $files $root/build/liberty] }
  kit {}
  default { error "REACH_LIBERTY is $::env(REACH_LIBERTY), not mended or kit" }
}
foreach lib $files {
  read_liberty $lib
}
read_db $::env(REACH_DB)
with_output_to_variable messages { read_sdc $::env(REACH_SDC) }
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[string match "Error*" $line] || [string match "Warning*" $line]} {
    puts "clock reach: FAIL, constraints: $line"
    exit 1
  }
}
set label "clock reach [file rootname [file tail $::env(REACH_SDC)]], $::env(REACH_LIBERTY) Liberty"
if {[report_clock_reach $label]} {
  puts "$label: FAIL"
  exit 1
}
puts "$label: PASS"
