# Proof, from the netlist's structure, of the hold exceptions at the partitions' configuration and
# interrupt pins in shift.
#
# No hold is checked on the paths through these pins: the top's partition pin constraints (a hold false
# path to the lane inputs), the partition's configuration port constraints (from its pclk inputs and to
# its lane outputs) and the flat checks' shift constraints (through the pins, both ways). In func_a and
# func_b the paths cross between pclk and the lane clock; in shift every register runs on scan_clk, so
# the exceptions lie inside one clock. A hold miss there can only spoil the value that a register or a
# memory captures from such a path. The exceptions are therefore safe in shift when, under shift's
# case analysis:
#   - each register or memory input reached from the pins is either the data pin D of a scan flop whose
#     scan enable SE is at 1, so that the flop loads its scan input and never the spoiled value, or a
#     data input of a storage element outside every chain (a flop without scan pins, or a memory);
#   - what such a storage element holds reaches, through logic and further such elements, only the D
#     pins of scan flops with SE at 1 and further such elements, so that no spoiled value ever reaches
#     a chain.
# Anything else fails: a scan input, a scan enable, a clock pin, an asynchronous set or reset, a clock
# gate, a latch (the chains' lockup latches), a port, or a pin with no timing arc. Logic whose output
# the case analysis holds constant passes nothing on. Both levels are linked flat, with the top's shift
# constraints read for their case analysis.
#
# Inputs: TOP_NETLIST, LANE_NETLIST, PLATFORM_DIR, OUT_DIR, and SDC (the top's shift constraints by
# default). The corner does not matter to the structure, so the slow libraries serve.

set check_name shift_hold

proc check_fail {message} {
  puts "FAIL $::check_name $message"
  exit 1
}

proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  check_fail "no $name given"
}

proc input_file {name {default ""}} {
  set path [input $name $default]
  if {![file exists $path]} {
    check_fail "$name $path does not exist"
  }
  return $path
}

set platform [input PLATFORM_DIR]
set top_netlist [input_file TOP_NETLIST]
set lane_netlist [input_file LANE_NETLIST]
set sdc [input_file SDC constraints/pewee_sfd/shift.sdc]
set out_dir [input OUT_DIR]
file mkdir $out_dir
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

