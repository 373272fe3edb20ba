# stage reports after the clock tree: slack by corner and clock, clock latency and skew, cells

proc report_slack {report} {
  foreach corner [scene_names] {
    foreach delay {max min} {
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
        set clock [get_property $path endpoint_clock]
        set clock_name [expr {$clock eq "" ? "unclocked" : [get_full_name $clock]}]
        puts $report [format "%s %s %-12s slack %8.1f ps  %s" $corner $delay $clock_name \
          [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
      puts $report [format "%s %s tns %.1f ps" $corner $delay [total_negative_slack -corner $corner -$delay]]
    }
  }
}

# Latency is the latest arrival of the rising edge at a register or macro clock pin from the clock's
# port, late derates included. The rest is read with the derates taken off: the range of arrivals over
# all sinks, and the skew between registers joined by a path (launch less capture latency, without
# uncertainty) for setup and for hold. The level's environment constraints are read again at the end
# to restore the derates.
proc clock_latency {clock corner} {
  sta::with_output_to_variable text { report_clock_latency -clock $clock -corner $corner -digits 1 }
  if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency} $text -> early late]} {
    error "report: no latency of $clock at $corner"
  }
  return [list $early $late]
}

proc clock_skew {clock corner check} {
  sta::with_output_to_variable text { report_clock_skew -$check -clock $clock -corner $corner -digits 1 }
  if {![regexp {([-\d.]+) source latency.*?\n\s*([-\d.]+) target latency} $text -> source target]} {
    return none
  }
  return [format %.1f [expr {$source + $target}]]
}

proc report_clocks {report} {
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set derated {}
  foreach corner $::corners {
    foreach clock $clocks {
      dict set derated $corner $clock [lindex [clock_latency $clock $corner] 1]
    }
  }
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $kind 1.0
    set_timing_derate -late $kind 1.0
  }
  foreach corner $::corners {
    foreach clock $clocks {
      lassign [clock_latency $clock $corner] early late
      puts $report [format "%s clock %-9s latency %6.1f ps  sinks %6.1f to %6.1f ps  skew setup %s hold %s ps" \
        $corner $clock [dict get $derated $corner $clock] $early $late \
        [clock_skew $clock $corner setup] [clock_skew $clock $corner hold]]
    }
  }
  read_sdc [file join constraints $::design environment.sdc]
}

proc report_cells {report} {
  set cell_area 0.0
  set cells 0
  set slvt 0
  set clock_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $master_name] || [string match FILLER* $master_name]} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
    if {[string match *_SL $master_name]} {
      incr slvt
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        incr clock_cells
        break
      }
    }
  }
  puts $report [format "cells %d, area %.1f um2, SLVT %.1f%%, clock network cells %d" \
    $cells $cell_area [expr {100.0 * $slvt / $cells}] $clock_cells]
}
