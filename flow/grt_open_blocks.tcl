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
    set code [catch {uplevel 1 [list ::sgm_grt_global_route {*}$args]} result options]
    foreach master $opened {
      $master setType BLOCK
    }
    return -options $options $result
  }
  puts "grt_open_blocks: global_route takes $::env(SGM_GRT_OPEN_MASTERS) as CORE while it runs"
}
