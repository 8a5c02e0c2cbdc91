# Deliberate fault for the floorplan check: the A input of the first functional NAND2 moves onto the output of spare_x03_y02_nand_r.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set spare [$block findInst spare_x03_y02_nand_r]

set functional NULL
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set functional $inst
    break
  }
}
set input [$functional findITerm A]
set old_net [$input getNet]

# The spare is dont_touch, which the database enforces.
set net [odb::dbNet_create $block fault_spare_y]
$spare setDoNotTouch 0
[$spare findITerm Y] connect $net
$spare setDoNotTouch 1
$input disconnect
$input connect $net

set stage [file rootname [file tail $::env(FAULT_SOURCE)]]
file mkdir $::env(FAULT_DIR)
file copy -force [file join [file dirname $::env(FAULT_SOURCE)] 3_scan_swap.def] $::env(FAULT_DIR)
write_db $::env(FAULT_DIR)/$stage.odb
write_def $::env(FAULT_DIR)/$stage.def
puts "[$spare getName]/Y drives [$functional getName]/A ([[$functional getMaster] getName]) on fault_spare_y in place of [$old_net getName]"
