set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir stage_report.tcl]
source [file join $flow_dir supply_check.tcl]
source [file join $flow_dir modes.tcl]
set block [ord::get_db_block]
time_modes

# Fill cells carry only the supply rails, so that they can go in after routing. Taps stay where they are.
filler_placement $fill_cells
global_connect
check_supply_pins
check_supply_nets
check_placement -verbose
# the router's checker once more, with the fill in place; the count goes into the report, and the
# route check of the flow judges it against the pending list, so that a routed database with a known
# miss still reaches its GDS and an ECO
file delete $::env(DRC_REPORT)
detailed_route -check_only -output_drc $::env(DRC_REPORT)
set violations 0
if {[file exists $::env(DRC_REPORT)]} {
  set file [open $::env(DRC_REPORT)]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}

# Database and DEF are written ahead of extraction, which drops the router's patches. The netlist
# leaves out taps and fill, which have no function.
write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
set physical_only {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match TAPCELL* [$cell getName]] || [string match FILLER* [$cell getName]]} {
      lappend physical_only [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST_OUT)

# timing on the routed wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
if {[info exists ::env(SPEF_OUT)]} {
  write_spef $::env(SPEF_OUT)
}
set report [open $::env(REPORT) w]
puts $report "routing violations: $violations"
report_slack $report
report_clocks $report
report_cells $report
close $report