foreach vt {L R SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $top_netlist
read_verilog $lane_netlist
if {![link_design pewee_sfd]} {
  check_fail "pewee_sfd does not link"
}
set present {}
foreach lane $lanes {
  if {[llength [get_cells -quiet $lane/*]] > 0} {
    lappend present $lane
  }
}
if {[llength $present] == 0} {
  check_fail "no partition netlist is linked under u_lane0 to u_lane3"
}
read_sdc $sdc

foreach port {scan_mode scan_en} {
  set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$value ne "1"} {
    check_fail "the case analysis holds $port at '$value', not at 1, so $sdc is not shift's"
  }
}

# What each library cell's pins are, from its timing arcs: the clock, data and asynchronous pins of its
# checks, and the outputs that each input reaches through logic.
proc cell_kind {cell} {
  set name [$cell name]
  if {[info exists ::cell_kinds($name)]} {
    return $::cell_kinds($name)
  }
  set register 0
  set latch 0
  set checked 0
  foreach set [$cell timing_arc_sets] {
    set from [[$set from] name]
    set to [[$set to] name]
    switch -- [$set role] {
      combinational - {tristate enable} - {tristate disable} {
        lappend ::arc_through($name,$from) $to
      }
      {Reg Clk to Q} {
        set register 1
        set ::pin_roles($name,$from) clock
        lappend ::arc_holds($name) $to
      }
      {Latch D to Q} - {Latch En to Q} {
        set latch 1
      }
      setup - hold {
        set checked 1
        set ::pin_roles($name,$from) clock
        if {![info exists ::pin_roles($name,$to)]} {
          set ::pin_roles($name,$to) data
        }
      }
      recovery - removal - {Reg Set/Clr} {
        set pin [expr {[$set role] eq "Reg Set/Clr" ? $from : $to}]
        set ::pin_roles($name,$pin) asynchronous
      }
    }
  }
  set scan [expr {[$cell find_liberty_port SE] ne "NULL" && [$cell find_liberty_port SI] ne "NULL"}]
  if {$latch} {
    set result latch
  } elseif {$register && $scan} {
    set result scan_flop
  } elseif {$register} {
    set result storage
  } elseif {$checked} {
    set result clock_gate
  } else {
    set result logic
  }
  set ::cell_kinds($name) $result
  return $result
}

proc pin_role {cell pin} {
  set key [$cell name],$pin
  return [expr {[info exists ::pin_roles($key)] ? $::pin_roles($key) : ""}]
}

# The outputs that a logic input reaches through its cell's arcs in the timing graph, leaving out the
# arcs that the case analysis disables: an arc whose output the constants on the cell's other inputs
# decide, or whose output is constant.
proc arcs_out {load} {
  set outputs {}
  foreach vertex [$load vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set iterator [$vertex out_edge_iterator]
    while {[$iterator has_next]} {
      set edge [$iterator next]
      if {[$edge role] eq "wire"} {
        continue
      }
      if {[$edge is_disabled_constant] || [sta::pin_sim_logic_value [$edge to_pin]] ne "X"} {
        incr ::count(blocked)
        continue
      }
      lappend outputs [$edge to_pin]
    }
    $iterator finish
  }
  return [lsort -unique $outputs]
}

# the leaf loads and output ports on the net of a pin, across the hierarchy; with a scope, only those
# inside (inside 1) or outside (inside 0) that instance. Where the top joins several of a partition's
# pins on one net, each of them gets the loads of all, which can only add ends to the trace.
proc loads {pin {scope ""} {inside 1}} {
  set result {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other eq $pin} {
      continue
    }
    if {[$other is_top_level_port]} {
      if {[get_property $other direction] eq "output"} {
        lappend result $other
      }
      continue
    }
    if {![$other is_leaf] || ![$other is_load]} {
      continue
    }
    if {$scope ne ""} {
      set within [string match $scope/* [get_full_name $other]]
      if {$within != $inside} {
        continue
      }
    }
    lappend result $other
  }
  $iterator finish
  return $result
}

# the timing graph, with the case analysis applied
sta::levelize

# the pins that the exceptions name: into each partition and out of it
set into {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] rate_sel_b irq_ack[*]}
set out_of {cfg_ack cfg_rdata[*] irq_req[*]}
set front {}
set starts 0
foreach lane $present {
  foreach {names inside} [list $into 1 $out_of 0] {
    foreach name $names {
      set pins [get_pins -quiet $lane/$name]
      if {[llength $pins] == 0} {
        check_fail "$lane has no pin $name, which the exceptions name"
      }
      foreach pin $pins {
        incr starts
        foreach load [loads $pin $lane $inside] {
          set name_of_load [get_full_name $load]
          if {![info exists from($name_of_load)]} {
            set from($name_of_load) [get_full_name $pin]
            lappend front $load
          }
        }
      }
    }
  }
}

# Trace every load: logic passes it on, a scan flop's D with SE at 1 ends it, a storage element outside
# the chains passes on what it holds; anything else is a fault.
proc path_to {name} {
  set path [list $name]
  while {[info exists ::from($name)] && [llength $path] < 200} {
    set name $::from($name)
    set path [linsert $path 0 $name]
  }
  return [join $path " -> "]
}

array set count {scan_d 0 storage_pins 0 blocked 0 logic 0}
set faults {}
proc fault {load message} {
  lappend ::faults "[get_full_name $load] $message, on [path_to [get_full_name $load]]"
}
set stored {}
while {[llength $front] > 0} {
  set next {}
  foreach load $front {
    set load_name [get_full_name $load]
    if {[$load is_top_level_port]} {
      fault $load "is a port"
      continue
    }
    set instance [$load instance]
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} {
      fault $load "is a pin of [get_property $instance ref_name], which has no library view"
      continue
    }
    set port [get_property $load lib_pin_name]
    set kind [cell_kind $cell]
    set role [pin_role $cell $port]
    switch -- $kind {
      logic {
        if {![info exists arc_through([$cell name],$port)]} {
          fault $load "reaches no output through a timing arc"
          continue
        }
        incr count(logic)
        foreach driver [arcs_out $load] {
          if {![info exists from([get_full_name $driver])]} {
            set from([get_full_name $driver]) $load_name
          }
          foreach other [loads $driver] {
            set other_name [get_full_name $other]
            if {![info exists from($other_name)]} {
              set from($other_name) [get_full_name $driver]
              lappend next $other
            }
          }
        }
      }
      scan_flop {
        if {$port ne "D" || $role ne "data"} {
          fault $load "is the $port pin of a scan flop"
          continue
        }
        set enable [sta::pin_sim_logic_value [get_pins [get_full_name $instance]/SE]]
        if {$enable ne "1"} {
          fault $load "is the D pin of a scan flop whose SE is at '$enable'"
          continue
        }
        incr count(scan_d)
      }
      storage {
        if {$role ne "data"} {
          fault $load "is the [expr {$role eq "" ? "unchecked" : $role}] pin $port of [$cell name]"
          continue
        }
        incr count(storage_pins)
        set instance_name [get_full_name $instance]
        if {![info exists held($instance_name)]} {
          set held($instance_name) $load_name
          lappend stored "$instance_name [$cell name]"
          foreach output $arc_holds([$cell name]) {
            set driver [get_pins -quiet $instance_name/$output]
            if {[llength $driver] == 0} {
              continue
            }
            set from([get_full_name $driver]) $load_name
            foreach other [loads $driver] {
              set other_name [get_full_name $other]
              if {![info exists from($other_name)]} {
                set from($other_name) [get_full_name $driver]
                lappend next $other
              }
            }
          }
        }
      }
      default {
        fault $load "is the $port pin of [$cell name], a [string map {_ " "} $kind]"
      }
    }
  }
  set front $next
}

# the storage elements outside the chains that the pins reach, for review
set listing [file join $out_dir shift_hold_storage.txt]
set channel [open $listing w]
puts $channel "# storage elements outside the chains reached from the exceptions' pins in shift, with the pin"
puts $channel "# that reaches them first"
foreach entry [lsort $stored] {
  puts $channel "$entry [path_to $held([lindex $entry 0])]"
}
close $channel

set summary "$starts pins of [llength $present] partitions reach $count(scan_d) scan flop D pins with SE at 1\
  and $count(storage_pins) inputs of [llength $stored] storage elements outside the chains (listed in $listing),\
  through $count(logic) logic inputs; the case analysis blocks $count(blocked) arcs"
if {[llength $faults] > 0} {
  foreach line [lrange $faults 0 19] {
    puts "FAIL $check_name $line"
  }
  check_fail "[llength $faults] ends that shift can observe; $summary"
}
puts "PASS $check_name the hold exceptions at the configuration and interrupt pins reach only values that shift does not use; $summary"
