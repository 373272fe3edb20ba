# the supply checks of the place stage on a test layout, for make test-check
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_def $::env(CASE)/placed.def
source [file join [file dirname [info script]] supply_check.tcl]
foreach {name command} {supply_pins check_supply_pins supply_nets check_supply_nets} {
  if {[catch {$command} message]} {
    puts "FAIL $name $message"
    exit 1
  }
  puts "PASS $name"
}
