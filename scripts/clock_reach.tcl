# Register clock pins that no clock reaches, in the constraints that a session has read
#
# A register's clock pin is counted as clocked when a clock's rising and falling edges both arrive at
# it. A pin behind a clock gate whose default arc is disabled gets the falling edge alone (the kit's
# clock gates under the shift mode's SE=1, flow/scripts/liberty_mend.tcl), so its register is left
# with no check; a pin on no clock network gets neither edge.
#
# clock_reach returns a dict: total (register clock pins), unclocked (their full names) and by_owner
# (the count of unclocked pins under each first name of the hierarchy, or "top" for the top's own).

proc clock_reach {} {
  set total 0
  set unclocked {}
  set by_owner [dict create]
  foreach pin [all_registers -clock_pins] {
    incr total
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set reached 1
    foreach arrival [list $rise $fall] {
      if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e20} {
        set reached 0
      }
    }
    if {$reached && ![llength [get_property $pin clocks]]} {
      set reached 0
    }
    if {!$reached} {
      set name [get_full_name $pin]
      lappend unclocked $name
      set parts [split $name /]
      set owner [expr {[llength $parts] > 2 ? [lindex $parts 0] : "top"}]
      dict incr by_owner $owner
    }
  }
  return [dict create total $total unclocked $unclocked by_owner $by_owner]
}

# Prints the count and up to ten of the unclocked pins; returns the number unclocked.
proc report_clock_reach {label} {
  set reach [clock_reach]
  set missing [llength [dict get $reach unclocked]]
  set total [dict get $reach total]
  puts [format "%s: %d of %d register clock pins reached by both edges of a clock" \
    $label [expr {$total - $missing}] $total]
  dict for {owner count} [dict get $reach by_owner] {
    puts [format "%s:   %d unclocked under %s" $label $count $owner]
  }
  foreach name [lrange [dict get $reach unclocked] 0 9] {
    puts "$label:   unclocked $name"
  }
  if {!$total} {
    puts "$label: no register clock pin found"
    return 1
  }
  return $missing
}
