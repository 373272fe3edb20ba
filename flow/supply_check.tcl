# supply pins of every instance on VDD and VSS, and each supply net in one piece

proc check_supply_pins {} {
  set wrong {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      set net [$iterm getNet]
      set name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
      if {$name ne $want} {
        lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] on $name"
      }
    }
  }
  if {[llength $wrong] > 0} {
    error "supply: [llength $wrong] supply pins not on their supply, such as [lrange $wrong 0 4]"
  }
  puts "supply: every supply pin on VDD or VSS"
}

# check_power_grid stops the script when a net falls apart
proc check_supply_nets {args} {
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}
