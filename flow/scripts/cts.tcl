# Clock tree and timing repair

source $::env(FLOW_DIR)/scripts/load.tcl
load_stage $build/4_place.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# flops, which costs hold buffers on every SRAM input. Their clock pins leave the net for the
# build and join the register tree's nearest leaf afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend sram_clocks $iterm
      $iterm disconnect
    }
  }
}

# Test-mode net
# The test-mode input drives the test enable of every clock gate. The constraints hold it at 0, so
# repair would leave it unbuffered, and it is repaired here with the case analysis lifted. The
# constraints are read again after the tree.
foreach port {scan_mode test_mode} {
  if {[llength [get_ports -quiet $port]]} {
    unset_case_analysis [get_ports $port]
  }
}
estimate_parasitics -placement
repair_design

# Scan output buffers
# The chains are stitched after the ports were buffered, so each scan output gets its buffer here.
# The last flop of a chain often has functional loads too, and they stay on its own net, so that
# the buffer carries the port alone.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ([string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1)} {
    continue
  }
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}_output_buffer]
  set port_net [odb::dbNet_create $block ${name}_port]
  # The chain's own net loses the port's name: kept, it is written to the netlist as the port's bit
  # itself, which then has two drivers and a loop through the buffer (the top's scan_out[21] and
  # scan_out[25], run T6h, whose gate-level workload run failed on it).
  if {[$net getName] eq [$bterm getName]} {
    $net rename ${name}_chain
  }
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# Top level: partition clock pins off the tree for the build
set tree_options {}
if {[llength $partitions]} {
  source $::env(FLOW_DIR)/scripts/cts_top.tcl
  detach_partition_clocks
}

# Tree
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 with 19.
set_wire_rc -clock -layer M5
# Sign-off holds clock pins to 60 ps at the typical corner, and routed leaves came out slower
# than the tree's estimate, so the tree is built to a tighter slew.
set_max_transition 45 -clock_path [all_clocks]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets {*}$tree_options

# SRAM leaf buffers
# Each SRAM's two clock pins load a leaf as much as a hundred flops, so every SRAM gets a leaf
# buffer of its own beside its pins. It copies the nearest leaf buffer of the register tree and
# hangs on the same net, so that the SRAM is clocked with the flops that feed it. Only a leaf that
# reaches the clock port through buffers alone will do, since the SRAMs are not behind any clock gate.
proc ungated {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc nearest_leaf {x y} {
  set best ""
  set best_distance 1e12
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf || ![ungated $inst]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return $best
}

set sram_count 0
foreach sram [lsort -unique [lmap iterm $sram_clocks {$iterm getInst}]] {
  set pins [lmap iterm $sram_clocks {
    if {[$iterm getInst] ne $sram} continue
    set iterm
  }]
  set pin_x 0
  set pin_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    incr pin_x $x
    incr pin_y $y
  }
  set pin_x [expr {$pin_x / [llength $pins]}]
  set pin_y [expr {$pin_y / [llength $pins]}]

  set leaf [nearest_leaf $pin_x $pin_y]
  if {$leaf eq ""} {
    error "no leaf of the register tree for [$sram getName]"
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] sram_clock_buffer_$sram_count]
  set net [odb::dbNet_create $block sram_clock_$sram_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  # Beside the pin edge, on the side away from the macro
  set box [$sram getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - [[$leaf getMaster] getWidth] - 500}]
  } else {
    set x [expr {[$box xMax] + 500}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  incr sram_count
}
set_propagated_clock [all_clocks]

# Top level: gated branches evened out, partitions fed
if {[llength $partitions]} {
  start_partition_feeds
  split_wide_leaves
  balance_clock_branches
  delay_partition_feeds
}

# Constraints again, now against the built tree
# at_mean_arrival gives the port budgets their reference pins once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Timing repair
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
# Every scan input between flops of different gated branches and every partition input needs
# delay at the fast corner, about a third of the flops, so the buffer allowance is raised.
# The margin covers the few picoseconds that flat timing finds beyond a partition's own.
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
save_stage 5_cts

# Reports
estimate_parasitics -placement
set reports $build/reports
report_worst_slack -max > $reports/cts_slack.txt
report_worst_slack -min >> $reports/cts_slack.txt
report_tns >> $reports/cts_slack.txt
report_clock_skew >> $reports/cts_slack.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/cts_endpoints.txt
report_checks -path_delay max -fields {slew cap fanout} > $reports/cts_worst_path.txt
report_checks -path_delay min -fields {slew cap fanout} > $reports/cts_worst_hold.txt
report_design_area
