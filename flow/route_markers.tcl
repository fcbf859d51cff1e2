# Router's markers left on a routed database: the nets that a marker names
# lose their wires and are routed again, every other wire kept, and the
# stage fails unless the route ends with no marker.
# Environment: SGM_ODB (routed and filled database), SGM_DRC_REPORT (the
# router's marker report of that database), SGM_SIGNAL_LAYERS,
# SGM_ROUTE_ITERATIONS, SGM_RESULTS and SGM_REPORTS (output folders).
foreach name {SGM_ODB SGM_DRC_REPORT SGM_SIGNAL_LAYERS SGM_ROUTE_ITERATIONS SGM_RESULTS SGM_REPORTS} {
  if {![info exists ::env($name)]} {
    error "route markers: $name is not set"
  }
}
set results $::env(SGM_RESULTS)
set reports $::env(SGM_REPORTS)
file mkdir $results $reports

# Nets that the markers name
# Each marker of the router's report has a line "srcs: net:A net:B" (or an
# instance, inst:NAME, which the stage does not mend). A marker line that
# names no net, or a report that can't be read, stops the stage.
proc sgm_marker_nets {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $text]
  set count [regexp -all {violation type:} $text]
  if {[llength $markers] / 3 != $count} {
    error "route markers: $count markers in $report, [expr {[llength $markers] / 3}] read"
  }
  set nets {}
  foreach {line type sources} $markers {
    set named 0
    foreach source $sources {
      if {[string match net:* $source]} {
        set name [string range $source 4 end]
        if {$name ni $nets} {
          lappend nets $name
        }
        set named 1
      }
    }
    if {!$named} {
      error "route markers: a marker ($type) names no net: $sources"
    }
  }
  return [list $count $nets]
}
lassign [sgm_marker_nets $::env(SGM_DRC_REPORT)] before names
puts "route markers: $before markers before, nets [join $names {, }]"

read_db $::env(SGM_ODB)
set block [ord::get_db_block]

# No cell moves here, so the fill stays in place through the route.
if {[llength $names]} {
  set_routing_layers -signal $::env(SGM_SIGNAL_LAYERS)
  global_route -start_incremental -allow_congestion
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route markers: no net $name in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/markers_congestion.rpt
  file delete -force $reports/markers_route_drc.rpt
  detailed_route -output_drc $reports/markers_route_drc.rpt \
    -droute_end_iter $::env(SGM_ROUTE_ITERATIONS) -verbose 1

  # The route's own report: the stage fails on any marker left
  lassign [sgm_marker_nets $reports/markers_route_drc.rpt] after left
  puts "route markers: $after markers after the route"
  if {$after > 0} {
    error "route markers: $after markers left, nets [join $left {, }]"
  }
} else {
  puts "route markers: none, the database is written unchanged"
}
write_db $results/6_1_fill.odb
