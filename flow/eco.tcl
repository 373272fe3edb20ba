set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir stage_report.tcl]
source [file join $flow_dir modes.tcl]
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

# timing on the routed wires
set rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
set report [open $::env(REPORT) w]
puts $report "timing on routed wires"
report_slack $report
flush $report

# Repair on the routed wires where timing misses: rounds of repair, routing and extraction from the
# router's own hooks. A level without eco_rounds, or one that meets timing, passes through.
set missed 0
foreach corner [scene_names] {
  if {[worst_slack -corner $corner -max] < 0 || [worst_slack -corner $corner -min] < 0} {
    set missed 1
  }
}
if {$missed && [info exists eco_rounds] && $eco_rounds > 0} {
  if {[info procs repair_routed] eq ""} {
    error "eco: no repair on routed wires is defined for this router"
  }
  repair_routed $eco_setup_margin $eco_hold_margin $eco_rounds $rules
  extract_parasitics -for_timing -ext_model_file $rules
  puts $report "repaired on routed wires"
  report_slack $report
}
check_placement -verbose
report_cells $report
close $report

write_db $::env(DB_OUT)
