# Buffer chains that wander. Repair at each stage buffers a net where its ends stand then, and the
# chains that earlier stages left are kept when cells move on. On the top's crossbar a bank word went
# from its mux through twelve buffers east, back west and east again, 370 ps where a straight line of
# three needed about 150 (R13). On the late paths, chains of single-load buffers whose hops add up to
# more than ratio times the straight distance from the chain's driver to its load are taken out, for
# setup repair to buffer the net again from where its ends stand now.

proc instance_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hop {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc is_chain_buffer {inst} {
  set master [$inst getMaster]
  if {![$master isCoreAutoPlaceable] || [$inst isDoNotTouch]} {
    return 0
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  return [expr {[llength $cell] > 0 && [get_property [lindex $cell 0] is_buffer]}]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc remove_detours {slack_limit ratio} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chosen [dict create]
  set chains 0
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $slack_limit -sort_by_slack] {
    set chain {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [is_chain_buffer $inst]
          && [llength [net_loads [[$inst findITerm A] getNet]]] == 1} {
        lappend chain $inst
        continue
      }
      # the chain ends at this load; judge it from the driver of its first buffer
      if {[llength $chain] >= 2 && $inst ne "NULL"} {
        set input_net [[[lindex $chain 0] findITerm A] getNet]
        set driver ""
        foreach iterm [$input_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver ne ""} {
          set points [list [instance_xy $driver]]
          foreach buffer $chain {
            lappend points [instance_xy $buffer]
          }
          lappend points [instance_xy $inst]
          set length 0.0
          for {set index 1} {$index < [llength $points]} {incr index} {
            set length [expr {$length + [hop [lindex $points $index-1] [lindex $points $index]]}]
          }
          set direct [hop [lindex $points 0] [lindex $points end]]
          if {$length > $ratio * $direct + 20.0 * $dbu && ![dict exists $chosen [[lindex $chain 0] getName]]} {
            incr chains
            foreach buffer $chain {
              dict set chosen [$buffer getName] 1
            }
          }
        }
      }
      set chain {}
    }
  }
  set names [dict keys $chosen]
  # remove_buffers without names takes out every buffer, the clock trees' too
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "detours: $chains buffer chains on late paths, [llength $names] buffers taken out"
  return [llength $names]
}
