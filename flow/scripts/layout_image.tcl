# Shapes of a placed level for its picture, and the bank's congestion estimate
# Writes IMAGE_SHAPES (kind and box in um, one instance or pin a line) and, with IMAGE_RUDY set,
# the RUDY heat map as CSV. The heat map needs the GUI, which runs offscreen.

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

proc box_um {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set shapes [open $::env(IMAGE_SHAPES) w]
puts $shapes "die [box_um [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|ICG)} $name]} {
    set kind register
  } elseif {[string match *_SL $name]} {
    set kind slvt
  } elseif {[string match *_L $name]} {
    set kind lvt
  } else {
    set kind rvt
  }
  puts $shapes "$kind [box_um [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    puts $shapes "pin [box_um [$pin getBBox]]"
  }
}
close $shapes

if {[info exists ::env(IMAGE_RUDY)]} {
  gui::set_heatmap RUDY rebuild
  gui::dump_heatmap RUDY $::env(IMAGE_RUDY)
}
