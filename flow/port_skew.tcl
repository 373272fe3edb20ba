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
# the leaf within reach um whose arrival is nearest the mean, if that one lies within half the aim of
# it or half the aim nearer it than the register's own leaf.
# Returns the nets whose pins changed.
proc balance_port_registers {clock scene aim reach max_sinks report} {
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
      if {$gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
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
    puts $report [format "  %s %+.1f ps: from %s to %s (%+.1f ps)" $name $offset [$old_net getName] [$best getName] \
      [expr {[dict get $leaf_arrival $best] - $mean}]]
  }
  return $changed
}

