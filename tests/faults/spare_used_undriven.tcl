# Deliberate fault for the used-spare rules: input A of the used spare_x00_y01_e_nor_a is left on a new net that nothing drives, reconnected and no cell added. FAULT_MODE direct puts A itself on that net, and FAULT_MODE buf puts it behind the unused spare_x00_y01_e_buf, whose input goes onto that net.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

set mode [expr {[info exists ::env(FAULT_MODE)] ? $::env(FAULT_MODE) : ""}]
if {$mode ni {direct buf}} {
  error "FAULT_MODE '$mode' is neither direct nor buf"
}
set nor [$block findInst spare_x00_y01_e_nor_a]
set input [$nor findITerm A]
set logic [$input getNet]
set undriven [odb::dbNet_create $block spare_x00_y01_e_undriven]

# The spares and the tie net are dont_touch, which the database enforces.
set nor_touch [$nor isDoNotTouch]
$nor setDoNotTouch 0
if {$mode eq "direct"} {
  $input disconnect
  $input connect $undriven
  set path ""
} else {
  set buf [$block findInst spare_x00_y01_e_buf]
  set tie [[$buf findITerm A] getNet]
  set buf_touch [$buf isDoNotTouch]
  set tie_touch [$tie isDoNotTouch]
  $buf setDoNotTouch 0
  $tie setDoNotTouch 0
  set output [odb::dbNet_create $block spare_x00_y01_e_buf_undriven]
  [$buf findITerm A] disconnect
  [$buf findITerm A] connect $undriven
  [$buf findITerm Y] connect $output
  $input disconnect
  $input connect $output
  $tie setDoNotTouch $tie_touch
  $buf setDoNotTouch $buf_touch
  set path " through [$buf getName] (its A taken off [$tie getName])"
}
$nor setDoNotTouch $nor_touch

set stage [file rootname [file tail $::env(FAULT_SOURCE)]]
file mkdir $::env(FAULT_DIR)
write_db $::env(FAULT_DIR)/$stage.odb
write_def $::env(FAULT_DIR)/$stage.def
write_verilog -remove_cells [concat $decap_cells $fill_cells] $::env(FAULT_DIR)/$stage.v
puts "[$nor getName]/A on [[$input getNet] getName] in place of [$logic getName], from [$undriven getName] with no driver$path"
