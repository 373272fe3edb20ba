# Raw resets: a line of repeaters from the west pins along the strip, under the partitions, that feeds
# each partition's reset pin on its way east. Left to repair, core_rst_n reached lane 3 through 24
# buffers and a detour through the north band, 572 ps against the top's 527.9 at global route.
set block [ord::get_db_block]
set db [ord::get_db]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_llx [um [[$block getCoreArea] xMin]]
set strip_top Inf
foreach name $partitions {
  set strip_top [expr {min($strip_top, [um [[[$block findInst $name] getBBox] yMin]])}]
}
set strip_top [expr {$strip_top - $block_halo}]

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc reset_buffer {name input_net x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $::reset_trunk_buffer] $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::reset_cells $inst
  lappend ::reset_nets $output_net
  return $output_net
}

set reset_cells {}
set reset_nets {}
set trunk_index 0
foreach reset $reset_trunks {
  set pins {}
  foreach name $partitions {
    lappend pins [[$block findInst $name] findITerm $reset]
  }
  set source_net [[lindex $pins 0] getNet]
  foreach iterm $pins {
    $iterm disconnect
  }
  set pins [lsort -command {apply {{a b} {expr {[pin_x $a] < [pin_x $b] ? -1 : 1}}}} $pins]

  # the top's own loads stay on the net of the port's buffer
  set y [expr {$strip_top - $reset_trunk_depth - $trunk_index * $row_height}]
  set net [reset_buffer ${reset}_trunk_0 $source_net $core_llx $y]
  set x $core_llx
  set index 1
  foreach iterm $pins {
    set pin_x [pin_x $iterm]
    set count [expr {max(1, int(ceil(($pin_x - $x) / $reset_repeater_distance - 1e-6)))}]
    for {set step 1} {$step <= $count} {incr step} {
      set net [reset_buffer ${reset}_trunk_$index $net [expr {$x + ($pin_x - $x) * $step / double($count)}] $y]
      incr index
    }
    $iterm connect $net
    set x $pin_x
  }
  puts [format "reset trunk %s: %d repeaters from %s to %d partition pins" $reset $index [$source_net getName] \
    [llength $pins]]
  incr trunk_index
}

# kept as built by repair, on the upper layers
foreach net $reset_nets {
  set_net_routing -layers $reset_trunk_layers [$net getName]
  set_dont_touch [get_nets [$net getName]]
}
foreach inst $reset_cells {
  set_dont_touch [get_cells [$inst getName]]
}
