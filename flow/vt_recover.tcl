# SLVT cells that repair chose go back to LVT, those on the paths with the most setup slack first, until
# SLVT is down to the target share of the cells; none with less slack than the margin is touched. The
# two flavours share a footprint, so placement and routes stay as they are. Clock cells and dont_touch
# cells keep their flavour.
proc recover_slvt {margin target} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $master_name] || [string match FILLER* $master_name]} {
      continue
    }
    incr cells
    if {![regexp {^(.*)_SL$} $master_name -> stem]} {
      continue
    }
    incr slvt
    if {[$inst isDoNotTouch] || [llength [get_lib_cells -quiet */${stem}_L]] == 0} {
      continue
    }
    set slack Inf
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        set slack -Inf
        break
      }
      set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$slack > $margin} {
      lappend candidates [list [$inst getName] ${stem}_L $slack]
    }
  }
  set excess [expr {$slvt - int(floor($target * $cells))}]
  set swaps [lrange [lsort -real -decreasing -index 2 $candidates] 0 [expr {$excess - 1}]]
  foreach swap $swaps {
    lassign $swap name lvt
    replace_cell [get_cells $name] [get_name [lindex [get_lib_cells */$lvt] 0]]
  }
  puts [format "vt recovery: %d of %d cells SLVT, %d of %d candidates with %.0f ps made LVT" \
    $slvt $cells [llength $swaps] [llength $candidates] $margin]
}
