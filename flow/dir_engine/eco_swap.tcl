# The engine's threshold-voltage swaps on the routed database, sourced by the ECO stage before its
# incremental global route starts, since that route's end takes the wires off the nets of every
# cell whose master has changed.
#
# The engine routes at 56%, and its table's wires fill M2 to M4 in the middle of the block. Every
# changed net there has to find new tracks: with the stock repair (219 buffers for slew and
# capacitance, then rebuffering for setup) the incremental route started from 25,280 markers and
# was stopped at 4,853 after eight iterations (run N14, in runs/), and with resizing alone (904
# nets) it took 37 iterations to one marker, which it then kept (run N14e). A swap to SLVT keeps
# the cell's footprint and pin shapes, and with them every wire. Slew is repaired first by that
# swap of each violating net's driver, then setup by the swap of every cell on the failing paths.
# What is left is repaired in eco_repair.tcl.

# Drive families: a cell's name is its function, its drive and its Vt, as in NAND2x1_ASAP7_75t_SL.
proc engine_drive_step {lib_cell} {
  set name [get_name $lib_cell]
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $name match base drive fast vt]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach candidate [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
    set candidate_name [get_name $candidate]
    if {![regexp "^[string map {( \\( ) \\)} $base]x(\\d+)(f?)_ASAP7_75t_$vt\$" $candidate_name match candidate_drive]} {
      continue
    }
    if {$candidate_drive <= $drive} {
      continue
    }
    # A cell that the flow bars from its own choices (the scan flops, which the flow swaps in
    # itself) may still be sized within its family where the design already holds it.
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $candidate_name] && ![string match $pattern $name]} {
        set barred 1
      }
    }
    if {$barred} {
      continue
    }
    if {$best eq "" || $candidate_drive < $best_drive} {
      set best $candidate
      set best_drive $candidate_drive
    }
  }
  return $best
}

proc engine_slew_pins {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators
  }
  set pins {}
  foreach {match pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $report] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc engine_size_slew_drivers {} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set pins [engine_slew_pins]
    if {![llength $pins]} {
      return
    }
    set drivers [dict create]
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "eco: pin $name of the slew report is not found"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        dict set drivers [get_full_name $inst] $inst
      }
    }
    set sized 0
    dict for {name inst} $drivers {
      set lib_cell [get_lib_cells -of_objects $inst]
      set bigger [engine_drive_step $lib_cell]
      if {$bigger eq ""} {
        puts "eco: $name ([get_name $lib_cell]) has no larger drive"
        continue
      }
      replace_cell $inst $bigger
      incr sized
    }
    puts "eco: slew pass $pass, [llength $pins] pins over their limit, $sized drivers sized up"
    if {!$sized} {
      return
    }
  }
}

# Threshold-voltage swaps keep a cell's footprint and pin shapes, so its wires stay. They are made
# here with replace_cell, on paths that this script picks, and before the incremental global route:
# the resizer's own swaps, made after it had started, lost the wires of 979 nets (run N14v).
proc engine_faster_flavor {lib_cell} {
  set name [get_name $lib_cell]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} faster]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */$faster] 0]
}

# Every cell of a data path with setup slack under the target, the launching register included and
# the clock tree left out, goes to SLVT, pass by pass, until the target is met or no cell is left.
proc engine_vt_swap_setup {target passes} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $target]
    if {![llength $ends]} {
      return
    }
    set swaps [dict create]
    foreach end $ends {
      set pins [[$end path] pins]
      # The pins run from the endpoint back to the clock source; the endpoint's own cell stays.
      foreach pin [lrange $pins 1 end] {
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq ""} {
          continue
        }
        # The path's start: a register's clock pin, or a hardened partition's pin at the top
        if {[string match */CLK [get_full_name $pin]] || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
          break
        }
        dict set swaps [get_full_name $inst] $inst
      }
    }
    set swapped 0
    dict for {name inst} $swaps {
      set faster [engine_faster_flavor [get_lib_cells -of_objects $inst]]
      if {$faster ne ""} {
        replace_cell $inst $faster
        incr swapped
      }
    }
    puts [format "eco: Vt pass %d, %d paths under %.1f ps, %d cells to SLVT, setup now %.1f ps" \
      $pass [llength $ends] $target $swapped [worst_slack -max]]
    if {!$swapped} {
      return
    }
  }
}

# Slew: each violating net's driver goes to SLVT first, and is sized up within its family only if
# that is not enough.
proc engine_vt_swap_slew {} {
  set swapped 0
  foreach name [engine_slew_pins] {
    # At the top a violating pin can be a port.
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "eco: pin $name of the slew report is not found"
    }
    if {[catch {get_nets -quiet -of_objects $pin} net] || $net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set faster [engine_faster_flavor [get_lib_cells -of_objects $inst]]
      if {$faster ne ""} {
        replace_cell $inst $faster
        incr swapped
      }
    }
  }
  puts "eco: $swapped slew drivers to SLVT, [llength [engine_slew_pins]] pins over their limit left"
}

# The registers that end the paths under the target go to SLVT too, where their hold has room for it
# (15 ps): an SLVT scan flop's setup time is 3 to 5 ps shorter than an LVT one's at the slow corner.
proc engine_vt_swap_endpoints {target} {
  set flops {}
  foreach end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $target] {
    lappend flops [get_cells -quiet -of_objects [$end pin]] [$end pin]
  }
  set swapped 0
  foreach {inst pin} $flops {
    # An output port at the top ends at no cell.
    if {$inst eq ""} {
      continue
    }
    set faster [engine_faster_flavor [get_lib_cells -of_objects $inst]]
    set hold [get_property $pin slack_min]
    if {$faster eq "" || $hold eq "INF" || $hold < 15.0} {
      continue
    }
    replace_cell $inst $faster
    incr swapped
  }
  puts [format "eco: %d path-end registers to SLVT, setup now %.1f ps" $swapped [worst_slack -max]]
}

engine_vt_swap_slew
engine_vt_swap_setup [expr {$setup_guard + 10.0}] 8
engine_vt_swap_endpoints [expr {$setup_guard + 10.0}]
