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
# the top places the pins over its south banks with this instead. Straps gives the layer's supply
# straps (width, spacing between the two nets, pitch, offset); tracks under them or too close to
# them are skipped, since a pin there could not leave the edge on its own layer.
proc bottom_rows {layer first last groups {straps {}}} {
  set block [ord::get_db_block]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
  set origin [ord::dbu_to_microns [lindex [[$block findTrackGrid $tech_layer] getGridX] 0]]
  set length 0.2

  # Free tracks
  set tracks {}
  for {set x [expr {$origin + ceil(($first - $origin) / $pitch) * $pitch}]} {$x <= $last} {set x [expr {$x + $pitch}]} {
    if {[llength $straps]} {
      lassign $straps strap_width strap_spacing strap_pitch strap_offset
      set band [expr {2 * $strap_width + $strap_spacing}]
      set into [expr {fmod($x - $strap_offset + $strap_pitch, $strap_pitch)}]
      if {$into < $band + 2 * $pitch || $into > $strap_pitch - 2 * $pitch} {
        continue
      }
    }
    lappend tracks $x
  }

  set total 0
  foreach names $groups {
    incr total [llength $names]
  }
  if {$total > [llength $tracks]} {
    error "bottom_rows: $total pins for [llength $tracks] free tracks on $layer"
  }
  set step [expr {[llength $tracks] / double($total)}]
  set index 0
  foreach names $groups {
    foreach name [lsort -dictionary $names] {
      set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
      place_pin -pin_name $name -layer $layer -location [list $x [expr {$length / 2}]] \
        -pin_size [list $width $length]
      incr index
    }
  }
}
