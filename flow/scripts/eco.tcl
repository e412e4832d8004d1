# Timing ECO on the routed database
# Slew, setup and hold are repaired again on extracted parasitics, which can differ from the
# estimates that the tree and global route were repaired on. Only new and resized cells move,
# their nets are routed again, and the fill is put back. A second round starts from the first
# one's database and parasitics (ECO_SOURCE=6_eco), since routing every wire again changes the
# clock tree's wiring as well, and with it the skew that hold was repaired against.

source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
set source 6_final
if {[info exists ::env(ECO_SOURCE)]} {
  set source $::env(ECO_SOURCE)
}
load_stage $build/$source.odb $build/$source.spef
# The scan flops are barred from the flow's own choices, since the flow swaps them in itself, but the
# repair may size them: the bank's issue register drives a port with 130 ps to its pin.
set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports

# Keep-outs
# The level's own keep-outs hold through every repair here, and are lifted only for the fill,
# whose n-wells would otherwise end at them and leave a row's piece between them without a tap.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set level_dir $::env(FLOW_DIR)/$level
if {[file exists $level_dir/keepout.tcl]} {
  source $level_dir/keepout.tcl
}
# The fill's supply pins are connected with it: the branches below that save the database unchanged
# had left them on no net (72,806 pins at the engine's sign-off, run N15).
proc fill {} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  remove_fillers
  filler_placement $::env(FILL_CELLS)
  global_connect
}
set source_markers [expr {$source eq "6_final" ? "$reports/route_drc.rpt" : "$reports/eco_source_drc.rpt"}]
if {$source ne "6_final" && [file exists $reports/eco_drc.rpt]} {
  file rename -force $reports/eco_drc.rpt $source_markers
}
file delete $reports/eco_drc.rpt

# Parasitics of the routed wires were read with the database: the kit has one set of extraction
# rules, so both corners read the same file.

proc slew_violations {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators
  }
  return [regexp -all -line {\(VIOLATED\)$} $report]
}

# The router's markers on the routed database: a report that is missing or cannot be read counts as
# markers, so that the database is routed again rather than passed on.
proc router_markers {report} {
  if {![file exists $report]} {
    return -1
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}
set source_marker_count [router_markers $source_markers]

set before_setup [worst_slack -max]
# Setup below this guard is repaired too. The port budgets count from the register nearest the mean
# clock arrival at every corner loaded: with both corners here that register differs from the one
# that sign-off takes with one corner at a time. On the bank the two lay 4.1 ps apart, and the
# flow read +2.8 ps on the issue register's port where sign-off read -1.35 ps.
set setup_guard 5.0
set setup_short [expr {$before_setup < $setup_guard}]
set before_hold [worst_slack -min]
set before_slew [slew_violations]

# Names with brackets
# Scan output buffers of databases from before took their port's name, brackets included, which
# the parasitics and power readers cannot match. They get plain names here.
foreach inst [$block getInsts] {
  if {[string match *_output_buffer [$inst getName]] && [string first {[} [$inst getName]] >= 0} {
    $inst rename [string map {[ _ ] _} [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[string match *_unbuffered [$net getName]] && [string first {[} [$net getName]] >= 0} {
    $net rename [string map {[ _ ] _} [$net getName]]
  }
}

# Nets named as a port they are not on
# The scan output buffers of databases from before left the chain's own net with its port's name,
# which the netlist writer then gives as the port's bit itself (the top's scan_out[21] and
# scan_out[25], run T6h: two drivers, a loop, and a failing gate-level workload run).
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set name [string map {[ _ ] ""} [$bterm getName]]_chain
    puts "eco: net [$net getName], which is not on its port, is renamed $name"
    $net rename $name
  }
}

# Nets named as a cell
# The top's clock tree of databases from before gave its leaf copies and their nets one name. The
# parasitics file then names both alike, and its internal nodes of such a net read back as pins of
# the cell (STA-1652 on 1,001 nodes of run T6), so those nets' parasitics were incomplete. The nets
# get names of their own, here and in the file's name map, which is read again. (Extracting the
# parasitics again instead, before the router, was followed by 1,384,610 violations at the router's
# first iteration, zero-length segments in kept wires and a crash, run T6f; no other ECO run, none
# of which extracted before routing, had either.)
# In the name map, a name given to two indices is changed on the one that has a net's parasitics.
proc spef_rename_shared_names {in out} {
  set file [open $in]
  set text [read $file]
  close $file
  set start [string first "*NAME_MAP" $text]
  set end [string first "\n*D_NET" $text]
  if {$start < 0 || $end < 0} {
    error "no name map or no nets in $in"
  }
  foreach mark {"\n*PORTS" "\n*POWER_NETS" "\n*GROUND_NETS"} {
    set at [string first $mark $text $start]
    if {$at >= 0 && $at < $end} {
      set end $at
    }
  }
  set map [string range $text $start $end]
  set indices [dict create]
  foreach {match index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $map] {
    dict lappend indices $name $index
  }
  set count 0
  dict for {name list} $indices {
    if {[llength $list] < 2} {
      continue
    }
    set nets [lmap index $list {
      if {[string first "\n*D_NET *$index " $text] < 0} continue
      set index
    }]
    if {[llength $nets] != 1} {
      error "$name: [llength $nets] of its [llength $list] indices in the name map of $in are nets"
    }
    set index [lindex $nets 0]
    set map [string map [list "\n*$index $name\n" "\n*$index ${name}_net\n"] $map]
    incr count
  }
  set file [open $out w]
  puts -nonewline $file [string range $text 0 [expr {$start - 1}]]
  puts -nonewline $file $map
  puts -nonewline $file [string range $text [expr {$end + 1}] end]
  close $file
  return $count
}
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    set name [$net getName]_net
    if {[$block findNet $name] ne "NULL"} {
      error "eco: net [$net getName] cannot take the name $name, which a net has"
    }
    $net rename $name
    incr renamed
  }
}
if {$renamed} {
  set mapped [spef_rename_shared_names $build/$source.spef $build/${source}_names.spef]
  if {$mapped != $renamed} {
    error "eco: $renamed nets renamed that had a cell's name, but $mapped such names in the parasitics file"
  }
  puts "eco: $renamed nets renamed that had a cell's name, and in the parasitics file, which is read again"
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/${source}_names.spef
  }
  set before_setup [worst_slack -max]
  set setup_short [expr {$before_setup < $setup_guard}]
  set before_hold [worst_slack -min]
  set before_slew [slew_violations]
}

