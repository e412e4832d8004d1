# The engine's repair on the routed database, sourced by the ECO stage in place of its own
#
# The engine routes at 56%, and its table's wires fill M2 to M4 in the middle of the block. Every
# changed net there has to find new tracks: with the stock repair (219 buffers for slew and
# capacitance, then rebuffering for setup) the incremental route started from 25,280 markers and
# was stopped at 4,853 after eight iterations (run N14, in runs/). The repair here adds no buffers
# but for hold. Slew is repaired by sizing each violating net's driver up within its family, and
# setup by resizing, Vt swaps and pin swaps alone.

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

engine_size_slew_drivers
if {[worst_slack -max] < $setup_guard} {
  repair_timing -setup -setup_margin 15 -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
engine_size_slew_drivers
