set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir stage_report.tcl]
source [file join $flow_dir modes.tcl]
source [file join $flow_dir slew_repair.tcl]
source [file join $flow_dir detour_repair.tcl]
set block [ord::get_db_block]
time_modes
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {[info exists clock_route_layers]} {
  set_routing_layers -clock $clock_route_layers
}
unset_dont_use {SDFH*_ASAP7_75t_L SDFL*_ASAP7_75t_L}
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

# global route; the router writes the congestion report only where gcells overflow, and any
# overflow stops the stage
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $::env(CONGESTION_REPORT)
global_route -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion -verbose
set overflow [count_violations $::env(CONGESTION_REPORT)]
if {$overflow > 0} {
  error "global route: $overflow gcells overflow, see $::env(CONGESTION_REPORT)"
}

set report [open $::env(REPORT) w]
puts $report "global route: no overflow"

# Repair on the global routes only where timing misses its margin. The hold margin covers what the
# detailed route adds to the estimate of the global routes: 12 ps on scan paths of the partition.
estimate_parasitics -global_routing
set missed 0
foreach corner [scene_names] {
  if {[worst_slack -corner $corner -max] < $route_setup_margin
      || [worst_slack -corner $corner -min] < $route_hold_margin} {
    set missed 1
  }
}
if {$missed || [limit_violations] > 0} {
  global_route -start_incremental
  if {[info exists route_repair_design] && $route_repair_design} {
    repair_design
  }
  if {[info exists detour_ratio]} {
    remove_detours $detour_slack $detour_ratio
  }
  repair_timing -setup -setup_margin $route_setup_margin
  if {[info exists slvt_recover_margin]} {
    source [file join $flow_dir vt_recover.tcl]
    recover_slvt $slvt_recover_margin $slvt_target
    repair_timing -setup -setup_margin $route_setup_margin
  }
  # Setup repair buffers long strip nets by timing alone, and left nets of 270 to 320 um between its
  # buffers whose wires the global routes put below M6: 8 loads over the slew limit here, 14 once
  # routed (R12). Those loads get a buffer halfway along; repair_design on the whole top took over
  # 17 minutes here.
  estimate_parasitics -global_routing
  if {[sta::max_slew_violation_count] > 0} {
    buffer_slew_loads
  }
  repair_timing -hold -hold_margin $route_hold_margin
  join_fences
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts $report "repaired after global route"
}
puts $report "timing on global routes"
report_slack $report
puts $report "pins over slew, capacitance or fanout limits: [limit_violations]"
report_clocks $report
flush $report

# the worst paths in full, for the log
foreach corner [scene_names] {
  report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew cap fanout} -digits 1
}

# ASAP7 carries no antenna rules, so this finds nothing there; other kits repair with diodes
if {[check_antennas] > 0} {
  repair_antennas
}
report_cells $report
close $report

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
