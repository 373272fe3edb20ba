# PNG of a placed DEF: openroad -exit picture.tcl, with DESIGN, DEF_IN and PNG_OUT set
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$::env(DESIGN).cfg.tcl
set platform $::env(PLATFORM_DIR)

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
read_def $::env(DEF_IN)

# the supply straps would hide the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -resolution $::env(RESOLUTION) $::env(PNG_OUT)
