source [file join [file dirname [info script]] .. flow settings.tcl]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$ram_master.lef
read_lef $platform_dir/lef/$regfile_master.lef
read_def $::env(PICTURE_DEF)

# PICTURE
# The sequencer's part of the control corner without fill or supplies: the
# used spares (from the list) in one colour, the three sticky bits in a
# second, and the six new nets of the fix with their wires in a third.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false

set list [open $::env(PICTURE_USED)]
foreach line [split [read $list] \n] {
  set name [lindex [split $line \t] 0]
  if {$name ne ""} {
    select -type Inst -name $name -highlight 0
  }
}
close $list
foreach bit {info_valid sequence_q break_q} {
  select -type Inst -name "u_seq.${bit}\$*" -highlight 1
}
select -type Net -name w1c_* -highlight 5

save_image -area {2 14 28 38} -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
