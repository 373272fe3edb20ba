# pins over slew, capacitance or fanout limits, in every scene
proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
}

# pins of one direction whose slew breaks its limit in any scene
proc slew_violators {direction} {
  set pins [dict create]
  foreach corner [scene_names] {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] == 1 && [get_property $pin direction] eq $direction} {
        dict set pins $pin_name 1
      }
    }
  }
  return [dict keys $pins]
}

# A driver whose own output is over its slew limit, or whose buffer from an earlier round still sees a
# slow edge, gets the next drive strength of its cell at the same threshold voltage. Returns the
# instances that changed.
proc upsize_slew_drivers {} {
  set drivers [dict create]
  foreach pin_name [slew_violators output] {
    dict set drivers [get_name [get_cells -of_objects [get_pins $pin_name]]] 1
  }
  foreach pin_name [slew_violators input] {
    if {![string match slew_buffer* $pin_name]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
      dict set drivers [get_name [get_cells -of_objects $driver]] 1
    }
  }
  set changed {}
  foreach name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> stem size suffix vt]} {
      continue
    }
    set next {}
    set next_size 0
    foreach cell [get_lib_cells -quiet */${stem}x*_ASAP7_75t_$vt] {
      set cell_name [get_name $cell]
      if {[get_property $cell dont_use]
          || ![regexp "^[string map {. \\.} $stem]x(\\d+)f?_ASAP7_75t_$vt\$" $cell_name -> cell_size]} {
        continue
      }
      if {$cell_size > $size && ($next eq {} || $cell_size < $next_size)} {
        set next $cell_name
        set next_size $cell_size
      }
    }
    if {$next ne {}} {
      replace_cell [get_cells $name] $next
      lappend changed $inst
    }
  }
  return $changed
}

# Loads whose slew breaks its limit get a buffer halfway from their driver, one buffer for each net, so
# that each half of the wire carries its own slew. Returns the nets that changed.
proc buffer_slew_loads {{buffer_cell BUFx12f_ASAP7_75t_L} {skip_pattern {}}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # violating load pins by net, over every scene
  set loads_by_net [dict create]
  foreach pin_name [slew_violators input] {
    if {$skip_pattern ne {} && [string match $skip_pattern $pin_name]} {
      continue
    }
    set net_name [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
    dict set loads_by_net $net_name $pin_name 1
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
