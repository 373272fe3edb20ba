# One level, mode and corner in a fresh session from the hand-off files alone. The session prints
# marker lines ("handoff ...") that checks/handoff_load.py reads together with every warning.

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff stopped: no $name given"
    exit 1
  }
  return $::env($name)
}

proc input_file {name} {
  set path [input $name]
  if {![file exists $path]} {
    puts "handoff stopped: $name $path does not exist"
    exit 1
  }
  return $path
}

set design [input DESIGN]
set corner [string toupper [input CORNER]]
set platform [input PLATFORM_DIR]
set netlist [input_file NETLIST]
set spef [input_file SPEF]
set sdc [input_file SDC]
set block_libs {}
if {[info exists ::env(BLOCK_LIBS)]} {
  set block_libs $::env(BLOCK_LIBS)
}
set macros {}
if {[info exists ::env(MACROS)]} {
  set macros $::env(MACROS)
}

# the kit's libraries of the corner as sign-off reads them, the macros' typical views and the blocks'
# hand-off views
foreach vt {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
}
foreach lib $block_libs {
  read_liberty [file normalize $lib]
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $netlist
if {![link_design $design]} {
  puts "handoff stopped: $design does not link"
  exit 1
}
puts "handoff linked [llength [get_cells -hierarchical *]] instances"

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
puts "handoff spef read"

read_sdc $sdc
puts "handoff sdc read"

# recovery, removal and clock gating checks as in sign-off, which no SDC command turns on
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Every driver with loads has parasitics. An output that drives nothing (the spare carry output of an
# adder, unread macro bits) has no wire to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  puts "handoff stopped: report_parasitic_annotation gave no counts"
  exit 1
}
set dangling 0
if {[regexp {unannotated drivers\.?\n(.*?)Found \d+ partially} $text -> listed]} {
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      # an input port, whose net carries its name
      set net [get_nets -quiet $name]
    }
    set loads {}
    if {[llength $net] == 1 && $net ne "NULL"} {
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads] == 0} {
      incr dangling
    }
  }
}
puts "handoff parasitics unannotated [expr {$unannotated - $dangling}] partial $partial dangling $dangling"

source [file join [file dirname [info script]] .. flow endpoint_slacks.tcl]
write_endpoint_slacks [input SLACKS_OUT]
foreach {kind delay} {setup max hold min} {
  puts "handoff worst $kind [format %.6f [expr {[sta::worst_slack_cmd $delay] * 1e9}]]"
}
puts "handoff end"
