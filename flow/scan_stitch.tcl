# stitched by location after global placement; sourced by place.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_report [open $::env(SCAN_REPORT) w]

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# the port keeps its net; its old driver (a buffer of a tie) goes, and a buffer from the chain takes its place
proc drive_port {port_name net_in buffer_name} {
  set block [ord::get_db_block]
  set port_net [port_net $port_name]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set inputs {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach input_net $inputs {
        if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
          set tie [[lindex [$input_net getITerms] 0] getInst]
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input_net
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $buffer_name]
  [$buffer findITerm A] connect $net_in
  [$buffer findITerm Y] connect $port_net
  return $buffer
}

# serpentine order in columns of about 10 um, up one and down the next; given an end point, the last
# column is the one nearest to it and ends at its side, so that a chain ends beside its scan_out pin
proc serpentine {insts {end {}}} {
  if {[llength $insts] == 0} {
    return {}
  }
  set xs [lmap inst $insts {inst_x $inst}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(2, 2 * round(($x_max - $x_min) / [dbu 20.0]))}]
  set width [expr {max(1.0, double($x_max - $x_min + 1) / $columns)}]
  set buckets [lrepeat $columns {}]
  foreach inst $insts {
    set column [expr {min($columns - 1, int(([inst_x $inst] - $x_min) / $width))}]
    lset buckets $column [concat [lindex $buckets $column] [list $inst]]
  }

  set column_order {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend column_order $column
  }
  set last_increasing [expr {$columns % 2 == 0 ? 0 : 1}]
  if {[llength $end] == 2} {
    lassign $end end_x end_y
    if {abs($end_x - $x_min) < abs($end_x - $x_max)} {
      set column_order [lreverse $column_order]
    }
    set ys [lmap inst $insts {inst_y $inst}]
    set y_middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set last_increasing [expr {$end_y > $y_middle}]
  }

  set order {}
  set position 0
  foreach column $column_order {
    set increasing [expr {(($columns - 1 - $position) % 2 == 0) == $last_increasing}]
    set direction [expr {$increasing ? "-increasing" : "-decreasing"}]
    set sorted [lsort -integer $direction -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} \
      [lindex $buckets $column]]
    set order [concat $order $sorted]
    incr position
  }
  return $order
}

# each scan flop's domain, from the functional clocks that reach it
set domain_of [dict create]
foreach domain $scan_domains {
  lassign $domain name clocks count
  foreach cell [all_registers -cells -clock [get_clocks $clocks]] {
    set inst [sta::sta_to_db_inst $cell]
    set inst_name [$inst getName]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $domain_of $inst_name] && [dict get $domain_of $inst_name] ne $name} {
      error "scan_stitch: $inst_name is clocked from [dict get $domain_of $inst_name] and $name"
    }
    dict set domain_of $inst_name $name
  }
}
set falling [dict create]
foreach cell [all_registers -cells -fall_clock [all_clocks]] {
  dict set falling [[sta::sta_to_db_inst $cell] getName] 1
}
set unassigned {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
    lappend unassigned [$inst getName]
  }
}
if {[llength $unassigned] > 0} {
  error "scan_stitch: [llength $unassigned] scan flops in no domain, such as [lrange $unassigned 0 4]"
}

# chains: equal shares of each domain in strips from west to east
set chain $scan_port_base
foreach domain $scan_domains {
  lassign $domain name clocks count
  set flops {}
  dict for {inst_name flop_domain} $domain_of {
    if {$flop_domain eq $name} {
      lappend flops [$block findInst $inst_name]
    }
  }
  set flops [lsort -integer -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$total * $part / $count}]
    set last [expr {$total * ($part + 1) / $count - 1}]
    set end [lrange [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] 1 2]
    set order [serpentine [lrange $flops $first $last] $end]
    # falling-edge flops shift first, so that no bit passes two flops in one cycle
    set fall_first {}
    set rise_after {}
    foreach inst $order {
      if {[dict exists $falling [$inst getName]]} {
        lappend fall_first $inst
      } else {
        lappend rise_after $inst
      }
    }
    set order [concat $fall_first $rise_after]
    if {[llength $order] == 0} {
      error "scan_stitch: chain $chain of $name has no flops"
    }

    set net [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }
    set buffer [drive_port "scan_out\[$chain\]" $net "scan_out_buffer_$chain"]
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    puts $scan_report [format "chain %d %s %d flops first %s last %s" $chain $name [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
  }
}

# scan enable tree: groups of nearby loads behind a buffer, level by level up to the port
set enable_net [port_net $scan_enable_port]
set level 0
while {[llength [$enable_net getITerms]] > $scan_enable_fanout} {
  set loads [lmap iterm [$enable_net getITerms] {$iterm getInst}]
  set loads [serpentine $loads]
  set groups [expr {int(ceil(double([llength $loads]) / $scan_enable_fanout))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $scan_enable_fanout}] \
      [expr {($group + 1) * $scan_enable_fanout - 1}]]
    set name "scan_enable_buffer_${level}_$group"
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] $name]
    set net [odb::dbNet_create $block "scan_enable_${level}_$group"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $enable_net} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      incr x [inst_x $inst]
      incr y [inst_y $inst]
    }
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  puts $scan_report "scan enable level $level: $groups buffers"
  incr level
}
close $scan_report
