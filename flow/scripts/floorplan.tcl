# Outline, macros, pins, taps and scan flops

source $::env(FLOW_DIR)/scripts/load.tcl
load_stage $build/1_synth.v

# Synthesis's buffers
# The mapper buffers every wide net by fanout alone, into chains of buffers in series, each driving
# ten loads and the next buffer, with no knowledge of where the loads will be. On the routed engine
# such chains lay across its crowded middle and back, five buffers and about 300 ps on the grant
# index's path (run N14s). A level that sets REMOVE_SYNTH_BUFFERS has them taken out here, and the
# repairs after placement buffer those nets by where their loads are.
# Buffers at a port, and those of a tie cell's net, stay: removed, they joined several output ports
# and a tie cell in one net, to which the scan stitching then tied the scan outputs (run N15, whose
# sign-off found scan_out[0] and scan_out[1] driven twice, a loop, and 8 outputs and a register that
# differed from the synthesized netlist).
proc ports_per_net {} {
  set counts [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getBTerms]] > 1} {
      dict set counts [$net getName] [llength [$net getBTerms]]
    }
  }
  return $counts
}
if {[env_or_empty REMOVE_SYNTH_BUFFERS] eq "1"} {
  set shared_before [ports_per_net]
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set at_port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        set at_port 1
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set at_port 1
        }
      }
    }
    if {$at_port} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  remove_buffers
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  puts "floorplan: [llength $kept] buffers at ports and tie cells kept"
  if {[ports_per_net] ne $shared_before} {
    error "removing synthesis's buffers joined ports in one net: [ports_per_net]"
  }
}

# Outline
# The die snaps to the placement grid, and the core keeps a margin for the partition's supply ring.
# A level with an outline script of its own derives the outline there instead.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set level_dir $::env(FLOW_DIR)/$level
if {[file exists $level_dir/outline.tcl]} {
  source $level_dir/outline.tcl
} else {
  set width [expr {round($::env(BLOCK_WIDTH) / $site_width) * $site_width}]
  set height [expr {round($::env(BLOCK_HEIGHT) / $row_height) * $row_height}]
  set margin [expr {8 * $row_height}]
}
initialize_floorplan \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Macros and pins
if {[file exists $level_dir/macros.tcl]} {
  source $level_dir/macros.tcl
}
source $level_dir/pins.tcl

# Taps
source $::env(TAPCELL_TCL)

# Scan flops
source $::env(FLOW_DIR)/scripts/scan_swap.tcl

# Outline report
source $::env(FLOW_DIR)/scripts/utilization.tcl
set report [open $build/reports/outline.txt w]
puts $report [outline_report]
close $report
puts [outline_report]

save_stage 2_floorplan
