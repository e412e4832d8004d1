# Top level's clock tree, partition feeds and hold, sourced by cts.tcl and global_route.tcl

set top_feed_buffer BUFx24_ASAP7_75t_L
set top_gate_feed_buffer BUFx12f_ASAP7_75t_L
# The late gates' feed root stands this far into the core from the clock port, and each gate's
# feed this far from the port on the way to its gate (or half way, if nearer).
set top_feed_root_offset 12.0
set top_feed_reach 30.0
set top_delay_buffer BUFx4_ASAP7_75t_L
set top_pin_buffer BUFx12f_ASAP7_75t_L
set top_clock_gate ICGx4_ASAP7_75t_R
# One delay buffer adds about 20 ps at the slow corner, so each branch ends within about half
# of that from its target.
set top_tolerance 12.0
set top_delay_step 23.0
set top_rounds 24
set top_delay_count 0
# Leaves of at most 30 um keep the clock pins' slew low. The tree builder's own choice for the
# gated nets, by the buffer's load alone, gave leaves 70 um wide and 196 ps of slew.
set tree_options {-sink_clustering_size 12 -sink_clustering_max_diameter 30}

proc clock_source_nets {} {
  set nets {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend nets [[ord::get_db_block] findNet [get_full_name $port]]
    }
  }
  return $nets
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc passes_clock {inst} {
  if {[is_clock_gate $inst]} {
    return 1
  }
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {![llength $cell]} {
    return 0
  }
  set cell [lindex $cell 0]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc clock_input {inst} {
  if {[is_clock_gate $inst]} {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_net {inst} {
  set iterm [clock_input $inst]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# The timer's name of a pin, which odb keeps with escaped brackets
proc pin_name {iterm} {
  return [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Register clock pins and clock gates below a net, through buffers and gates
proc clock_fanout {net} {
  set registers {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [pin_name $iterm]
    if {[dict exists $::register_clock_pins $name]} {
      lappend registers $name
      dict set ::register_iterms $name $iterm
    } elseif {![[$inst getMaster] isBlock] && [passes_clock $inst] && [output_net $inst] ne "NULL"} {
      if {[is_clock_gate $inst]} {
        lappend gates $inst
      }
      lassign [clock_fanout [output_net $inst]] below_registers below_gates
      lappend registers {*}$below_registers
      lappend gates {*}$below_gates
    }
  }
  return [list $registers $gates]
}

# Late arrival at the slow corner, in ps
# A register behind a gate whose delay buffers are counted but not yet inserted reads its arrival
# plus their delay, so that the partitions are counted against the registers as they will be.
set arrival_shift [dict create]
proc clock_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {[dict exists $::arrival_shift $name]} {
    set arrival [expr {$arrival + [dict get $::arrival_shift $name]}]
  }
  return $arrival
}

proc mean_arrival {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [clock_arrival $name]}]
  }
  return [expr {$sum / max(1, [llength $names])}]
}

# One delay buffer in front of a clock input, next to it
proc delay_clock_input {iterm} {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]_[[$iterm getMTerm] getName]_delay[incr ::top_delay_count]
  insert_buffer -buffer_cell $::top_delay_buffer -load_pins [get_pins [pin_name $iterm]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
}

# Partition insertion delay
# The middle of the slow view's shortest and longest clock-tree path. On the bank it was within
# 4 ps of the mean over its registers in its own sign-off run.
proc partition_insertion {master} {
  set handle [open [partition_view $master _flow_slow.lib]]
  set text [read $handle]
  close $handle
  foreach kind {min max} {
    set pattern "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\[^\}\]*?values\\s*\\(\\s*\"(\[-0-9.eE+\]+)\""
    if {![regexp $pattern $text -> value($kind)]} {
      error "no ${kind}_clock_tree_path in the slow view of $master"
    }
  }
  return [expr {($value(min) + $value(max)) / 2.0}]
}

# Partition clock pins off the tree
# The tree builder balances partitions and clock gates as macro sinks, and coarsely: on the first
# top it clocked the top's registers 180 ps behind the partitions' and most gated registers 130 ps
# ahead of the free ones. It builds the tree for the top's own sinks alone, and the partitions are
# fed afterwards.
proc detach_partition_clocks {} {
  set ::partition_clocks {}
  foreach net [clock_source_nets] {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] && [$master getName] in $::partitions} {
        lappend ::partition_clocks [list $iterm $net]
        $iterm disconnect
      }
    }
  }
  puts "top clock: [llength $::partition_clocks] partition clock pins off the tree"

  # Stronger clock gates
  # The wrappers instantiate the smallest gate, whose output reached 259 ps of slew on a routed
  # wire to the first buffer of its branch and put that branch 200 ps behind the others.
  set stronger [[ord::get_db] findMaster $::top_clock_gate]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst] && [[$inst getMaster] getName] ne $::top_clock_gate} {
      $inst swapMaster $stronger
      incr swapped
    }
  }
  puts "top clock: $swapped clock gates resized to $::top_clock_gate"
  place_gates_at_registers
}

