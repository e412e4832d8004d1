# The top's repair on the routed database, sourced by the ECO stage in place of its own, after the
# threshold-voltage swaps of eco_swap.tcl and once the incremental global route has started
#
# The stage's own repair (slew, setup by resizing after the first round, hold) runs here too, with a
# smaller hold margin in the third round. Two steps come ahead of it, for what two rounds of it left on
# the top (run T6i):
# - register clock pins over the clock slew bar: a leaf net of the gated merge buffers runs from its
#   driver to two registers and on for 113 um to another buffer, and the registers read 61.8 ps at the
#   typical corner (sign-off's bar is 60 ps there);
# - nets whose slew the resizer's buffering does not reach: the engine's prx_rp_index[5] drives four
#   registers in the four corners of the spine unbuffered (526 ps at the slow corner against 320),
#   since case analysis had held the bit at 0 when the tree and placement were repaired, and the
#   resizer's buffering here, which has no estimate for the wires of the nets that it makes, put three
#   buffers beside the driver and left 396 ps.
# The second and third rounds then route every net again (below). The procedures change the netlist through the
# database, as the stage's own clock leaf split does, so that the incremental global route and the
# timer follow every change.

# Clock pins of registers (clock gates aside, whose inputs sign-off does not hold to the bar) over
# the guard at the slow corner, where they read about a tenth more than at the typical corner
set top_clock_slew_guard 55.0

proc top_register_clock_pins_over {guard} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set lib_cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[string match ICG* $lib_cell]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF" && $slew > $guard} {
      lappend pins $pin
    }
  }
  return $pins
}

# A new buffer of the given master at a location, its input on one net and its output on a new net
# Names carry the round, since each round adds its own: with the first round's names again, the
# second round's cell came back empty from odb (the clean-checkout build of the top stopped there).
set top_eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
proc top_new_buffer {master_name name in_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set name r${::top_eco_round}_$name
  set buffer [odb::dbInst_create $block $master $name]
  set out_net [odb::dbNet_create $block ${name}_net]
  if {$buffer eq "NULL" || $out_net eq "NULL"} {
    error "eco: cell or net $name cannot be made, its name is taken"
  }
  $out_net setSigType [$in_net getSigType]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $out_net
}

# Each violating register's clock net gets a copy of its driving buffer on the same input net, so at
# the same level of the tree, placed at the centre of the net's registers over the guard, which it
# then drives. Its other loads stay on the original buffer.
proc top_split_clock_leaves {guard} {
  set groups [dict create]
  foreach pin [top_register_clock_pins_over $guard] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set count 0
  dict for {net_name iterms} $groups {
    set net [[ord::get_db_block] findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts "eco: clock net $net_name is not driven by a buffer and keeps its slew"
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set n [llength $iterms]
    set in_net [[[$driver getInst] findITerm A] getNet]
    set leaf [top_new_buffer [[[$driver getInst] getMaster] getName] clock_slew_buffer_$count $in_net \
      [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf
    }
    puts "eco: clock net $net_name: $n registers over $guard ps moved to a copy of [[$driver getInst] getName]"
    incr count
  }
  return $count
}

# A data net with slew violations gets a buffer beside its driver, which drives one buffer at the
# centre of the net's loads on each side of the die's vertical centre line, and those drive the
# loads. The net's wires then run from buffers of a fixed size in place of the driver.
set top_split_buffer BUFx12f_ASAP7_75t_L

proc top_split_slew_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name [engine_slew_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
  set die [$block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set count 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "eco: net $name has no driving cell pin and keeps its slew"
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set sides [dict create]
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      dict lappend sides [expr {$x < $centre ? "west" : "east"}] [list $iterm $x $y]
    }
    set root [top_new_buffer $::top_split_buffer slew_split_${count}_root $net $driver_x $driver_y]
    dict for {side loads} $sides {
      set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
      set branch [top_new_buffer $::top_split_buffer slew_split_${count}_$side $root $x $y]
      foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
    }
    puts "eco: net $name split into [dict size $sides] branches behind a buffer beside its driver"
    incr count
  }
  return $count
}

# Late registers on the top's port paths
# Sign-off holds the registers on the top's port paths within 50 ps of the mean clock arrival of all
# the registers on their clock, at every corner. After T13's first round u_reset.core_rst_n read
# 56.0 ps after that mean at SS (+58.3 ps here, on the stage's own parasitics): its leaf, at the
# south edge, hangs behind a repeater on a long wire below a branch that had taken two delay
# buffers at the tree stage for the registers it clocks elsewhere. A register on a port path more
# than the guard after the mean moves up the tree, onto the net that feeds its leaf buffer, where
# its arrival is about that buffer's input's; one that would then land more than the guard before
# the mean stays, and is reported. Port paths are the timer's: paths from the inputs that are not
# clocks and paths to the outputs, so that case analysis (the scan enable) and exceptions hold.
set top_port_skew_guard 40.0

proc top_port_register_pins {} {
  set pins [dict create]
  set inputs {}
  foreach port [all_inputs] {
    if {![llength [get_clocks -quiet [get_full_name $port]]]} {
      lappend inputs $port
    }
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set pins [get_full_name [get_cells -of_objects $pin]]/CLK 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set pins [get_full_name [get_cells -of_objects $pin]]/CLK 1
    }
  }
  return $pins
}

