# gatesyn tools/synth.tcl LEVEL OUTPUT_DIR, from the project's root
lassign $argv level out
if {$level ni {sfd_lane pewee_sfd} || $out eq ""} {
  error "usage: gatesyn tools/synth.tcl sfd_lane|pewee_sfd OUTPUT_DIR"
}
file mkdir $out
set_thread_count 4
if {[info exists ::env(SYNTH_THREADS)]} {
  set_thread_count $::env(SYNTH_THREADS)
}

# slow corner, every Vt; the first library sets ps and fF, the macros come last
set kit $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
if {$level eq "sfd_lane"} {
  set macros {fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x28}
} else {
  set macros {fakeram_256x128}
}
foreach macro $macros {
  read_liberty $kit/lib/NLDM/$macro.lib
}

# wires
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $kit/lef/$macro.lef
}
flow_source $kit/setRC.tcl

# Flops stay LVT and must have a scan twin (DFFHQN to SDFH, DFFLQN to SDFL), so the x4 flops with
# a true output are barred. The asynchronous-reset flop is left for the reset synchronizers, which
# are kept out of the chains. Scan flops and clock gates come from later steps or from the RTL.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
  SDF* ICG* DHL* DLL*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers pair one to one with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources, with nested file lists
proc read_file_list {list} {
  set files {}
  set channel [open $list]
  set words [regsub -all -line {(//|#).*$} [read $channel] ""]
  close $channel
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word eq "-f"} {
      set found [read_file_list [lindex $words [incr i]]]
    } else {
      set found [list $word]
    }
    foreach file $found {
      if {$file ni $files} {
        lappend files $file
      }
    }
  }
  return $files
}
if {$level eq "sfd_lane"} {
  read_rtl -top sfd_lane {*}[read_file_list rtl/lane/files.f]
} else {
  # the partition is hardened apart; only its ports are read here
  read_rtl -top pewee_sfd -blackbox sfd_lane {*}[read_file_list rtl/top/files.f]
}
read_sdc -read_dir /opt/signoff constraints/$level/flow.sdc

# 5% of late derate above the layout's, as room for what placement loses
set_timing_derate -late -cell_delay 1.10

# the inner stages guide the equivalence check and leave the netlist as it is
synthesize -stages $out/stages
write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
