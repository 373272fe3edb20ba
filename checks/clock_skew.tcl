set check_name clock_skew
source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]
set out_dir [input OUT_DIR]
file mkdir $out_dir
set partition_limit 60.0
set across_limit 120.0

# Skew is the spread of the latency midway between early and late, so the derates' own spread is
# not counted as skew; partition scopes are u_lane0 to u_lane3, and across takes every sink of a clock.
set sinks [clock_sinks]
if {![llength $sinks]} {
  check_fail "$mode $corner: no clock reaches a register or macro"
}
set spread {}
foreach sink $sinks {
  lassign $sink clock_name scope pin early late
  set latency [expr {($early + $late) / 2.0}]
  foreach key [list [list $clock_name $scope] [list $clock_name across]] {
    if {![dict exists $spread $key]} {
      dict set spread $key [list $latency $pin $latency $pin]
    }
    lassign [dict get $spread $key] low low_pin high high_pin
    if {$latency < $low} {
      set low $latency
      set low_pin $pin
    }
    if {$latency > $high} {
      set high $latency
      set high_pin $pin
    }
    dict set spread $key [list $low $low_pin $high $high_pin]
  }
}

# the worst partition and the whole hierarchy, per clock
set listing [open $out_dir/clock_skew_${mode}_$corner.txt w]
set worst {}
dict for {key found} $spread {
  lassign $key clock_name scope
  lassign $found low low_pin high high_pin
  set skew [expr {$high - $low}]
  puts $listing [format "%-10s %-8s %8.1f %8.1f %8.1f %s %s" $clock_name $scope $skew $low $high $low_pin $high_pin]
  set kind [expr {$scope eq "across" ? "across" : "partition"}]
  if {$scope eq "top"} {
    continue
  }
  if {![dict exists $worst $clock_name $kind] || $skew > [lindex [dict get $worst $clock_name $kind] 0]} {
    dict set worst $clock_name $kind [list $skew $scope $low_pin $high_pin]
  }
}
close $listing

set failed 0
dict for {clock_name kinds} $worst {
  dict for {kind found} $kinds {
    lassign $found skew scope low_pin high_pin
    set limit [expr {$kind eq "across" ? $across_limit : $partition_limit}]
    set verdict [expr {$skew > $limit ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "%s %s %s %s %s %s_skew_ps %.1f limit %.0f (%s, %s, %s to %s)" $verdict $check_name $mode $corner \
      $clock_name $kind $skew $limit $data_label $scope $low_pin $high_pin]
  }
}
exit $failed
