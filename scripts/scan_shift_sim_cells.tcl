# Cell models for the gate-level simulations
proc cell_models {libs netlists folder} {
  set reads {}
  foreach lib $libs {
    append reads "read_liberty -ignore_miss_func $lib; "
  }
  if {[catch {exec yosys -q -p "$reads write_verilog -noattr $folder/cells.v" 2>@1} message]} {
    error "yosys could not read the Liberty: $message"
  }
  set modeled [dict create]
  set stream [open $folder/cells.v]
  while {[gets $stream line] >= 0} {
    if {[regexp {^module\s+([A-Za-z0-9_]+)} $line -> name]} {
      dict set modeled $name 1
    }
  }
  close $stream

  # Masters that the netlists use, and whether they have ports
  set wanted [dict create]
  foreach netlist $netlists {
    set stream [open $netlist]
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\S+)\s*\((\)?)} $line -> master - empty]
          && $master ne "module"} {
        if {![dict exists $wanted $master] || [dict get $wanted $master] ne ""} {
          dict set wanted $master $empty
        }
      }
    }
    close $stream
  }

  # read_liberty skips the clock gates, whose statetable it cannot read, and
  # cells without ports such as taps and fill, so we write those ourselves.
  set stream [open $folder/extra_cells.v w]
  dict for {master empty} $wanted {
    if {[dict exists $modeled $master] || [regexp {^(fakeram7_|sgm_)} $master]} {
      continue
    }
    if {[string match ICG* $master]} {
      puts $stream "module $master (input CLK, input ENA, input SE, output GCLK);"
      puts $stream "  reg open;"
      puts $stream "  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;"
      puts $stream "  assign GCLK = CLK & open;"
      puts $stream "endmodule"
    } elseif {$empty ne ""} {
      puts $stream "module $master ();"
      puts $stream "endmodule"
    } else {
      close $stream
      error "no model for $master"
    }
  }
  close $stream
  return [list $folder/cells.v $folder/extra_cells.v]
}
