# Deliberate fault for the used-spare rules: the used spare_x00_y01_e_nor_a moves a site east and flips, and spare_x00_y01_e_inv_l becomes INVx2.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set site [expr {round($site_width * [$block getDbUnitsPerMicron])}]

set nor [$block findInst spare_x00_y01_e_nor_a]
$nor setDoNotTouch 0
set status [$nor getPlacementStatus]
$nor setPlacementStatus PLACED
lassign [$nor getLocation] x y
$nor setOrient MY
$nor setLocation [expr {$x + $site}] $y
$nor setPlacementStatus $status
$nor setDoNotTouch 1

set inv [$block findInst spare_x00_y01_e_inv_l]
$inv setDoNotTouch 0
$inv swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
$inv setDoNotTouch 1

set stage [file rootname [file tail $::env(FAULT_SOURCE)]]
file mkdir $::env(FAULT_DIR)
write_db $::env(FAULT_DIR)/$stage.odb
write_def $::env(FAULT_DIR)/$stage.def
write_verilog -remove_cells [concat $decap_cells $fill_cells] $::env(FAULT_DIR)/$stage.v
puts "[$nor getName] at [$nor getLocation] [$nor getOrient], [$inv getName] is [[$inv getMaster] getName]"
