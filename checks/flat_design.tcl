# whole hierarchy, one corner and one mode, for the flat checks (which set check_name first)

proc check_fail {message} {
  puts "FAIL $::check_name $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_fail "no $name given"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [input $name]
  if {![file exists $path]} {
    check_fail "$name $path does not exist"
  }
  return $path
}

set mode [input MODE]
set corner [string toupper [input CORNER]]
set platform [input PLATFORM_DIR]
set top_netlist [input_file TOP_NETLIST]
set lane_netlist [input_file LANE_NETLIST]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# Parasitics are left out only when ESTIMATE is set, which marks every figure as an estimate.
set estimate [expr {[info exists env(ESTIMATE)] && $env(ESTIMATE) ne "" && $env(ESTIMATE) ne "0"}]
if {!$estimate} {
  set top_spef [input_file TOP_SPEF]
  set lane_spef [input_file LANE_SPEF]
}
set data_label [expr {$estimate ? "estimate, no parasitics" : "final"}]

# libraries of one corner; the macros have a typical view only
foreach vt {L R SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
set typical_macros {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x28}
foreach macro $typical_macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# both levels, linked flat; the partition's netlist last, so that it wins over any stub of sfd_lane
read_verilog $top_netlist
read_verilog $lane_netlist
if {![link_design pewee_sfd]} {
  check_fail "pewee_sfd does not link"
}
foreach lane $lanes {
  set leaves [llength [get_cells -quiet $lane/*]]
  if {$leaves < 1} {
    check_fail "$lane holds $leaves cells, so the partition's netlist is not linked under it"
  }
}

# parasitics, the partition's once for each copy
if {!$estimate} {
  foreach spef [list $top_spef $lane_spef] {
    set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    if {$divider ne "/"} {
      sta::set_path_divider $divider
    }
  }
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }

  # every driver annotated, or the figures would be optimistic
  set annotation [file join [input OUT_DIR] parasitics_${mode}_$corner.txt]
  file mkdir [file dirname $annotation]
  report_parasitic_annotation -report_unannotated > $annotation
  set channel [open $annotation]
  set text [read $channel]
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    check_fail "$mode $corner: no parasitic annotation count in $annotation"
  }
  # An output that drives nothing (the spare carry output of an adder, unread macro bits) has no wire
  # to extract, nor has an input port that nothing reads.
  set dangling 0
  if {[regexp {unannotated drivers\.?\n(.*?)Found \d+ partially} $text -> listed]} {
    foreach name [split [string trim $listed] \n] {
      set pin [get_pins -quiet [string trim $name]]
      if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[llength [get_ports -quiet [string trim $name]]] == 1} {
        set net [get_nets -quiet [string trim $name]]
        set pin $net
      }
      if {[llength $pin] == 1} {
        set loads {}
        if {[llength $net] == 1} {
          set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {[llength $loads] == 0} {
          incr dangling
        }
      }
    }
  }
  set unannotated [expr {$unannotated - $dangling}]
  if {$unannotated + $partial > 0} {
    check_fail "$mode $corner: $unannotated drivers with loads but without parasitics and $partial partly without, listed in $annotation"
  }
  puts "parasitics $mode $corner: every driver with loads annotated; $dangling outputs drive nothing"
}

# mode constraints of the top, then what the partition's own modes add inside each copy
set ::clock_tree_built [expr {!$estimate}]
read_sdc constraints/pewee_sfd/$mode.sdc
source [file join [file dirname [info script]] flat_constraints.tcl]

# Before the tree is built the clock nets are unbuffered, so estimates keep ideal clocks; the clock
# checks propagate them all the same.
if {!$estimate} {
  set_propagated_clock [all_clocks]
}
