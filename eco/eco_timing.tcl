source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] eco_paths.tcl]

# The routed ECO in one mode, with the constraints as sign-off reads them,
# so scan_en is held by the mode's case analysis.
set mode $::env(ECO_MODE)
read_db $results_dir/12_irq.odb
set ::clock_tree_built 1
set ::scan_enable_free 0
tee -variable messages [list read_sdc $::env(SDC)]
if {[regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing).*$} $messages] > 0} {
  error "constraints in $::env(SDC) match no object"
}
set_parasitics
read_spef $results_dir/12_irq.spef

set names [split [string trim [exec cat $results_dir/12_irq_cells.txt]] \n]
set table [new_cell_paths $results_dir/12_irq_paths_$mode.rpt $names]

set report [open $results_dir/12_irq_timing.rpt a]
puts $report "\n$mode mode, routed and filled, [file tail $::env(SDC)] as sign-off reads it"
foreach scene {ss ff} {
  puts $report [format "%s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
puts $report "worst slack in ps of the new and changed endpoints:\n$table"
close $report
