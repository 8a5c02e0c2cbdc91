source [file join [file dirname [info script]] setup.tcl]

load_design 10_eco
set ::clock_tree_built 1
load_constraints
set_parasitics

# FILL
# Fillers without metal above the rails go in after routing, so that no wire
# has to make way for them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# SUPPLY CHECK
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $results_dir/11_final_$net.rpt} message]} {
    error "supply $net is not connected: $message"
  }
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 11_final
write_verilog -remove_cells $fill_cells $results_dir/11_final.v

# ROUTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/11_final.spef
read_spef $results_dir/11_final.spef
set timing [open $results_dir/11_final_timing.rpt w]
foreach scene {ss ff} {
  puts $timing [format "%s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $timing
puts [exec cat $results_dir/11_final_timing.rpt]
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {fanout capacitance slew} \
  -digits 1 > $results_dir/11_final_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 3 -fields {fanout capacitance slew} \
  -digits 1 >> $results_dir/11_final_paths.rpt
report_design_area
