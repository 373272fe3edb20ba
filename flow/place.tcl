source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {[info exists signal_wire_layer]} {
  set_wire_rc -signal -layer $signal_wire_layer
}

# The scan flops stand in the netlist from here on, so repair may size them (the bank output registers
# drive four lanes from an SDFHx1). No repair creates a flop, so none is chosen for new logic.
unset_dont_use {SDFH*_ASAP7_75t_L SDFL*_ASAP7_75t_L}

# global placement, timed, with ideal clocks
global_placement -timing_driven -density $place_density

# scan chains and the scan enable tree
source [file join $flow_dir scan_stitch.tcl]
if {[info exists reset_trunks]} {
  source [file join $flow_dir reset_trunk.tcl]
}

# repair and legalize
estimate_parasitics -placement
if {[info exists max_wire_length]} {
  repair_design -max_wire_length $max_wire_length
} else {
  repair_design
}
join_fences
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_fences
detailed_placement
check_placement -verbose
# cells added since the grid (scan buffers, repair) join the supplies, then every pin and rail is checked
global_connect
source [file join $flow_dir supply_check.tcl]
check_supply_pins
check_supply_nets

# results
estimate_parasitics -placement
set report [open $::env(REPORT) w]
foreach corner $corners {
  foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
      set clock [get_property $path endpoint_clock]
      set clock_name [expr {$clock eq "" ? "unclocked" : [get_full_name $clock]}]
      puts $report [format "%s %s %-12s slack %8.1f ps  %s" $corner $delay $clock_name \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    puts $report [format "%s %s tns %.1f ps" $corner $delay [total_negative_slack -corner $corner -$delay]]
  }
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
  }
}
puts $report [format "cells %d, area %.1f um2" $cells $cell_area]
close $report

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
