# Keep-out beside the SRAMs' pin edges
# Every SRAM pin lies on the macro's pin edge on M4, and each needs its own M4 stub and a via up
# into the channel beside that edge. The rows already stop 2 um short of a macro. In run B5 a
# repair buffer on the first site beyond that halo, 2.2 um from the inner pair's pin edge, left
# the router one marker there (a short against the SRAM's M4 obstruction, on a net that had to
# come down from M5 over the macro's edge). No cell is placed within 4.32 um of a pin edge, for
# the macro's full height. The keep-out starts beyond the end caps that close the rows at 2.05 to
# 2.16 um from the edge, which stay where they are.

set halo [ord::microns_to_dbu 2.16]
set keepout [ord::microns_to_dbu 4.32]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  # The master's pins are on its west edge, which mirroring about the y axis turns east.
  if {[$inst getOrient] in {MY R180}} {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {[$box xMax] + $keepout}]
  } else {
    set x1 [expr {[$box xMin] - $keepout}]
    set x2 [expr {[$box xMin] - $halo}]
  }
  odb::dbBlockage_create [ord::get_db_block] $x1 [$box yMin] $x2 [$box yMax]
}
