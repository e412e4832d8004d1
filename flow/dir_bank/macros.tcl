# SRAM row along the bank's outer (south) edge
# Every SRAM pin sits on the macro's west edge, so the four stand upright as two back-to-back
# pairs: the outer two face the row's ends and the inner two face each other across the gap.

set srams [lsort [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  $inst getName
}]]
if {[llength $srams] != 4} {
  error "the bank needs four fakeregfile_128x64 macros, found [llength $srams]"
}

set sram_width 8.36
set inner_gap 15.0
set end_gap 7.8
set row_width [expr {4 * $sram_width + $inner_gap + 2 * $end_gap}]

# Row centred on the core, on the M4 track grid in y and starting on the site grid in x
set core [[ord::get_db_block] getCoreArea]
set row_left [expr {([ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$core xMax]] - $row_width) / 2}]
set row_left [expr {round($row_left / 0.054) * 0.054}]
set row_bottom [ord::dbu_to_microns [$core yMin]]
set lefts [list \
  [expr {$row_left + $end_gap}] \
  [expr {$row_left + $end_gap + $sram_width}] \
  [expr {$row_left + $end_gap + 2 * $sram_width + $inner_gap}] \
  [expr {$row_left + $end_gap + 3 * $sram_width + $inner_gap}]]
set orientations {R0 MY R0 MY}

foreach name $srams left $lefts orientation $orientations {
  place_macro -macro_name $name -location [list $left $row_bottom] -orientation $orientation -exact
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
