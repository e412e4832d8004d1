# Partitions
# The banks sit in the corners, each mirrored so that its port edge faces the horizontal spine,
# and the engine sits at the spine's centre. Banks are named by the top's instances:
# u_bank0 north-west, u_bank1 north-east, u_bank2 south-west and u_bank3 south-east.

proc partition_instances {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

set banks [partition_instances dir_bank]
set engines [partition_instances dir_engine]
if {[llength $banks] != 4 || [llength $engines] != 1} {
  error "the top needs four dir_bank and one dir_engine, found [llength $banks] and [llength $engines]"
}

set places [list \
  [list 0.0 $north_bank_y MX] \
  [list $east_bank_x $north_bank_y R180] \
  [list 0.0 0.0 R0] \
  [list $east_bank_x 0.0 MY]]
foreach name $banks place $places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
place_macro -macro_name [lindex $engines 0] -location [list $engine_x $engine_y] -orientation R0 -exact

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows at the die's top and bottom edges
# The core is the whole die, so the rails of its first and last rows would hang over the edge
# in the channel between the banks. Those rows go.
set die_top [[[ord::get_db_block] getDieArea] yMax]
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == $die_top} {
    odb::dbRow_destroy $row
  }
}

# Routing keep-out along the partitions' edges
# A partition's abstract obstructs M1 to M5 over its whole outline, and the router let top wires end
# on M2 within a few nanometres of it: routing in run T8 (M2 spacing between the engine's abstract and
# a scan net at x = 55.722 um, beside its west edge at 55.728), as on T6l, and its ECO rounds kept up
# to four such markers through 30 iterations and two reroutes of their nets. A strip 0.1 um wide on M2
# and M3 outside each partition's edge keeps the top's lower wires off it. The partitions' pins lie on
# M4 and M5, and the top's cells stay 2.16 um from the partitions, so the strips block no pin. They go
# in before anything is routed: laid over T8's routed wires, they stopped the router (DRT-1231).
set keepout_width [ord::microns_to_dbu 0.1]
set die [[ord::get_db_block] getDieArea]
set strips 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {max([$box xMin] - $keepout_width, [$die xMin])}]
  set x2 [expr {min([$box xMax] + $keepout_width, [$die xMax])}]
  set y1 [expr {max([$box yMin] - $keepout_width, [$die yMin])}]
  set y2 [expr {min([$box yMax] + $keepout_width, [$die yMax])}]
  foreach layer_name {M2 M3} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach rect [list \
      [list $x1 $y1 [$box xMin] $y2] \
      [list [$box xMax] $y1 $x2 $y2] \
      [list $x1 $y1 $x2 [$box yMin]] \
      [list $x1 [$box yMax] $x2 $y2]] {
      lassign $rect a b c d
      if {$c > $a && $d > $b} {
        odb::dbObstruction_create [ord::get_db_block] $layer $a $b $c $d
        incr strips
      }
    }
  }
}
puts "floorplan: $strips routing keep-out strips on M2 and M3 along the partitions' edges"
