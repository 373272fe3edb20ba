# sink latencies for the clock checks, sourced after flat_design.tcl

set_propagated_clock [all_clocks]

# The select enables of the lane clock mux change while their side's clock is low, but their data
# arrival would count as a late clock edge at the mux output and below it.
set_disable_timing -from B -to Y [get_cells -quiet {u_lane*/u_clocks.u_rate_mux.u_gate_a u_lane*/u_clocks.u_rate_mux.u_gate_b}]

# where each clock enters a partition
proc partition_pin {clock_name} {
  if {[string match rx_wclk* $clock_name]} {
    return rx_wclk
  }
  return $clock_name
}

proc scope_of {pin_name} {
  if {[regexp {^(u_lane[0-3])/} $pin_name -> lane]} {
    return $lane
  }
  return top
}

# {early late} of the given clock edge at a pin, from report_arrival, or {} where it does not arrive
proc edge_arrival {pin clock_name clock_edge pin_edge} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock_name $clock_edge) "
  foreach line [split $text \n] {
    if {[string first $head [string trim $line]] != 0} {
      continue
    }
    if {[regexp "$pin_edge (-?\[0-9.\]*\[0-9\]):(-?\[0-9.\]*\[0-9\])" $line -> early late]} {
      return [list $early $late]
    }
  }
  return {}
}

# clock pins of the registers (active edge from the cell) and of the macros (rising edge)
proc clock_sink_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    lappend pins $pin r
  }
  foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
    lappend pins $pin f
  }
  foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
      if {[lsearch -exact {clk rclk wclk} [get_property $pin lib_pin_name]] >= 0} {
        lappend pins $pin r
      }
    }
  }
  return $pins
}

# {clock scope pin early late} for every sink that the clock reaches, latency from the clock's
# source edge; a rising sink may see the clock's falling edge through an inverting cell
proc clock_sinks {} {
  set sinks {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    # every clock of the project has the default waveform
    set rise_time 0.0
    set fall_time [expr {[get_property $clock period] / 2.0}]
    foreach {pin pin_edge} [clock_sink_pins $clock] {
      foreach {clock_edge edge_time} [list ^ $rise_time v $fall_time] {
        set arrival [edge_arrival $pin $clock_name $clock_edge $pin_edge]
        if {[llength $arrival] == 2} {
          lassign $arrival early late
          set pin_name [get_full_name $pin]
          lappend sinks [list $clock_name [scope_of $pin_name] $pin_name \
            [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
          break
        }
      }
    }
  }
  return $sinks
}

# late arrival of a clock at the partition pin, read at the top's driver of the net that reaches it
proc partition_pin_arrival {lane clock_name} {
  set pin [get_pins -quiet $lane/[partition_pin $clock_name]]
  if {$pin eq ""} {
    return ""
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![get_property $driver is_hierarchical]} {
      set arrival [edge_arrival $driver $clock_name ^ r]
      if {[llength $arrival] == 2} {
        return [lindex $arrival 1]
      }
    }
  }
  # driven by the block's own clock port, where the clock starts
  return 0.0
}
