# SPEED GRADE
# GRADE names the speed grade in MHz, 850 or 1000, as a Tcl global or as the
# environment variable of that name; reading stops without it. The tester's
# clocks run at 100 MHz at both grades, so the grade gives only the core period
# of the functional mode, which bounds the resets' arrival below.
if {[info exists ::GRADE]} {
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
} else {
    error "GRADE is not set: give the speed grade, 850 or 1000 (MHz)"
}
switch -exact -- $grade {
    850 { set core_period 1176 }
    1000 { set core_period 1000 }
    default { error "GRADE is '$grade': the speed grades are 850 and 1000 (MHz)" }
}

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLOCKS
# The tester drives both clocks at 100 MHz, in phase.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 35 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk axi_clk}]

# The two clock pins may still see their edges up to 20 ps apart, so the
# offset is added to the uncertainty between the clocks as in the functional mode.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 55
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 55
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 30
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 30

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x28 */fakeregfile_64x64}]

# MODE
# Shift is on for the whole mode. The same constant holds every clock gate
# open through its test enable, so each chain sees every clock edge.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk axi_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 3 [all_outputs]

# PORT DELAYS
# The tester applies inputs and samples outputs 3,000 ps (30% of the period)
# from the clock edge. That leaves 7,000 ps inside the block, far more than any
# chain link or port path needs at the slow corner, and every port, functional
# ones included, gets a delay so that no endpoint is left unconstrained.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]
set core_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set core_inputs [get_ports [list root_* out_* {*}$core_scan_in] -filter "direction == input"]
set core_outputs [get_ports [list root_* out_* {*}$core_scan_out] -filter "direction == output"]
set axi_inputs [get_ports {s_axi_* scan_in[7]} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* irq scan_out[7]} -filter "direction == output"]

set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set_input_delay {*}$axi_outside -max 3000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 3000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# RESETS
# rst_n and axi_rst_n are asserted asynchronously and released through the
# reset synchronizers, so they get no input delay. Their arrival keeps the
# bound of the functional mode (one core period), and the hold check is
# dropped because the synchronizers take the release.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
