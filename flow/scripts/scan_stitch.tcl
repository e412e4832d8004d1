# Scan chains by location
# Each chain stays in one clock domain. Its flops are taken in a serpentine over horizontal bands
# of the placed core and cut into chains of equal length. SDFH has only QN, so every chain inverts.

set block [ord::get_db_block]

# Clock port behind a flop, through clock gates, buffers and inverters
set clock_roots {}
proc clock_root {net} {
  global clock_roots
  set start [$net getName]
  if {[dict exists $clock_roots $start]} {
    return [dict get $clock_roots $start]
  }
  set root ""
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set root [[lindex $ports 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  dict set clock_roots $start $root
  return $root
}

# Scan flops of each clock domain, in serpentine order
set band_height 5.0
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  dict lappend flops $root [list $band $along $inst]
}

# Own chains, each as index:clock
set chains {}
foreach entry $::env(SCAN_OWN_CHAINS) {
  lassign [split $entry :] index clock
  dict lappend chains $clock $index
}

proc scan_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# The constant that synthesis left on a scan output goes, with its tie cell and buffers, once
# nothing else reads them.
proc free_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers} {
      break
    }
    odb::dbNet_destroy $net
    set net "NULL"
    if {$driver ne "" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set net [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
  }
}

set report [open $::env(FLOW_LEVEL_DIR)/reports/scan_chains.txt w]
dict for {clock indices} $chains {
  if {![dict exists $flops $clock]} {
    puts "scan: no flop is clocked from $clock, so chains $indices stay open"
    continue
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]] {
    lindex $entry 2
  }]
  set total [llength $ordered]
  set count [llength $indices]
  set first 0
  foreach index $indices {
    set length [expr {($total - $first) / $count}]
    incr count -1
    set chain [lrange $ordered $first [expr {$first + $length - 1}]]
    incr first $length

    # A synchronizer's first stage must not drive the scan output.
    if {[llength $chain] > 1 && [string match *first_stage* [[lindex $chain end] getName]]} {
      set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }

    set previous [scan_net [$block findBTerm "scan_in\[$index\]"]]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    free_output $scan_out
    $scan_out connect $previous
    puts $report "chain $index clock $clock length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  }
}
close $report
puts "scan: [llength [dict keys $flops]] clock domains, chains in [file tail $::env(FLOW_LEVEL_DIR)]/reports/scan_chains.txt"