# Clock gates beside their registers
# A gate placed by its logic alone can stand far from the registers it clocks. On T6l the late
# merge-buffer gate hung at the end of a shared leaf net (41.7 ps of wire, 141.5 ps of slew at SS),
# and the root buffer of its branch reached the registers over another 29.4 ps of wire, so that
# branch stayed 50 to 55 ps behind the slice's mean however it was moved. Before the tree is built,
# each gate moves to the centre of the pins that it drives, where the tree builder treats it as one
# more sink among its registers' neighbours.
# A gate whose pins spread wider than a square of 60 um is copied first: its pins are split in
# halves across their longer side until each group fits, the gate keeps the largest group, and each
# other group gets a copy of the gate on the same clock, enable and test inputs, at its centre. On
# T7 three registers 90 um from the rest of their entry were reached from the entry's gate through a
# leaf copy and three repeaters and ended 74 to 99 ps after the slice's mean at SS; a copy beside
# them makes them a sink of the balanced tree instead.
set top_gate_span 60.0

proc copy_clock_gate {inst group} {
  set block [ord::get_db_block]
  set name [string map {\\ "" [ _ ] _ . _ / _} [$inst getName]]_copy[incr ::top_delay_count]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      set source [[$inst findITerm [$mterm getName]] getNet]
      if {$source eq "NULL"} {
        error "clock gate [$inst getName] has no net on [$mterm getName]"
      }
      $iterm connect $source
    }
  }
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation {*}[group_centre $group]
  $copy setPlacementStatus PLACED
  return $copy
}

proc place_gates_at_registers {} {
  set moved 0
  set copies 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $inst]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set groups [lsort -decreasing -command {apply {{a b} { expr {[llength $a] - [llength $b]} }}} \
      [split_groups $sinks $::top_gate_span]]
    foreach group [lrange $groups 1 end] {
      set copy [copy_clock_gate $inst $group]
      puts "top clock: [$copy getName] takes [llength $group] of [llength $sinks] pins of [$inst getName]"
      incr copies
    }
    $inst setLocation {*}[group_centre [lindex $groups 0]]
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "top clock: $moved clock gates moved to the centre of the pins they drive, $copies copies added"
  detailed_placement
}

