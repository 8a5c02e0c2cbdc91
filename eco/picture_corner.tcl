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
# Cells without wires or fill, the interrupt cells highlighted and the read
# data flops that they feed in a second colour.
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name u_axi.u_irq.* -highlight 0
select -type Inst -name output_irq -highlight 0
select -type Inst -name {u_axi.rdata_q??[1-4]??$*} -highlight 1

# The control corner and the west edge of lane 5's regfile
save_image -area {0 0 32 36} -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