proc top_move_late_port_registers {guard} {
  set at_ports [top_port_register_pins]
  set moved 0
  foreach clock [all_clocks] {
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival < 1e6} {
        dict set arrivals [get_full_name $pin] $arrival
      }
    }
    if {![dict size $arrivals]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set count 0
    dict for {name arrival} $arrivals {
      if {![dict exists $at_ports $name]} {
        continue
      }
      incr count
      if {$arrival - $mean <= $guard} {
        continue
      }
      set clock_iterm [sta::sta_to_db_pin [get_pins $name]]
      set leaf [[$clock_iterm getNet] getFirstOutput]
      if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
        puts [format "eco: port register %s at %+.1f ps from the mean stays: no buffer drives its clock net" \
          $name [expr {$arrival - $mean}]]
        continue
      }
      set leaf_input [[$leaf getInst] findITerm A]
      set upper [get_property [get_pins "[string map {\\ {}} [[$leaf getInst] getName]]/A"] arrival_max_rise]
      if {$upper - $mean < -$guard} {
        puts [format "eco: port register %s at %+.1f ps from the mean stays: the net above reads %+.1f ps" \
          $name [expr {$arrival - $mean}] [expr {$upper - $mean}]]
        continue
      }
      $clock_iterm disconnect
      $clock_iterm connect [$leaf_input getNet]
      puts [format "eco: port register %s moved from %+.1f ps to about %+.1f ps from the mean, onto the input of %s" \
        $name [expr {$arrival - $mean}] [expr {$upper - $mean}] [[$leaf getInst] getName]]
      incr moved
    }
    puts [format "eco: %s: %d registers, mean clock arrival %.1f ps, %d of them on port paths" \
      [get_name $clock] [dict size $arrivals] $mean $count]
  }
  puts "eco: $moved registers on port paths moved up the tree"
  return $moved
}

top_move_late_port_registers $top_port_skew_guard

set split_leaves [top_split_clock_leaves $top_clock_slew_guard]
set split_nets [top_split_slew_nets]
set before_slew_repair [slew_violations]
puts "eco: $split_leaves clock leaves and $split_nets nets split, $before_slew_repair slew and capacitance violations left"

# The stage's own repair
# Slew and capacitance are repaired to the margin in every round, not only where a pin is over its
# limit: every round here routes every net again, which moves the wires of nets close to the limit.
# Run T9's third round, which repaired only pins over the limit, left 18 scan enable pins at up to
# 331 ps on two nets (at most 320) that its second round's wires had kept under it.
repair_design -slew_margin 20 -cap_margin 20
if {$setup_short && $source eq "6_final"} {
  repair_timing -setup -setup_margin 15
} elseif {$setup_short} {
  repair_timing -setup -setup_margin 15 -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
# A third round adds hold buffers only where hold is short by the smaller margin: the second round's
# 77 buffers for a margin of 10 ps went into the channels' crowded spots, where its router markers
# stayed (run T6i).
set hold_margin [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) >= 3 ? 3 : 10}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

# The second and third rounds route every net again from their global routes, the clock tree's too
# (the first does so through ECO_REROUTE_ALL). The stage otherwise keeps the wires of every net whose
# pins did not change, which it reads from its list of the nets' pins before the repair; every net is
# taken off that list here. Among kept wires the top's router did not converge: the second round's 165
# changed nets stayed at 100 markers in the channels for 24 iterations and two reroutes of the marker
# nets (run T6i), a third round that routed again the 1,864 nets of the cells around those markers
# stayed at 1,087 (run T6j, stopped), and the second round's 46 nets of five split slew nets stayed at
# 213 for 30 iterations (run T8), whose third round, finding no timing fault, was skipped and passed
# them on. Routing every signal net again with the clock tree's wires kept reached 0 markers but left
# 14 scan enable pins at 321 to 331 ps of slew at the fast corner (run T6k); routing every net again
# reached one marker, on M2 beside the engine's abstract, and no slew violation (run T6l).
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) >= 2} {
  set count [dict size $pins]
  set pins [dict create]
  puts "eco: round $::env(ECO_ROUND) routes every net again, $count of them with wires before the repair"
}