# Branches of the tree that end late or early
# Each branch is a clock gate's input with the registers below it. One that
# ends early gets delay buffers in front of it. One that ends late moves up the tree, onto the
# net that feeds the buffer in front of it, at most twice, and is then delayed as needed. One that
# is still late after that gets a feed of its own from the clock port and is then delayed.
proc trim_clock_branches {label branches reference} {
  set moves [dict create]
  set fed {}
  for {set round 0} {$round < $::top_rounds} {incr round} {
    set target [mean_arrival $reference]
    set early {}
    set late {}
    set stuck {}
    set worst 0.0
    dict for {name entry} $branches {
      lassign $entry clock_input registers
      set offset [expr {[mean_arrival $registers] - $target}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
      set driver [driver_inst [$clock_input getNet]]
      if {$offset < -$::top_tolerance} {
        lappend early $clock_input
      } elseif {$offset > $::top_tolerance && (![dict exists $moves $name] || [dict get $moves $name] < 2)
                && $driver ne "NULL" && [passes_clock $driver] && ![is_clock_gate $driver] && [input_net $driver] ne "NULL"} {
        lappend late [list $name $clock_input [input_net $driver]]
      } elseif {$offset > $::top_tolerance && ![llength $fed]} {
        lappend stuck [list $name $clock_input]
      }
    }
    puts [format "top clock: %s, round %d, target %.1f ps, worst branch %+.1f ps, %d early, %d late, %d to feed" \
      $label $round $target $worst [llength $early] [llength $late] [llength $stuck]]
    # Moves are made in odb, which the resizer does not follow, so a round makes either moves or
    # insertions, and the parasitics are estimated again after it.
    if {[llength $late]} {
      foreach move $late {
        lassign $move name clock_input upper
        $clock_input disconnect
        $clock_input connect $upper
        dict incr moves $name
      }
    } elseif {[llength $stuck] && ![llength $fed]} {
      set names [lmap entry $stuck { lindex $entry 0 }]
      feed_clock_inputs $names [lmap entry $stuck { lindex $entry 1 }]
      set fed $names
      repair_clock_nets -max_wire_length 80
    } elseif {[llength $early]} {
      foreach clock_input $early {
        delay_clock_input $clock_input
      }
    } else {
      break
    }
    estimate_parasitics -placement
  }
}

# Feeds of their own for late branches
# On T6l and on R1 the merge buffers' late gates hung at the end of the tree's upper nets, 50 to
# 110 um from their drivers, with 80 to 160 ps of slew at their clock pins (a probe of R1's tree
# stage), and no move up the tree brought them in. Such a gate is fed like a partition: a buffer
# of its own at the clock port, under one root for all such gates, and repeaters on the way. The
# root hangs on the port's net, so that a delay at the root of the top's tree delays it too.
# The moves are made in odb, so the parasitics are estimated again before the buffers go in.
proc feed_clock_inputs {names clock_inputs} {
  set block [ord::get_db_block]
  set port_net [lindex [clock_source_nets] 0]
  set root_name [$port_net getName]_gate_root
  if {[$block findInst $root_name] ne "NULL"} {
    error "the late gates' feed root $root_name exists already"
  }
  set bterm [lindex [$port_net getBTerms] 0]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu 2]
  set port_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $margin)}]
  set port_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $margin)}]
  foreach clock_input $clock_inputs {
    $clock_input disconnect
    $clock_input connect $port_net
  }
  estimate_parasitics -placement
  # On T7 the root and nine BUFx24 feeds stood at the port beside the partitions' root and feeds,
  # and sign-off read 2.22% of drop on VDD there (at most 2; R1 without them, 1.35%). The root now
  # stands a little way into the core, and each feed, a BUFx12f, on the way to its gate, so that
  # no two of them share the port's rows.
  set root_x [ord::dbu_to_microns $port_x]
  set root_y [ord::dbu_to_microns [expr {$port_y + [ord::microns_to_dbu $::top_feed_root_offset]}]]
  set pins [get_pins [lmap clock_input $clock_inputs { pin_name $clock_input }]]
  insert_buffer -buffer_cell $::top_feed_buffer -load_pins $pins -location [list $root_x $root_y] \
    -buffer_name $root_name -net_name $root_name
  foreach name $names clock_input $clock_inputs {
    set feed_name [string map {\\ "" [ _ ] _ . _} $name]_clock_feed
    lassign [$clock_input getAvgXY] found gate_x gate_y
    set dx [expr {$gate_x - $port_x}]
    set dy [expr {$gate_y - $port_y}]
    set length [expr {max(1.0, hypot($dx, $dy))}]
    set reach [expr {min($length / 2, [ord::microns_to_dbu $::top_feed_reach])}]
    set x [ord::dbu_to_microns [expr {round($port_x + $dx * $reach / $length)}]]
    set y [ord::dbu_to_microns [expr {round($port_y + $dy * $reach / $length)}]]
    insert_buffer -buffer_cell $::top_gate_feed_buffer -load_pins [get_pins [pin_name $clock_input]] -location [list $x $y] \
      -buffer_name $feed_name -net_name $feed_name
    puts [format "top clock: %s fed from the clock port, feed at (%.1f, %.1f) um" $name $x $y]
  }
}

