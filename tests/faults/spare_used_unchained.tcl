# Deliberate fault for the used-spare rules: the used spare_x00_y02_e_flop is bridged out of its chain, so its QN feeds its fix alone.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set flop [$block findInst spare_x00_y02_e_flop]
set scan_in [[$flop findITerm SI] getNet]
set shown [[$flop findITerm QN] getNet]

set moved {}
foreach iterm [$shown getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
    lappend moved "[[$iterm getInst] getName]/SI"
    $iterm disconnect
    $iterm connect $scan_in
  }
}
if {[llength $moved] != 1} {
  error "[$shown getName] feeds [llength $moved] scan inputs, not one"
}

set stage [file rootname [file tail $::env(FAULT_SOURCE)]]
file mkdir $::env(FAULT_DIR)
write_db $::env(FAULT_DIR)/$stage.odb
write_def $::env(FAULT_DIR)/$stage.def
write_verilog -remove_cells [concat $decap_cells $fill_cells] $::env(FAULT_DIR)/$stage.v
puts "$moved moved from [$shown getName] to [$scan_in getName]"
