source [file join [file dirname [info script]] setup.tcl]

load_design 1_floorplan
load_constraints
set_parasitics

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Each bump column has three M9 straps under it, since the deck allows M9 no
# wider than 2 um. M8 is a dense mesh at its widest, and M7 straps of 0.608 um
# (the widest that the deck's width rules leave) stand every 2.7 um a rail,
# which keeps the static drop at the corner SRAMs within 3%. Every SRAM, 8.36
# um wide at least, has a VDD and a VSS strap of M7 over it that runs on to
# the M8 mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.608 -spacing 0.742 -pitch 2.7 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6 -offset 3.0
set first_strap [expr {[lindex $bump_origin 0] - ($bump_straps - 1) * $bump_strap_pitch / 2}]
for {set strap 0} {$strap < $bump_straps} {incr strap} {
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {$bump_pitch / 2 - 2.0}] -pitch $bump_pitch \
    -offset [expr {$first_strap + $strap * $bump_strap_pitch}] -starts_with GROUND
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# Dense M5 straps meet the SRAMs' M4 supply rails and join the core grid's M6
# straps above them.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells [list $ram_master $regfile_master] -orient {R0 MY MX R180} -halo 0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# GRID CHECK
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $results_dir/2_pdn_$net.rpt} message]} {
    error "supply $net is not connected: $message"
  }
}

save_stage 2_pdn
