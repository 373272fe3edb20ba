# one corner a session, so that each view gets its own corner's delays
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

set corner [lindex $corners 0]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
