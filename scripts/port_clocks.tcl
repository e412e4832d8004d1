# Clock arrival at the registers on partition port paths, from the flat link at the slow and fast corners.
# Usage: sta -no_init -no_splash -exit scripts/port_clocks.tcl
# Settings are those of scripts/flat_load.tcl (FLAT_MODE is func unless set), with FLAT_OUT
# (build/flat_timing) and FLAT_PORT_WINDOW_PCT (5, of the period). Exits with 1 when a port
# register lies outside the window around the mean, any register clock pin takes no clock, or the
# clocks are ideal.

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]
set out [file normalize [setting FLAT_OUT $root/build/flat_timing]]
file mkdir $out/$mode

if {$clocks ne "propagated"} {
  puts "WARNING: clocks are ideal, so every arrival is zero and nothing can be judged"
  puts "port clocks: FAIL, no clock tree timed"
  exit 1
}

set clock [get_clocks clk]
set period [get_property $clock period]
set window [expr {[setting FLAT_PORT_WINDOW_PCT 5] * $period / 100.0}]

# Register clock pins
# The SRAMs are left out, as signoff leaves macros out of the mean.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  if {[get_property $instance ref_name] ne "fakeregfile_128x64"} {
    dict set clock_pins [get_full_name $instance] $pin
  }
}

# Arrival of the rising clock edge at a pin, midway between its early and late arrival,
# since the derates split them.
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set fields [$path tag]
      if {[lindex $fields 3] ne "clk" || [lindex $fields 4] ne "^"} {
        continue
      }
      dict lappend found [lindex $fields 1] [ps [$path arrival]]
    }
    $paths finish
  }
  set result [dict create]
  dict for {corner times} $found {
    dict set result $corner [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }
  return $result
}

# Mean over every register of the clock
# Arrivals are read from the timing graph, so the search runs once in full first.
worst_slack -max
set arrival [dict create]
set sums [dict create]
dict for {name pin} $clock_pins {
  set times [arrivals $pin]
  if {![dict size $times]} {
    continue
  }
  dict set arrival $name $times
  foreach corner $corners {
    dict lappend sums $corner [dict get $times $corner]
    dict lappend sums $corner,[owner $name] [dict get $times $corner]
  }
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
foreach corner $corners {
  if {![dict exists $sums $corner]} {
    problem "no register reached by clk at $corner"
    stop_on_problems
  }
  set means($corner) [mean [dict get $sums $corner]]
  set line [format "port clocks: %s mean arrival %.1f ps over %d registers;" $corner $means($corner) \
    [llength [dict get $sums $corner]]]
  foreach level [concat top [dict keys $partitions]] {
    if {[dict exists $sums $corner,$level]} {
      append line [format " %s %.1f" $level [mean [dict get $sums $corner,$level]]]
    }
  }
  puts $line
}

# Registers on partition port paths
# Registers that launch into a partition input or capture from it, and the same for outputs,
# inside the partitions and at the top. Each pair across a boundary is kept for its skew.
set port_registers [dict create]
set pairs [dict create]
set skipped 0
proc register_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set name [get_full_name [$pin instance]]
  if {[dict exists $::clock_pins $name]} {
    return $name
  }
  return ""
}
dict for {instance reference} $partitions {
  foreach port [get_pins $instance/*] {
    if {[$port port_name] eq "clk"} {
      continue
    }
    set launches {}
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      set register [register_of $pin]
      if {$register eq ""} {
        incr skipped
      } else {
        lappend launches $register
      }
    }
    set captures {}
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set register [register_of $pin]
      if {$register eq ""} {
        incr skipped
      } else {
        lappend captures $register
      }
    }
    foreach register [concat $launches $captures] {
      dict lappend port_registers $register [get_full_name $port]
    }
    foreach launch [lsort -unique $launches] {
      foreach capture [lsort -unique $captures] {
        dict set pairs "$launch $capture" [get_full_name $port]
      }
    }
  }
}
puts [format "port clocks: %d registers on partition port paths, %d pairs across a boundary, %d start or end points that are no register (ports, clock gates, SRAMs)" \
  [dict size $port_registers] [dict size $pairs] $skipped]

# Window around the mean
set details [open $out/$mode/port_clocks.txt w]
puts $details [format "%-70s %10s %10s %10s %10s  %s" register slow slow_off fast fast_off ports]
set failures {}
foreach corner $corners {
  set worst($corner) {0.0 ""}
  set outside($corner) 0
}
foreach register [lsort [dict keys $port_registers]] {
  if {![dict exists $arrival $register]} {
    problem "no clock arrival at port register $register"
    continue
  }
  set row [list $register]
  foreach corner $corners {
    set time [dict get $arrival $register $corner]
    set off [expr {$time - $means($corner)}]
    lappend row [format %.1f $time] [format %+.1f $off]
    if {abs($off) > abs([lindex $worst($corner) 0])} {
      set worst($corner) [list $off $register]
    }
    if {abs($off) > $window} {
      incr outside($corner)
    }
  }
  set ports [lsort -unique [dict get $port_registers $register]]
  puts $details [format "%-70s %10s %10s %10s %10s  %s" {*}$row [join [lrange $ports 0 2] " "][expr {[llength $ports] > 3 ? " ..." : ""}]]
}
close $details
foreach corner $corners {
  set times {}
  foreach register [dict keys $port_registers] {
    if {[dict exists $arrival $register]} {
      lappend times [dict get $arrival $register $corner]
    }
  }
  set spread [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] : 0.0}]
  lassign $worst($corner) off register
  puts [format "port clocks: %s port registers span %.1f ps; worst %+.1f ps from the mean at %s; %d outside +-%.1f ps" \
    $corner $spread $off $register $outside($corner) $window]
  set offsets [dict create]
  foreach register [dict keys $port_registers] {
    if {[dict exists $arrival $register]} {
      dict lappend offsets [owner $register] [expr {[dict get $arrival $register $corner] - $means($corner)}]
    }
  }
  dict for {level values} $offsets {
    puts [format "  %-8s %5d port registers, %+.1f to %+.1f ps from the mean" $level [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  if {$outside($corner)} {
    lappend failures "$outside($corner) port registers outside +-[format %.1f $window] ps of the mean at $corner"
  }
}

# Skew across each boundary
# Capture minus launch arrival, so a positive skew helps setup and costs hold.
foreach corner $corners {
  set skews {}
  dict for {pair port} $pairs {
    lassign $pair launch capture
    if {[dict exists $arrival $launch] && [dict exists $arrival $capture]} {
      lappend skews [list [expr {[dict get $arrival $capture $corner] - [dict get $arrival $launch $corner]}] $launch $capture $port]
    }
  }
  set ranked [lsort -real -decreasing -index 0 [lmap entry $skews { linsert $entry 0 [expr {abs([lindex $entry 0])}] }]]
  puts "port clocks: largest skew between registers that talk across a boundary, $corner"
  foreach entry [lrange $ranked 0 9] {
    lassign $entry size skew launch capture port
    puts [format "  %+8.1f ps  %s -> %s  (%s)" $skew $launch $capture $port]
  }
}

if {$estimated} {
  puts "port clocks: NOTE estimate, [expr {[llength $missing] ? "no parasitics for [join $missing {, }]" : "parasitics read"}]"
}
foreach failure $failures {
  puts "port clocks: $failure"
}
if {[llength $failures] || [llength $problems]} {
  puts "port clocks: FAIL"
  exit 1
}
puts "port clocks: PASS"
exit 0
