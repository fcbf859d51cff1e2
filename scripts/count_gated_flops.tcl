# Share of the block's flops whose clock comes through a clock gate.
# Environment: SGM_PARTS, a list of database and copy count pairs (for the
# block: the engine's database with 6, the top's with 1), SGM_MIN_PCT
# (default 95).
set limit [expr {[info exists ::env(SGM_MIN_PCT)] ? $::env(SGM_MIN_PCT) : 95.0}]

# the cell that drives a net, seen through buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {[string match "BUF*" [$master getName]] || [string match "INV*" [$master getName]]} {
      set input ""
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      if {$input eq ""} {
        return ""
      }
      set net $input
      continue
    }
    return [$driver getInst]
  }
  return ""
}

set flops 0
set gated 0
foreach {odb copies} $::env(SGM_PARTS) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]
  set part_flops 0
  set part_gated 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match "ICG*" [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    incr part_flops
    set source [clock_source [$clock getNet]]
    if {$source ne "" && [string match "ICG*" [[$source getMaster] getName]]} {
      incr part_gated
    }
}
puts [format "%s: %d of %d flops gated, %d copies" $odb $part_gated $part_flops $copies]
incr flops [expr {$part_flops * $copies}]
incr gated [expr {$part_gated * $copies}]
}

if {$flops == 0} {
  puts "GATED FLOPS FAIL: no flops found"
  exit 1
}
set share [expr {100.0 * $gated / $flops}]
puts [format "gated flops: %d of %d (%.2f%%), limit %.1f%%" $gated $flops $share $limit]
if {$share < $limit} {
  puts "GATED FLOPS FAIL"
  exit 1
}
puts "GATED FLOPS PASS"
