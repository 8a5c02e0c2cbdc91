# Deliberate fault for the floorplan check: spare group spare_x05_y03, whose point has room, is removed and its flop bridged out of chain 3.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set group spare_x05_y03

set flop [$block findInst ${group}_flop]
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

# Combinational spares, ties and tie nets are dont_touch, which the database
# enforces.
set insts [lmap inst [$block getInsts] {expr {[string match ${group}_* [$inst getName]] ? $inst : [continue]}}]
set nets [list $scan_out]
foreach inst $insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match ${group}_* [$net getName]] && $net ni $nets} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  $net setDoNotTouch 0
}
foreach inst $insts {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}

set stage [file rootname [file tail $::env(FAULT_SOURCE)]]
file mkdir $::env(FAULT_DIR)
file copy -force [file join [file dirname $::env(FAULT_SOURCE)] 3_scan_swap.def] $::env(FAULT_DIR)
write_db $::env(FAULT_DIR)/$stage.odb
write_def $::env(FAULT_DIR)/$stage.def
puts "removed [llength $insts] cells and [llength $nets] nets of $group, [$scan_in getName] now drives the next scan input"
