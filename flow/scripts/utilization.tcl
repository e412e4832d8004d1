# Cell and macro area against the core, as sign-off counts utilization

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# {cell_area macro_area core_area core_width core_height}
proc core_usage {} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    if {[$master isBlock]} {
      set macros [expr {$macros + [area_of $inst]}]
    } else {
      set cells [expr {$cells + [area_of $inst]}]
    }
  }
  set core [$block getCoreArea]
  set core_width [ord::dbu_to_microns [$core dx]]
  set core_height [ord::dbu_to_microns [$core dy]]
  return [list $cells $macros [expr {$core_width * $core_height}] $core_width $core_height]
}

proc outline_report {} {
  lassign [core_usage] cells macros core core_width core_height
  set die [[ord::get_db_block] getDieArea]
  set margin [expr {[ord::dbu_to_microns [$die dx]] - $core_width}]
  set lines [list \
    [format "die            %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] \
    [format "core           %.3f x %.3f um, %.1f um2" $core_width $core_height $core] \
    [format "cells          %.1f um2" $cells] \
    [format "macros         %.1f um2" $macros] \
    [format "utilization    %.1f %%" [expr {100.0 * ($cells + $macros) / $core}]]]
  if {[info exists ::env(CORE_UTILIZATION_TARGET)]} {
    set target [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
    set needed [expr {($cells + $macros) / $target}]
    lappend lines \
      [format "target         %s %%, so a core of %.1f um2" $::env(CORE_UTILIZATION_TARGET) $needed] \
      [format "at this height %.2f um wide, a die %.2f um wide" [expr {$needed / $core_height}] [expr {$needed / $core_height + $margin}]] \
      [format "at this aspect %.2f x %.2f um core" [expr {sqrt($needed * $core_width / $core_height)}] [expr {sqrt($needed * $core_height / $core_width)}]]
  }
  return [join $lines "\n"]
}
