# Holds a level's databases and the flow's settings to the floorplan and scan targets.
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl with CHECK_DB (the database),
# CHECK_PART and FLOW_VARS (the level's settings) in the environment. CHECK_PART start reads the
# floorplan's database for the starting utilization alone; layout reads a placed or final database
# for everything else. Exits with 1 on any failure.

source $::env(FLOW_VARS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set level [$block getName]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]

# Utilization: cells, taps and macros over the core
# The fill and decap cells of a routed database are left out (a routed engine read 100 %).
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    if {[$master getName] ni $::env(FILL_CELLS)} {
      set cell_area [expr {$cell_area + $area}]
    }
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Starting utilization
# The requirement is a figure with no tolerance: the floorplan may not start above it, nor more
# than half a point below it, which would be a larger core than the figure gives.
if {$::env(CHECK_PART) eq "start"} {
  if {![info exists ::env(CORE_UTILIZATION_TARGET)]} {
    puts "starting utilization [format %.2f $utilization] % (no requirement at $level)"
  } else {
    set target $::env(CORE_UTILIZATION_TARGET)
    puts [format "starting utilization %.2f %% (requirement %s %%), %.1f um2 of cells and macros in %.1f um2 of core" \
      $utilization $target [expr {$cell_area + $macro_area}] $core_area]
    if {$utilization > $target + 0.005} {
      fail [format "starting utilization %.2f %% is over the required %s %%" $utilization $target]
    } elseif {$utilization < $target - 0.5} {
      fail [format "starting utilization %.2f %% is more than half a point under the required %s %%" $utilization $target]
    }
  }
  if {[llength $failures]} {
    puts "floorplan check of $level: [llength $failures] failures"
    exit 1
  }
  puts "floorplan check of $level (start): pass"
  exit 0
} elseif {$::env(CHECK_PART) ne "layout"} {
  puts "FAIL CHECK_PART is '$::env(CHECK_PART)', neither start nor layout"
  exit 1
}
puts [format "utilization %.1f %% at [file rootname [file tail $::env(CHECK_DB)]]" $utilization]

# Threshold voltage mix of the standard cells, taps, fill and decaps aside (a routed database holds
# them, and they would dilute the share)
set vt_counts {L 0 R 0 SL 0}
set logic_cells 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master getName] in $::env(FILL_CELLS)
      || ![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    continue
  }
  dict incr vt_counts $flavor
  incr logic_cells
}
if {$logic_cells} {
  set shares [dict map {flavor count} $vt_counts {expr {100.0 * $count / $logic_cells}}]
  puts [format "vt mix LVT %.1f %%, RVT %.1f %%, SLVT %.1f %% of %d cells" \
    [dict get $shares L] [dict get $shares R] [dict get $shares SL] $logic_cells]
  if {[dict get $shares SL] > 35.0} {
    fail [format "SLVT is %.1f %% of the cells, over 35 %%" [dict get $shares SL]]
  }
}

