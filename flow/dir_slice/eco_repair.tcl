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

# The named reference registers
# The slice's constraints count each clock's port budgets from one named register, moved by that register's
# offsets from the mean clock arrival at the session's corners and widened by a margin of 5 ps, so that they hold
# against the mean wherever the register lies (constraints/dir_slice_references.tcl). The further the register lies
# from the mean, the further the budgets move, and a spread of its offsets over the corners tightens every budget
# by that spread at some corner. Here a named register further than the guard from the mean, late at the slow
# corner or early at the fast one, moves to the leaf net nearest the mean at both: a leaf of the same gated or free
# branch (the same clock gate or port above its buffers), within 50 um of the register. The constraints of this
# session were measured before the move; the next round's session, and sign-off, measure after it. Each round's
# routing moves the clock wires again by a few ps.
set top_reference_guard 2.0

# The clock gate or port above a clock net, through its buffers
proc top_clock_branch_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return unconnected
    }
  }
}

proc top_center_reference_registers {guard} {
  set moved 0
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {![dict exists $::slice_references::registers $clock_name]} {
      continue
    }
    set reference [dict get $::slice_references::registers $clock_name]/CLK
    set late [dict create]
    set early [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
      set late_arrival [get_property $pin arrival_max_rise]
      set early_arrival [get_property $pin arrival_min_rise]
      if {[string is double -strict $late_arrival] && [string is double -strict $early_arrival] && $late_arrival < 1e6} {
        dict set late [get_full_name $pin] $late_arrival
        dict set early [get_full_name $pin] $early_arrival
      }
    }
    if {![dict exists $late $reference]} {
      error "eco: reference register pin $reference of $clock_name has no clock arrival"
    }
    set late_mean [expr {[tcl::mathop::+ {*}[dict values $late]] / [dict size $late]}]
    set early_mean [expr {[tcl::mathop::+ {*}[dict values $early]] / [dict size $early]}]
    set reference_late [expr {[dict get $late $reference] - $late_mean}]
    set reference_early [expr {[dict get $early $reference] - $early_mean}]
    set reference_off [expr {max(abs($reference_late), abs($reference_early))}]
    if {$reference_off <= $guard} {
      puts [format "eco: reference %s at %+.1f ps (slow, late) and %+.1f ps (fast, early) from the mean stays" \
        $reference $reference_late $reference_early]
      continue
    }
    set reference_iterm [sta::sta_to_db_pin [get_pins $reference]]
    set reference_net [$reference_iterm getNet]
    set source [top_clock_branch_source $reference_net]
    lassign [$reference_iterm getAvgXY] found x y
    # Leaf nets of the same branch near the register, with their registers' offsets
    set leaves [dict create]
    dict for {name late_arrival} $late {
      if {$name eq $reference} {
        continue
      }
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > 50000} {
        continue
      }
      dict lappend leaves [$net getName] [list [expr {$late_arrival - $late_mean}] [expr {[dict get $early $name] - $early_mean}]]
    }
    set best ""
    set best_off $reference_off
    dict for {net_name offsets} $leaves {
      set net [[ord::get_db_block] findNet $net_name]
      if {[top_clock_branch_source $net] ne $source} {
        continue
      }
      set n [llength $offsets]
      set leaf_late [expr {[tcl::mathop::+ {*}[lmap o $offsets {lindex $o 0}]] / $n}]
      set leaf_early [expr {[tcl::mathop::+ {*}[lmap o $offsets {lindex $o 1}]] / $n}]
      set off [expr {max(abs($leaf_late), abs($leaf_early))}]
      if {$off < $best_off} {
        set best $net
        set best_off $off
        set best_late $leaf_late
        set best_early $leaf_early
      }
    }
    if {$best eq "" || $best eq $reference_net} {
      puts [format "eco: reference %s at %+.1f and %+.1f ps from the mean stays: no leaf nearer the mean" \
        $reference $reference_late $reference_early]
      continue
    }
    $reference_iterm disconnect
    $reference_iterm connect $best
    puts [format "eco: reference %s moved from %+.1f and %+.1f ps to the leaf %s at about %+.1f and %+.1f ps from the mean (slow late, fast early)" \
      $reference $reference_late $reference_early [$best getName] $best_late $best_early]
    incr moved
  }
  return $moved
}

top_center_reference_registers $top_reference_guard

# Repeaters on the long wires of failing paths
# The paths that failed after routing in run L2 cross the die between the partitions three times, and on
# each crossing one wire, driven at one end by a strong buffer, loses 40 to 70 ps and reaches its gate
# at 170 to 210 ps of slew at the slow corner (u_bank1/rsp_sink[0] to u_prx_merge.merge_msg[80], -66.3
# ps after routing). No resizing at either end mends such a wire. Each wire on a path under the target
# whose delay from its driver to the path's load exceeds the bar (paths under 40 ps, 25 ps a wire) gets a repeater halfway between the
# driver and that load, which drives the loads that lie nearer to it than to the driver. A repeater that
# would fall on a partition goes to the nearest point outside it, where the placement legalizes it.
set top_repeater BUFx12f_ASAP7_75t_SL
set top_repeat_target 40.0
set top_repeat_wire_delay 25.0

proc top_pin_arrival {pin} {
  set arrival ""
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && ($arrival eq "" || $value > $arrival)} {
      set arrival $value
    }
  }
  return $arrival
}