# Gated branches still early on global-route parasitics: delay buffers that each gate's clock input
# needs, counted at once from one buffer's delay, against the registers outside any gate
proc gate_delays_needed {} {
  collect_register_clock_pins
  set needs [dict create]
  foreach net [clock_source_nets] {
    lassign [clock_fanout $net] registers gates
    set behind_gates {}
    set branches {}
    foreach gate $gates {
      set below [lindex [clock_fanout [output_net $gate]] 0]
      lappend branches [list $gate $below]
      lappend behind_gates {*}$below
    }
    set free {}
    foreach register $registers {
      if {$register ni $behind_gates} {
        lappend free $register
      }
    }
    if {![llength $free]} {
      continue
    }
    set target [mean_arrival $free]
    foreach branch $branches {
      lassign $branch gate below
      if {![llength $below]} {
        continue
      }
      set early [expr {$target - [mean_arrival $below]}]
      set count [expr {int(round($early / $::top_delay_step))}]
      if {$early > $::top_tolerance && $count > 0} {
        dict set needs [pin_name [clock_input $gate]] $count
        foreach register $below {
          dict set ::arrival_shift $register [expr {$count * $::top_delay_step}]
        }
      }
    }
  }
  return $needs
}

# Wide leaves
# The tree builder clusters the sinks of a gated net by the buffer's load alone, and some of its
# leaves spread over 70 um, with 200 ps of slew at their far registers. Such a leaf's registers
# are split in halves across their longer side until each group fits a square of the leaf size,
# and each group beyond the first gets a copy of the leaf buffer at its centre, on the same input.
# A leaf buffer that drives registers alone keeps the group nearest to it, and moves to that
# group's centre only if it stands farther off than the leaf size. One that drives other buffers
# too keeps them, and its registers go to copies unless they form one group near it.
set top_leaf_size 30.0

