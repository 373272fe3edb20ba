set check_name clock_insertion
source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]
set out_dir [input OUT_DIR]
file mkdir $out_dir
set insertion_limit 640.0
set partition_limit 370.0

# worst late latency of each clock, from the block pin and from the partition pin
set entry {}
set worst {}
set worst_share {}
set sinks [clock_sinks]
if {![llength $sinks]} {
  check_fail "$mode $corner: no clock reaches a register or macro"
}

# every clock of the mode must reach a sink
set expected [expr {$mode eq "shift" ? {scan_clk} : {core_clk rate_a rate_b rx_wclk0 rx_wclk1 rx_wclk2 rx_wclk3 pclk}}]
foreach clock_name $expected {
  if {[lsearch -exact -index 0 $sinks $clock_name] < 0} {
    check_fail "$mode $corner $clock_name reaches no register or macro"
  }
}

set listing [open $out_dir/clock_insertion_${mode}_$corner.txt w]
foreach sink $sinks {
  lassign $sink clock_name scope pin early late
  set share ""
  if {$scope ne "top"} {
    if {![dict exists $entry $scope $clock_name]} {
      dict set entry $scope $clock_name [partition_pin_arrival $scope $clock_name]
    }
    set share [expr {$late - [dict get $entry $scope $clock_name]}]
    if {![dict exists $worst_share $clock_name] || $share > [lindex [dict get $worst_share $clock_name] 0]} {
      dict set worst_share $clock_name [list $share $pin]
    }
  }
  if {![dict exists $worst $clock_name] || $late > [lindex [dict get $worst $clock_name] 0]} {
    dict set worst $clock_name [list $late $pin]
  }
  puts $listing [format "%-10s %-8s %9.1f %9.1f %s" $clock_name $scope $late [expr {$share eq "" ? 0 : $share}] $pin]
}
close $listing

set failed 0
dict for {clock_name found} $worst {
  lassign $found latency pin
  set verdict [expr {$latency > $insertion_limit ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s %s %s %s %s insertion_ps %.1f limit %.0f (%s, %s)" $verdict $check_name $mode $corner \
    $clock_name $latency $insertion_limit $data_label $pin]
  if {[dict exists $worst_share $clock_name]} {
    lassign [dict get $worst_share $clock_name] latency pin
    set verdict [expr {$latency > $partition_limit ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "%s %s %s %s %s partition_ps %.1f limit %.0f (%s, %s)" $verdict $check_name $mode $corner \
      $clock_name $latency $partition_limit $data_label $pin]
  }
}
exit $failed