# The point moved off every partition that holds it, 1 um past the nearest edge
proc top_point_outside_blocks {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set step 1000
    set moves [list \
      [list [expr {$x - [$box xMin] + $step}] [expr {[$box xMin] - $step}] $y] \
      [list [expr {[$box xMax] - $x + $step}] [expr {[$box xMax] + $step}] $y] \
      [list [expr {$y - [$box yMin] + $step}] $x [expr {[$box yMin] - $step}]] \
      [list [expr {[$box yMax] - $y + $step}] $x [expr {[$box yMax] + $step}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

proc top_repeat_long_nets {target bar} {
  set block [ord::get_db_block]
  # Net name: driver and the loads on failing paths
  set wires [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $target] {
    # The pins run from the endpoint back to the clock source.
    set pins [[$end path] pins]
    for {set i 0} {$i + 1 < [llength $pins]} {incr i} {
      set load [lindex $pins $i]
      set driver [lindex $pins [expr {$i + 1}]]
      # The path's start: what lies behind a clock pin is the clock tree.
      if {[string match */CLK [get_full_name $load]] || [string match */clk [get_full_name $load]]} {
        break
      }
      if {[get_property $driver is_port] || [get_property $load is_port]
          || [get_property $load direction] ne "input" || [get_property $driver direction] ne "output"} {
        continue
      }
      set load_arrival [top_pin_arrival $load]
      set driver_arrival [top_pin_arrival $driver]
      if {$load_arrival eq "" || $driver_arrival eq "" || $load_arrival - $driver_arrival < $bar} {
        continue
      }
      set load_iterm [sta::sta_to_db_pin $load]
      set net [$load_iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set wires [$net getName] driver [sta::sta_to_db_pin $driver]
      dict set wires [$net getName] loads [$load_iterm getId] $load_iterm
      dict set wires [$net getName] delay [expr {max([expr {$load_arrival - $driver_arrival}],
        [expr {[dict exists $wires [$net getName] delay] ? [dict get $wires [$net getName] delay] : 0}])}]
    }
  }
  set count 0
  dict for {name wire} $wires {
    set net [$block findNet $name]
    set driver [dict get $wire driver]
    lassign [$driver getAvgXY] found driver_x driver_y
    set critical [dict values [dict get $wire loads]]
    set sum_x 0
    set sum_y 0
    foreach iterm $critical {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set load_x [expr {$sum_x / [llength $critical]}]
    set load_y [expr {$sum_y / [llength $critical]}]
    lassign [top_point_outside_blocks [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]] x y
    set moved {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [$iterm getIoType] ne "INPUT"} {
        continue
      }
      lassign [$iterm getAvgXY] found load_x load_y
      set to_repeater [expr {abs($load_x - $x) + abs($load_y - $y)}]
      set to_driver [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
      if {$iterm in $critical || $to_repeater < $to_driver} {
        lappend moved $iterm
      }
    }
    set out [top_new_buffer $::top_repeater repeater_$count $net $x $y]
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $out
    }
    puts [format "eco: net %s, %.1f ps from its driver to a failing path's load, gets a repeater at (%.1f, %.1f) um for %d of its %d loads" \
      $name [dict get $wire delay] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $moved] [expr {[llength [$net getITerms]] + [llength $moved] - 1}]]
    incr count
  }
  return $count
}

set split_leaves [top_split_clock_leaves $top_clock_slew_guard]
set split_nets [top_split_slew_nets]
set repeaters [top_repeat_long_nets $top_repeat_target $top_repeat_wire_delay]
set before_slew_repair [slew_violations]
puts "eco: $split_leaves clock leaves and $split_nets nets split, $repeaters repeaters, $before_slew_repair slew and capacitance violations left"

# Estimates for the nets that change
# The parasitics of the routed wires come from the extraction, and a net whose pins change loses them.
# With no estimate the timer gives such a net no wire at all, and the resizer took that for a repair:
# in run L2's first round five resizes, ten pin swaps and a clone on the cross-die merge paths read
# +15.1 ps, and the routed result -40.4 ps; its next two rounds read -0.8 and +3.5 ps and routed -46.9
# and -49.0 ps. Here every net is first estimated from its placement, which readies the estimator and
# makes it the source for the nets that the resizer changes below; the extraction is read again over
# it, and the nets that the steps above changed are then estimated from their placement once more, so
# that only they and the resizer's nets carry estimates. (With the estimator readied before the steps
# above, their changes stopped the resizer with EST-0104; with it not readied at all, a net's estimate
# crashed the session.) On L2's routed database the placement estimate of the worst path's three long
# wires, 120 to 140 um between their pins, was still optimistic, so the repair keeps its margin.
estimate_parasitics -placement
set extracted [expr {$renamed ? "$build/${source}_names.spef" : "$build/$source.spef"}]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $extracted
}
set estimated 0
set not_found {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [net_pins $net]} {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "" || $sta_net eq "NULL"} {
      lappend not_found [$net getName]
      continue
    }
    est::estimate_parasitic_net $sta_net
    incr estimated
  }
}
puts [format "eco: %d changed nets estimated from their placement, setup %.1f ps" $estimated [worst_slack -max]]
if {[llength $not_found]} {
  puts "eco: [llength $not_found] changed nets not found by the timer, left without wires: [lrange $not_found 0 9]"
}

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
