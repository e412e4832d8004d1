# Abstract and timing views of a routed level, for one corner and one mode a session
# With several corners loaded, every view would get the slow clock-to-output. The views are
# written from the mode's SDC without its driving cells, which write_timing_model would
# otherwise count into every arc. The functional views (LEVEL_CORNER.lib) are the ones handed
# off. The flow's views (LEVEL_flow_CORNER.lib) keep scan_en free, so that the top's flow and
# sign-off time the scan paths through a partition too.

source $::env(FLOW_DIR)/scripts/load.tcl
set corner $::env(FLOW_CORNERS)
set mode $::env(VIEW_MODE)
set view [expr {$mode eq "flow" ? "${level}_flow_$corner" : "${level}_$corner"}]
set views $build/views
file mkdir $views

foreach sdc {func flow} {
  set source [open $::env(PROJECT_ROOT)/constraints/${level}_$sdc.sdc]
  set copy [open $views/${level}_$sdc.sdc w]
  foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
set ::env(SDC_FILE) $views/${level}_$mode.sdc

set ::clock_tree_built 1
load_stage $build/$::env(VIEW_SOURCE).odb
set_propagated_clock [all_clocks]
read_spef $build/$::env(VIEW_SOURCE).spef

# Clock pin slew
# Without it, every arc is taken at an ideal clock edge: on run T7 bank 1's rsp_valid arc came out
# 12.2 ps shorter than the flat netlist with 45 ps at the pin, and 12.0 ps longer once written with
# that slew. The top drives each partition's clock pin from a BUFx12f beside it, which gave 19.6 ps
# at SS and 12.1 ps at FF on bank 0 of that run (the one pin driven so); the typical corner takes
# the middle. The top's tree stage reports each pin's slew against these figures.
set clock_pin_slew [dict create slow 20.0 typical 16.0 fast 12.0]
set_input_transition [dict get $clock_pin_slew $corner] [get_ports clk]

write_timing_model -library_name $view -cell_name $level $views/$view.lib
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# Early view
# write_timing_model gives each clock-to-output arc from the latest path to the pin and uses it for
# the early path too: on bank 2's rsp_msg[73] the earliest path was 17 ps sooner (run T7), which
# hides hold misses from the top. The early view is the same model with each such arc moved back by
# the pin's spread between its latest and earliest arrival, found here without derates and port
# delays as write_timing_model takes them. The top reads it for min delays alone.
unset_timing_derate
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    unset_input_delay $port
  }
}
set spreads [dict create]
set widest 0.0
set widest_pin ""
foreach port [all_outputs] {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  foreach edge {rise fall} {
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {$late eq "" || $early eq "" || abs($late) > 1e20 || abs($early) > 1e20} {
      continue
    }
    set spread [expr {$late - $early}]
    if {$spread < 0} {
      error "$name: earliest $edge arrival $early after the latest $late"
    }
    dict set spreads $name $edge $spread
    if {$spread > $widest} {
      set widest $spread
      set widest_pin "$name $edge"
    }
  }
}

set handle [open $views/$view.lib]
set lines [split [read $handle] "\n"]
close $handle
set out [open $views/${view}_early.lib w]
set pin ""
set clocked 0
set table ""
set moved 0
foreach line $lines {
  if {[regexp {^\s*library\s*\(} $line]} {
    regsub {\(.*\)} $line "(${view}_early)" line
  } elseif {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
    set pin $name
    set clocked 0
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set clocked 0
  } elseif {[regexp {timing_type\s*:\s*rising_edge} $line]} {
    set clocked 1
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {$clocked && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
    set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    if {![dict exists $spreads $pin $edge]} {
      error "no arrival at output $pin ($edge) for its early arc"
    }
    set spread [dict get $spreads $pin $edge]
    set shifted [lmap value [split $values ,] { format %.5f [expr {[string trim $value] - $spread}] }]
    set line $head[join $shifted ,]$tail
    incr moved
  }
  puts $out $line
}
close $out
puts [format "views: %d early clock-to-output tables, widest spread %.1f ps (%s)" $moved $widest $widest_pin]
if {!$moved} {
  error "no clock-to-output arc found for the early view"
}
