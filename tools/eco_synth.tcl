# ARGUMENTS
set out_dir [lindex $argv 0]
set rtl_dir [lindex $argv 1]                ;# the patched copy's rtl folder
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
# Setup corner, RVT and LVT, as for the block
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
flow_source $platform/setRC.tcl

# CELL CHOICE
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

# The ECO script wires these cells into the routed block, so the netlist
# gets no port buffers.
set_layout_estimate -no_port_buffers -figures {latency 0 derate 0.05}
set_port_buffer -none

# DESIGN
read_rtl -top dceg_irq_cells [list eco/dceg_irq_cells.v $rtl_dir/dceg_irq.v]
set_reset_inputs {axi_port_reset_n axi_logic_reset_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc eco/dceg_irq_cells.sdc

# SYNTHESIS
synthesize

# NETLIST AND REPORTS
write_netlist -flat $out_dir/dceg_irq_cells.v
write_register_record -flat $out_dir/registers.tsv
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 5 > $out_dir/timing.txt