# A level whose detailed routing is capped keeps its markers anyway, so it goes to the hand-off
# files unchanged.
# So does a routed database with nothing to repair, which would otherwise be routed again in full
# for nothing (two hours and more on the engine): no setup, hold or slew fault, and no router marker.
# The test read timing alone before, and the top's third round passed on the 215 markers that its
# second round had left (run T8).
# Either way the router's markers of the routed database stay this stage's markers.
set nothing_to_repair [expr {!$setup_short && $before_hold >= 0 && $before_slew == 0 && $source_marker_count == 0}]
if {[info exists ::env(DRT_END_ITERATION)] || $nothing_to_repair} {
  if {[file exists $source_markers]} {
    file copy -force $source_markers $reports/eco_drc.rpt
  }
}
if {[info exists ::env(DRT_END_ITERATION)]} {
  puts "eco: routing is capped at this level, the routed database goes to the hand-off files unchanged"
  fill
  save_stage 6_eco
} elseif {$nothing_to_repair} {
  puts "eco: setup at least $setup_guard ps, no hold or slew violation and no router marker on the routed database, which goes to the hand-off files unchanged"
  fill
  save_stage 6_eco
} else {
  # Cells and nets before the repair
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  # A cell swapped to another threshold voltage keeps its footprint and pin shapes, so its nets
  # keep their wires: the master's name counts without its Vt suffix.
  proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      set footprint [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
      list [$inst getName] [[$iterm getMTerm] getName] $footprint [$inst getLocation]
    }]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [net_pins $net]
  }

  remove_fillers

  # Changes that keep every wire come first, from the level's flow/LEVEL/eco_swap.tcl (the engine's
  # threshold-voltage swaps): once the incremental global route has started, its end takes the
  # wires off the nets of every cell whose master changed, a Vt swap included (2,131 nets on the
  # engine, run N14s).
  if {[file exists $level_dir/eco_swap.tcl]} {
    source $level_dir/eco_swap.tcl
  }

  # Global routes follow every change from here on.
  set top_layer $::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  # The router keeps a share of each layer for pin access, 0.25 unless the level sets its own.
  set adjustment 0.25
  if {[info exists ::env(GRT_ADJUSTMENT)]} {
    set adjustment $::env(GRT_ADJUSTMENT)
  }
  set_global_routing_layer_adjustment M2-$top_layer $adjustment
  global_route -start_incremental

  # Clock leaves across the SRAM row
  # The SRAMs block M1 to M4 and a partition routes on M5 at most, so the tree builder's leaves,
  # clustered as if the row were open, reach flops beyond an SRAM only around the row. On the bank
  # such leaves put 37 flop clock pins at 100 to 120 ps of slew at the typical corner, against 60.
  # Each group of a leaf's flops and clock gates that lies within the row, beyond an SRAM edge from
  # its buffer and far from it, gets a copy of that buffer at its centre, on the same net, so that
  # it stays at the same tree level.
  # Only SRAMs count: the top's partitions are blocks too, and with them the top's first ECO took
  # their edges for the row's and added 29 leaf buffers (run T6e, stopped).
  set edges {}
  set row_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $::partitions} {
      lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
      set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
  }
  proc stretch {edges x} {
    set index 0
    foreach edge $edges {
      if {$x >= $edge} {
        incr index
      }
    }
    return $index
  }
  set leaf_count 0
  set moved_cells {}
  foreach driver [$block getInsts] {
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set net [[$driver findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks [lmap iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      set iterm
    }]
    lassign [$driver getLocation] driver_x driver_y
    set groups [dict create]
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      dict lappend groups [stretch $edges $x] [list $iterm $x $y]
    }
    dict for {group members} $groups {
      if {$group == [stretch $edges $driver_x]} {
        continue
      }
      set center_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
      set center_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
      if {$center_y > $row_top || abs($center_x - $driver_x) + abs($center_y - $driver_y) < 10000} {
        continue
      }
      # A leaf whose loads all lie in the group keeps its buffer, which moves to them.
      if {[llength $members] == [llength [$net getITerms]] - 1} {
        $driver setLocation $center_x $center_y
        lappend moved_cells [$driver getName]
        continue
      }
      set buffer [odb::dbInst_create $block [$driver getMaster] clock_leaf_buffer_$leaf_count]
      set leaf [odb::dbNet_create $block clock_leaf_$leaf_count]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
      [$buffer findITerm Y] connect $leaf
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      $buffer setLocation $center_x $center_y
      $buffer setPlacementStatus PLACED
      incr leaf_count
    }
  }
  puts "eco: $leaf_count clock leaf buffers added and [llength $moved_cells] moved across the SRAM row"

  # Repair
  # Only what the routed database violates is repaired, since every change costs wires: on the
  # engine, slew and capacitance repair with its margins added 219 buffers to a route without a
  # violation, and the router then started from 25,280 markers. A second round repairs setup by
  # resizing alone, because rebuffering needs a net's global route, which no longer matched every
  # net of the bank's first round (RSZ-0074, with the routes made again as well).
  # A level can bring its own repair (flow/LEVEL/eco_repair.tcl), run in place of this one.
  if {[file exists $level_dir/eco_repair.tcl]} {
    source $level_dir/eco_repair.tcl
  } else {
    if {$before_slew > 0} {
      repair_design -slew_margin 20 -cap_margin 20
    }
    if {$setup_short && $source eq "6_final"} {
      repair_timing -setup -setup_margin 15
    } elseif {$setup_short} {
      repair_timing -setup -setup_margin 15 -skip_buffering -skip_gate_cloning -skip_buffer_removal
    }
    repair_timing -hold -hold_margin 10 -max_buffer_percent 10
  }

  # Only new, resized and moved cells are legalized. The others are locked and get their own status
  # back afterwards.
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]
        || $name in $moved_cells} {
      lappend changed_cells $inst
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
      $inst setPlacementStatus [lindex [dict get $placed $name] 1]
    }
  }

  # Route
  # Routing only the nets of new and resized cells did not converge on the bank. Read back, the
  # tree's nets held their pin-access vias beside the rails to their double-spacing rule (345
  # markers with no repair at all), and with the rule lifted, 126 changed nets still left 718
  # markers beside the SRAMs after 64 iterations, since the old wires around them stayed where they
  # were. There every wire is routed again from the global routes, which keep the placement. A
  # level without SRAMs, whose clock nets lost that rule before global routing, keeps its wires,
  # and only the nets whose pins changed are routed again: on the engine a full route takes hours.
  puts "eco: [llength $changed_cells] cells changed"
  # A second round keeps the first one's wires wherever it can.
  # A level that allows its global route some congestion allows it here too: the engine's second
  # round stopped on GRT-0116 after two cells moved into its crowded middle.
  set end_args [list -end_incremental -congestion_report_file $reports/congestion_eco.rpt]
  if {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION)} {
    lappend end_args -allow_congestion
  }
  global_route {*}$end_args
  set reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $source eq "6_final"}]
  # The repair itself takes the wires off the nets that it changes.
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL" && ($reroute_all || ![dict exists $pins [$net getName]]
        || [dict get $pins [$net getName]] ne [net_pins $net])} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "eco: $unrouted nets to route"
  # Kept clock wires are read back without their double-spacing rule, which their pin-access vias
  # beside the rails would break.
  if {!$reroute_all} {
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
      }
    }
  }

  # The router stops after 30 iterations, and the nets of markers left then are routed again below:
  # on the engine a single marker stayed from the 20th iteration on, through stubborn-tile
  # iterations of up to 15 minutes each (run N14e).
  set route_args [list -output_drc $reports/eco_drc.rpt -or_seed 1 -verbose 1 -droute_end_iter 30]
  # The router can stop with DRT-1231 on a pin without an access point, on a net that the repair
  # did not touch but whose old wires now block the pin (the bank's second round, at a scan enable
  # pin beside a new hold buffer). Those nets lose their wires too, and the route starts again.
  proc eco_route {route_args} {
    for {set attempt 1} {1} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {detailed_route {*}$route_args} message]
      set output [utl::teeStringEnd]
      if {!$failed} {
        return
      }
      set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $output]
      if {![llength $pins] || $attempt == 4} {
        error "eco: detailed routing stopped: $message"
      }
      # A third stop routes every signal net again from the global routes.
      if {$attempt == 3} {
        puts "eco: every signal net loses its wires after three stops on pin access"
        foreach net [[ord::get_db_block] getNets] {
          if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
        continue
      }
      foreach {match pin} $pins {
        # The database keeps the escapes of the message in some names and not in others.
        set slash [string last / $pin]
        set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
          set inst [[ord::get_db_block] findInst [string map [list \\ {}] [string range $pin 0 [expr {$slash - 1}]]]]
        }
        set name [string map [list \\ {}] $pin]
        set slash [string last / $name]
        if {$inst eq "NULL"} {
          error "eco: detailed routing stopped at $pin, whose instance is not found"
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          puts "eco: net [$net getName] loses its wires, since pin $pin had no access point"
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  eco_route $route_args
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas -ratio_margin 20
    eco_route $route_args
    incr round
  }
  # A few markers can stay through the last iterations, beside an SRAM's pin edge (one on the bank).
  # Their nets lose their wires and are routed once more. The tree's nets lose their double-spacing
  # rule for that route, because the router, reading their routed pin-access vias back, holds them
  # to it beside the rails and cannot clear the markers that gives (345 on the bank).
  proc marker_nets {report} {
    set nets [dict create]
    if {[file exists $report]} {
      set file [open $report]
      foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets $name $net
        }
      }
      close $file
    }
    return [dict values $nets]
  }
  set round 0
  while {[llength [marker_nets $reports/eco_drc.rpt]] && $round < 2} {
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
      }
    }
    foreach net [marker_nets $reports/eco_drc.rpt] {
      puts "eco: net [$net getName] is routed again for a marker"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    eco_route $route_args
    incr round
  }
  check_antennas -report_file $reports/eco_antennas.log
  if {![design_is_routed]} {
    error "unrouted nets after the ECO"
  }

  fill
  check_placement -verbose
  global_connect
  save_stage 6_eco
}
write_def $build/6_eco.def
write_verilog $build/6_eco.v
write_verilog -include_pwr_gnd $build/6_eco_pg.v

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/6_eco.spef
}
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set file [open $reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
set report [open $reports/eco_slack.txt [expr {$source eq "6_final" ? "w" : "a"}]]
puts $report "from $source"
puts $report [format "before  setup %.1f ps  hold %.1f ps  slew and capacitance violations %d" $before_setup $before_hold $before_slew]
puts $report [format "after   setup %.1f ps  hold %.1f ps  slew and capacitance violations %d  router markers %d" \
  [worst_slack -max] [worst_slack -min] [slew_violations] $markers]
close $report
report_tns >> $reports/eco_slack.txt
report_checks -path_delay max -fields {slew cap fanout} > $reports/eco_worst_path.txt
report_checks -path_delay min -fields {slew cap fanout} > $reports/eco_worst_hold.txt
report_design_area
