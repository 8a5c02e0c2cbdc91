# Deliberate fault for the floorplan check: spare_x10_y03_flop is bridged out of chain 5, its SI tied low and its QN left open.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set flop [$block findInst spare_x10_y03_flop]

set scan_in [[$flop findITerm SI] getNet]
set scan_out [[$flop findITerm QN] getNet]
foreach iterm [$scan_out getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $scan_in
  }
}
foreach bterm [$scan_out getBTerms] {
  $bterm disconnect
  $bterm connect $scan_in
}
[$flop findITerm QN] disconnect
odb::dbNet_destroy $scan_out

# The tie net is dont_touch, which the database enforces.
set tie [[[$block findInst spare_x10_y03_tie_lo] findITerm L] getNet]
[$flop findITerm SI] disconnect
$tie setDoNotTouch 0
[$flop findITerm SI] connect $tie
$tie setDoNotTouch 1

set stage [file rootname [file tail $::env(FAULT_SOURCE)]]
file mkdir $::env(FAULT_DIR)
file copy -force [file join [file dirname $::env(FAULT_SOURCE)] 3_scan_swap.def] $::env(FAULT_DIR)
write_db $::env(FAULT_DIR)/$stage.odb
write_def $::env(FAULT_DIR)/$stage.def
puts "[$flop getName] out of its chain, [$scan_in getName] drives the next scan input, SI on [$tie getName], QN open"