proc split_groups {iterms {size ""}} {
  if {$size eq ""} {
    set size $::top_leaf_size
  }
  set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
  set width [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set height [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {max($width, $height) <= $size || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index 0 [lmap iterm $iterms { list [lindex [$iterm getAvgXY] $index] $iterm }]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] { lindex $entry 1 }]
  set second [lmap entry [lrange $sorted $half end] { lindex $entry 1 }]
  return [concat [split_groups $first $size] [split_groups $second $size]]
}

proc group_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc split_wide_leaves {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_inst [$iterm getNet]]
    if {$driver ne "NULL" && [passes_clock $driver] && ![is_clock_gate $driver]} {
      dict lappend leaves [$driver getName] $iterm
    }
  }
  set added 0
  dict for {name iterms} $leaves {
    set driver [$block findInst $name]
    set groups [split_groups $iterms]
    set copied $groups
    if {[llength [[output_net $driver] getITerms]] == [llength $iterms] + 1} {
      lassign [$driver getLocation] driver_x driver_y
      set nearest 0
      set nearest_distance 1e12
      set index 0
      foreach group $groups {
        lassign [group_centre $group] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      set own [lindex $groups $nearest]
      if {[ord::dbu_to_microns $nearest_distance] > $::top_leaf_size} {
        $driver setLocation {*}[group_centre $own]
      }
      set copied [lreplace $groups $nearest $nearest]
    } else {
      lassign [$driver getLocation] driver_x driver_y
      set copied {}
      foreach group $groups {
        lassign [group_centre $group] x y
        if {[llength $groups] > 1 || [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $::top_leaf_size} {
          lappend copied $group
        }
      }
    }
    foreach group $copied {
      set copy_name ${name}_split[incr ::top_delay_count]
      set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
      # The net takes a name of its own: a net and a cell of one name make the parasitics file's
      # internal nodes of that net read back as pins of the cell (STA-1652 on 1,001 nodes, run T6).
      set net [odb::dbNet_create $block ${copy_name}_net]
      $net setSigType CLOCK
      foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [input_net $driver]
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation {*}[group_centre $group]
      $copy setPlacementStatus PLACED
      incr added
    }
  }
  puts "top clock: $added leaf buffers added to split wide leaves"
  estimate_parasitics -placement
}

proc balance_clock_branches {} {
  set block [ord::get_db_block]
  collect_register_clock_pins
  estimate_parasitics -placement
  foreach net [clock_source_nets] {
    lassign [clock_fanout $net] registers gates
    if {![llength $registers]} {
      continue
    }

    # Gated branches against the free registers
    set branches [dict create]
    set behind_gates {}
    foreach gate $gates {
      set below [lindex [clock_fanout [output_net $gate]] 0]
      dict set branches [$gate getName] [list [clock_input $gate] $below]
      lappend behind_gates {*}$below
    }
    set free {}
    foreach register $registers {
      if {$register ni $behind_gates} {
        lappend free $register
      }
    }
    if {[llength $gates] && [llength $free]} {
      trim_clock_branches "[$net getName] gates" $branches $free
    }

    # Early leaves against every register
    # A leaf is a buffer that drives registers directly. Late leaves stay, since moving them up
    # the tree brought them onto long wires, later still.
    set leaves [dict create]
    foreach register $registers {
      set leaf [driver_inst [[dict get $::register_iterms $register] getNet]]
      if {$leaf ne "NULL" && [passes_clock $leaf] && ![is_clock_gate $leaf]} {
        dict lappend leaves [$leaf getName] $register
      }
    }
    set target [mean_arrival $registers]
    for {set round 0} {$round < $::top_rounds} {incr round} {
      set early 0
      dict for {name below} $leaves {
        if {[mean_arrival $below] < $target - 2 * $::top_tolerance} {
          delay_clock_input [clock_input [$block findInst $name]]
          incr early
        }
      }
      puts [format "top clock: %s leaves, round %d, target %.1f ps, %d early" [$net getName] $round $target $early]
      if {!$early} {
        break
      }
      estimate_parasitics -placement
    }
  }
}

# Partition feeds
# Each partition's clock pin gets a buffer of its own at the clock port and repeaters on the way,
# then, once the top's own tree is balanced, delay buffers at its pin until its registers meet
# the top's. If even the shortest feed is too late, the top's tree is delayed at its root instead.
# The repeaters go in together with those of the tree's long wires, before the leaves are split.
proc start_partition_feeds {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach entry $::partition_clocks {
    lassign $entry iterm net
    $iterm connect $net
  }
  estimate_parasitics -placement
  # One root at the port keeps the port's own load small.
  set entry [lindex $::partition_clocks 0]
  set net [lindex $entry 1]
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  set margin [ord::microns_to_dbu 2]
  set x [ord::dbu_to_microns [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $margin)}]]
  set y [ord::dbu_to_microns [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $margin)}]]
  set partition_pins [get_pins [lmap entry $::partition_clocks { pin_name [lindex $entry 0] }]]
  insert_buffer -buffer_cell $::top_feed_buffer -load_pins $partition_pins -location [list $x $y] \
    -buffer_name [$net getName]_partition_root -net_name [$net getName]_partition_root
  set feed_buffers [list [driver_inst [[lindex $entry 0] getNet]]]
  foreach entry $::partition_clocks {
    set iterm [lindex $entry 0]
    set name [[$iterm getInst] getName]_clock_feed
    insert_buffer -buffer_cell $::top_feed_buffer -load_pins [get_pins [pin_name $iterm]] -location [list $x $y] \
      -buffer_name $name -net_name $name
  }
  set ::feed_buffers $feed_buffers
  # Repeaters every 80 um rather than the default 151 um, since the routed clock wires came out
  # slower than their estimate on the long runs.
  repair_clock_nets -max_wire_length 80
  # A buffer beside each partition's clock pin
  # On the release build R1 bank 0's pin hung at the end of a 76 um wire from the last repeater and
  # read 89.6 ps of slew at SS, where the other banks, with delay buffers at their pins, read 44 to
  # 45 ps. Flat timing then found bank 0's clock later than its timing view had given the top's own
  # run (setup -3.2 ps, hold -2.9 ps on bank 0's paths). The partitions' pins now see the slew of a
  # buffer beside them, and delay buffers go in front of that buffer.
  set ::pin_buffers [dict create]
  foreach entry $::partition_clocks {
    set iterm [lindex $entry 0]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set name [[$iterm getInst] getName]_clock_pin_buffer
    insert_buffer -buffer_cell $::top_pin_buffer -load_pins [get_pins [pin_name $iterm]] \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] -buffer_name $name -net_name $name
    dict set ::pin_buffers [pin_name $iterm] [[ord::get_db_block] findInst $name]
  }
  estimate_parasitics -placement
}

