# Engine utilization, the top's aspect and the channels between macros,
# from the databases.
# Run in openroad. Environment: SGM_ENGINE_FLOORPLAN_ODB (the engine at
# its floorplan), SGM_ENGINE_ODB (the engine placed or routed), SGM_TOP_ODB
# (the top placed or routed).
set check "PARTITION CHECK"
set target_pct 53.0
set channel_limit 12.0
set target_aspect 1.6

proc fail {message} {
  puts "$::check FAIL: $message"
  exit 1
}

proc load {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name does not name a database"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $::env($name)} message]} {
    fail "$name: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$name: $::env($name) holds no block"
  }
  return [$chip getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Utilization: cells and macros over the core, with taps, fill and decap
# left out as the flow leaves them out when it sizes the core
proc utilization {block} {
  set core [$block getCoreArea]
  set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
  if {$core_area <= 0} {
    fail "[$block getName] has no core area"
  }
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {$area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    incr count
  }
  if {$count == 0} {
    fail "[$block getName] holds no cells"
  }
  return [expr {100.0 * $area / $core_area}]
}

# Gaps between facing macros with no third macro in between. A gap that
# holds no row is a plain channel; one with rows holds logic.
proc channels {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      if {![$inst isPlaced]} {
        fail "[$inst getName] in [$block getName] is not placed"
      }
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set found {}
  foreach a $boxes {
    foreach b $boxes {
      lassign $a name_a ax0 ay0 ax1 ay1
      lassign $b name_b bx0 by0 bx1 by1
      if {$name_a eq $name_b} {
        continue
      }
      if {$bx0 >= $ax1 && min($ay1, $by1) > max($ay0, $by0)} {
        set gap [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        set width [um $block [expr {$bx0 - $ax1}]]
      } elseif {$by0 >= $ay1 && min($ax1, $bx1) > max($ax0, $bx0)} {
        set gap [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
        set width [um $block [expr {$by0 - $ay1}]]
      } else {
        continue
      }
      lassign $gap x0 y0 x1 y1
      if {$width < 0.001} {
        continue
      }
      set blocked 0
      foreach c $boxes {
        lassign $c name_c cx0 cy0 cx1 cy1
        if {$name_c ni [list $name_a $name_b] && $cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      set kind plain
      foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$rx0 < $x1 && $rx1 > $x0 && $ry0 < $y1 && $ry1 > $y0} {
          set kind logic
          break
        }
      }
      lappend found [list $name_a $name_b $width $kind]
    }
  }
  return $found
}

proc judge_channels {block part} {
  set widest 0.0
  set count 0
  foreach channel [channels $block] {
    lassign $channel name_a name_b width kind
    if {$kind eq "plain"} {
      puts [format "%s: plain channel of %.2f um between %s and %s" $part $width $name_a $name_b]
    } else {
      puts [format "%s: %.2f um with rows between %s and %s" $part $width $name_a $name_b]
    }
    if {$kind eq "plain"} {
      incr count
      set widest [expr {max($widest, $width)}]
      if {$width > $::channel_limit} {
        lappend ::misses [format "%s: plain channel of %.2f um between %s and %s" $part $width $name_a $name_b]
      }
    }
  }
  puts [format "FIGURE %s_channel_max_um %.2f" $part $widest]
  puts "$part: $count plain channels"
}

set misses {}

# Engine utilization
set engine_floorplan [load SGM_ENGINE_FLOORPLAN_ODB]
set engine [load SGM_ENGINE_ODB]
set start [utilization $engine_floorplan]
set later [utilization $engine]
puts [format "FIGURE engine_utilization_start_pct %.2f" $start]
puts [format "FIGURE engine_utilization_now_pct %.2f" $later]
# The core is sized at 53% of the synthesized area and then rounded to whole
# rows and sites, so one point either way is accepted.
if {abs($start - $target_pct) > 1.0} {
  lappend misses [format "engine utilization at the floorplan %.2f%%, target %.0f%%" $start $target_pct]
}

# Channels between the engine's SRAMs and between the engines in the top
judge_channels $engine engine
set top [load SGM_TOP_ODB]
set engines 0
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "sgm_engine"} {
    incr engines
  }
}
if {$engines != 6} {
  fail "the top holds $engines engines, not six"
}
judge_channels $top top

# Top aspect
# The specification puts the top near 1.6:1, taken here as within a tenth.
set die [$top getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "FIGURE top_aspect %.3f" $aspect]
puts [format "top: %.3f x %.3f um" [um $top [$die dx]] [um $top [$die dy]]]
if {abs($aspect - $target_aspect) > 0.1 * $target_aspect} {
  lappend misses [format "top aspect %.2f:1, target %.1f:1" $aspect $target_aspect]
}

if {[llength $misses]} {
  fail [join $misses {; }]
}
puts "$check PASS"
