# Repair and reports time the flow constraints and, as scenes of their own at each corner, the
# sign-off modes named in the level's settings. The flow constraints leave the scan enables free but
# count every functional input from its functional clock; in shift those inputs count from scan_clk's
# mean arrival, which only the mode's own constraints give.
proc corner_libraries {corner} {
  set names {}
  foreach lib [get_libs *] {
    set name [get_name $lib]
    if {![regexp -nocase {_(ss|tt|ff)(_|$)} $name -> tag] || [string tolower $tag] eq $corner} {
      lappend names $name
    }
  }
  return $names
}

proc time_modes {} {
  read_sdc -mode flow $::env(SDC)
  set_propagated_clock [all_clocks]
  if {![info exists ::repair_modes]} {
    return
  }
  foreach mode $::repair_modes {
    read_sdc -mode $mode [file join constraints $::design $mode.sdc]
    foreach corner $::corners {
      define_scene ${corner}_$mode -mode $mode -liberty [corner_libraries $corner]
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_mode flow
  }
}

proc scene_names {} {
  return [lmap scene [sta::scenes] {$scene name}]
}
