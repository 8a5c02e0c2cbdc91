source [file join [file dirname [info script]] setup.tcl]

load_design 8_global_route
set ::clock_tree_built 1
load_constraints
set_parasitics

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results_dir/9_route_drc.rpt -verbose 1

# ANTENNAS
check_antennas

save_stage 9_route
