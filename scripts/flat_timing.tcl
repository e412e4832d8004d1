# Flat timing of the slice with every level linked, in each mode at the slow and fast corners.
# Usage: sta -no_init -no_splash -exit scripts/flat_timing.tcl
# Settings are those of scripts/flat_load.tcl, with FLAT_MODES (func shift), FLAT_PATHS (10 paths
# listed across partition boundaries), FLAT_OUT (build/flat_timing) and FLAT_THREADS (2). With
# FLAT_MODE set, only that mode runs, in this session and without the summary.
# Exits with 1 when any slack is negative, any register clock pin takes no clock in a mode, or any
# input is missing.

set script [file normalize [info script]]
set root [file normalize [file join [file dirname $script] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set out [file normalize [setting FLAT_OUT $root/build/flat_timing]]
proc shown {slack} {
  return [expr {$slack > 1e29 ? "none" : [format %.1f $slack]}]
}

# One session for each mode
# OpenSTA keeps one set of constraints a session, so each mode runs in a session of its own
# and this one gathers the results.
if {![info exists ::env(FLAT_MODE)]} {
  set modes [setting FLAT_MODES {func shift}]
  set threads [setting FLAT_THREADS 2]
  set failed {}
  foreach mode $modes {
    file delete $out/$mode/figures.tcl
    set ::env(FLAT_MODE) $mode
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit $script >@ stdout 2>@ stderr}]} {
      lappend failed $mode
    }
  }
  unset ::env(FLAT_MODE)

  # Summary
  puts "\nflat timing summary (ps; cross is the worst path across a partition boundary)"
  puts [format "%-6s %-5s %10s %12s %10s %12s %12s %12s" mode corner setup_wns setup_tns hold_wns hold_tns \
    cross_setup cross_hold]
  set estimated 0
  foreach mode $modes {
    if {![file readable $out/$mode/figures.tcl]} {
      puts [format "%-6s no result" $mode]
      continue
    }
    set figures($mode) [source $out/$mode/figures.tcl]
    if {[dict get $figures($mode) estimated]} {
      set estimated 1
    }
    dict for {corner values} [dict get $figures($mode) corners] {
      puts [format "%-6s %-5s %10.1f %12.1f %10.1f %12.1f %12s %12s" $mode $corner \
        {*}[lmap key {setup_wns setup_tns hold_wns hold_tns} { dict get $values $key }] \
        {*}[lmap key {cross_setup cross_hold} { shown [dict get $values $key] }]]
    }
  }

  # Each level alone against its part of the flat run
  # signoff's report of each level gives setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns.
  set signoff_out [setting FLAT_SIGNOFF $root/build/signoff]
  set names [dict create [string toupper [setting FLAT_SLOW_NAME SS]] slow [string toupper [setting FLAT_FAST_NAME FF]] fast]
  puts "\nflat against each level's own run (ps; flat is the worst endpoint inside the level's instances)"
  puts [format "%-10s %-6s %-5s %10s %10s %10s %10s" level mode corner own_setup flat_setup own_hold flat_hold]
  foreach level {dir_bank dir_engine dir_slice} {
    set report $signoff_out/$level/report.json
    set own [dict create]
    if {[file readable $report]} {
      set handle [open $report]
      set text [read $handle]
      close $handle
      foreach {match check figure_mode corner value} [regexp -all -inline \
          {"(setup|hold)_slack_(func|shift)_([A-Za-z0-9_]+)_ns":\s*(-?[0-9.eE+-]+)} $text] {
        if {[dict exists $names [string toupper $corner]]} {
          set corner [dict get $names [string toupper $corner]]
        }
        dict set own $figure_mode $corner $check [expr {$value * 1000.0}]
      }
    }
    foreach mode $modes {
      if {![info exists figures($mode)]} {
        continue
      }
      foreach corner {slow fast} {
        set row {}
        foreach check {setup hold} {
          set flat {}
          dict for {instance values} [dict get $figures($mode) levels] {
            if {[dict get $values reference] eq $level} {
              lappend flat [dict get $values $corner $check]
            }
          }
          set flat [expr {[llength $flat] ? [format %.1f [tcl::mathfunc::min {*}$flat]] : "-"}]
          set alone [expr {[dict exists $own $mode $corner $check] ? [format %.1f [dict get $own $mode $corner $check]] : "-"}]
          lappend row $alone $flat
        }
        puts [format "%-10s %-6s %-5s %10s %10s %10s %10s" $level $mode $corner {*}$row]
      }
    }
    if {![file readable $report]} {
      puts "  $level: no $report, so its own figures are not shown"
    }
  }

  if {$estimated} {
    puts "\nNOTE: estimate only. Some levels had no parasitics or the clocks were ideal (see each mode's log above)."
  }
  if {[llength $failed]} {
    puts "flat timing: FAIL in [join $failed {, }]"
    exit 1
  }
  puts "flat timing: PASS"
  exit 0
}

