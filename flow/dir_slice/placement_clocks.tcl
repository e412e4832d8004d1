# The top's clocks as its placement stages time them
#
# Placement times the top with ideal clocks: every register, clock gate and partition is clocked
# at the same instant. Once the tree is built two things differ, and both were read on the top's
# databases at the slow corner:
# - A clock gate's clock pin runs ahead of the registers below it by the gate's delay and the
#   tree under it: 100.3 ps at the median over the top's 111 gates on T11's global route (26.5 to
#   156.2 ps). On T12b the enable of u_lf_merge's first bank-0 entry gate read +159.4 ps at
#   placement and -57.2 ps at global route, where it was the worst path.
# - A partition is fed apart from the top's tree from the clock port on, so the 5% derates act on
#   the whole of both clock paths of a path between a partition and the top (the reports show no
#   reconvergence credit on them), each about 540 ps long at SS (T11's top registers: mean
#   540.7 ps): about 54 ps in all.
# Both are set here as clock latencies on pins, for the placement stages alone (the global
# placer's timing and the placement's setup repair); the tree stage and later stages time the
# built tree. A gate's clock pin leads by gate_lead and its output keeps the registers' instant;
# a partition's clock pin reads partition_ocv late and as much early, so that a partition's
# outputs lose it on setup as launches and its inputs as captures.

set placement_gate_lead 100.0
set placement_partition_ocv 54.0

proc model_placement_clocks {} {
  set gates 0
  set partitions 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match ICG* $master]} {
      set_clock_latency -$::placement_gate_lead [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]
      set_clock_latency 0 [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == GCLK"]
      incr gates
    } elseif {[[$inst getMaster] isBlock]} {
      set clock_pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == clk"]
      if {![llength $clock_pin]} {
        error "placement clocks: partition $name has no clk pin"
      }
      set_clock_latency -max $::placement_partition_ocv $clock_pin
      set_clock_latency -min -$::placement_partition_ocv $clock_pin
      incr partitions
    }
  }
  if {!$gates || !$partitions} {
    error "placement clocks: $gates clock gates and $partitions partitions found"
  }
  puts [format "placement clocks: %d clock gates lead by %.1f ps, %d partitions at +-%.1f ps" \
    $gates $::placement_gate_lead $partitions $::placement_partition_ocv]
}
