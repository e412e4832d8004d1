# Pin groups along the outline's edges

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

# Lays groups of port names end to end along one edge, each over a share of the span that
# follows its pin count. Edge is top, bottom, left or right, and the span runs from first
# to last in microns, along x or y.
proc edge_groups {edge first last groups} {
  set total 0
  foreach names $groups {
    incr total [llength $names]
  }
  set position $first
  foreach names $groups {
    if {![llength $names]} {
      continue
    }
    set span [expr {($last - $first) * [llength $names] / double($total)}]
    set_io_pin_constraint -pin_names $names \
      -region [format "%s:%.3f-%.3f" $edge $position [expr {$position + $span}]]
    set position [expr {$position + $span}]
  }
}

# Lays groups of port names end to end along the bottom edge, on the tracks of a vertical layer,
# each pin as far from the next as its group's share of the span allows. The pin placer counts
# no slot where a partition touches the edge, even on a layer that the partition leaves free, so
# the top places the pins over its south banks with this instead.
proc bottom_rows {layer first last groups} {
  set block [ord::get_db_block]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
  set origin [ord::dbu_to_microns [lindex [[$block findTrackGrid $tech_layer] getGridX] 0]]
  set length 0.2
  set total 0
  foreach names $groups {
    incr total [llength $names]
  }
  set step [expr {($last - $first) / double($total)}]
  set position $first
  foreach names $groups {
    foreach name [lsort -dictionary $names] {
      set x [expr {$origin + round(($position + $step / 2 - $origin) / $pitch) * $pitch}]
      place_pin -pin_name $name -layer $layer -location [list $x [expr {$length / 2}]] \
        -pin_size [list $width $length]
      set position [expr {$position + $step}]
    }
  }
}
