set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {[info exists clock_route_layers]} {
  set_routing_layers -clock $clock_route_layers
}
if {[info exists ::env(PNR_THREADS)]} {
  set_thread_count $::env(PNR_THREADS)
}

proc count_violations {path} {
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Detailed route on the guides of the global route stage, then the router's checker on the result.
# Violations are counted here and judged by the route check of the flow. The route itself writes no
# report, because its snapshots of passing iterations can land in the file after the route has ended
# clean.
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
file delete $::env(DRC_REPORT)
detailed_route -check_only -output_drc $::env(DRC_REPORT)

# A call stops once its count of violations no longer falls. At a few crowded places a second call, which
# goes on from the wires of the first, can still close the route.
for {set call 2} {$call <= 3 && [count_violations $::env(DRC_REPORT)] > 0} {incr call} {
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  file delete $::env(DRC_REPORT)
  detailed_route -check_only -output_drc $::env(DRC_REPORT)
}
set report [open $::env(REPORT) w]
puts $report "detailed route: [count_violations $::env(DRC_REPORT)] violations"
close $report

write_db $::env(DB_OUT)
