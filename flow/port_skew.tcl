# Registers on the port paths of a clock count their port budgets from the clock's mean arrival, and
# sign-off holds each of them within 5% of the period of it. The tree is built to a skew aim for all of
# its sinks, so a leaf of port registers can still come out late on the routed wires (37.6 ps at SS
# in the first run with the 750 ps partition pin bound). Such registers move to a nearby leaf whose
# arrival lies near the mean.

# midway between early and late arrival of the clock's rising edge at a pin, in one scene
proc rise_arrival {pin scene clock} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
    error "port skew: no arrival of $clock at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# clock pins of the registers that a port of the clock starts or ends a path at
proc port_register_pins {clock} {
  set found [dict create]
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -group_path_count 100000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    } else {
      set paths [find_timing_paths -to $port -group_path_count 100000 -endpoint_path_count 100000]
    }
    foreach path $paths {
      set start_clock [get_property $path startpoint_clock]
      set end_clock [get_property $path endpoint_clock]
      if {$start_clock eq "" || $end_clock eq "" || [get_name $start_clock] ne $clock
          || [get_name $end_clock] ne $clock} {
        continue
      }
      set pin [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} {
        continue
      }
      foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
        dict set found [get_full_name $clock_pin] 1
      }
    }
  }
  return [dict keys $found]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list $x $y]
}

# offsets of the port registers of a clock from its mean arrival in a scene, worst first
proc port_register_offsets {clock scene} {
  set mean [expr {[mean_clock_arrival $clock $scene] * 1.0}]
  set offsets {}
  foreach name [port_register_pins $clock] {
    lappend offsets [list $name [expr {[rise_arrival [get_pins $name] $scene $clock] - $mean}]]
  }
  return [list $mean [lsort -decreasing -command {apply {{a b} {
    expr {abs([lindex $a 1]) < abs([lindex $b 1]) ? -1 : abs([lindex $a 1]) > abs([lindex $b 1]) ? 1 : 0}
  }}} $offsets]]
}

proc report_port_skew {clock scene report} {
  lassign [port_register_offsets $clock $scene] mean offsets
  lassign [lindex $offsets 0] name worst
  puts $report [format "port skew of %s in %s: %d registers, %+.1f ps from the mean arrival %.1f ps at %s" \
    $clock $scene [llength $offsets] $worst $mean $name]
}

# Moves the port registers of a clock that lie more than aim ps from its mean arrival in the scene to
# the nearest leaf within reach um whose arrival lies within near ps of the mean; where none does,
# to the leaf within reach whose arrival is nearest the mean, if that lies half the aim nearer it than
# the register's own leaf. The nearest leaf keeps the new wire short: the leaf nearest the mean alone
# took registers up to 80 um away in R18, and the slew at 129 of their clock pins came to 82.8 ps at TT.
# Returns the nets whose pins changed.
proc balance_port_registers {clock scene aim near reach max_sinks report} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  lassign [port_register_offsets $clock $scene] mean offsets
  set moves {}
  foreach offset $offsets {
    if {abs([lindex $offset 1]) > $aim} {
      lappend moves $offset
    }
  }
  puts $report [format "port skew of %s in %s: %d registers, %d more than %.1f ps from the mean arrival %.1f ps" \
    $clock $scene [llength $offsets] [llength $moves] $aim $mean]

  # leaves of the clock's tree, driven by a buffer, by their sinks
  set leaves [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
        dict lappend leaves $net $iterm
      }
    }
  }
  set leaf_arrival [dict create]

  set changed {}
  foreach move $moves {
    lassign $move name offset
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set old_net [$iterm getNet]
    lassign [pin_location $iterm] x y
    set best ""
    set best_gap Inf
    set best_near ""
    set best_near_distance Inf
    dict for {net sinks} $leaves {
      if {$net eq $old_net || [llength $sinks] >= $max_sinks} {
        continue
      }
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign [pin_location $driver] driver_x driver_y
      if {(abs($driver_x - $x) + abs($driver_y - $y)) / double($micron) > $reach} {
        continue
      }
      if {![dict exists $leaf_arrival $net]} {
        set sink [lindex $sinks 0]
        dict set leaf_arrival $net [rise_arrival [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] \
          $scene $clock]
      }
      set gap [expr {abs([dict get $leaf_arrival $net] - $mean)}]
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($micron)}]
      if {$gap <= $near} {
        if {$distance < $best_near_distance} {
          set best_near $net
          set best_near_distance $distance
        }
      }
      if {$gap < $best_gap} {
        set best $net
        set best_gap $gap
        set best_distance $distance
      }
    }
    if {$best_near ne ""} {
      set best $best_near
      set best_gap [expr {abs([dict get $leaf_arrival $best] - $mean)}]
      set best_distance $best_near_distance
    }
    if {![dict exists $leaves $old_net] || $best eq "" || ($best_gap > $aim / 2.0 && $best_gap > abs($offset) - $aim / 2.0)} {
      puts $report [format "  %s %+.1f ps: no leaf within %.0f um that is %.1f ps nearer the mean" $name $offset $reach \
        [expr {$aim / 2.0}]]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict lappend leaves $best $iterm
    foreach net [list $old_net $best] {
      if {[lsearch -exact $changed $net] < 0} {
        lappend changed $net
      }
    }
    puts $report [format "  %s %+.1f ps: from %s to %s (%+.1f ps, %.1f um)" $name $offset [$old_net getName] \
      [$best getName] [expr {[dict get $leaf_arrival $best] - $mean}] $best_distance]
  }
  return $changed
}