# Where a partition's clock pin takes its delay buffers: in front of its pin buffer
proc partition_delay_input {iterm} {
  set driver [driver_inst [$iterm getNet]]
  # insert_buffer appends a number to the name that it is given. On T7 this match lacked the number,
  # so the delay buffers went between the pin buffer and the pin, and drove the pins of banks 1 to 3
  # and the engine with 44 to 60 ps of slew at SS (bank 0, with none, read 19.6 ps).
  if {$driver ne "NULL" && [string match *_clock_pin_buffer* [$driver getName]]} {
    return [$driver findITerm A]
  }
  return $iterm
}

# Top registers that launch into a partition's pins or capture from them
# The netlist is followed through at most a few levels of logic, since every partition port is
# registered at the top or reaches a register within a few gates. The timer's own fan-in search
# crashed on this netlist.
proc register_neighbours {net direction depth} {
  set found {}
  if {$depth == 0 || [dict exists $::visited_nets [$net getId]] || [$net getSigType] eq "CLOCK"} {
    return $found
  }
  dict set ::visited_nets [$net getId] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
      continue
    }
    if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $::register_owners $name]} {
      lappend found [dict get $::register_owners $name]
      continue
    }
    foreach next [$inst getITerms] {
      if {[$next getNet] eq "NULL" || $next eq $iterm} {
        continue
      }
      if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} {
        lappend found {*}[register_neighbours [$next getNet] $direction [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc partition_port_registers {partition} {
  set ::register_owners [dict create]
  dict for {name value} $::register_clock_pins {
    dict set ::register_owners [file dirname $name] $name
  }
  set registers {}
  foreach iterm [[[ord::get_db_block] findInst $partition] getITerms] {
    set port [[$iterm getMTerm] getName]
    if {[string match scan_* $port] || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    # Outputs lead forward to the registers that capture them, inputs back to those that launch them.
    set ::visited_nets [dict create]
    set direction [expr {[$iterm isOutputSignal] ? "forward" : "backward"}]
    lappend registers {*}[register_neighbours [$iterm getNet] $direction 12]
  }
  return [lsort -unique $registers]
}

proc collect_register_clock_pins {} {
  set ::register_clock_pins [dict create]
  set ::register_iterms [dict create]
  foreach pin [all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      dict set ::register_clock_pins [get_full_name $pin] 1
    }
  }
}

# Partition feeds of a built tree, found from the partitions' clock pins back to the port
proc find_partition_feeds {} {
  set ::partition_clocks {}
  set ::feed_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $::partitions} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set root "NULL"
      while {![llength [$net getBTerms]]} {
        set root [driver_inst $net]
        if {$root eq "NULL"} {
          break
        }
        set net [input_net $root]
      }
      lappend ::partition_clocks [list $iterm $net]
      if {$root ne "NULL" && $root ni $::feed_buffers} {
        lappend ::feed_buffers $root
      }
    }
  }
}

