source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir stage_report.tcl]
source [file join $flow_dir supply_check.tcl]
source [file join $flow_dir modes.tcl]
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {[info exists signal_wire_layer]} {
  set_wire_rc -signal -layer $signal_wire_layer
}
unset_dont_use {SDFH*_ASAP7_75t_L SDFL*_ASAP7_75t_L}

# Macro clock pins are taken off their clock nets before the trees are built and hung on the register
# trees after, because the tree builder gives macros a tree of their own that is not balanced to the
# registers around them.
proc detach_macro_clock_pins {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin is_clock]} {
        lappend detached [list $iterm $net]
        $iterm disconnect
      }
    }
  }
  return $detached
}

# leaf nets of the tree below a net: nets that reach a pin other than a tree buffer's
proc tree_leaves {net} {
  set leaves {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# each detached pin joins the leaf net, below its former net, whose driver stands nearest to the pin
proc hang_macro_clock_pins {detached} {
  foreach entry $detached {
    lassign $entry iterm net
    lassign [[$iterm getInst] getLocation] x y
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf [tree_leaves $net] {
      lassign [net_driver_location $leaf] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts [format "clock: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [um $best_distance]]
  }
}

# a buffer at each port that switches, which repair keeps
if {[info exists port_buffers] && $port_buffers} {
  buffer_ports -inputs -outputs
  join_fences
  detailed_placement
}

# the level's own clock structure: every clock net built, trees and trunks placed and legal
estimate_parasitics -placement
source [file join $flow_dir clock_$design.tcl]

# port budgets now count from the built trees
set ::clock_tree_built 1
time_modes

# repair and legalize
estimate_parasitics -placement
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  repair_design
}
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $tree_hold_margin
join_fences
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
check_supply_nets

# results
estimate_parasitics -placement
set report [open $::env(REPORT) w]
report_slack $report
report_clocks $report
report_cells $report
close $report

write_db $::env(DB_OUT)
