# Deliberate fault for the used-spare rules: the scan input of the used spare_x00_y02_e_flop is left unconnected.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set flop [$block findInst spare_x00_y02_e_flop]
set scan_in [[$flop findITerm SI] getNet]
[$flop findITerm SI] disconnect

set stage [file rootname [file tail $::env(FAULT_SOURCE)]]
file mkdir $::env(FAULT_DIR)
write_db $::env(FAULT_DIR)/$stage.odb
write_def $::env(FAULT_DIR)/$stage.def
write_verilog -remove_cells [concat $decap_cells $fill_cells] $::env(FAULT_DIR)/$stage.v
puts "[$flop getName]/SI off [$scan_in getName]"
