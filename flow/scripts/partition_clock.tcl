# Mean clock arrival at a partition's registers from its clock pin, at the slow and the fast corner,
# from its final netlist and parasitics, run in sta by the top's ECO (flow/dir_slice/eco_skew.tcl).
# Each register counts midway between its early and late arrival, with the derates of the
# constraints, as the project's flat check reads it.
# Settings from the environment: PART_NAME (module), PART_NETLIST, PART_SPEF, PART_SLEW (ps, the
# clock pin's slew), SLOW_LIB_FILES, FAST_LIB_FILES, PART_EXTRA_LIBS (macro Liberty, both corners).
# Prints "partition clock: NAME registers N slow S fast F" in ps.

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(PART_EXTRA_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(PART_NETLIST)
link_design $::env(PART_NAME)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PART_SPEF)
}
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition $::env(PART_SLEW) [get_ports clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
worst_slack -max

set sums [dict create slow 0.0 fast 0.0]
set count 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_128x64"} {
    continue
  }
  set found [dict create]
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set fields [$path tag]
        if {[lindex $fields 3] eq "clk" && [lindex $fields 4] eq "^"} {
          dict lappend found [lindex $fields 1] [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
  }
  if {![dict exists $found slow] || ![dict exists $found fast]} {
    continue
  }
  foreach corner {slow fast} {
    set times [dict get $found $corner]
    dict set sums $corner [expr {[dict get $sums $corner] + ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }
  incr count
}
if {!$count} {
  puts "partition clock: $::env(PART_NAME) has no register reached by clk"
  exit 1
}
puts [format "partition clock: %s registers %d slow %.2f fast %.2f" $::env(PART_NAME) $count \
  [expr {[dict get $sums slow] / $count}] [expr {[dict get $sums fast] / $count}]]
