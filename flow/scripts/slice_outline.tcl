# Places of the partitions in the top's outline
# Two banks and a channel set the width. Two banks, the engine and two channels set the height.
# Both round up so that every partition lands on the placement and track grids: the east banks on
# the column grid, the engine and the north banks on the row grid. The top's outline and the
# engine's table pins both read this, so that the table pins stand straight across the channel.

set slice_channel 10.0
set slice_column_grid 0.432
set slice_row_grid 2.16

proc slice_outline {bank_width bank_height engine_width engine_height} {
  set channel $::slice_channel
  set column_grid $::slice_column_grid
  set row_grid $::slice_row_grid
  set east_bank_x [expr {ceil(($bank_width + $channel) / $column_grid) * $column_grid}]
  set width [expr {$east_bank_x + $bank_width}]
  set engine_y [expr {ceil(($bank_height + $channel) / $row_grid) * $row_grid}]
  set engine_x [expr {round(($width - $engine_width) / 2 / $column_grid) * $column_grid}]
  set north_bank_y [expr {$engine_y + $engine_height + ($engine_y - $bank_height)}]
  set height [expr {$north_bank_y + $bank_height}]
  return [dict create east_bank_x $east_bank_x width $width engine_x $engine_x engine_y $engine_y \
    north_bank_y $north_bank_y height $height]
}
