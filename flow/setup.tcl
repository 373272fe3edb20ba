set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$::env(DESIGN).cfg.tcl
set platform $::env(PLATFORM_DIR)

# technology, cells, macros and blocks
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach master $block_masters {
  read_lef $::env(BLOCK_VIEWS)/$master.lef
}

# libraries, one set a corner; the macros have a typical view only
set corners ss
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [string toupper $corner]
  set libs {}
  foreach vt {L R SL} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend libs $platform/lib/NLDM/$master.lib
  }
  foreach master $block_masters {
    lappend libs $::env(BLOCK_VIEWS)/${master}_$corner.lib
  }
  foreach lib $libs {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# design
if {[info exists ::env(DB_IN)]} {
  read_db $::env(DB_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}
if {[info exists ::env(SDC)]} {
  read_sdc $::env(SDC)
}
source $platform/setRC.tcl

# cells that repair must not choose: the thinnest drives, unmapped scan and gating cells, the
# four-drive flop that has no scan twin, and flops and latches other than LVT, which hold repair would
# otherwise take as slower flops
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
              SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R
              DLL*_ASAP7_75t_SL}

# settings of the place-and-route tool's own
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

# scan twins: DFFHQNxN becomes SDFHxN, DFFLQNxN becomes SDFLxN
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9])(_ASAP7_75t_.*)$} $master_name -> edge drive suffix]} {
    return SDF$edge$drive$suffix
  }
  return ""
}

proc scan_excluded {inst_name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# a length in microns snapped down or up to a multiple of a grid
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Legalization keeps every cell out of the fences it is no member of. Cells added after the floorplan
# (repair and clock buffers) join the fence that holds their place, so that they stay beside the
# registers that they serve.
proc join_fences {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    return
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
      lassign $box group x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "fences: $joined cells joined the fence that holds them"
}
