# Deliberate fault for the used-spare rules: a used spare's input is fed from its group's tie-low net through unused spares of the group, reconnected and none added. FAULT_MODE buf puts spare_x00_y01_e_nor_a/A behind spare_x00_y01_e_buf, and FAULT_MODE chain puts D of spare_x00_y02_e_flop behind spare_x00_y02_e_buf and spare_x00_y02_e_inv_l.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

set mode [expr {[info exists ::env(FAULT_MODE)] ? $::env(FAULT_MODE) : ""}]
if {$mode eq "buf"} {
  set repeaters {spare_x00_y01_e_buf}
  set input [[$block findInst spare_x00_y01_e_nor_a] findITerm A]
} elseif {$mode eq "chain"} {
  set repeaters {spare_x00_y02_e_buf spare_x00_y02_e_inv_l}
  set input [[$block findInst spare_x00_y02_e_flop] findITerm D]
} else {
  error "FAULT_MODE '$mode' is neither buf nor chain"
}
set logic [$input getNet]

# Each repeater's output gets a new net that feeds the next repeater, and the
# last one feeds the used input. The spares and the tie net are dont_touch,
# which the database enforces.
set cells [concat [lmap name $repeaters {$block findInst $name}] [$input getInst]]
foreach inst $cells {
  dict set touch $inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
}
set tie [[[lindex $cells 0] findITerm A] getNet]
set tie_touch [$tie isDoNotTouch]
$tie setDoNotTouch 0
set previous {}
foreach inst [lrange $cells 0 end-1] {
  if {$previous ne ""} {
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $previous
  }
  set previous [odb::dbNet_create $block "[$inst getName]_tied"]
  [$inst findITerm Y] connect $previous
}
$input disconnect
$input connect $previous
$tie setDoNotTouch $tie_touch
foreach inst $cells {
  $inst setDoNotTouch [dict get $touch $inst]
}

set stage [file rootname [file tail $::env(FAULT_SOURCE)]]
file mkdir $::env(FAULT_DIR)
write_db $::env(FAULT_DIR)/$stage.odb
write_def $::env(FAULT_DIR)/$stage.def
write_verilog -remove_cells [concat $decap_cells $fill_cells] $::env(FAULT_DIR)/$stage.v
puts "[[$input getInst] getName]/[[$input getMTerm] getName] on [$previous getName] in place of [$logic getName], from [$tie getName] through $repeaters"