# Partition registers against the top's
# Each partition's registers, its pin arrival plus its insertion delay, are brought to the mean of
# all the top's registers on the clock, which stands for the slice's mean once every partition is
# there. Until T10 the target was the mean of the top registers that talk to the partition's pins:
# on T10 those of bank 2 lay 10 ps after the mean of all, its pin took one more delay buffer (23 ps)
# than the mean of all asked for, and at SS the bank's registers ended 15.8 ps after the slice's
# mean, with its scan-output register 52.2 ps after it, outside the port registers' window of
# +-50 ps (runs, T9 and T10).
proc delay_partition_feeds {} {
  set block [ord::get_db_block]
  if {![info exists ::register_clock_pins]} {
    collect_register_clock_pins
  }
  set insertion [dict create]
  set pins [dict create]
  set talking [dict create]
  foreach entry $::partition_clocks {
    lassign $entry iterm net
    set inst [$iterm getInst]
    set name [$inst getName]
    dict set pins $name $iterm
    dict set insertion $name [partition_insertion [[$inst getMaster] getName]]
    dict set talking $name [partition_port_registers $name]
    puts "top clock: $name talks to [llength [dict get $talking $name]] top registers"
  }
  set clock_net [lindex [lindex $::partition_clocks 0] 1]
  set registers [lindex [clock_fanout $clock_net] 0]

  # Top's tree at its root
  set tree_inputs {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $::feed_buffers} {
      lappend tree_inputs $iterm
    }
  }
  for {set round 0} {$round < $::top_rounds} {incr round} {
    set late 0.0
    set target [mean_arrival $registers]
    dict for {partition iterm} $pins {
      set reach [expr {[clock_arrival [pin_name $iterm]] + [dict get $insertion $partition]}]
      set late [expr {max($late, $reach - $target)}]
    }
    puts [format "top clock: top registers at %.1f ps, partitions up to %.1f ps behind them" $target $late]
    if {$late <= $::top_tolerance} {
      break
    }
    set pins_in [lmap iterm $tree_inputs { get_pins [pin_name $iterm] }]
    set first [lindex $tree_inputs 0]
    lassign [$first getAvgXY] found x y
    set name [$clock_net getName]_tree_delay[incr ::top_delay_count]
    insert_buffer -buffer_cell $::top_delay_buffer -net [$clock_net getName] -load_pins $pins_in \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
    set tree_inputs [list [[driver_inst [$first getNet]] findITerm A]]
    estimate_parasitics -placement
  }

  # Each partition at its pin
  for {set round 0} {$round < $::top_rounds} {incr round} {
    set changes 0
    set target [mean_arrival $registers]
    dict for {partition iterm} $pins {
      set reach [expr {[clock_arrival [pin_name $iterm]] + [dict get $insertion $partition]}]
      if {$reach < $target - $::top_tolerance} {
        delay_clock_input [partition_delay_input $iterm]
        incr changes
      }
    }
    if {!$changes} {
      break
    }
    estimate_parasitics -placement
  }
  report_partition_clocks
}

# Delay buffers that each partition's clock pin still needs on global-route parasitics, counted at
# once from one buffer's delay, and of those that a late partition's pin can give up. The gates' delays are counted first,
# so that the registers behind them read as they will be (arrival_shift). The target is the mean of
# all the top's registers, as at the tree stage. On T7 bank 1 read 22.8 ps after the top registers
# it talks to on global-route parasitics, which this stage did not take back, as it only delayed
# early partitions.
proc partition_delays_needed {} {
  if {![info exists ::register_clock_pins]} {
    collect_register_clock_pins
  }
  set needs [dict create]
  set removals [dict create]
  set clock_net [lindex [lindex $::partition_clocks 0] 1]
  set target [mean_arrival [lindex [clock_fanout $clock_net] 0]]
  foreach entry $::partition_clocks {
    set iterm [lindex $entry 0]
    set inst [$iterm getInst]
    set reach [expr {[clock_arrival [pin_name $iterm]] + [partition_insertion [[$inst getMaster] getName]]}]
    set early [expr {$target - $reach}]
    set count [expr {int(round(abs($early) / $::top_delay_step))}]
    if {$early > $::top_tolerance && $count > 0} {
      dict set needs [pin_name [partition_delay_input $iterm]] $count
    } elseif {$early < -$::top_tolerance && $count > 0} {
      dict set removals [pin_name [partition_delay_input $iterm]] $count
    }
    puts [format "top clock: %s %+.1f ps from the top's registers" [$inst getName] [expr {-$early}]]
  }
  return [list $needs $removals]
}

