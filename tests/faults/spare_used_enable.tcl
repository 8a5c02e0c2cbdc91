# Deliberate fault for the used-spare rules: SE of the used spare_x00_y02_e_flop leaves scan_en for its group's tie-low net (FAULT_MODE tie) or for the net on its D (FAULT_MODE logic).
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set flop [$block findInst spare_x00_y02_e_flop]
set enable [$flop findITerm SE]
set scan_enable [$enable getNet]

set mode [expr {[info exists ::env(FAULT_MODE)] ? $::env(FAULT_MODE) : ""}]
if {$mode eq "tie"} {
  set target [[[$block findInst spare_x00_y02_e_tie_lo] findITerm L] getNet]
} elseif {$mode eq "logic"} {
  set target [[$flop findITerm D] getNet]
} else {
  error "FAULT_MODE '$mode' is neither tie nor logic"
}

# The tie net is dont_touch, which the database enforces.
set touch [$target isDoNotTouch]
$target setDoNotTouch 0
$enable disconnect
$enable connect $target
$target setDoNotTouch $touch

set stage [file rootname [file tail $::env(FAULT_SOURCE)]]
file mkdir $::env(FAULT_DIR)
write_db $::env(FAULT_DIR)/$stage.odb
write_def $::env(FAULT_DIR)/$stage.def
write_verilog -remove_cells [concat $decap_cells $fill_cells] $::env(FAULT_DIR)/$stage.v
puts "[$flop getName]/SE on [$target getName] in place of [$scan_enable getName]"
