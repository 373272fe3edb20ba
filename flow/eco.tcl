set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir stage_report.tcl]
source [file join $flow_dir modes.tcl]
source [file join $flow_dir slew_repair.tcl]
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

# Hold uncertainty of the ECO's own at named clock pins, by mode: {mode pins value ...}, in place of the
# clock's own there. A level sets it where the flow's extraction reads a clock's wires to those pins
# faster than sign-off's extraction of the same wires, with the measured gap in its settings.
if {[info exists eco_pin_hold_uncertainty]} {
  foreach {mode pattern value} $eco_pin_hold_uncertainty {
    set_mode $mode
    set_clock_uncertainty -hold $value [get_pins $pattern]
  }
  set_mode flow
}

# timing on the routed wires
set rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
set report [open $::env(REPORT) w]
puts $report "timing on routed wires"
report_slack $report
flush $report

# Loads over their slew limit on the routed wires get a buffer halfway along, and drivers still slow
# at their own pins or at such a buffer the next drive strength; only those cells move, and the nets
# that changed are routed again. A weak driver can leave the new buffer's input over the limit, so
# this repeats up to eco_slew_rounds times.
# A level may hold slew under its libraries' limit here, where sign-off's extraction reads long wires
# slower than the flow's.
if {[info exists eco_max_slew]} {
  set slew_modes flow
  if {[info exists repair_modes]} {
    set slew_modes [concat flow $repair_modes]
  }
  foreach mode $slew_modes {
    set_mode $mode
    set_max_transition $eco_max_slew [current_design]
  }
  set_mode flow
}
puts $report "pins over slew, capacitance or fanout limits: [limit_violations]"
set slew_rounds 1
if {[info exists eco_slew_rounds]} {
  set slew_rounds $eco_slew_rounds
}
for {set round 1} {$round <= $slew_rounds && [sta::max_slew_violation_count] > 0} {incr round} {
  global_route -start_incremental
  set resized [upsize_slew_drivers]
  set changed [buffer_slew_loads BUFx12f_ASAP7_75t_L slew_buffer*]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match slew_buffer* [$inst getName]]
        && [lsearch -exact $resized $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_fences
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  extract_parasitics -for_timing -ext_model_file $rules
  puts $report "slew round $round: [llength $resized] drivers sized up, [llength $changed] nets buffered; pins over limits now: [limit_violations]"
  report_slack $report
}

# port registers far from their clock's mean arrival on the routed wires
if {[info exists port_skew_clocks]} {
  source [file join $flow_dir port_skew.tcl]
  set scene [lindex $corners 0]
  if {[info exists port_skew_leaf_moves] && $port_skew_leaf_moves > 0} {
    global_route -start_incremental
    set changed {}
    foreach clock $port_skew_clocks {
      set changed [concat $changed [balance_port_leaves $clock $scene $port_skew_aim $port_skew_near $port_skew_reach \
        $port_skew_leaf_moves $report]]
    }
    foreach net [lsort -unique $changed] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    extract_parasitics -for_timing -ext_model_file $rules
  }
  global_route -start_incremental
  set changed {}
  foreach clock $port_skew_clocks {
    set changed [concat $changed [balance_port_registers $clock $scene $port_skew_aim $port_skew_near $port_skew_reach \
      $port_skew_max_sinks $report]]
  }
  foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  extract_parasitics -for_timing -ext_model_file $rules
  foreach clock $port_skew_clocks {
    foreach corner [scene_names] {
      if {![string match *_* $corner]} {
        report_port_skew $clock $corner $report
      }
    }
  }
  report_slack $report
  flush $report
}

# Repair on the routed wires where timing misses its margin: rounds of repair, routing and extraction
# from the router's own hooks. A level without eco_rounds, or one that meets its margins, passes through.
# Sign-off read the top's hold 5.5 ps worse than the flow's final report did (R13a: +1.0 against
# +6.5 ps at FF), so a level's margins start the repair, not only a miss.
set missed 0
foreach corner [scene_names] {
  if {[info exists eco_rounds] && ([worst_slack -corner $corner -max] < $eco_setup_margin
      || [worst_slack -corner $corner -min] < $eco_hold_margin)} {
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
  puts $report "pins over slew, capacitance or fanout limits: [limit_violations]"
}
check_placement -verbose
report_cells $report
close $report

write_db $::env(DB_OUT)
