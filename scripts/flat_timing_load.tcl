# Loads both levels flat into sta for one mode and one corner
#
# Environment: SGM_LIBS (Liberty of the corner, cells and memories),
# SGM_TOP_NETLIST, SGM_ENGINE_NETLIST, SGM_TOP_SPEF, SGM_ENGINE_SPEF,
# SGM_SDC (the top's SDC of the mode), SGM_MODE (func or shift),
# SGM_CORNER (slow or fast). The caller sets ::check to the name that its
# verdict line carries. SGM_DEVELOPMENT_IDEAL_CLOCKS=1 keeps the clocks
# ideal for a database without a clock tree; such a run never passes.

proc fail {message} {
  puts "$::check FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

proc readable {name} {
  set path [setting $name]
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    fail "$name: $path is missing, unreadable or empty"
  }
  return $path
}

# SPEF with the divider that the file declares
proc read_parasitics {path args} {
  set stream [open $path]
  set divider ""
  for {set line 0} {$line < 40 && [gets $stream text] >= 0} {incr line} {
    regexp {^\*DIVIDER\s+(\S)} $text -> divider
  }
  close $stream
  if {$divider eq ""} {
    fail "$path has no *DIVIDER line in its header, so it is no SPEF"
  }
  sta::set_path_divider $divider
  if {[catch {read_spef {*}$args $path} message]} {
    fail "$path: $message"
  }
  sta::set_path_divider /
}

set mode [setting SGM_MODE]
set corner [setting SGM_CORNER]
if {$mode ni {func shift} || $corner ni {slow fast}} {
  fail "SGM_MODE must be func or shift and SGM_CORNER slow or fast, not $mode and $corner"
}
set top_netlist [readable SGM_TOP_NETLIST]
set engine_netlist [readable SGM_ENGINE_NETLIST]
set top_spef [readable SGM_TOP_SPEF]
set engine_spef [readable SGM_ENGINE_SPEF]
set sdc [readable SGM_SDC]
set libs [setting SGM_LIBS]
foreach lib $libs {
  if {![file isfile $lib]} {
    fail "Liberty file $lib is missing"
  }
}

# Libraries and netlists
suppress_msg 1212
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    fail "$lib: $message"
  }
}
foreach netlist [list $engine_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    fail "$netlist: $message"
  }
}
if {[catch {link_design sgm_top} message]} {
  fail "the netlists do not link as sgm_top: $message"
}

# Every leaf cell needs a timing view. Taps, fill and decap have none and
# carry no signal, so they are the only black boxes allowed.
set engines {}
set missing {}
set cells 0
foreach instance [get_cells -hierarchical *] {
  set cell [get_property $instance ref_name]
  if {$cell eq "sgm_engine"} {
    lappend engines [get_full_name $instance]
    continue
  }
  incr cells
  if {[get_lib_cells -quiet */$cell] eq "" && ![string match {TAPCELL*} $cell]
      && ![string match {FILLER*} $cell] && ![string match {DECAP*} $cell]} {
    lappend missing "[get_full_name $instance] ($cell)"
  }
}
if {[llength $missing]} {
  fail "[llength $missing] instances have no Liberty view, first [lindex $missing 0]"
}
set engines [lsort $engines]
if {$engines ne {u_engine0 u_engine1 u_engine2 u_engine3 u_engine4 u_engine5}} {
  fail "expected six engines u_engine0 to u_engine5 in the top netlist, found: $engines"
}

# Parasitics, the engine's once for each instance
foreach engine $engines {
  read_parasitics $engine_spef -path $engine
}
read_parasitics $top_spef

# A SPEF of the wrong level or a cut-off file leaves most nets bare. Outputs
# that drive nothing (the clock tree's dummy loads) have no parasitics in a
# good run either, so only drivers with a load count, and up to 1% of the
# cells is allowed.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $report]} {
  fail "the parasitic annotation report was not understood"
}
set bare 0
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[string first / $name] < 0 && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports -quiet $name]]
  }
  set loads 1
  if {$pin ne "" && $pin ne "NULL"} {
    set loads 0
    set net [$pin net]
    if {$net ne "NULL"} {
      set pins [$net pin_iterator]
      while {[$pins has_next]} {
        if {[$pins next] ne $pin} {
          incr loads
        }
      }
      $pins finish
    }
  }
  if {$loads > 0 && [incr bare] <= 3} {
    puts "no parasitics: $name"
  }
  if {$bare > 0.01 * $cells} {
    fail "over $bare drivers have no parasitics or only some; the SPEF files do not fit the netlists"
  }
}
puts "parasitics: $bare drivers with loads are not fully annotated, of $cells cells"

# Constraints as sign-off reads them
# The functional SDC holds scan_en and test_mode only when it sees the
# sign-off mode variable.
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE $corner
set ideal_clocks [expr {[info exists ::env(SGM_DEVELOPMENT_IDEAL_CLOCKS)] && $::env(SGM_DEVELOPMENT_IDEAL_CLOCKS) eq "1"}]
if {!$ideal_clocks} {
  set ::clock_tree_built 1
}

# Port budgets count from the mean clock arrival at the top's own
# registers, as in the top's own sign-off session where the engines are
# timing models. Flat, the engines' deeper flops would move that mean, so
# the register list is narrowed to the top while its SDC is read.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set registers {}
  foreach object [::sta::all_registers_flat {*}$args] {
    if {![string match u_engine* [get_full_name $object]]} {
      lappend registers $object
    }
  }
  return $registers
}
set sdc_error [catch {read_sdc $sdc} message]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if {$sdc_error} {
  fail "$sdc: $message"
}

# The engine's SRAMs have only a typical view, so they keep the 10% derate
# of the engine's own SDC.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]

if {$ideal_clocks} {
  puts "development run: clocks are ideal, so no figure below is a sign-off figure"
} else {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's port loads reach the timer only through parasitics read after it.
read_parasitics $top_spef