source [file join [file dirname $script] flat_load.tcl]
file mkdir $out/$mode
set path_count [setting FLAT_PATHS 10]

# Whole design
set results [dict create estimated $estimated corners {} levels {}]
set failures {}
foreach corner $corners {
  set values {}
  foreach check {setup hold} side {-max -min} {
    set worst [worst_slack -scene $corner $side]
    if {abs($worst) > 1e20} {
      problem "no $check path at $corner"
      set worst 0.0
    }
    set total [total_negative_slack -scene $corner $side]
    dict set values ${check}_wns $worst
    dict set values ${check}_tns $total
    if {$worst < 0} {
      lappend failures [format "%s %s at %s: worst %.1f ps, total %.1f ps" $mode $check $corner $worst $total]
    }
  }
  dict set results corners $corner $values
  puts [format "flat: %s %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $mode $corner \
    {*}[lmap key {setup_wns setup_tns hold_wns hold_tns} { dict get $values $key }]]
}

# Each level's share
# Endpoints inside each partition instance, and the top's own cells and output ports.
set top_cells {}
foreach cell [get_cells *] {
  if {![dict exists $partitions [get_full_name $cell]]} {
    lappend top_cells $cell
  }
}
set shares [dict create top [list dir_slice [concat $top_cells [all_outputs]]]]
dict for {instance reference} $partitions {
  dict set shares $instance [list $reference [get_cells $instance/*]]
}
dict for {instance share} $shares {
  lassign $share reference targets
  dict set results levels $instance reference $reference
  foreach corner $corners {
    foreach check {setup hold} delay {max min} {
      set worst 1e30
      foreach end [find_timing_paths -to $targets -scenes $corner -path_delay $delay \
          -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [ps [$end slack]])}]
      }
      dict set results levels $instance $corner $check $worst
    }
    puts [format "flat: %-8s %s setup %s hold %s ps" $instance $corner \
      [shown [dict get $results levels $instance $corner setup]] [shown [dict get $results levels $instance $corner hold]]]
  }
}

# Port shares
# In the functional mode, the worst path through each partition pin at the slow corner is split
# at the pin, counted from the partition's mean register clock arrival as its constraints count
# their budgets. The outside share of an input is the arrival at its first cells inside, which
# is what the input delay must cover; the outside share of an output is what remains of the
# period after its driver inside, which is what the output delay must cover. The two shares and
# the path's slack add up to the period. Each port is listed with the largest shares and the
# smallest slack over its bits. Budgets are derived from these shares.
if {$mode eq "func"} {
  set period [get_property [get_clocks clk] period]
  set clock_times [dict create]
  foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    if {[get_property $instance ref_name] eq "fakeregfile_128x64"} {
      continue
    }
    set level [owner [get_full_name $pin]]
    set time [get_property $pin arrival_max_rise]
    if {$level ne "top" && $time ne ""} {
      dict lappend clock_times $level $time
    }
  }
  set share_file [open $out/$mode/port_shares.txt w]
  puts $share_file [format "%-9s %-22s %-6s %5s %9s %9s %9s %9s" instance port direction bits clock outside inside slack]
  dict for {instance reference} $partitions {
    set times [dict get $clock_times $instance]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set groups [dict create]
    foreach pin [get_pins $instance/*] {
      set port [get_property $pin lib_pin_name]
      set direction [get_property $pin direction]
      if {[string match clk* $port] || [string match scan_* $port] || $direction ni {input output}} {
        continue
      }
      set leaves {}
      foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $instance/$port]] {
        if {![$leaf is_hierarchical] && [string first $instance/ [get_full_name $leaf]] == 0
            && [get_property $leaf direction] eq $direction} {
          lappend leaves $leaf
        }
      }
      set arrival {}
      set slack {}
      foreach leaf $leaves {
        foreach edge {rise fall} {
          set value [get_property $leaf arrival_max_$edge]
          if {$value ne "" && abs($value) < 1e20} {
            lappend arrival $value
          }
        }
        set value [get_property $leaf slack_max]
        if {$value ne "" && abs($value) < 1e20} {
          lappend slack $value
        }
      }
      if {![llength $arrival] || ![llength $slack]} {
        continue
      }
      set arrival [tcl::mathfunc::max {*}$arrival]
      set slack [tcl::mathfunc::min {*}$slack]
      if {$direction eq "input"} {
        set outside [expr {$arrival - $mean}]
      } else {
        set outside [expr {$period - $slack - ($arrival - $mean)}]
      }
      set inside [expr {$period - $slack - $outside}]
      set base [regsub {\[[0-9]+\]$} $port ""]
      set key "$base $direction"
      if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] bits worst_outside worst_inside worst_slack
        dict set groups $key [list [incr bits] [expr {max($outside, $worst_outside)}] \
          [expr {max($inside, $worst_inside)}] [expr {min($slack, $worst_slack)}]]
      } else {
        dict set groups $key [list 1 $outside $inside $slack]
      }
    }
    foreach key [lsort [dict keys $groups]] {
      lassign $key base direction
      lassign [dict get $groups $key] bits outside inside slack
      puts $share_file [format "%-9s %-22s %-6s %5d %9.1f %9.1f %9.1f %9.1f" $instance $base $direction $bits $mean $outside $inside $slack]
    }
  }
  close $share_file
  puts "flat: port shares of each partition in $out/$mode/port_shares.txt"
}

# Paths across partition boundaries
# Path ends live only until the next search, so each is read at once. Its pins run from the
# endpoint back through the clock tree, so the route starts at the launching pin.
proc launch_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

foreach corner $corners {
  foreach check {setup hold} delay {max min} {
    set ends [dict create]
    dict for {instance reference} $partitions {
      foreach end [find_timing_paths -through [get_pins $instance/*] -scenes $corner -path_delay $delay \
          -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
        set path [$end path]
        set launch [[$path start_path] pin]
        set pins [lreverse [$path pins]]
        set route {}
        foreach pin [lrange $pins [lsearch -exact $pins $launch] end] {
          set level [owner [get_full_name $pin]]
          if {[lindex $route end] ne $level} {
            lappend route $level
          }
        }
        set capture [$end pin]
        dict set ends "$launch $capture" [list [ps [$end slack]] [launch_name $launch] [get_full_name $capture] \
          [join $route " > "] $launch $capture $instance]
      }
    }
    set listed [lrange [lsort -real -index 0 [dict values $ends]] 0 [expr {$path_count - 1}]]
    dict set results corners $corner cross_$check [expr {[llength $listed] ? [lindex $listed 0 0] : 1e30}]
    set file $out/$mode/cross_${check}_$corner.rpt
    set report [open $file w]
    puts "flat: worst $check paths across partition boundaries, $mode at $corner"
    foreach entry $listed {
      lassign $entry slack start finish route
      set line [format "  %8.1f ps  %s  from %s  to %s" $slack $route $start $finish]
      puts $line
      puts $report $line
    }
    close $report
    foreach entry $listed {
      lassign $entry slack start finish route launch capture instance
      set from [expr {[$launch is_top_level_port] ? $launch : [$launch instance]}]
      report_checks -from $from -through [get_pins $instance/*] -to $capture -scenes $corner \
        -path_delay $delay -format full_clock_expanded >> $file
    }
  }
}

# Result
set handle [open $out/$mode/figures.tcl w]
puts $handle [list return $results]
close $handle
if {$estimated} {
  puts "flat: NOTE estimate, [expr {[llength $missing] ? "no parasitics for [join $missing {, }]" : "parasitics read"}], clocks $clocks"
}
if {[llength $problems]} {
  puts "flat: $mode FAIL, [llength $problems] problem(s)"
  exit 1
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "flat: negative slack, $failure"
  }
  puts "flat: $mode FAIL"
  exit 1
}
puts "flat: $mode PASS"
exit 0
