# Global routing over the engines
# The global router blocks every routing layer over an instance whose
# master is of class BLOCK, whatever that master's obstructions are. At the
# top, 394 nets run between the AXI strip and the hub; in run r10's global
# route they took the die's west margin and the channels between engines on
# M2 to M6, with 166 um of M7 over the engines, although the engine's
# abstract obstructs only M1 to M6. Probes on run r10's clock tree database
# (global route alone, the flow's layer adjustment): with the engine's
# obstructions removed, or with the top's grid removed, the crossing nets
# routed exactly as before; with the engine's master taken as CORE, they
# routed 62,489 um straight over the engines on M7 and left M2 to M6 there
# unused, since the obstructions then count layer by layer.
#
# So each global_route call of the stage takes the masters named in
# SGM_GRT_OPEN_MASTERS as CORE while it runs and gives them back their
# class after it, so that pin access, the resizer and the detailed router
# see a block as before. Sourced by the stage's PRE_GLOBAL_ROUTE_TCL hook
# and by the ECO stage.
#
# Taken as CORE, a block leaves the router the free part of each gcell that
# its edge cuts. In run r14 the lower engines' pin edge cut a gcell row
# 0.06 um below its top, and the router ran guides along that row: net8727
# on M2 for 212 um from u_engine4 to u_engine5. The detailed route's last
# markers (10 in the report after its eleventh pass, as in r12) were M3 line ends
# 13 nm above that edge, on net8727 and two more nets there. With
# SGM_GRT_BLOCK_LAYERS and SGM_GRT_BLOCK_MARGIN set, each call also holds
# those layers blocked over the block and that margin around it while it
# runs. The block's signal pins are on M5, which stays open. A probe on r14's
# global route database (M2 to M4, 0.3 um) routed without overflow and took
# the guides on M2 to M6 that touch an engine from 3,143 to 2,111; it has
# not yet been through a detailed route.
if {[info commands ::sgm_grt_global_route] eq ""} {
  rename ::global_route ::sgm_grt_global_route
  proc ::global_route {args} {
    set opened {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getName] in $::env(SGM_GRT_OPEN_MASTERS)} {
          if {[$master getType] ne "BLOCK"} {
            error "grt_open_blocks: [$master getName] is of class [$master getType], not BLOCK"
          }
          $master setType CORE
          lappend opened $master
        }
      }
    }
    if {[llength $opened] != [llength $::env(SGM_GRT_OPEN_MASTERS)]} {
      foreach master $opened {
        $master setType BLOCK
      }
      error "grt_open_blocks: found [llength $opened] of the masters $::env(SGM_GRT_OPEN_MASTERS)"
    }
    set blocked {}
    set code [catch {
      if {[info exists ::env(SGM_GRT_BLOCK_LAYERS)] && $::env(SGM_GRT_BLOCK_LAYERS) ne ""} {
        set block [ord::get_db_block]
        set margin [expr {round($::env(SGM_GRT_BLOCK_MARGIN) * [$block getDbUnitsPerMicron])}]
        foreach inst [$block getInsts] {
          if {[lsearch -exact $opened [$inst getMaster]] < 0} {
            continue
          }
          set box [$inst getBBox]
          foreach name $::env(SGM_GRT_BLOCK_LAYERS) {
            set layer [[ord::get_db_tech] findLayer $name]
            if {$layer eq "NULL"} {
              error "grt_open_blocks: no layer $name"
            }
            lappend blocked [odb::dbObstruction_create $block $layer \
              [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
          }
        }
      }
      uplevel 1 [list ::sgm_grt_global_route {*}$args]
    } result options]
    foreach obstruction $blocked {
      odb::dbObstruction_destroy $obstruction
    }
    foreach master $opened {
      $master setType BLOCK
    }
    return -options $options $result
  }
  puts "grt_open_blocks: global_route takes $::env(SGM_GRT_OPEN_MASTERS) as CORE while it runs"
}
