source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORT) w]

set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  # the port reads nothing yet in the netlist
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $enable_net
}

# swap every functional flop for its scan twin; the twin adds SE and SI, and keeps CLK, D and QN
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {[scan_excluded [$inst getName]]} {
    lappend kept "[$inst getName] [$master getName] excluded"
    continue
  }
  if {$twin eq ""} {
    lappend kept "[$inst getName] [$master getName] no scan twin"
    continue
  }
  # a new instance under the old name, since the masters differ in pins
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

puts $report "swapped $swapped flops; kept [llength $kept]:"
foreach line [lsort $kept] {
  puts $report "  $line"
}
close $report
puts "scan_swap: swapped $swapped flops, kept [llength $kept]"
write_db $::env(DB_OUT)
