set check_name flat_timing
source [file join [file dirname [info script]] flat_design.tcl]
set out_dir [input OUT_DIR]
file mkdir $out_dir

# worst setup and hold slack over every path group
set failed 0
foreach {kind delay} {setup max hold min} {
  set report $out_dir/flat_${kind}_${mode}_$corner.rpt
  report_worst_slack -$delay -digits 1 > $report
  report_checks -path_delay $delay -group_path_count 20 -digits 1 -fields {slew cap input_pins} >> $report
  set text [read [set channel [open $report]]]
  close $channel
  if {![regexp {worst slack\s+(?:max|min)?\s*(-?[0-9.]+)} $text -> slack]} {
    check_fail "$kind $mode $corner: no worst slack in $report"
  }
  set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
  if {$slack < 0} {
    set failed 1
  }
  puts "$verdict $check_name $kind $mode $corner slack_ps $slack limit 0 ($data_label)"
}
exit $failed
