source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set site_width 0.054
set row_height 0.270
set report [open $::env(REPORT) w]

proc find_insts {master_names pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $master_names [[$inst getMaster] getName]] >= 0
        && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc find_one {master_names pattern} {
  set found [find_insts $master_names $pattern]
  if {[llength $found] != 1} {
    error "floorplan: '$pattern' matches [llength $found] instances of $master_names"
  }
  return [lindex $found 0]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# crossbar stage 2 by bit: 128 bits and one valid a lane; stage 1 by 128 bits of a lane and half
proc fence_takes {fence name} {
  if {[regexp {^stage1_(\d)_(\d)$} $fence -> lane half]} {
    if {![regexp {\[(\d+)} $name -> bit]} {
      return 0
    }
    return [expr {$bit / 256 == $lane && ($bit % 256) / 128 == $half}]
  }
  if {[regexp {^queue_(\d)$} $fence -> bank]} {
    if {![regexp {g_queue\\?\[(\d+)} $name -> queue]} {
      return 0
    }
    return [expr {$queue == $bank || $queue == $bank + 1}]
  }
  if {![regexp {^lane(\d)$} $fence -> lane]} {
    return 1
  }
  if {![regexp {\[(\d+)} $name -> bit]} {
    return 0
  }
  if {[string match *exp_valid* $name] || [string match *rec_ready* $name]} {
    return [expr {$bit == $lane}]
  }
  return [expr {$bit / 128 == $lane}]
}

# box a less box b, as up to four boxes
proc box_subtract {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if {$bx1 >= $ax2 || $bx2 <= $ax1 || $by1 >= $ay2 || $by2 <= $ay1} {
    return [list $a]
  }
  set pieces {}
  if {$by1 > $ay1} {
    lappend pieces [list $ax1 $ay1 $ax2 $by1]
  }
  if {$by2 < $ay2} {
    lappend pieces [list $ax1 $by2 $ax2 $ay2]
  }
  set y1 [expr {max($ay1, $by1)}]
  set y2 [expr {min($ay2, $by2)}]
  if {$bx1 > $ax1} {
    lappend pieces [list $ax1 $y1 $bx1 $y2]
  }
  if {$bx2 < $ax2} {
    lappend pieces [list $bx2 $y1 $ax2 $y2]
  }
  return $pieces
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# cell area as the scan step will leave it
set cell_area 0.0
set macro_area 0.0
set flops_to_swap 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_excluded [$inst getName]]} {
    set twin_master [$db findMaster $twin]
    set area [expr {[um [$twin_master getWidth]] * [um [$twin_master getHeight]]}]
    incr flops_to_swap
  }
  set cell_area [expr {$cell_area + $area}]
}
puts $report [format "cells %d, area after scan %.1f um2 (%d flops swapped), macros %.1f um2" \
  [llength [$block getInsts]] $cell_area $flops_to_swap $macro_area]

# outline
if {$design eq "sfd_lane"} {
  # Core height h solves aspect * (h + 2 margin + strip + 2 top margin)
  #   = 4 (A / h + 2 margin) + 3 channel + 2 top margin, with A the core area.
  # The core is sized for the routed partition: the cells after scan grow by the tree, the port
  # buffers, repair and the taps, and with the macros they fill the target share of the core.
  set core_area [expr {($cell_area * $layout_growth + $macro_area) / $target_utilization}]
  set a $top_aspect
  set b [expr {$a * (2 * $core_margin + $top_strip + 2 * $top_margin) - 8 * $core_margin
               - 3 * $top_channel - 2 * $top_margin}]
  set h [expr {(-$b + sqrt($b * $b + 16 * $a * $core_area)) / (2 * $a)}]
  set core_h [expr {round($h / $row_height) * $row_height}]
  set core_w [expr {ceil($core_area / $core_h / $site_width) * $site_width}]
  if {[info exists core_size]} {
    lassign $core_size core_w core_h
  }
  set die_w [expr {$core_w + 2 * $core_margin}]
  set die_h [expr {$core_h + 2 * $core_margin}]
  set core [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
  puts $report [format "core %.3f x %.3f um, %.1f um2 needed at %.0f%%; die %.3f x %.3f um" \
    $core_w $core_h $core_area [expr {100 * $target_utilization}] $die_w $die_h]
} else {
  set lane_master [$db findMaster sfd_lane]
  set lane_w [um [$lane_master getWidth]]
  set lane_h [um [$lane_master getHeight]]
  # blocks go on a pitch that keeps their pins on the top's tracks and their rows on the top's
  set x_grid 1.728
  set y_grid 2.16
  set lane_pitch [expr {ceil(($lane_w + $top_channel) / $x_grid) * $x_grid}]
  set row_w [expr {3 * $lane_pitch + $lane_w}]
  # the row keeps at least one pitch of the grid inside the core margin at each end
  set die_h [expr {ceil(($row_w + 2 * ($top_margin + $x_grid)) / $top_aspect / $y_grid) * $y_grid}]
  set die_w [expr {$top_aspect * $die_h}]
  set lane_x0 [snap [expr {($die_w - $row_w) / 2}] $x_grid]
  if {$lane_x0 < $top_margin || $lane_x0 + $row_w > $die_w - $top_margin} {
    error "floorplan: the row of partitions does not fit inside the core"
  }
  set core [list $top_margin $top_margin [expr {$die_w - $top_margin}] [expr {$die_h - $top_margin}]]
  puts $report [format "die %.3f x %.3f um (%.2f:1), partitions %.3f x %.3f um, strip %.1f um" \
    $die_w $die_h [expr {$die_w / $die_h}] $lane_w $lane_h [expr {$die_h - 2 * $top_margin - $lane_h - $port_band}]]
}
initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
lassign $core core_llx core_lly core_urx core_ury
set core_mid [expr {($core_llx + $core_urx) / 2}]

# macros, and the spans that the pins refer to
set spans [dict create all [list $core_llx $core_urx]]
if {$design eq "sfd_lane"} {
  set row_w 0.0
  foreach group $macro_row {
    foreach entry [lrange $group 1 end] {
      lassign $entry master pattern orient
      set row_w [expr {$row_w + [lindex [master_size [find_one $master $pattern]] 0]}]
    }
  }
  # the two FIFO pairs flank the clock gap, the table follows east of the record pair
  set exp_insts {}
  foreach entry [lrange [lindex $macro_row 0] 1 end] {
    lappend exp_insts [find_one [lindex $entry 0] [lindex $entry 1]]
  }
  set exp_w [expr {[lindex [master_size [lindex $exp_insts 0]] 0] + $macro_pair_channel
                   + [lindex [master_size [lindex $exp_insts 1]] 0]}]
  set x [snap [expr {$core_mid - $macro_clock_gap / 2 - $exp_w}] $site_width]
  dict set spans west_end [list $core_llx [expr {$x - $macro_halo_x}]]
  foreach group $macro_row {
    set name [lindex $group 0]
    set entries [lrange $group 1 end]
    set start $x
    foreach entry $entries {
      lassign $entry master pattern orient
      set inst [find_one $master $pattern]
      lassign [master_size $inst] w h
      place_fixed $inst $x $core_lly $orient
      puts $report [format "macro %s %s at %.3f %.3f %s" [$inst getName] $master $x $core_lly $orient]
      set x [expr {$x + $w}]
      if {$entry ne [lindex $entries end]} {
        dict set spans $name [list $x [expr {$x + $macro_pair_channel}]]
        set x [snap_up [expr {$x + $macro_pair_channel}] $site_width]
      }
    }
    if {[llength $entries] == 1} {
      dict set spans $name [list $start $x]
    }
    if {$name eq "exp_pair"} {
      # the clock pins keep to the middle of the gap, and of the edge
      dict set spans clock_gap [list [expr {$x + $macro_clock_gap / 2 - 3}] [expr {$x + $macro_clock_gap / 2 + 3}]]
      set x [snap_up [expr {$x + $macro_clock_gap}] $site_width]
    } else {
      set x [snap_up [expr {$x + $macro_group_gap}] $site_width]
    }
  }
  dict set spans east_end [list [expr {$x - $macro_group_gap + $macro_halo_x}] $core_urx]
} else {
  # partitions along the north edge, lane 0 at the west
  set lane_y [snap [expr {$core_ury - $lane_h - $port_band}] $y_grid]
  foreach name $partitions index {0 1 2 3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "floorplan: no partition instance $name"
    }
    set x [expr {$lane_x0 + $index * $lane_pitch}]
    place_fixed $inst $x $lane_y R0
    dict set spans lane$index [list $x [expr {$x + $lane_w}]]
    puts $report [format "partition %s at %.3f %.3f" $name $x $lane_y]
  }

  # macro pairs spread evenly along the south core edge
  set pair_count [llength $macro_pairs]
  set pair_index 0
  set channels {}
  foreach pair $macro_pairs {
    lassign $pair west_pattern east_pattern
    set west [find_one $macro_masters $west_pattern]
    set east [find_one $macro_masters $east_pattern]
    lassign [master_size $west] macro_w macro_h
    set centre [expr {$core_llx + ($core_urx - $core_llx) * (2 * $pair_index + 1) / (2.0 * $pair_count)}]
    set x [snap [expr {$centre - $macro_pair_channel / 2 - $macro_w}] $site_width]
    place_fixed $west $x $core_lly MY
    set x_east [snap_up [expr {$x + $macro_w + $macro_pair_channel}] $site_width]
    place_fixed $east $x_east $core_lly R0
    puts $report [format "macros %s MY at %.3f, %s R0 at %.3f" [$west getName] $x [$east getName] $x_east]
    lappend channels [list [$west getName] [$east getName] $x [expr {$x + $macro_w}] $x_east \
      [expr {$x_east + $macro_w}] [expr {$core_lly + $macro_h}]]
    incr pair_index
  }

  # Registers go where the read path plans them, since timing-driven placement alone pulled the
  # arbiter's address registers and the banks' output registers hundreds of microns towards their loads.
  set strip_top [expr {$lane_y - $block_halo}]
  set fences [dict create]
  foreach channel $channels {
    # the wrappers' output registers sit in the pair's channel
    lassign $channel west_name east_name x0 x1 x2 x3 y2
    set patterns {}
    foreach macro_name [list $west_name $east_name] {
      lappend patterns "[lindex [split $macro_name .] 0].*"
    }
    dict set fences pair[llength [dict keys $fences]] [list [list [list $x1 $core_lly $x2 $y2]] {*}$patterns]
  }

  # A bank's write queue stands halfway between the pattern input register in the middle and the
  # bank, or beside the macro pair found there, on the bank's side. Left free, it stayed in the middle,
  # and the queue's read path crossed up to 350 um to the macro in one cycle (R12).
  foreach channel $channels {
    lassign $channel west_name east_name x0 x1 x2 x3 y2
    if {![regexp {^u_bank(\d)\.} $west_name -> bank]} {
      continue
    }
    set pair_mid [expr {($x0 + $x3) / 2}]
    set x [expr {($core_mid + $pair_mid) / 2}]
    foreach other $channels {
      lassign $other - - ox0 - - ox3
      if {$x > $ox0 - $macro_halo_x && $x < $ox3 + $macro_halo_x} {
        set x [expr {$pair_mid < $core_mid ? $ox0 - $macro_halo_x - $fence_queue_width / 2
                                           : $ox3 + $macro_halo_x + $fence_queue_width / 2}]
      }
    }
    set box [list [expr {$x - $fence_queue_width / 2}] $core_lly [expr {$x + $fence_queue_width / 2}] $y2]
    dict set fences queue_$bank [list [list $box] {*}$fence_queue_registers]
  }
  set lane_fence_bottom [expr {$strip_top - $fence_lane_depth}]
  foreach index {0 1 2 3} {
    lassign [dict get $spans lane$index] x1 x2
    dict set fences lane$index [list [list [list $x1 $lane_fence_bottom $x2 $strip_top]] {*}$fence_lane_registers]
  }

  # Stage 1 of lane L and half H stands halfway between the four banks of H and the stage 2 of L. Left
  # free, timed placement put it beside stage 2, so that the half's selection crossed up to 380 um of
  # wire in one cycle and the next cycle crossed 40.
  set half_x {{} {}}
  foreach channel $channels {
    lassign $channel west_name east_name x0 x1 x2 x3
    if {[regexp {^u_bank(\d)\.} $west_name -> bank]} {
      lset half_x [expr {$bank / 4}] [concat [lindex $half_x [expr {$bank / 4}]] [expr {($x0 + $x3) / 2}]]
    }
  }
  set macro_top [lindex [lindex $channels 0] 6]
  foreach index {0 1 2 3} {
    lassign [dict get $spans lane$index] x1 x2
    foreach half {0 1} {
      set banks [lindex $half_x $half]
      set bank_x [expr {[tcl::mathop::+ {*}$banks] / double([llength $banks])}]
      set x [expr {(($x1 + $x2) / 2 + $bank_x) / 2}]
      set box [list [expr {max($core_llx, $x - $fence_stage1_width / 2)}] $macro_top \
                    [expr {min($core_urx, $x + $fence_stage1_width / 2)}] $lane_fence_bottom]
      dict set fences stage1_${index}_$half [list [list $box] {*}$fence_stage1_registers]
    }
  }
  set middle [list [expr {$core_mid - $fence_middle_width / 2}] $core_lly \
                   [expr {$core_mid + $fence_middle_width / 2}] $lane_fence_bottom]
  dict set fences arbiter [list [list $middle] {*}$fence_middle_registers]

  # A row belongs to one fence only, so each fence gives up what the fences made before it cover: the
  # pair channels, then the strips under the partitions, then stage 1, then the middle. Fences keep to
  # whole sites and rows.
  set taken {}
  dict for {fence spec} $fences {
    set boxes [lindex $spec 0]
    foreach other $taken {
      set boxes [concat {*}[lmap box $boxes {box_subtract $box $other}]]
    }
    set boxes [lmap box $boxes {
      lassign $box x1 y1 x2 y2
      set x1 [snap_up $x1 $site_width]
      set y1 [snap_up $y1 $row_height]
      set x2 [snap $x2 $site_width]
      set y2 [snap $y2 $row_height]
      if {$x2 - $x1 < $fence_min_size || $y2 - $y1 < $fence_min_size} continue
      list $x1 $y1 $x2 $y2
    }]
    dict set fences $fence [lreplace $spec 0 0 $boxes]
    set taken [concat $taken $boxes]
  }

  set members [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
      continue
    }
    dict for {fence spec} $fences {
      set patterns [lrange $spec 1 end]
      foreach pattern $patterns {
        if {[string match $pattern $name] && [fence_takes $fence $name]} {
          dict lappend members $fence $inst
          break
        }
      }
    }
  }
  dict for {fence insts} $members {
    set region [odb::dbRegion_create $block $fence]
    foreach box [lindex [dict get $fences $fence] 0] {
      lassign $box x1 y1 x2 y2
      odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    }
    set group [odb::dbGroup_create $region $fence]
    foreach inst $insts {
      $group addInst $inst
    }
    puts $report [format "fence %s: %d registers in %s" $fence [llength $insts] [lindex [dict get $fences $fence] 0]]
  }
  dict set spans pattern [list [expr {$core_mid - $pattern_span / 2}] [expr {$core_mid + $pattern_span / 2}]]
  dict set spans fail [list [expr {$core_mid + $pattern_span / 2}] \
                            [expr {$core_mid + $pattern_span / 2 + $fail_span}]]
}

# rows around macros and blocks, taps and end caps
set halo_x $macro_halo_x
set halo_y $macro_halo_y
if {[info exists block_halo]} {
  set halo_x [expr {max($halo_x, $block_halo)}]
  set halo_y [expr {max($halo_y, $block_halo)}]
}
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# The channels beside the partitions carry only top-level wires. Cells placed in them took every
# vertical track of the channel between lanes 1 and 2, so their rows and taps are removed from the
# strip up to the band of SerDes port buffers.
if {$design eq "pewee_sfd"} {
  set edges [list $core_llx]
  foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    lappend edges [um [$box xMin]] [um [$box xMax]]
  }
  lappend edges $core_urx
  set channel_bottom [expr {$lane_y - $block_halo}]
  set channel_top [expr {$lane_y + $lane_h}]
  set channels {}
  foreach {west east} $edges {
    if {$east - $west > 0.0} {
      lappend channels [list $west $east]
      puts $report [format "channel cleared %.3f to %.3f, %.3f to %.3f" $west $east $channel_bottom $channel_top]
    }
  }
  proc in_channel {box} {
    upvar channels channels channel_bottom bottom channel_top top
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach channel $channels {
      lassign $channel west east
      if {$x > $west && $x < $east && $y > $bottom && $y < $top} {
        return 1
      }
    }
    return 0
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [in_channel [$inst getBBox]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach row [$block getRows] {
    if {[in_channel [$row getBBox]]} {
      odb::dbRow_destroy $row
    }
  }
}

# pins by group
set edge_name {north top south bottom west left east right}
foreach group $pin_groups {
  lassign $group edge span patterns
  set ports {}
  foreach pattern $patterns {
    set ports [concat $ports [get_ports -quiet $pattern]]
  }
  if {[llength $ports] == 0} {
    error "floorplan: no port matches $patterns"
  }
  if {$span eq "all"} {
    set region [dict get $edge_name $edge]:*
  } else {
    lassign [dict get $spans $span] from to
    set region [format "%s:%.3f-%.3f" [dict get $edge_name $edge] $from $to]
  }
  set_io_pin_constraint -pin_names $ports -region $region
  puts $report "pins $edge $span: [llength $ports] ports, $region"
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 2

close $report
write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
