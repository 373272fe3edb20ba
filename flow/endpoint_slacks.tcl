# worst setup and hold slack of every timed end, in ns, one "kind slack pin" line each
proc write_endpoint_slacks {file} {
  set channel [open $file w]
  foreach {kind delay} {setup max hold min} {
    set worst {}
    foreach end [sta::find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
      set pin [get_full_name [$end pin]]
      set slack [$end slack]
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
    dict for {pin slack} $worst {
      puts $channel "$kind [format %.6f [expr {$slack * 1e9}]] $pin"
    }
  }
  close $channel
}
