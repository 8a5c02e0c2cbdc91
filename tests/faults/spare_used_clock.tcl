# Deliberate fault for the used-spare rules: CLK of the used spare_x00_y02_e_flop leaves its clk leaf for the axi_clk leaf of spare_x00_y01_e_flop (FAULT_MODE other) or for the net on its D (FAULT_MODE logic).
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set flop [$block findInst spare_x00_y02_e_flop]
set clock [$flop findITerm CLK]
set leaf [$clock getNet]

set mode [expr {[info exists ::env(FAULT_MODE)] ? $::env(FAULT_MODE) : ""}]
if {$mode eq "other"} {
  set target [[[$block findInst spare_x00_y01_e_flop] findITerm CLK] getNet]
} elseif {$mode eq "logic"} {
  set target [[$flop findITerm D] getNet]
} else {
  error "FAULT_MODE '$mode' is neither other nor logic"
}
if {$target eq $leaf} {
  error "[$target getName] already clocks [$flop getName]"
}

# The clock nets are dont_touch, which the database enforces.
set leaf_touch [$leaf isDoNotTouch]
set target_touch [$target isDoNotTouch]
$leaf setDoNotTouch 0
$target setDoNotTouch 0
$clock disconnect
$clock connect $target
$leaf setDoNotTouch $leaf_touch
$target setDoNotTouch $target_touch

set stage [file rootname [file tail $::env(FAULT_SOURCE)]]
file mkdir $::env(FAULT_DIR)
write_db $::env(FAULT_DIR)/$stage.odb
write_def $::env(FAULT_DIR)/$stage.def
write_verilog -remove_cells [concat $decap_cells $fill_cells] $::env(FAULT_DIR)/$stage.v
puts "[$flop getName]/CLK on [$target getName] in place of [$leaf getName]"
