# Top outline from the partitions' own outlines
# Two banks and a 10 um channel set the width. Two banks, the engine and two 10 um channels set
# the height. Both round up so that every partition lands on the placement and track grids.

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size dir_bank] bank_width bank_height
lassign [master_size dir_engine] engine_width engine_height

set channel 10.0
set column_grid 0.432
set row_grid 2.16

# East banks stand on the column grid, the engine and the north banks on the row grid.
set east_bank_x [expr {ceil(($bank_width + $channel) / $column_grid) * $column_grid}]
set width [expr {$east_bank_x + $bank_width}]
set engine_y [expr {ceil(($bank_height + $channel) / $row_grid) * $row_grid}]
set engine_x [expr {round(($width - $engine_width) / 2 / $column_grid) * $column_grid}]
set north_bank_y [expr {$engine_y + $engine_height + ($engine_y - $bank_height)}]
set height [expr {$north_bank_y + $bank_height}]
set margin 0.0
