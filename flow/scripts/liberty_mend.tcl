# Copies of the kit's Liberty files with the clock gates' falling-only arc condition removed
#
# The ASAP7 clock gate (ICGx*) carries a falling CLK to GCLK arc with the condition
# "(ENA) + (!ENA * SE)". The timer takes it as disabling the gate's default arc once SE is held at 1,
# so under the shift mode's case analysis no rising clock edge passes any gate and every register
# behind one is left with no clock and no check. Sign-off applies the same mend to the files that it
# reads. Every session of the project that times the scan-shift mode reads the copies written here:
# the hand-off session of a mode's constraints (flow/scripts/handoff.tcl), flat timing and the
# port-clock check (scripts/flat_load.tcl). The flow's own stages leave scan_en free and read the kit's
# files.
#
# mend_liberty FILES FOLDER returns FILES with each file that holds the condition replaced by its
# mended copy in FOLDER, and stops when no file of the list holds it, since the list then holds no
# clock gate of the kit and the mend would silently do nothing. A copy is written only when its
# content differs from the one in FOLDER, through a temporary file, so that sessions side by side
# read whole files.

proc mend_liberty {files folder} {
  file mkdir $folder
  set result {}
  set mended 0
  foreach lib $files {
    set stream [open $lib rb]
    set content [read $stream]
    close $stream
    if {[file extension $lib] eq ".gz"} {
      set content [zlib gunzip $content]
    }
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $content {\1} content]
    if {!$count} {
      lappend result $lib
      continue
    }
    set copy [file join $folder [regsub {\.gz$} [file tail $lib] {}]]
    set same 0
    if {[file readable $copy]} {
      set stream [open $copy rb]
      set same [expr {[read $stream] eq $content}]
      close $stream
    }
    if {!$same} {
      set temporary $copy.[pid].tmp
      set stream [open $temporary wb]
      puts -nonewline $stream $content
      close $stream
      file rename -force $temporary $copy
    }
    puts "liberty: $count clock gate arcs mended in [file tail $lib]"
    incr mended $count
    lappend result $copy
  }
  if {!$mended} {
    error "liberty: no clock gate arc to mend in {$files}"
  }
  return $result
}
