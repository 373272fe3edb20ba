set block [ord::get_db_block]
set db [ord::get_db]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_llx [um [[$block getCoreArea] xMin]]

# strip under the partitions
set strip_top Inf
foreach name $partitions {
  set strip_top [expr {min($strip_top, [um [[[$block findInst $name] getBBox] yMin]])}]
}
set strip_top [expr {$strip_top - $block_halo}]

proc pin_xy {term} {
  set box [$term getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Legalization pushes a cell out of every fence that it is no member of, and the strip's upper band is
# fenced almost throughout. A trunk cell therefore joins the fence that holds its place, and where
# fences overlap, the one made last owns the rows.
proc join_fence {inst x y} {
  set owner ""
  foreach group [$::block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [um [$box xMin]] && $x <= [um [$box xMax]] && $y >= [um [$box yMin]] && $y <= [um [$box yMax]]} {
        set owner $group
      }
    }
  }
  if {$owner ne ""} {
    $owner addInst $inst
  }
}

proc clock_buffer {name master input_net x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  join_fence $inst $x $y
  lappend ::clock_cells $inst
  lappend ::clock_nets $output_net
  return $output_net
}

# repeaters along y up to x1, the last one at x1, which drives the returned net
proc repeat_line {name net x0 x1 y} {
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / $::clock_repeater_distance - 1e-6)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
    set net [clock_buffer ${name}_$index $::clock_trunk_buffer $net $x $y]
  }
  return $net
}

# symmetric branches from x down to the pins, halving the set of pins at each level
proc branch {name net x y pins} {
  if {[llength $pins] == 0} {
    return
  } elseif {[llength $pins] == 1} {
    [lindex $pins 0] connect $net
    return
  }
  set half [expr {[llength $pins] / 2}]
  foreach side {w e} group [list [lrange $pins 0 $half-1] [lrange $pins $half end]] {
    if {[llength $group] == 1} {
      [lindex $group 0] connect $net
      continue
    }
    set group_x [expr {([lindex [pin_xy [lindex $group 0]] 0] + [lindex [pin_xy [lindex $group end]] 0]) / 2}]
    set group_net [repeat_line $name$side $net $x $group_x $y]
    branch $name$side $group_net $group_x $y $group
  }
}

# trunks from the west pins to the middle of the partition pins, then an H to each of them
set pin_xs {}
foreach name $partitions {
  foreach clock $clock_trunks {
    set iterm [[$block findInst $name] findITerm $clock]
    if {$iterm ne "NULL"} {
      lappend pin_xs [lindex [pin_xy $iterm] 0]
    }
  }
}
set mid_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
set clock_cells {}
set clock_nets {}
set top_taps [dict create]
set trunk_index 0
foreach clock $clock_trunks {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set pins {}
  set taps {}
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    if {[lsearch -exact $partitions [[$iterm getInst] getName]] >= 0} {
      lappend pins $iterm
    } else {
      lappend taps $iterm
    }
  }
  set pins [lsort -command {apply {{a b} {
    expr {[lindex [pin_xy $a] 0] < [lindex [pin_xy $b] 0] ? -1 : 1}
  }}} $pins]
  set y [expr {$strip_top - $clock_trunk_depth - $trunk_index * $row_height}]
  lappend clock_nets $port_net
  set entry_net [clock_buffer ${clock}_trunk_0 $clock_trunk_buffer $port_net $core_llx $y]
  set mid_net [repeat_line ${clock}_trunk $entry_net $core_llx $mid_x $y]
  branch ${clock}_trunk $mid_net $mid_x $y $pins
  dict set top_taps $clock [list $mid_net $y $taps]
  incr trunk_index
}

# test muxes of the top's own trees beside the middle of the trunks
set tree_roots {}
dict for {clock tap} $top_taps {
  lassign $tap mid_net y taps
  foreach iterm $taps {
    $iterm connect $mid_net
    set mux [$iterm getInst]
    set mux_y [expr {$y - $clock_mux_rows * $row_height}]
    $mux setLocation [dbu $mid_x] [dbu $mux_y]
    if {[$mux getGroup] eq "NULL"} {
      join_fence $mux $mid_x $mux_y
    }
    foreach output [$mux getITerms] {
      if {[$output isOutputSignal] && [lsearch -exact $tree_roots [$output getNet]] < 0} {
        lappend tree_roots [$output getNet]
      }
    }
  }
}

# trunk nets on the top layers at double width and spacing, kept as built by later repair
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $clock_nets {
  set_net_routing -layers $clock_trunk_layers [$net getName]
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [get_nets [$net getName]]
}
foreach inst $clock_cells {
  set_dont_touch [get_cells [$inst getName]]
}

# macros join the register tree after it is built, at the leaf nearest their clock pin
set macro_clock_pins {}
foreach net $tree_roots {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $iterm disconnect
      lappend macro_clock_pins $iterm
    }
  }
}

