# The top's skew stage: clock arrival at the registers on partition port paths, in two rounds on the
# routed database after the ECO stage's three (SKEW_SOURCE=6_eco, then 6_skew), each on the extracted
# parasitics of the one before, into 6_skew with its DEF, netlist and parasitics
#
# The project's flat check (scripts/port_clocks.tcl) holds every register on a partition port path,
# the partitions' own included, within 5% of the period (50 ps) of the mean clock arrival over all
# of the slice's registers, at the slow and at the fast corner. The top's tree balances each gated
# branch against the mean of the top's own registers, on placement estimates. On the routed top of
# run T6l two gated branches of the local merge buffers ended outside the window: entry 0 of
# g_bank[1] at -61.0 to -40.1 ps at SS, whose gated net drives lightly loaded leaves, and entry 0 of
# g_bank[0] at +50.9 to +52.4 ps at SS and +54.5 to +56.0 ps at FF, whose gate's clock pin lies at the
# end of a long wire (141.5 ps of slew at SS). The partitions hold 20,898 of the slice's 26,628
# registers and sit later than the top's own (mean 480.3 ps over the slice, 462.9 ps over the top).
#
# The mean is estimated here as the flat check counts it: the arrival at each of the top's registers,
# and for each partition its register count times its clock pin's arrival plus its registers' mean
# arrival from that pin, both from its final netlist and parasitics. Each of the top's registers on a partition port path belongs to a branch: the clock
# gate above it, or else its leaf buffer. A branch whose port registers reach further from the mean
# than the window at either corner is moved:
# - early: delay buffers in front of its clock input, as many as bring its earliest port register
#   inside the window without putting its latest outside;
# - late: where its clock input reads over the slew guard at SS, a copy of the buffer that drives it,
#   on that buffer's input net, placed beside it and driving it alone; otherwise the clock input moves
#   onto that net, one buffer up the tree.
# The window is the check's less a margin for what the route of the changed nets moves. The second
# round measures again on the first's extracted parasitics and moves what is still outside. Each
# round then repairs setup by resizing and hold to the ECO stage's third-round margin, and routes the
# changed nets among the kept wires, with the ECO stage's (flow/scripts/eco.tcl) steps for the route,
# its markers and the fill.

source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
set source $::env(SKEW_SOURCE)
set round [expr {$source eq "6_skew" ? 2 : 1}]
load_stage $build/$source.odb $build/$source.spef
set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

source $::env(FLOW_DIR)/scripts/cts_top.tcl
# Names of new cells carry the round, so that the second round's do not meet the first's.
set top_delay_count [expr {$round * 1000000 + 500000}]

set skew_window 40.0
set skew_slew_guard 60.0
set skew_corners {slow fast}
# Delay of one buffer of cts_top.tcl's delay cell on a short net, in ps at each corner
set skew_step [dict create slow 23.0 fast 14.0]

