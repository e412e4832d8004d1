# Directory slice: the registers that the port budgets count from, sourced by the constraints of both modes
#
# The specification counts port budgets from the mean clock arrival at the registers (section *Clock trees*).
# Each clock's budgets count from the one register named here, so that every session that reads the slice's
# constraints counts its ports from the same clock pin: the flow's stages, sign-off at each corner, the written
# hand-off constraints and flat timing.
#
# Once the tree is built, each session measures how far the named register's clock arrival lies from the mean of
# its clock at every corner that it has loaded (the mean and the arrivals as the signoff helper sourced below takes
# them, midway between early and late), and moves each budget by that offset, so that it holds against the mean at
# each of those corners, and by a margin of 5 ps on top. With offsets o from the lowest to the highest over the
# corners, counted from the named register:
#
#   input maximum   budget + margin - lowest o      output maximum   budget + margin + highest o
#   input minimum   -margin - highest o             output minimum   -margin + lowest o
#
# Against the mean at a corner (an input delay adds that corner's o, an output delay takes it away) every maximum is
# then at least the budget plus the margin and every minimum at most minus the margin, wherever the tree has put the
# named register. Before the tree every register takes the clock's ideal edge, which is the mean, so ports count
# from the clock alone and the budgets stand as the specification gives them.
#
# Each register named is the top register that lay nearest that mean at all three corners of sign-off on run L1's
# layout; the top's ECO stage moves it towards the mean of its clock (flow/dir_slice/eco_repair.tcl), which keeps the
# offsets, and so the budgets' moves, small.

# The signoff helper refuses to replace an input delay that has a reference pin, which crashes OpenSTA later.
source /opt/signoff/sdc.tcl

namespace eval ::slice_references {
  variable registers [dict create \
    clk {u_lf_merge.g_bank[1].u_buffer.g_entry[3].data[43]$_DFF_P_} \
    reg_clk {u_reg_port.reg_rdata[22]$_SDFFE_PN0P_}]
  variable margin 5
  # {clock {lowest highest}}: the offsets measured when port_clock last ran for the clock
  variable offsets [dict create]

  proc tree_built {} {
    expr {[info exists ::clock_tree_built] && $::clock_tree_built}
  }

  # {lowest highest}: the named register's clock arrival less the mean of its clock, over the session's corners,
  # in the session's time unit
  proc measure {clock pin} {
    lassign [::clock_arrival::measure $clock] name pins means
    # A session that keeps the clock ideal (signoff's early runs) puts every register at the ideal edge, the mean.
    if {![dict size $means] && ![[sta::find_clock $clock] is_propagated]} {
      return {0.0 0.0}
    }
    if {![dict size $means]} {
      error "slice references: $clock has no clock arrival at its registers once the tree is built"
    }
    set wanted [sta::get_full_name $pin]
    set arrivals {}
    dict for {register corners} $pins {
      if {[sta::get_full_name $register] eq $wanted} {
        set arrivals $corners
        break
      }
    }
    if {![dict size $arrivals]} {
      error "slice references: $wanted is no register of $clock"
    }
    set found {}
    dict for {corner mean} $means {
      if {![dict exists $arrivals $corner]} {
        error "slice references: $wanted has no clock arrival at corner $corner"
      }
      lappend found [sta::time_sta_ui [expr {[dict get $arrivals $corner] - $mean}]]
    }
    return [list [tcl::mathfunc::min {*}$found] [tcl::mathfunc::max {*}$found]]
  }

  proc offset {clock side} {
    variable offsets
    if {![tree_built]} {
      return 0.0
    }
    if {![dict exists $offsets $clock]} {
      error "slice references: port_clock $clock has not run in this session"
    }
    lassign [dict get $offsets $clock] lowest highest
    return [expr {$side eq "lowest" ? $lowest : $highest}]
  }

  proc margin {} {
    variable margin
    expr {[tree_built] ? $margin : 0}
  }
}

# The words '-clock CLOCK', with '-reference_pin PIN' of the clock's named register once the tree is built, when
# that register's offsets from the mean are measured for the budgets below
proc port_clock {clock} {
  if {![::slice_references::tree_built]} {
    return [list -clock $clock]
  }
  set name [dict get $::slice_references::registers $clock]/CLK
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "port_clock: no register pin $name for $clock"
  }
  set offsets [::slice_references::measure $clock $pin]
  dict set ::slice_references::offsets $clock $offsets
  puts [format "slice references: %s counts from %s, %+.2f to %+.2f from the mean over the corners, margin %s" \
    $clock $name {*}$offsets [::slice_references::margin]]
  return [list -clock $clock -reference_pin $pin]
}

# Port delays of a budget of the clock, counted from its named register (the table at the top of this file)
proc input_max {clock budget} {
  expr {$budget + [::slice_references::margin] - [::slice_references::offset $clock lowest]}
}

proc input_min {clock} {
  expr {-[::slice_references::margin] - [::slice_references::offset $clock highest]}
}

proc output_max {clock budget} {
  expr {$budget + [::slice_references::margin] + [::slice_references::offset $clock highest]}
}

proc output_min {clock} {
  expr {-[::slice_references::margin] + [::slice_references::offset $clock lowest]}
}
