# Cell list for synthesis, repair, clock tree and ECOs, read from the kit's
# RVT and LVT Liberty. Usage: tclsh cell_list.tcl PLATFORM_DIR OUT_DIR
# (PLATFORM_DIR is the ASAP7 platform of OpenROAD-flow-scripts). Its
# partner, count_slvt, counts SLVT instances in the netlists.

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh cell_list.tcl PLATFORM_DIR OUT_DIR"
  exit 2
}
lassign $argv platform_dir out_dir
set lib_dir $platform_dir/lib/NLDM
file mkdir $out_dir

proc read_text {path} {
  if {[file extension $path] eq ".gz"} {
    return [exec zcat $path]
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Liberty files by corner
# The platform's cell groups, with the release date that the platform uses;
# the kit also ships a newer RVT FF copy of SIMPLE that the other corners lack.
set groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set vts {LVT RVT}
array set corner_tag {slow SS typical TT fast FF}
foreach corner {slow typical fast} {
  set libs($corner) {}
  foreach vt $vts {
    foreach {group date} $groups {
      set matches [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_$corner_tag($corner)_nldm_${date}.lib*]
      if {[llength $matches] != 1} {
        error "expected one $group $vt $corner_tag($corner) library in $lib_dir, found [llength $matches]"
      }
      lappend libs($corner) [lindex $matches 0]
    }
  }
}

# Cell names
set cells {}
foreach path $libs(slow) {
  foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $path]] {
    lappend cells $name
  }
}
set cells [lsort -unique $cells]
foreach name $cells {
  if {[string match *_ASAP7_75t_SL $name]} {
    error "SLVT cell $name found in the RVT and LVT libraries"
  }
}

# Barred cells
# The platform bars the smallest drive strengths to ease routing, and keeps
# scan flops and clock gates away from synthesis; our own scripts place
# those. DFFHQx4 and DFFLQx4 have no scan twin, so a flop mapped to them
# could not join a chain. The hold buffers (HB*) share the platform's
# small-cell pattern but are kept out of it, because hold repair needs their
# delay (see Hold cells below).
set barred_patterns {*x1p*_ASAP7_* *xp*_ASAP7_* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set dont_use {}
set allowed {}
foreach name $cells {
  set hit 0
  foreach pattern $barred_patterns {
    if {[string match $pattern $name] && ![string match HB* $name]} {
      set hit 1
    }
  }
  if {$hit} {
    lappend dont_use $name
  } else {
    lappend allowed $name
  }
}

# Clock tree cells
# LVT buffers keep the insertion delay inside the budget.
set clock_buffers {}
foreach size {4 8 12 16f 24} {
  set name BUFx${size}_ASAP7_75t_L
  if {$name ni $allowed} {
    error "clock buffer $name is not in the LVT library"
  }
  lappend clock_buffers $name
}
set clock_gate ICGx2_ASAP7_75t_L
if {$clock_gate ni $cells} {
  error "clock gate $clock_gate is not in the LVT library"
}

# LVT logic cells
# Synthesis, placement and the tree's own repair take RVT, because an LVT
# cell leaks about seven times as much at SS. The LVT logic cells are barred
# with the rest, and only the timing repair after the clock tree frees them
# (flow/post_cts.tcl), so that its Vt swap reaches for LVT where a path needs
# it. Clock buffers, the clock gate, fill, decap and tap cells stay free.
# The LVT delay cells (HB*_L) are not among them: the tree's power recovery
# took about 2,000 of them as buffers in run h1's top (334 ps at fanout 32
# on the reset into the read DMA), so they stay barred throughout.
set lvt_logic {}
set lvt_delay {}
foreach name $allowed {
  if {[string match *_ASAP7_75t_L $name] && $name ni $clock_buffers
      && ![regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    if {[string match HB* $name]} {
      lappend lvt_delay $name
    } else {
      lappend lvt_logic $name
    }
  }
}

# Hold cells
# The resizer took HB3xp67 and HB4xp67 as plain buffers at the ports and in
# placement, where a delay cell costs 118 to 437 ps (run r9's top, from
# rst_n into the read DMA). They are barred like the LVT logic and freed
# only for hold repair (flow/post_cts.tcl), RVT ones alone.
set hold_cells {}
foreach name $allowed {
  if {[string match HB* $name] && $name ni $lvt_delay} {
    lappend hold_cells $name
  }
}
set dont_use [concat $dont_use $lvt_logic $lvt_delay $hold_cells]
set rvt_and_clock {}
foreach name $allowed {
  if {$name ni $lvt_logic && $name ni $lvt_delay && $name ni $hold_cells} {
    lappend rvt_and_clock $name
  }
}
set allowed $rvt_and_clock

# Make fragment
set stream [open $out_dir/cells.mk w]
puts $stream "SGM_SLOW_LIBS = $libs(slow)"
puts $stream "SGM_TYPICAL_LIBS = $libs(typical)"
puts $stream "SGM_FAST_LIBS = $libs(fast)"
puts $stream "SGM_DONT_USE = $dont_use"
puts $stream "export SGM_LVT_LOGIC = $lvt_logic"
puts $stream "export SGM_HOLD_CELLS = $hold_cells"
puts $stream "SGM_CLOCK_BUFFERS = $clock_buffers"
puts $stream "SGM_CLOCK_GATE = $clock_gate"
close $stream

# Tcl lists for OpenROAD scripts
set stream [open $out_dir/cells.tcl w]
puts $stream [list set ::sgm_allowed_cells $allowed]
puts $stream [list set ::sgm_dont_use $dont_use]
puts $stream [list set ::sgm_clock_buffers $clock_buffers]
puts $stream [list set ::sgm_clock_gate $clock_gate]
puts $stream [list set ::sgm_lvt_logic $lvt_logic]
puts $stream [list set ::sgm_hold_cells $hold_cells]
close $stream

# Plain lists, one cell a line, for tools outside the flow
foreach {name cells} [list allowed $allowed dont_use $dont_use lvt_logic $lvt_logic hold_cells $hold_cells] {
  set stream [open $out_dir/$name.txt w]
  puts $stream [join $cells \n]
  close $stream
}

puts "cell list: [llength $allowed] cells allowed, [llength $dont_use] barred ([llength $lvt_logic] of them LVT logic freed after the tree, [llength $hold_cells] hold cells freed for hold repair, [llength $lvt_delay] LVT delay cells barred throughout), from [llength $libs(slow)] libraries a corner"