# Arrival of the rising edge of clk at a pin at one corner, midway between its early and late
# arrival, since the derates split them (as the flat check reads it); empty when untimed
proc skew_arrival {pin corner} {
  set times {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set fields [$path tag]
        if {[lindex $fields 1] eq $corner && [lindex $fields 3] eq "clk" && [lindex $fields 4] eq "^"} {
          lappend times [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Mean clock arrival at a partition's registers from its clock pin, and their count, from its final
# netlist and parasitics in a session of sta of its own (flow/scripts/partition_clock.tcl), once for
# each partition master. The middle of its timing view's shortest and longest clock-tree path, which
# the tree stage takes as the insertion, lay 12.5 ps (SS) and 17.2 ps (FF) later than the bank's
# registers' mean in flat timing on run T6l, which would move the mean by 7 and 11 ps.
proc skew_partition_clock {master slew} {
  if {[info exists ::skew_partition_clocks($master)]} {
    return $::skew_partition_clocks($master)
  }
  set dir $::env(PROJECT_ROOT)/build/flow/$master
  set extra_libs [expr {$master eq "dir_bank" ? $::env(SRAM_LIB) : ""}]
  set output [exec env PART_NAME=$master PART_NETLIST=$dir/6_eco.v PART_SPEF=$dir/6_eco.spef \
    PART_SLEW=$slew PART_EXTRA_LIBS=$extra_libs \
    sta -no_init -no_splash -exit $::env(FLOW_DIR)/scripts/partition_clock.tcl 2>@1]
  if {![regexp {partition clock: \S+ registers (\d+) slow ([-0-9.]+) fast ([-0-9.]+)} $output -> count slow fast]} {
    error "eco: no clock arrival read for $master:\n$output"
  }
  set ::skew_partition_clocks($master) [dict create count $count slow $slow fast $fast]
  return $::skew_partition_clocks($master)
}

# Branch of a register clock pin: the clock gate above it through buffers, or else its leaf buffer
proc skew_branch {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set leaf [driver_inst [$iterm getNet]]
  if {$leaf eq "NULL" || ![passes_clock $leaf]} {
    return ""
  }
  set inst $leaf
  while {1} {
    if {[is_clock_gate $inst]} {
      return $inst
    }
    set up [input_net $inst]
    if {$up eq "NULL"} {
      return $leaf
    }
    set driver [driver_inst $up]
    if {$driver eq "NULL" || ![passes_clock $driver]} {
      return $leaf
    }
    set inst $driver
  }
}

# The moves that the branches need, as a list of {branch action count}
proc skew_plan {} {
  set block [ord::get_db_block]
  worst_slack -max
  collect_register_clock_pins
  find_partition_feeds

  # Mean over the slice's registers at each corner
  set top_registers {}
  dict for {name value} $::register_clock_pins {
    set inst [sta::sta_to_db_inst [[get_pins $name] instance]]
    if {![is_clock_gate $inst]} {
      lappend top_registers $name
    }
  }
  foreach corner $::skew_corners {
    set sum($corner) 0.0
    set count($corner) 0
    foreach name $top_registers {
      set time [skew_arrival [get_pins $name] $corner]
      if {$time ne ""} {
        set sum($corner) [expr {$sum($corner) + $time}]
        incr count($corner)
      }
    }
  }
  set partition_names {}
  foreach entry $::partition_clocks {
    set iterm [lindex $entry 0]
    if {[[$iterm getMTerm] getName] ne "clk"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [get_pins [pin_name $iterm]]
    set clock [skew_partition_clock $master [get_property $pin slew_max]]
    set registers [dict get $clock count]
    lappend partition_names [$inst getName]
    foreach corner $::skew_corners {
      set time [skew_arrival $pin $corner]
      if {$time eq ""} {
        error "eco: no arrival of clk at the clock pin of [$inst getName] at $corner"
      }
      set reach [expr {$time + [dict get $clock $corner]}]
      set sum($corner) [expr {$sum($corner) + $registers * $reach}]
      incr count($corner) $registers
      puts [format "eco skew: %s at %s, %d registers, clock pin %.1f ps, registers %.1f ps" \
        [$inst getName] $corner $registers $time $reach]
    }
  }
  foreach corner $::skew_corners {
    set mean($corner) [expr {$sum($corner) / $count($corner)}]
    puts [format "eco skew: mean arrival at %s %.1f ps over %d registers" $corner $mean($corner) $count($corner)]
  }

  # The top's registers on partition port paths, by branch
  set port_registers {}
  foreach name $partition_names {
    lappend port_registers {*}[partition_port_registers $name]
  }
  set port_registers [lsort -unique $port_registers]
  set branches [dict create]
  set outside 0
  foreach name $port_registers {
    set branch [skew_branch $name]
    if {$branch eq ""} {
      puts "eco skew: $name has no clock buffer or gate above it and is left"
      continue
    }
    foreach corner $::skew_corners {
      set time [skew_arrival [get_pins $name] $corner]
      if {$time eq ""} {
        continue
      }
      set offset [expr {$time - $mean($corner)}]
      if {abs($offset) > $::skew_window} {
        incr outside
      }
      dict lappend branches [$branch getName] [list $corner $offset]
    }
  }
  puts [format "eco skew: %d top registers on partition port paths in %d branches, %d arrivals outside +-%.1f ps" \
    [llength $port_registers] [dict size $branches] $outside $::skew_window]

  set plan {}
  dict for {name offsets} $branches {
    foreach corner $::skew_corners {
      set low($corner) 1e9
      set high($corner) -1e9
    }
    foreach entry $offsets {
      lassign $entry corner offset
      set low($corner) [expr {min($low($corner), $offset)}]
      set high($corner) [expr {max($high($corner), $offset)}]
    }
    set early 0
    set late 0
    foreach corner $::skew_corners {
      if {$low($corner) < -$::skew_window} {
        set early 1
      }
      if {$high($corner) > $::skew_window} {
        set late 1
      }
    }
    set range [join [lmap corner $::skew_corners { format "%s %+.1f to %+.1f ps" $corner $low($corner) $high($corner) }] ", "]
    if {$early && !$late} {
      set buffers 0
      foreach corner $::skew_corners {
        set step [dict get $::skew_step $corner]
        set buffers [expr {max($buffers, int(ceil((-$::skew_window - $low($corner)) / $step)))}]
      }
      while {$buffers > 0} {
        set fits 1
        foreach corner $::skew_corners {
          if {$high($corner) + $buffers * [dict get $::skew_step $corner] > $::skew_window} {
            set fits 0
          }
        }
        if {$fits} {
          break
        }
        incr buffers -1
      }
      if {$buffers} {
        puts "eco skew: branch $name early ($range), $buffers delay buffers"
        lappend plan [list $name delay $buffers]
      } else {
        puts "eco skew: branch $name early ($range), and no delay buffer fits"
      }
    } elseif {$late && !$early} {
      set inst [$block findInst $name]
      set input [clock_input $inst]
      set slew [get_property [get_pins [pin_name $input]] slew_max]
      set driver [driver_inst [$input getNet]]
      if {$driver eq "NULL" || ![passes_clock $driver] || [is_clock_gate $driver] || [input_net $driver] eq "NULL"} {
        puts "eco skew: branch $name late ($range), and its clock input has no buffer to go round"
      } elseif {$slew > $::skew_slew_guard} {
        puts [format "eco skew: branch %s late (%s), clock input at %.1f ps of slew, a copy of %s beside it" \
          $name $range $slew [$driver getName]]
        lappend plan [list $name copy 1]
      } else {
        puts "eco skew: branch $name late ($range), its clock input moves above [$driver getName]"
        lappend plan [list $name up 1]
      }
    } elseif {$early && $late} {
      puts "eco skew: branch $name reaches both sides of the window ($range) and is left"
    }
  }
  return $plan
}

proc skew_apply {plan} {
  set block [ord::get_db_block]
  set count 0
  foreach step $plan {
    lassign $step name action buffers
    set inst [$block findInst $name]
    set input [clock_input $inst]
    switch $action {
      delay {
        for {set i 0} {$i < $buffers} {incr i} {
          delay_clock_input $input
        }
      }
      copy {
        set driver [driver_inst [$input getNet]]
        lassign [$input getAvgXY] found x y
        set copy_name [$driver getName]_skew${::round}_[incr count]
        set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
        set net [odb::dbNet_create $block ${copy_name}_net]
        $net setSigType CLOCK
        [$copy findITerm A] connect [input_net $driver]
        [$copy findITerm Y] connect $net
        $input disconnect
        $input connect $net
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
      }
      up {
        set driver [driver_inst [$input getNet]]
        set upper [input_net $driver]
        $input disconnect
        $input connect $upper
      }
    }
  }
  puts "eco skew: [llength $plan] branches moved"
}


# The stage

proc fill {} {
  remove_fillers
  filler_placement $::env(FILL_CELLS)
  global_connect
}
proc slew_violations {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators
  }
  return [regexp -all -line {\(VIOLATED\)$} $report]
}
set drc_report $reports/skew_drc.rpt
set source_markers [expr {$source eq "6_skew" ? "$reports/skew_source_drc.rpt" : "$reports/eco_drc.rpt"}]
if {$source eq "6_skew" && [file exists $drc_report]} {
  file rename -force $drc_report $source_markers
}
file delete $drc_report

set before_setup [worst_slack -max]
set before_hold [worst_slack -min]
set before_slew [slew_violations]
set plan [skew_plan]

if {![llength $plan] && $before_hold >= 0 && $before_setup >= 0} {
  puts "eco skew: no branch to move and no violation, the database goes on unchanged"
  if {[file exists $source_markers]} {
    file copy -force $source_markers $drc_report
  }
  fill
  save_stage 6_skew
} else {
  # Nets' pins before the moves, by footprint, so that a net whose pins stay keeps its wires
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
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

  set top_layer $::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer $::env(GRT_ADJUSTMENT)
  global_route -start_incremental

  skew_apply $plan
  if {$before_setup < 5.0} {
    repair_timing -setup -setup_margin 15 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  }
  repair_timing -hold -hold_margin 3 -max_buffer_percent 10

  # Only new and resized cells are legalized.
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
      incr changed_cells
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
  puts "eco skew: $changed_cells cells changed"
  global_route -end_incremental -congestion_report_file $reports/congestion_skew.rpt -allow_congestion
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL" && (![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [net_pins $net])} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "eco skew: $unrouted nets to route"
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }

  set route_args [list -output_drc $drc_report -or_seed 1 -verbose 1 -droute_end_iter 30]
  proc skew_route {route_args} {
    for {set attempt 1} {1} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {detailed_route {*}$route_args} message]
      set output [utl::teeStringEnd]
      if {!$failed} {
        return
      }
      set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $output]
      if {![llength $pins] || $attempt == 3} {
        error "eco skew: detailed routing stopped: $message"
      }
      foreach {match pin} $pins {
        set name [string map [list \\ {}] $pin]
        set slash [string last / $name]
        set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
          error "eco skew: detailed routing stopped at $pin, whose instance is not found"
        }
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          puts "eco skew: net [$net getName] loses its wires, since pin $pin had no access point"
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  skew_route $route_args
  set antenna_round 0
  while {[check_antennas] && $antenna_round < 3} {
    repair_antennas -ratio_margin 20
    skew_route $route_args
    incr antenna_round
  }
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
  set marker_round 0
  while {[llength [marker_nets $drc_report]] && $marker_round < 2} {
    foreach net [marker_nets $drc_report] {
      puts "eco skew: net [$net getName] is routed again for a marker"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    skew_route $route_args
    incr marker_round
  }
  check_antennas -report_file $reports/skew_antennas.log
  if {![design_is_routed]} {
    error "eco skew: unrouted nets after the route"
  }
  fill
  check_placement -verbose
  global_connect
  save_stage 6_skew
}
write_def $build/6_skew.def
write_verilog $build/6_skew.v
write_verilog -include_pwr_gnd $build/6_skew_pg.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_skew.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/6_skew.spef
}
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
set report [open $reports/skew_slack.txt [expr {$round == 1 ? "w" : "a"}]]
puts $report "from $source"
puts $report [format "before  setup %.1f ps  hold %.1f ps  slew and capacitance violations %d" $before_setup $before_hold $before_slew]
puts $report [format "after   setup %.1f ps  hold %.1f ps  slew and capacitance violations %d  router markers %d" \
  [worst_slack -max] [worst_slack -min] [slew_violations] $markers]
close $report
report_tns >> $reports/skew_slack.txt
