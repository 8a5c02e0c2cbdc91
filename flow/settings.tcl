# OUTLINE
# The core is sized from the synthesis at 10 lanes (runs/synthesis_lanes10.rst):
# (2,827.6 + 3,218.6) / 0.52 = 11,627 um2 at 1.6:1, with scan flops counted
# and nothing added for growth. It is given in rows and sites so that it lands
# on the grid.
set core_rows 316                       ;# 85.320 um
set core_sites 2526                     ;# 136.404 um
set row_height 0.270
set site_width 0.054
set core_margin 2.160                   ;# keeps rows and SRAM pins on M4 tracks in step

# MACROS
set ram_master fakeram7_64x28
set regfile_master fakeregfile_64x64
set control_corner_width 21.6           ;# south edge kept free of SRAMs at the southwest corner
set channel_width 4.86                  ;# pin channel between a lane's two SRAMs (90 sites)
set min_channel_width 3.24
set channel_mouth 2.70                  ;# kept free of placed cells beyond the regfiles' inner edge
set stack_gap 0.0                       ;# between the two descriptor RAMs of a stack
set macro_halo 1.08                     ;# rows kept off each macro
set min_row_width 14.0                  ;# shorter row pieces beside macros get no tap

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set power_layers {M8 M9}

# SCAN
set sync_pattern {^u_rst_(core|axi|core_axi)[./]}
set core_chains 7                       ;# chains 0 to 6 on clk, chain 7 on axi_clk

# UTILIZATION
set start_utilization 0.52              ;# at the start of placement, within a point
set utilization_min 0.44
set utilization_max 0.60

# SPARES
# One group at each point of a grid of about 12 um over the rows. The control
# corner (grid columns and rows from the southwest corner) gets two groups a
# grid cell, and its AXI part takes axi_clk spare flops. The mix is for a
# compare or enable term, a mux select and a sticky bit, with one LVT NAND2
# and inverter for a fix on a 1 GHz path.
set spare_pitch 12.0                    ;# um, target
set control_corner_cells {2 4}          ;# columns and rows of the grid
set axi_part_cells {1 2}
set spare_mix {
  inv_r  INVx1_ASAP7_75t_R    inv_l  INVx1_ASAP7_75t_L
  nand_r NAND2xp5_ASAP7_75t_R nand_l NAND2xp5_ASAP7_75t_L
  nor_a  NOR2xp33_ASAP7_75t_R nor_b  NOR2xp33_ASAP7_75t_R
  aoi    AOI22xp5_ASAP7_75t_R oai    OAI22xp5_ASAP7_75t_R
  xor    XOR2xp5_ASAP7_75t_R  buf    BUFx2_ASAP7_75t_R
  flop   SDFHx1_ASAP7_75t_R
}
set spare_ties {tie_lo TIELOx1_ASAP7_75t_R tie_hi TIEHIx1_ASAP7_75t_R}
set spare_rows {
  {inv_r inv_l nand_r nand_l nor_a nor_b}
  {flop tie_lo tie_hi}
  {aoi oai xor buf}
}
set spare_tie_high {nand_r nand_l}      ;# a low input would fix a NAND's output
set spare_register_reach 9.0            ;# um from any register to its nearest group

# POWER GRID AND BUMPS
# The chip's bumps of each rail stand 40 um apart both ways, VDD half a pitch
# from VSS. This phase puts a bump row of each rail over each SRAM row, gives
# VSS the fourth bump column and keeps every bump row and column more than
# half a mesh strap inside the core. Integration must keep it.
set bump_pitch 40.0
set bump_origin {7.44 21.0}             ;# first VSS bump from the core's lower left corner, um
set bump_width 14.8                     ;# pad over the M9 straps, um
set mesh_width 1.856                    ;# M8 and M9
set mesh_pitch 5.714                    ;# a rail, a seventh of the bump pitch
set core_m7_pitch 10.8                  ;# a rail, over the logic
set sram_m5_width 0.408
set sram_m5_pitch 2.16                  ;# a rail
set sram_m7_pitch 2.7                   ;# a rail
set ram_m6_pitch 2.7                    ;# a rail, over the descriptor RAMs
set m7_via_cuts 4                       ;# rows and columns of an M7 to M8 via at most

# PORTS
set scan_out_gate AND2x2_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_tree_skew 15                  ;# ps, flops only
set gate_distance_max 5.0               ;# um from a clock gate to the centre of its flops
set sram_clock_buffer BUFx16f_ASAP7_75t_L ;# drives 25 fF a pin
set sram_feed_buffer BUFx4_ASAP7_75t_L
set sram_buffer_gap 1.5                 ;# um from the SRAM's pin edge
set sram_lead 35                        ;# ps ahead of the flop median at SS
set sram_lead_tolerance 2
set sram_lead_min 22                    ;# ps at SS after routing
set sram_lead_max 38
set sram_tap_reach 60                   ;# um from the SRAM's buffer to a load of the tap
set sram_wire_delay 0.3                 ;# ps a um from a tap to the buffer
set sram_rounds 8
set sram_trim_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set axi_delay_buffer BUFx4_ASAP7_75t_L
set axi_mean_tolerance 8                ;# ps below the core mean at SS
set hold_margin 5
set setup_margin 20                     ;# ps, repair after the tree and on global routes

# ROUTING
# Every signal layer keeps at least a tenth of its global-route capacity back
# for detailed routing and later changes. The pin layers M2 and M3 keep more.
set route_adjustments {M2-M3 0.25 M4-M7 0.10}
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R}
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
