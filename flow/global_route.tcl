source [file join [file dirname [info script]] setup.tcl]

load_design 7_cts
set ::clock_tree_built 1
load_constraints
set_parasitics

set block [ord::get_db_block]

# Overflow from the last congestion table of a global route.
proc route_overflow {log} {
  set total [lindex [regexp -all -inline -line {^Total\s+.*$} $log] end]
  if {$total eq ""} {
    error "no congestion table in the global route's report"
  }
  return [lindex $total end]
}

# GLOBAL ROUTE
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
tee -variable log [list global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $results_dir/8_global_route_congestion.rpt]
puts "Global route overflow: [route_overflow $log]"

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
set hold_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend hold_cells [$inst getName]
  }
}
set list_file [open $results_dir/8_global_route_hold_cells.txt w]
puts $list_file [join $hold_cells \n]
close $list_file
puts "Hold repair added [llength $hold_cells] cells"

detailed_placement
source [file join [file dirname [info script]] lane_columns.tcl]
check_placement -verbose
global_connect

# The repaired design is routed afresh, since an incremental route takes no
# rounds against congestion.
tee -variable log [list global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $results_dir/8_global_route_congestion.rpt]
set overflow [route_overflow $log]
if {$overflow > 0} {
  error "global route ends with an overflow of $overflow tracks"
}

# ANTENNAS
repair_antennas
check_antennas

estimate_parasitics -global_routing
set timing [open $results_dir/8_global_route_timing.rpt w]
foreach scene {ss ff} {
  puts $timing [format "%s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts $timing "overflow $overflow"
close $timing
puts [exec cat $results_dir/8_global_route_timing.rpt]

save_stage 8_global_route