# Delay buffers taken out in front of a pin, from a dictionary of pin names and counts; only the
# stage's own delay buffers go, and only as many as stand directly in front of the pin
proc remove_delays {removals} {
  set removed 0
  dict for {name count} $removals {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      set net [$iterm getNet]
      set driver [driver_inst $net]
      if {$driver eq "NULL" || [[$driver getMaster] getName] ne $::top_delay_buffer
          || ![string match *_delay* [$driver getName]]} {
        break
      }
      set upper [input_net $driver]
      if {$upper eq "NULL"} {
        break
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $upper
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}

proc report_partition_clocks {} {
  set clock_net [lindex [lindex $::partition_clocks 0] 1]
  set registers [lindex [clock_fanout $clock_net] 0]
  set mean [mean_arrival $registers]
  foreach entry $::partition_clocks {
    set iterm [lindex $entry 0]
    set inst [$iterm getInst]
    set partition [$inst getName]
    set pin [pin_name $iterm]
    set insertion [partition_insertion [[$inst getMaster] getName]]
    set talking [partition_port_registers $partition]
    set reach [expr {[clock_arrival $pin] + $insertion}]
    # The partitions' timing views are written with 20 ps of slew at the clock pin at SS (views.tcl).
    puts [format "top clock: %s pin at %.1f ps with %.1f ps of slew (views: 20 at SS), insertion %.1f ps, registers at %+.1f ps from the %d top registers it talks to and %+.1f ps from all %d" \
      $partition [clock_arrival $pin] [get_property [get_pins $pin] slew_max] $insertion [expr {$reach - [mean_arrival $talking]}] [llength $talking] \
      [expr {$reach - $mean}] [llength $registers]]
  }
}

# Hold after global routing
# The resizer's hold repair on global-route parasitics had not finished its first pass over 1,195
# endpoints in 20 minutes on the congested top, so each endpoint short of hold gets a chain of
# delay buffers at its pin, counted at once from one buffer's delay at the fast corner, as far as
# its setup slack allows.
set hold_buffer BUFx2_ASAP7_75t_R
set hold_step_fast 10.0
set hold_step_slow 25.0
set hold_margin 10.0

proc hold_delays_needed {} {
  set needs [dict create]
  foreach scene {slow fast} step [list $::hold_step_slow $::hold_step_fast] {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::hold_margin] {
      set pin [$end pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set slack [sta::time_sta_ui [$end slack]]
      set count [expr {int(ceil(($::hold_margin - $slack) / $step))}]
      set name [get_full_name $pin]
      if {![dict exists $needs $name] || [dict get $needs $name] < $count} {
        dict set needs $name $count
      }
    }
  }
  set short 0
  dict for {name count} $needs {
    set setup [get_property [get_pins $name] slack_max]
    if {$setup ne "" && $setup < 1e20} {
      set allowed [expr {int(floor(($setup - $::hold_margin) / $::hold_step_slow))}]
      if {$allowed < $count} {
        incr short
        dict set needs $name [expr {max(0, $allowed)}]
      }
    }
  }
  puts "top hold: [dict size $needs] endpoints to delay, $short of them limited by setup"
  return $needs
}

# Chains of delay buffers in front of pins, from a dictionary of pin names and counts
proc insert_delays {needs cell} {
  set inserted 0
  dict for {name count} $needs {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      lassign [$iterm getAvgXY] found x y
      set label [string map {/ _ [ _ ] _ . _ $ _} $name]_delay[incr ::top_delay_count]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $label -net_name $label
      incr inserted
    }
  }
  return $inserted
}
