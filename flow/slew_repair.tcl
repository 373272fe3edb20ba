# pins over slew, capacitance or fanout limits, in every scene
proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
}

# Loads whose slew breaks its limit get a buffer halfway from their driver, one buffer for each net, so
# that each half of the wire carries its own slew. Returns the nets that changed.
proc buffer_slew_loads {{buffer_cell BUFx12f_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # violating load pins by net, over every scene
  set loads_by_net [dict create]
  foreach corner [scene_names] {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
        continue
      }
      set net_name [get_full_name [get_nets -of_objects $pin]]
      dict set loads_by_net $net_name $pin_name 1
    }
  }

  set changed {}
  dict for {net_name pin_set} $loads_by_net {
    set load_names [dict keys $pin_set]
    set db_net [sta::sta_to_db_net [get_nets $net_name]]
    set driver {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [lrange [$iterm getAvgXY] 1 2]
      }
    }
    foreach bterm [$db_net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [lrange [$bterm getFirstPinLocation] 1 2]
      }
    }
    if {[llength $driver] != 2} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach load_name $load_names {
      lassign [lrange [[sta::sta_to_db_pin [get_pins $load_name]] getAvgXY] 1 2] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set count [llength $load_names]
    set x [expr {([lindex $driver 0] + $x / $count) / 2.0 / $micron}]
    set y [expr {([lindex $driver 1] + $y / $count) / 2.0 / $micron}]
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $load_names] -location [list $x $y] \
      -buffer_name slew_buffer -net_name slew_net
    lappend changed $net_name
  }
  return $changed
}
