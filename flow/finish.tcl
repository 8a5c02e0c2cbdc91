source [file join [file dirname [info script]] setup.tcl]

load_design 10_eco
set ::clock_tree_built 1
load_constraints
set_parasitics

# DECAPS AND FILL
# Decaps and fillers go in after routing and the routed repair, which still
# need free sites for hold buffers and larger cells. Decaps take every gap
# wide enough for one, largest first, and fillers the rest. Neither carries
# metal above M1, so no wire has to make way for them. The filler command
# stops on a gap that its cells cannot fill exactly, so the decaps are placed
# gap by gap here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set decap_masters [lsort -decreasing -integer -index 1 [lmap name $decap_cells {
  set master [[ord::get_db] findMaster $name]
  list $master [$master getWidth]
}]]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set decap_count 0
set decap_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set edges {}
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 1] > [$box xMin] && [lindex $span 0] < [$box xMax]} {
        lappend edges $span
      }
    }
  }
  set edges [lsort -integer -index 0 $edges]
  lappend edges [list [$box xMax] [$box xMax]]
  set x [$box xMin]
  foreach span $edges {
    lassign $span start end
    set start [expr {min($start, [$box xMax])}]
    if {$start > $x} {
      foreach entry $decap_masters {
        lassign $entry master width
        while {$start - $x >= $width} {
          set decap [odb::dbInst_create $block $master DECAP_$decap_count]
          $decap setOrient [$row getOrient]
          $decap setLocation $x $y
          $decap setPlacementStatus PLACED
          incr decap_count
          set decap_area [expr {$decap_area + $width * [$master getHeight]}]
          incr x $width
        }
      }
    }
    set x [expr {max($x, $end)}]
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

set decap_report [open $results_dir/11_final_decaps.rpt w]
puts $decap_report [format "decaps %d cells %.1f um2" $decap_count [expr {double($decap_area) / $dbu / $dbu}]]
close $decap_report
puts [exec cat $results_dir/11_final_decaps.rpt]

# SUPPLY CHECK
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $results_dir/11_final_$net.rpt} message]} {
    error "supply $net is not connected: $message"
  }
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 11_final
write_verilog -remove_cells [concat $decap_cells $fill_cells] $results_dir/11_final.v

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
