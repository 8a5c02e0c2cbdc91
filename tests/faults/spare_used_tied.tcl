# Deliberate fault for the used-spare rules: input A of the used spare_x00_y01_e_nor_a goes back onto its group's tie-low net.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set nor [$block findInst spare_x00_y01_e_nor_a]
set tie [[[$block findInst spare_x00_y01_e_tie_lo] findITerm L] getNet]
set input [$nor findITerm A]
set logic [$input getNet]

# The spare and the tie net are dont_touch, which the database enforces.
$nor setDoNotTouch 0
$tie setDoNotTouch 0
$input disconnect
$input connect $tie
$tie setDoNotTouch 1
$nor setDoNotTouch 1

set stage [file rootname [file tail $::env(FAULT_SOURCE)]]
file mkdir $::env(FAULT_DIR)
write_db $::env(FAULT_DIR)/$stage.odb
write_def $::env(FAULT_DIR)/$stage.def
write_verilog -remove_cells [concat $decap_cells $fill_cells] $::env(FAULT_DIR)/$stage.v
puts "[$nor getName]/A on [$tie getName] in place of [$logic getName]"