# Moves whole leaves of a clock whose port registers lie more than aim ps from its mean arrival in the
# scene: the leaf's buffer takes its input from the nearest other net of the tree within reach um of it
# whose arrival would bring the mean of the leaf's port registers within near ps of the clock's mean
# and the worst of them within the aim. The
# leaf's own wires and loads stay as they are, so the slew at its registers does not change; a net of
# the tree takes at most max_moved leaves. In R18 a branch of pattern input register leaves came 50 ps
# late, and another branch's nets ran within 10 um of their buffers.
# Returns the nets whose pins changed.
proc balance_port_leaves {clock scene aim near reach max_moved report} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  lassign [port_register_offsets $clock $scene] mean offsets

  # port register offsets by their leaf
  set leaf_offsets [dict create]
  foreach offset $offsets {
    set net [[sta::sta_to_db_pin [get_pins [lindex $offset 0]]] getNet]
    if {$net ne "NULL"} {
      dict lappend leaf_offsets $net [lindex $offset 1]
    }
  }

  # buffers of the tree, by the net at their input, and the arrival there
  set buffer_input [dict create]
  set parent_loads [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $buffer_input $net]} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set inst [$term getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            dict set buffer_input $net $input
            dict lappend parent_loads [$input getNet] $input
          }
        }
      }
    }
  }
  set parent_arrival [dict create]
  # a net of the tree with no arrival of this clock in the scene is left out
  dict for {parent loads} $parent_loads {
    set load [lindex $loads 0]
    if {![catch {rise_arrival [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] $scene $clock} \
        arrival]} {
      dict set parent_arrival $parent $arrival
    }
  }

  set moved_onto [dict create]
  set changed {}
  set count 0
  dict for {leaf leaf_offset_list} $leaf_offsets {
    set worst 0.0
    set sum 0.0
    foreach value $leaf_offset_list {
      set sum [expr {$sum + $value}]
      if {abs($value) > abs($worst)} {
        set worst $value
      }
    }
    if {abs($worst) <= $aim || ![dict exists $buffer_input $leaf]
        || ![dict exists $parent_arrival [[dict get $buffer_input $leaf] getNet]]} {
      continue
    }
    set leaf_mean [expr {$sum / [llength $leaf_offset_list]}]
    set input [dict get $buffer_input $leaf]
    set old_parent [$input getNet]
    set old_arrival [dict get $parent_arrival $old_parent]
    lassign [pin_location $input] x y
    set best ""
    set best_distance Inf
    set best_offset 0.0
    dict for {parent arrival} $parent_arrival {
      if {$parent eq $old_parent || ([dict exists $moved_onto $parent] && [dict get $moved_onto $parent] >= $max_moved)} {
        continue
      }
      set new_offset [expr {$leaf_mean + $arrival - $old_arrival}]
      set new_worst [expr {$worst + $arrival - $old_arrival}]
      if {abs($new_offset) > $near || abs($new_worst) > $aim} {
        continue
      }
      set distance Inf
      foreach term [$parent getITerms] {
        lassign [pin_location $term] term_x term_y
        set d [expr {(abs($term_x - $x) + abs($term_y - $y)) / double($micron)}]
        if {$d < $distance} {
          set distance $d
        }
      }
      if {$distance <= $reach && $distance < $best_distance} {
        set best $parent
        set best_distance $distance
        set best_offset $new_offset
      }
    }
    if {$best eq ""} {
      puts $report [format "  leaf %s %+.1f ps (worst %+.1f ps): no net within %.0f um brings it within %.1f ps" \
        [$leaf getName] $leaf_mean $worst $reach $near]
      continue
    }
    $input disconnect
    $input connect $best
    dict incr moved_onto $best
    incr count
    foreach net [list $old_parent $best] {
      if {[lsearch -exact $changed $net] < 0} {
        lappend changed $net
      }
    }
    puts $report [format "  leaf %s %+.1f ps (worst %+.1f ps): buffer input from %s to %s (%+.1f ps, %.1f um)" \
      [$leaf getName] $leaf_mean $worst [$old_parent getName] [$best getName] $best_offset $best_distance]
  }
  puts $report [format "port skew of %s in %s: %d leaves moved to another net of the tree" $clock $scene $count]
  return $changed
}