# Timed, the tree builder spent 72 ps of skew on the data paths, which the skew budget across the
# partitions cannot spare.
set root_names {}
foreach net $tree_roots {
  lappend root_names [$net getName]
}
clock_tree_synthesis -clk_nets $root_names -root_buf $clock_trunk_buffer -buf_list $clock_tree_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -no_timing -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend sinks $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set sinks [concat $sinks [clock_sinks [$output getNet]]]
      }
    }
  }
  return $sinks
}

set leaves {}
foreach net $tree_roots {
  foreach iterm [clock_sinks $net] {
    if {[lsearch -exact $leaves [$iterm getNet]] < 0} {
      lappend leaves [$iterm getNet]
    }
  }
}
# A macro's clock pin (25 fF) hung on a leaf made that leaf 40 to 50 ps late, so each macro gets a
# buffer of its own beside the leaf nearest its pin, driven from that leaf's parent net.
set macro_cells {}
foreach iterm $macro_clock_pins {
  lassign [pin_xy $iterm] x y
  set best ""
  set best_distance Inf
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [pin_xy $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
          set best $driver
          set best_distance $distance
        }
      }
    }
  }
  lassign [pin_xy $best] x y
  set parent [[[$best getInst] findITerm A] getNet]
  set name clock_macro_[llength $macro_cells]
  $iterm connect [clock_buffer $name $clock_macro_buffer $parent $x $y]
  lappend macro_cells [$block findInst $name]
}

# the upper levels of the top's trees on the trunk layers and rule
proc clock_branches {net} {
  set branches {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      return {}
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend buffers [$output getNet]
      }
    }
  }
  lappend branches $net
  foreach buffer_net $buffers {
    set branches [concat $branches [clock_branches $buffer_net]]
  }
  return $branches
}
foreach root $tree_roots {
  foreach net [clock_branches $root] {
    set_net_routing -layers $clock_trunk_layers [$net getName]
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# The top's trees are balanced to the middle of the partition's sink latencies. Its slow view gives
# them as clock tree paths by the slew at the pin. A view written before the partition's tree gives
# none, and the estimate of the settings stands in for it.
set view [open $::env(BLOCK_VIEWS)/[lindex $block_masters 0]_ss.lib]
set view_text [read $view]
close $view

proc view_value {template values slew} {
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $::view_text -> index
  set index [split $index ,]
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index $i+1]} {incr i} {}
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc view_latency {clock slew} {
  set pin_start [string first "pin(\"$clock\")" $::view_text]
  if {$pin_start < 0} {
    return 0.0
  }
  set pin_end [string first "pin(" $::view_text [expr {$pin_start + 4}]]
  set pin_text [string range $::view_text $pin_start $pin_end]
  set sum 0.0
  foreach type {min max} {
    if {![regexp [format {%s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $type] \
        $pin_text -> template values]} {
      return 0.0
    }
    set sum [expr {$sum + [view_value $template $values $slew]}]
  }
  return [expr {$sum / 2}]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# delay after each test mux up to the partition sinks of its first clock that reaches a partition
estimate_parasitics -placement
set delay_cells {}
foreach root $tree_roots {
  set root_name [$root getName]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux [$iterm getInst]
      lassign [pin_xy $iterm] x y
    }
  }
  set target ""
  foreach clock $clock_trunks {
    if {$target eq "" && [dict exists $clock_partition_latency $clock] && [dict exists $top_taps $clock]} {
      foreach tap [lindex [dict get $top_taps $clock] 2] {
        if {[$tap getInst] eq $mux} {
          set pins {}
          foreach name $partitions {
            lappend pins [[$block findInst $name] findITerm $clock]
          }
          set slew [get_property [get_pins [lindex $partitions 0]/$clock] slew_max_rise]
          set latency [view_latency $clock $slew]
          if {$latency == 0.0} {
            set latency [dict get $clock_partition_latency $clock]
          }
          set target [expr {[mean_arrival $pins] + $latency}]
          set target_clock $clock
        }
      }
    }
  }
  if {$target eq ""} {
    continue
  }
  set sinks [clock_sinks $root]
  set mean [mean_arrival $sinks]
  set step 0.0
  while {$target - $mean > $step / 2} {
    set index [llength $delay_cells]
    lappend delay_cells [insert_buffer -buffer_cell $clock_delay_buffer -net $root_name -location [list $x $y] \
      -buffer_name clock_delay_$index -net_name clock_delay_$index]
    estimate_parasitics -placement
    set later [mean_arrival $sinks]
    set step [expr {$later - $mean}]
    set mean $later
    if {$step <= 0} {
      break
    }
  }
  puts [format "clock tree %s: %d sinks, mean arrival %.1f ps; partition sinks of %s %.1f ps (%.1f ps inside)" \
    $root_name [llength $sinks] $mean $target_clock $target $latency]
}

unset view_text

foreach cell [concat $delay_cells [lmap inst $macro_cells {get_cells [$inst getName]}]] {
  set_dont_touch $cell
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}
join_fences
detailed_placement
check_placement -verbose