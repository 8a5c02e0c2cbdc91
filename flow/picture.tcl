source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$ram_master.lef
read_lef $platform_dir/lef/$regfile_master.lef
read_def $::env(PICTURE_DEF)

# PICTURE
# The supply straps would hide the cells, and the picture session cannot turn
# layers off without a display, so their wiring is dropped from this copy.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
