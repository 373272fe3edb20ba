source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The rows that a macro cuts end at its halo, where a clock buffer drew its current over up to 4 um
# of rail and dropped 0.75% (R13). A pair of straps stands on each such row end, unless a regular
# pair already stands on the row side within half a pitch of it.
proc row_end_straps {inst} {
  global block core_llx m5_strap_width m5_strap_spacing m5_strap_pitch macro_halo_x
  set pair [expr {2 * $m5_strap_width + $m5_strap_spacing}]
  set west_end [expr {[um [expr {[[$inst getBBox] xMin] - $core_llx}]] - $macro_halo_x}]
  set east_end [expr {[um [expr {[[$inst getBBox] xMax] - $core_llx}]] + $macro_halo_x}]
  foreach {end_offset row_end side} [list [expr {$west_end - $pair - 0.1}] $west_end -1 \
                                          [expr {$east_end + 0.1}] $east_end 1] {
    set nearest Inf
    set clear 1
    set first [expr {int(floor(($end_offset - 1.5) / $m5_strap_pitch)) - 1}]
    for {set index $first} {$index <= $first + 3} {incr index} {
      set regular [expr {1.5 + $index * $m5_strap_pitch}]
      set distance [expr {$side * ($regular + $pair / 2 - $row_end)}]
      if {$distance > 0} {
        set nearest [expr {min($nearest, $distance)}]
      }
      if {$regular < $end_offset + $pair + $m5_strap_spacing && $regular + $pair + $m5_strap_spacing > $end_offset} {
        set clear 0
      }
    }
    if {$clear && $nearest > $m5_strap_pitch / 2} {
      add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
        -pitch $m5_strap_pitch -offset $end_offset -number_of_straps 1
    }
  }
}

if {$design eq "sfd_lane"} {
  # rails on M1 and M2, straps on M5 that are the partition's supply pins; the top reaches them from M6
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset 1.5
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  # Wide M5 straps on a short pitch over each macro, part of the core grid so that they also meet the
  # rails beyond it. The macros draw most of the partition's power, and with only the regular straps
  # over them each via into their M4 bars carried about 1 mA (2.5% of drop in sign-off, run R11).
  set core_llx [[$block getCoreArea] xMin]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $macro_masters [$master getName]] < 0} {
      continue
    }
    set width [um [$master getWidth]]
    set count [expr {int(($width - 2 * $macro_strap_offset - 2 * $macro_strap_width - $macro_strap_spacing)
                         / $macro_strap_pitch) + 1}]
    set offset [expr {[um [expr {[[$inst getBBox] xMin] - $core_llx}]] + $macro_strap_offset}]
    add_pdn_stripe -grid core -layer M5 -width $macro_strap_width -spacing $macro_strap_spacing \
      -pitch $macro_strap_pitch -offset $offset -number_of_straps $count
    row_end_straps $inst
  }

  # macros: their M4 supply bars meet the M5 straps that cross them
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
  add_pdn_connect -grid macros -layers {M4 M5}
} else {
  # rails on M1 and M2 and M5 straps in the strip; M6 and M7 straps run over the whole die
  define_pdn_grid -name core -voltage_domains CORE -pins M7
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset 1.5
  # The straps stop at the core edge: run to the die edge, they shorted the west pins on M6 and shut
  # the north pins on M7 off from the router (run R11).
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset 2.0
  add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset 4.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

  # Partitions: M6 straps of their own, twice as dense as the core's, land on the partitions' M5 supply
  # pins. Each partition draws about 70 mA through them, and on the core's pitch they alone dropped
  # about 1% between the M7 straps.
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $block_masters \
    -halo [list $block_halo $block_halo $block_halo $block_halo]
  add_pdn_stripe -grid partitions -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $block_m6_strap_pitch -offset 2.0
  add_pdn_connect -grid partitions -layers {M5 M6}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

  # macros: M5 straps over each macro join its M4 bars to the M6 straps
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
  add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset 1.0
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
}
pdngen

source [file join $flow_dir supply_check.tcl]
check_supply_pins
check_supply_nets -floorplanning
write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
