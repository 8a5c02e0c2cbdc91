source [file join [file dirname [info script]] setup.tcl]

load_design 3_scan_swap
load_constraints
set_parasitics

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60

estimate_parasitics -placement
report_worst_slack -max -digits 1

save_stage 4_place