# Macros: inside the core, apart from each other, orientation, and keep-outs clear of cells
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach macro $macros {
  set name [$macro getName]
  lassign [box_of $macro] x0 y0 x1 y1
  lassign $core_box cx0 cy0 cx1 cy1
  if {$x0 < $cx0 - 1e-3 || $y0 < $cy0 - 1e-3 || $x1 > $cx1 + 1e-3 || $y1 > $cy1 + 1e-3} {
    fail "macro $name lies outside the core"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$macro getPlacementStatus])"
  }
  set orientation [$macro getOrient]
  set master [[$macro getMaster] getName]
  if {$master eq "fakeregfile_128x64" && $orientation ni {R0 MY}} {
    fail "SRAM $name stands $orientation, where only R0 and MY keep it upright"
  }
  if {$master eq "dir_bank"} {
    set north [expr {($y0 + $y1) / 2 > $die_height / 2}]
    set allowed [expr {$north ? {MX R180} : {R0 MY}}]
    if {$orientation ni $allowed} {
      fail "bank $name stands $orientation, so its port edge does not face the spine"
    }
  }
  foreach other $macros {
    if {$other ne $macro && [string compare [$other getName] $name] > 0 && [overlap [box_of $macro] [box_of $other]]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
foreach macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  set intruders 0
  foreach inst $cells {
    if {[$inst isPlaced] && [overlap $keepout [box_of $inst]]} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$intruders cells lie in the keep-out of [$macro getName]"
  }
}

# Keep-out beside each SRAM's pin edge, the end caps aside
# The pins lie on the master's west edge, which mirroring turns east.
set pin_keepout 4.32
foreach macro $macros {
  if {[[$macro getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  lassign [box_of $macro] x0 y0 x1 y1
  if {[$macro getOrient] in {MY R180}} {
    set keepout [list [expr {$x1 + 0.001}] $y0 [expr {$x1 + $pin_keepout - 0.001}] $y1]
  } else {
    set keepout [list [expr {$x0 - $pin_keepout + 0.001}] $y0 [expr {$x0 - 0.001}] $y1]
  }
  set intruders 0
  foreach inst $cells {
    if {[$inst isPlaced] && [[$inst getMaster] getType] ni {CORE_SPACER ENDCAP CORE_WELLTAP}
        && ![string match TAPCELL* [[$inst getMaster] getName]] && [overlap $keepout [box_of $inst]]} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$intruders cells lie within $pin_keepout um of the pin edge of [$macro getName]"
  }
}

# Top outline and channels
if {$level eq "dir_slice"} {
  set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
  if {$aspect > 1.25} {
    fail [format "die aspect %.3f is over 1.25" $aspect]
  }
  foreach macro $macros {
    foreach other $macros {
      if {[string compare [$other getName] [$macro getName]] <= 0} {
        continue
      }
      lassign [box_of $macro] ax0 ay0 ax1 ay1
      lassign [box_of $other] bx0 by0 bx1 by1
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set facing_x [expr {$gap_x > 0 && $gap_y < 0}]
      set facing_y [expr {$gap_y > 0 && $gap_x < 0}]
      set gap [expr {$facing_x ? $gap_x : ($facing_y ? $gap_y : 0)}]

      # A gap with another partition in it is no channel.
      if {$facing_x} {
        set channel [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      } else {
        set channel [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      }
      foreach third $macros {
        if {$third ne $macro && $third ne $other && [overlap $channel [box_of $third]]} {
          set gap 0
        }
      }
      if {$gap > 12.0} {
        fail [format "channel of %.2f um between %s and %s is over 12 um" $gap [$macro getName] [$other getName]]
      }
    }
  }
}

# Pin edges, by the plan's interfaces
set edges(dir_bank) {* top}
set edges(dir_engine) {
  tbl_* {top bottom}
  prx_lf_* left prx_cmd_* left csr_* left err_* left scan_* left clk left rst_n left
  prx_rl_* right prx_rp_* right
}
set edges(dir_slice) {lf_* left rl_* right * bottom}
proc pin_edge {bterm} {
  global die_width die_height
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set distances [list [list left $x] [list right [expr {$die_width - $x}]] [list bottom $y] [list top [expr {$die_height - $y}]]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}
set top_layer [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    fail "pin $name is not placed"
    continue
  }
  set edge [pin_edge $bterm]
  foreach {pattern allowed} $edges($level) {
    if {[string match $pattern $name]} {
      if {$edge ni $allowed} {
        fail "pin $name is on the $edge edge, where the plan puts it on $allowed"
      }
      break
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        fail "pin $name is on [[$box getTechLayer] getName], above $::env(MAX_ROUTING_LAYER)"
      }
    }
  }
}

# Routing layers of the flow's settings
set layer_limit [expr {$level eq "dir_slice" ? "M7" : "M5"}]
if {$::env(MAX_ROUTING_LAYER) ne $layer_limit} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), where the plan gives $level $layer_limit"
}
if {$level ne "dir_slice" && $::env(SUPPLY_PIN_LAYER) ne "M5"} {
  fail "supply pins on $::env(SUPPLY_PIN_LAYER), where partitions take them on M5"
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || ![llength [$supply getSWires]]} {
    fail "supply $net has no grid"
    continue
  }
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$level ne "dir_slice" && $layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        fail "supply $net has a wire on [$layer getName], above $::env(MAX_ROUTING_LAYER)"
        break
      }
    }
  }
}

