#!/usr/bin/env tclsh
# Endpoints and registers that no session of flat_timing.tcl times.
# Argument: the folder of its lists (SGM_FLAT_DIR), which must hold every
# mode at every corner.
set check "FLAT TIMING ENDPOINTS"
set folder [lindex $argv 0]
set failures {}
foreach {kind what} {unconstrained endpoints unclocked registers} {
  set left {}
  set first 1
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set path [file join $folder ${kind}_${mode}_$corner.txt]
      if {![file isfile $path]} {
        puts "$check FAIL: no list $path; run flat_timing.tcl for $mode $corner first"
        exit 1
      }
      set stream [open $path]
      set names {}
      foreach name [split [read $stream] \n] {
        if {$name ne "" && ($first || [dict exists $left $name])} {
          dict set names $name 1
        }
      }
      close $stream
      set left $names
      set first 0
    }
  }
  puts "FIGURE flat_${kind}_$what [dict size $left]"
  foreach name [lrange [dict keys $left] 0 4] {
    puts "$kind in every session: $name"
  }
  if {[dict size $left]} {
    lappend failures "[dict size $left] $kind $what in every mode and corner"
  }
}
if {[llength $failures]} {
  puts "$check FAIL: [join $failures {, }]"
  exit 1
}
puts "$check PASS"
