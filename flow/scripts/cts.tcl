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

# Tree
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 with 19.
set_wire_rc -clock -layer M5
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets

# SRAM clock pins back on the nearest leaf of the register tree
# Only a leaf that reaches the clock port through buffers alone will do, since the SRAMs are not
# behind any clock gate.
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
      set best $net
    }
  }
  return $best
}
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set leaf [nearest_leaf $x $y]
  if {$leaf eq ""} {
    error "no leaf of the register tree for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $leaf
}
set_propagated_clock [all_clocks]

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
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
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
