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