# Scan chains: each own chain runs from its scan_in through SI and QN to its scan_out,
# with any buffers that repair put on the way.
proc next_on_chain {net scan_out} {
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[lsearch -exact [$net getBTerms] $scan_out] >= 0} {
      return $scan_out
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $inst
      }
      if {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      }
    }
  }
  return ""
}

# Clock port behind a flop's clock pin, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

set on_chain {}
set own_chains {}
foreach entry $::env(SCAN_OWN_CHAINS) {
  lassign [split $entry :] index clock
  lappend own_chains $index
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "scan chain $index has no scan_in\[$index\] or scan_out\[$index\] port"
    continue
  }
  set length 0
  set reached 0
  set foreign 0
  set net [$scan_in getNet]
  while {$net ne "NULL"} {
    set next [next_on_chain $net $scan_out]
    if {$next eq $scan_out} {
      set reached 1
      break
    }
    if {$next eq "" || [dict exists $on_chain [$next getName]]} {
      break
    }
    incr length
    dict set on_chain [$next getName] 1
    if {[clock_root $next] ne $clock} {
      incr foreign
    }
    set net [[$next findITerm QN] getNet]
  }
  if {!$reached} {
    fail "scan chain $index does not reach scan_out\[$index\] (broke after $length flops)"
  } elseif {$length == 0} {
    fail "scan chain $index holds no flop"
  } elseif {$length > $::env(SCAN_MAX_LENGTH)} {
    fail "scan chain $index holds $length flops, over $::env(SCAN_MAX_LENGTH)"
  } elseif {$foreign} {
    fail "scan chain $index holds $foreign flops that are not clocked from $clock"
  } else {
    puts "scan chain $index: $length flops on $clock"
  }
}
set off_chain 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFFH|DFFL|SDFH|SDFL)} $master] && ![dict exists $on_chain [$inst getName]]} {
    incr off_chain
  }
}
if {$off_chain} {
  fail "$off_chain flops are on no scan chain"
}

# Partition chains
# Every other scan port pair must reach the scan pins of the same bit on one partition, through
# any buffers that the flow put on the way.
proc partition_pin {net direction} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] && [string match scan_* [[$iterm getMTerm] getName]]} {
        return "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      if {![regexp {^(BUF|HB)} [$master getName]]} {
        continue
      }
      if {$direction eq "in" && [[$iterm getMTerm] getName] eq "A"} {
        lappend frontier [[$inst findITerm Y] getNet]
      } elseif {$direction eq "out" && [[$iterm getMTerm] getName] eq "Y"} {
        lappend frontier [[$inst findITerm A] getNet]
      }
    }
  }
  return ""
}

set scan_ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    incr scan_ports
  }
}
for {set index 0} {$index < $scan_ports} {incr index} {
  if {$index in $own_chains} {
    continue
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
    fail "scan chain $index is neither an own chain nor wired to a partition"
    continue
  }
  set entry [partition_pin [$scan_in getNet] in]
  set exit [partition_pin [$scan_out getNet] out]
  regexp {^(.*)/scan_in(.*)$} $entry -> entry_inst entry_bit
  regexp {^(.*)/scan_out(.*)$} $exit -> exit_inst exit_bit
  if {$entry eq "" || $exit eq "" || $entry_inst ne $exit_inst || $entry_bit ne $exit_bit} {
    fail "scan chain $index runs from $entry to $exit, not through one partition chain"
  } else {
    puts "scan chain $index: through $entry_inst chain $entry_bit"
  }
}

if {[llength $failures]} {
  puts "floorplan check of $level: [llength $failures] failures"
  exit 1
}
puts "floorplan check of $level: pass"
