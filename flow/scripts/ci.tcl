# Checks of a partition after global placement: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supplies. Exits with 1 on any failure.

source $::env(FLOW_DIR)/scripts/load.tcl
load_stage $build/4_1_global.odb
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Unconstrained endpoints and the rest of check_setup, in the flow's mode
with_output_to_variable setup_messages {
  check_setup -verbose
}
if {[string trim $setup_messages] ne ""} {
  puts $setup_messages
  fail "check_setup is not clean"
}

# Constraints that match nothing, in the flow's SDC and then each mode's
foreach sdc [list $::env(SDC_FILE) {*}[glob $::env(PROJECT_ROOT)/constraints/${level}_*.sdc]] {
  if {$sdc ne $::env(SDC_FILE)} {
    with_output_to_variable ::sdc_messages {
      read_sdc $sdc
    }
  }
  foreach line [split $::sdc_messages "\n"] {
    if {[string match "*not found*" $line]} {
      fail "[file tail $sdc]: $line"
    }
  }
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart, and upright
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[[$macro getMaster] getName] eq "fakeregfile_128x64" && [$macro getOrient] ni {R0 MY}} {
    fail "SRAM $name stands [$macro getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare [$other getName] $name] > 0
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# Supplies: every supply pin on its net, and each net a connected grid. Cells are not on
# their rows yet, so the grid is checked as at the floorplan.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  fail "$floating supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supply $net: $message"
  }
}

if {$failures} {
  puts "ci: $level fails $failures checks after global placement"
  exit 1
}
puts "ci: $level passes its checks after global placement"
