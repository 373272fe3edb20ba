set check_name pulse_width

# OpenSTA reports no pulse width check on a clock that a path exception starts from, and exceptions
# change no pulse width, so this session reads the constraints without them.
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename $command {}
  proc $command {args} {}
}
source [file join [file dirname [info script]] flat_design.tcl]
set_propagated_clock [all_clocks]

# The select enables of the lane clock mux change while their side's clock is low, but their data
# arrival would count as a late clock edge at the mux output and below it.
set_disable_timing -from B -to Y [get_cells -quiet {u_lane*/u_clocks.u_rate_mux.u_gate_a u_lane*/u_clocks.u_rate_mux.u_gate_b}]
set out_dir [input OUT_DIR]
file mkdir $out_dir

# clock muxes and the clock each must carry in this mode
set functional [expr {$mode ne "shift"}]
set lane_clock [expr {$mode eq "func_b" ? "rate_b" : "rate_a"}]
set muxes {}
dict set muxes u_clocks.u_tmux_core.u_mux [expr {$functional ? "core_clk" : "scan_clk"}]
dict set muxes u_clocks.u_tmux_pclk.u_mux [expr {$functional ? "pclk" : "scan_clk"}]
foreach lane $lanes {
  set number [string index $lane end]
  dict set muxes $lane/u_clocks.u_tmux_core.u_mux [expr {$functional ? "core_clk" : "scan_clk"}]
  dict set muxes $lane/u_clocks.u_tmux_rx.u_mux [expr {$functional ? "rx_wclk$number" : "scan_clk"}]
  dict set muxes $lane/u_clocks.u_tmux_rate_a.u_mux [expr {$functional ? "rate_a" : "scan_clk"}]
  dict set muxes $lane/u_clocks.u_tmux_rate_b.u_mux [expr {$functional ? "rate_b" : "scan_clk"}]
  dict set muxes $lane/u_clocks.u_rate_mux.u_merge [expr {$functional ? $lane_clock : "scan_clk"}]
}

# {early late} of one clock edge and pin transition, from report_arrival
proc edge_arrival {pin clock_name clock_edge pin_edge} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text \n] {
    if {[string first "($clock_name $clock_edge) " [string trim $line]] == 0
        && [regexp "$pin_edge (-?\[0-9.\]*\[0-9\]):(-?\[0-9.\]*\[0-9\])" $line -> early late]} {
      return [list $early $late]
    }
  }
  return {}
}

proc carries_clock {pin clock_name} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  return [regexp "\\($clock_name \[v^\]\\) \[rf\] -?\[0-9\]" $text]
}

# register and macro clock pins that the mux's clock reaches, through buffers, inverters, gates and
# partition pins
set sink_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sink_pins [get_full_name $pin] 1
}
foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
    if {[lsearch -exact {clk rclk wclk} [get_property $pin lib_pin_name]] >= 0} {
      dict set sink_pins [get_full_name $pin] 1
    }
  }
}
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $cell] 1
}
proc fanout_sinks {driver clock_name} {
  set found {}
  set seen {}
  set nets [list [get_nets -of_objects $driver]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[get_property $load is_hierarchical]} {
        lappend nets [get_nets $name]
      } elseif {[dict exists $::sink_pins $name]} {
        if {[carries_clock $load $clock_name]} {
          lappend found $name
        }
      } elseif {![dict exists $::registers [get_full_name [$load instance]]]} {
        foreach output [get_pins -quiet -of_objects [$load instance] -filter "direction == output"] {
          if {[carries_clock $output $clock_name]} {
            lappend nets [get_nets -of_objects $output]
          }
        }
      }
    }
  }
  return $found
}

# minimum pulse width at every register clock pin, worst of high and low
report_check_types -min_pulse_width -max_count 1000000 -digits 1 > $out_dir/pulse_width_${mode}_$corner.rpt
set channel [open $out_dir/pulse_width_${mode}_$corner.rpt]
set sink_slack {}
while {[gets $channel line] >= 0} {
  if {[regexp {^(\S+) \((high|low)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin side required actual slack]} {
    if {![dict exists $sink_slack $pin] || $slack < [lindex [dict get $sink_slack $pin] 0]} {
      dict set sink_slack $pin [list $slack $required $side]
    }
  }
}
close $channel
if {![dict size $sink_slack]} {
  check_fail "$mode $corner: no pulse width check in the report"
}

# Width at each mux output from the arrivals of both edges, early against late; its slack is the worst
# of that width against the largest width its sinks require, and of the sinks' own checks.
set failed 0
dict for {mux clock_name} $muxes {
  set output [get_pins -quiet $mux/Y]
  if {$output eq ""} {
    check_fail "$mode $corner: no clock mux $mux"
  }
  set clock [get_clocks -quiet $clock_name]
  set rise [edge_arrival $output $clock_name ^ r]
  set fall [edge_arrival $output $clock_name v f]
  if {$clock eq "" || ![llength $rise] || ![llength $fall]} {
    puts "FAIL $check_name $mode $corner $mux carries no $clock_name"
    set failed 1
    continue
  }
  set period [get_property $clock period]
  set high [expr {[lindex $fall 0] - [lindex $rise 1]}]
  set low [expr {$period + [lindex $rise 0] - [lindex $fall 1]}]

  set worst ""
  set worst_pin ""
  set need_high 0.0
  set need_low 0.0
  set sinks [fanout_sinks $output $clock_name]
  foreach pin $sinks {
    if {![dict exists $sink_slack $pin]} {
      continue
    }
    lassign [dict get $sink_slack $pin] slack required side
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
    if {$side eq "high"} {
      set need_high [expr {max($need_high, $required)}]
    } else {
      set need_low [expr {max($need_low, $required)}]
    }
  }
  if {$worst eq ""} {
    puts "FAIL $check_name $mode $corner $mux: no pulse width check below it ([llength $sinks] sinks)"
    set failed 1
    continue
  }
  set slack [expr {min($worst, $high - $need_high, $low - $need_low)}]
  set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
  if {$slack < 0} {
    set failed 1
  }
  puts [format "%s %s %s %s %s %s slack_ps %.1f limit 0 (%s, high %.1f low %.1f at the output, %d sinks, worst %s)" \
    $verdict $check_name $mode $corner $mux $clock_name $slack $data_label $high $low [llength $sinks] $worst_pin]
}
exit $failed
