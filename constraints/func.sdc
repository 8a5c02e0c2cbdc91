# The layout flow sets scan_enable_free to 1 (as a Tcl global or as the
# environment variable SCAN_ENABLE_FREE) before it reads this file. scan_en then
# keeps no constant and gets an input delay, so that the shift paths between
# scan flops get hold repair in layout. Sign-off reads the file without it.
set scan_free 0
if {[info exists ::scan_enable_free]} {
    set scan_free $::scan_enable_free
} elseif {[info exists ::env(SCAN_ENABLE_FREE)]} {
    set scan_free $::env(SCAN_ENABLE_FREE)
}
# SPEED GRADE
# GRADE names the speed grade in MHz, 850 or 1000, as a Tcl global or as the
# environment variable of that name. Both clock periods and every figure that
# follows the period are derived from it below; reading stops without it.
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
set axi_period [expr {2 * $core_period}]

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 $core_period] [get_ports axi_clk]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 35 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk axi_clk}]

# Edges of clk and axi_clk that coincide reach their pins up to 20 ps apart,
# so the offset is added to the uncertainty between the two clocks.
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
# Scan shift is off in the functional mode. The same constant holds the test
# enable of every clock gate low.
if {!$scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk axi_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 3 [all_outputs]

# PORT BUDGETS
# After the tree is built, budgets count from the mean clock arrival at the
# registers, by way of a reference pin.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Each interface keeps its share of its clock's period at both grades, so
# that the neighbours, which run from the chip clock too, keep theirs: the
# root input 40.0% and the enable output 55.3% of clk, the control port and
# irq 45.1% of axi_clk. At 850 MHz these give 470.4, 650.3 and 1,060.8 ps,
# at least the specification's 470, 650 and 1,060 ps; at 1,000 MHz 400, 553
# and 902 ps. The shares are in tenths of a percent, so the products are exact.
set root_budget [expr {$core_period * 400 / 1000.0}]
set out_budget [expr {$core_period * 553 / 1000.0}]
set axi_budget [expr {$axi_period * 451 / 1000.0}]
# The scan ports take 30% of their clock's period, rounded up to a whole ps.
set core_scan_budget [expr {($core_period * 3 + 9) / 10}]
set axi_scan_budget [expr {($axi_period * 3 + 9) / 10}]

# ROOT INPUT
set_input_delay {*}$core_outside -max $root_budget [get_ports root_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports root_* -filter "direction == input"]
set_output_delay {*}$core_outside -max $root_budget [get_ports root_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports root_* -filter "direction == output"]

# ENABLE OUTPUT
set_input_delay {*}$core_outside -max $out_budget [get_ports out_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports out_* -filter "direction == input"]
set_output_delay {*}$core_outside -max $out_budget [get_ports out_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports out_* -filter "direction == output"]

# CONTROL PORT
set_input_delay {*}$axi_outside -max $axi_budget [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$axi_outside -min 0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$axi_outside -max $axi_budget [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$axi_outside -min 0 [get_ports s_axi_* -filter "direction == output"]

# INTERRUPT
# irq takes the budget of the control port's outputs.
set_output_delay {*}$axi_outside -max $axi_budget [get_ports irq]
set_output_delay {*}$axi_outside -min 0 [get_ports irq]

# SCAN PORTS
# Chains 0 to 6 are clocked by clk and chain 7 by axi_clk. The scan ports carry
# nothing in this mode, which keeps every chain end timed without binding the
# layout.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$axi_outside -max $axi_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_outside -max $axi_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[7]}]

# A free scan_en is timed like the scan ports of the core chains.
if {$scan_free} {
    set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# RESETS
# rst_n and axi_rst_n are asserted asynchronously and released through the
# reset synchronizers, so they get no input delay. Their arrival is bounded by
# one core period, to keep the reset timing of the interface, and the hold
# check is dropped because the synchronizers take the release.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
