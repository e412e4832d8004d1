# Directory slice: the registers that the port budgets count from, sourced by the constraints of both modes
#
# The specification counts port budgets from the mean clock arrival at the registers (section *Clock trees*).
# Each clock's budgets count from the one register named here, so that every session that reads the slice's
# constraints times its ports alike: the flow's stages, sign-off at each corner, the written hand-off constraints
# and flat timing.
#
# Each register named is the top register nearest that mean at all three corners of sign-off on run L1's layout:
# within 0.6 ps of it for clk (6,734 registers) and 3.9 ps for reg_clk (72 registers). Once the tree is built,
# every budget is widened by port_widening on both sides, so that it also holds when counted from the mean.
# Before the tree every register takes the clock's ideal edge, which is the mean, so ports count from the clock
# alone and the budgets stand as the specification gives them.

# The signoff helper refuses to replace an input delay that has a reference pin, which crashes OpenSTA later.
source /opt/signoff/sdc.tcl

namespace eval ::slice_references {
  variable registers [dict create \
    clk {u_lf_merge.g_bank[1].u_buffer.g_entry[3].data[43]$_DFF_P_} \
    reg_clk {u_reg_port.reg_rdata[22]$_SDFFE_PN0P_}]
  variable widening 5

  proc tree_built {} {
    expr {[info exists ::clock_tree_built] && $::clock_tree_built}
  }
}

# The words '-clock CLOCK', with '-reference_pin PIN' of the clock's named register once the tree is built
proc port_clock {clock} {
  if {![::slice_references::tree_built]} {
    return [list -clock $clock]
  }
  set name [dict get $::slice_references::registers $clock]/CLK
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "port_clock: no register pin $name for $clock"
  }
  return [list -clock $clock -reference_pin $pin]
}

# Picoseconds by which each budget is widened: 5 once the tree is built, 0 before it
proc port_widening {} {
  expr {[::slice_references::tree_built] ? $::slice_references::widening : 0}
}
