# The bank's repair on the routed database, sourced by the ECO stage in place of its own, once the
# incremental global route has started

# Far clock leaves
# The tree builder can leave a leaf buffer far from its registers: on run L1 five leaves of the write
# buffer's gated clocks (u_correct.u_forward) stood 30 to 33 um east of their six or seven flops, with
# the wire running beside the SRAM row, and six clock pins read 91.4 ps of slew at the typical corner
# in sign-off against 60. Each leaf whose loads are all clock pins and whose driver lies more than
# 20 um from their centre moves to that centre, and the stage legalizes it with the other moved cells.
set far_leaves 0
foreach driver [$block getInsts] {
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set net [[$driver findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {![llength $loads] || [llength [lsearch -all -inline -not [lmap iterm $loads {[$iterm getMTerm] getName}] CLK]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center_x [expr {$sum_x / [llength $loads]}]
  set center_y [expr {$sum_y / [llength $loads]}]
  lassign [$driver getLocation] driver_x driver_y
  if {abs($center_x - $driver_x) + abs($center_y - $driver_y) > 20000} {
    $driver setLocation $center_x $center_y
    lappend moved_cells [$driver getName]
    incr far_leaves
  }
}
puts "eco: $far_leaves clock leaf buffers moved to their registers"

# The stage's own repair
if {$before_slew > 0} {
  repair_design -slew_margin 20 -cap_margin 20
}
if {$setup_short && $source eq "6_final"} {
  repair_timing -setup -setup_margin 15
} elseif {$setup_short} {
  repair_timing -setup -setup_margin 15 -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
