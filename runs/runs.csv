run,date,commit,stage,lanes,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
layout_bringup,2026-12-21,uncommitted,place,8,,,,,,,,placement failed on taps under partial channel blockages (DPL-0033) and the north RAMs lacked a VDD strap of M7 (see layout_bringup.rst)
layout_planned_outline,2026-12-21,uncommitted,place,8,19290,2627,147.3,0.0,-7.3,,,planned 167.2 x 104.5 um core gives 29.8% placed utilization and fails the floorplan check (see layout_outline.rst)
layout_synth_outline,2026-12-21,uncommitted,place,8,18131,2558,106.6,0.0,-9.1,,,130.6 x 81.5 um core from the first synthesis gives 48.2% and passes the floorplan check (see layout_outline.rst)
layout_ten_lanes,2026-12-21,uncommitted,floorplan,10,,,,,,,,141.7 x 88.6 um core for 10 lanes leaves a 0.92 um pin channel in the south row and the floorplan stops (see layout_outline.rst)
check_floorplan_perturbed,2026-12-21,uncommitted,check,8,18131,2558,,,,,,perturbed placed DEF fails 8 of 18 checks as intended (see check_floorplan.rst)
early_placed,2026-12-21,uncommitted,early,8,18131,2558,,,,,,early sign-off on the placed DEF gives PARTIAL with all 5 judged steps passing once signoff/dceg.toml names the port drivers and budgets (see early_placed.rst)
synth_lanes8,2026-12-21,uncommitted,synth,8,15012,2180,4.0,0.0,,,,"LANES=8 kept: standard cells and area without the 16 macros; clk slack by the synthesis estimate at SS (see synthesis.rst)"
synth_lanes9,2026-12-21,uncommitted,synth,9,17436,2465,2.6,0.0,,,,"trial size with LANES=9 on the command line; 18 macros"
synth_lanes10,2026-12-21,uncommitted,synth,10,18634,2618,9.5,0.0,,,,"23,292 placed cells estimated with 20 macros; not taken, since 20 SRAMs do not fit the outline of the sizing rule (see synthesis.rst)"
equiv_synth_lanes8,2026-12-21,uncommitted,equiv,8,,,,,,,,"synthesized netlist proved equal to the RTL in 9 s (10 lanes: 11 s)"
equiv_placed_lanes8,2026-12-21,uncommitted,equiv,8,,,,,,,,"build/flow/6_place_repair.v of 06:27 with scan stitched proved equal to the RTL of 06:09 in 9 s (scan_en at 0, scan_out off)"
equiv_one_gate_changed,2026-12-21,uncommitted,equiv,8,,,,,,,,"synthesized netlist with one AND2 made OR2 fails the proof in 45 s as intended"
equiv_placed_stale,2026-12-21,uncommitted,equiv,8,,,,,,,,"build/flow/6_place_repair.v of 06:37 comes from a netlist older than the RTL of 06:31 and fails the proof in 142 s, as it should"
cts_sram_taps,2026-12-21,uncommitted,cts,8,,,163.3,0.0,7.1,,,"SRAM clocks hung on the register tree by a feed buffer beside the tap and a BUFx16f beside the SRAM; flops -4.6/+9.0 ps on placement estimates, SRAMs 27-38 ps ahead at SS after routing (see clock_tree.rst)"
global_route_adjust,2026-12-21,uncommitted,global_route,8,,,,,,0,,"overflow 63 with 0.25 on M2-M7, 0 with 0.25 on M2-M3, 0.10 on M4-M5 and M7 and none on M6 (see global_route.rst)"
routed_first,2026-12-21,uncommitted,final,8,17729,2645.5,48.1,0.0,5.3,0,0,"first routed GDS; slacks from the router's extraction, SS setup and FF hold (see signoff_routed.rst)"
signoff_run1,2026-12-21,uncommitted,signoff,8,17729,2645.5,53.6,0.0,6.1,0,0,"FAIL: structure, electrical (169 inputs without buffer), gatesim (scan_out high), power and ir not run, mutants, record"
check_targets_tightened,2026-12-21,uncommitted,check,8,17729,2645.5,,,,,,"every own target check fails with bounds tightened on the command line and make stops (see check_targets.rst)"
signoff_run2,2026-12-21,uncommitted,signoff,8,17775,2653.6,45.9,0.0,7.3,0,0,"FAIL: structure, electrical (scan_out behind AND gates), ir 8.58%"
ir_grid_replay,2026-12-21,uncommitted,ir,8,,,,,,,,"sign-off's ir scripts replayed on grid variants: 8.58% to 2.71% VDD and 2.61% VSS (see power_grid.rst)"
signoff_run3,2026-12-21,uncommitted,signoff,8,17681,2643.7,147.4,0.0,5.8,0,0,"FAIL: ir VSS 3.01%, mutants (bench run core_reset seed 6 fails on the RTL)"
signoff_run4,2026-12-21,uncommitted,signoff,8,17699,2643.1,78.0,0.0,7.5,0,43,"FAIL: drc M7.W.2 on 0.8 um M7 straps; ir 2.78% passes (see power_grid.rst)"
routed_final,2026-12-21,uncommitted,final,8,17834,2655.3,36.9,0.0,6.4,0,0,"grid with dense M8, three M9 straps a bump column and M7 pairs of 0.608 um every 2.7 um; slacks from the router's extraction, SS setup and FF hold; 814 hold cells (2.5%)"
signoff_run5,2026-12-21,uncommitted,signoff,8,17834,2655.3,43.4,0.0,7.0,0,0,"SIGNOFF PASS, 28 checks; ir 2.50%; own clock report and 11 target checks pass (see signoff_routed.rst)"
signoff_clean_rebuild,2026-12-21,36b97d4,signoff,8,17834,2655,43.4,0.0,7.0,0,0,"make signoff from a fresh clone: SIGNOFF PASS (29 passed), own checks, scan shift, reset X check and views pass; IR 2.50% (see signoff_routed.rst)"
floorplan_lanes10_first,2026-12-21,7a105ce,final,10,22562,3206.8,101.1,0.0,7.4,0,0,"stacked descriptor RAMs, 4.32 um channels, first 10-lane netlist; router's extraction (see floorplan_lanes10.rst)"
signoff_base_lanes10,2026-12-21,7a105ce,signoff,10,22562,3206.8,109.7,0.0,6.2,0,0,"whole sign-off of the first 10-lane routed block on the 8-lane grid: physical checks pass, IR 2.78% at 128.5 mW, 114,962 stock DRC markers; bench items ran on changing sources"
floorplan_lanes10_channel432,2026-12-21,fedd1f9,global_route,10,,,,,,4,,"netlist after the control-port change: overflow 3 to 4 on M2 and M4 at the SRAM row mouths, stopped (see floorplan_lanes10.rst)"
floorplan_lanes10_channel486,2026-12-21,490188e,final,10,22334,3174.2,41.6,0.0,6.3,0,0,"4.86 um channels: overflow 0, router clean"
output_port_buffers,2026-12-21,ff9c56f,final,10,22614,3225.8,104.9,0.0,5.1,0,0,"every output port buffered; compare_views within 5 ps on all 24 groups"
grid10_before,2026-12-21,uncommitted,ir,10,22634,,104.9,0.0,5.1,0,0,"8-lane grid on the 10-lane floorplan (4.86 um channels): IR 2.82% VDD, 2.60% VSS at 128.45 mW; M7 straps 42.5% of the core; 114,572 stock DRC markers (see power_grid.rst)"
grid10_c1,2026-12-21,uncommitted,ir,10,22151,,90.4,0.0,5.1,0,,"4.32 um channels; M7 every 10.8 um over the logic and 2.7 um over the SRAMs, uniform 2 um M9 mesh: IR 3.07% VDD, 2.84% VSS"
grid10_c2,2026-12-21,uncommitted,ir,10,22495,,115.3,0.0,5.5,0,,"SRAM M5 0.408 um beside the middle, generated M5 to M6 vias: IR 2.69% VDD, 2.50% VSS"
grid10_c3,2026-12-21,uncommitted,ir,10,22675,,80.8,0.0,5.7,0,,"M8 and M9 meshes of 1.856 um every 40/7 um laid from bump origin (7.44, 21.0): IR 2.05% VDD, 2.36% VSS"
grid10_c4a,2026-12-21,uncommitted,global_route,10,,,,,,3,,"M6 every 2.16 um over the descriptor RAMs: global route overflow 3 over and below a regfile, stopped"
grid10_c4,2026-12-21,uncommitted,ir,10,22358,,102.3,0.0,9.2,0,,"M6 every 2.7 um over the descriptor RAMs: IR 1.60% VDD, 1.96% VSS"
grid10_c5,2026-12-21,uncommitted,ir,10,22529,,109.3,0.0,5.4,0,0,"M7 to M8 vias of 2 by 4 cuts, M7 every 21.6 um over the logic: IR 1.77% VDD, 2.25% VSS; M7 15.8% of the core; 24,121 stock DRC markers"
grid10_c6,2026-12-21,uncommitted,global_route,10,,,,,,1,,"as grid10_c5 with 4 by 4 cuts: global route overflow 1, stopped"
grid10_c7,2026-12-21,uncommitted,global_route,10,,,,,,1,,"final straps with the logic's M7 in pairs: global route overflow 1, stopped"
grid10_c8,2026-12-21,uncommitted,ir,10,22705,,106.6,0.0,9.2,0,,"M5 and M6 every 10.8 um over the logic: IR 2.65% VDD, 2.82% VSS at the SRAM clock buffers below the RAM stacks; dropped"
grid10_c9,2026-12-21,uncommitted,ir,10,22546,,114.8,0.0,6.2,0,,"regfile M6 every 10.8 um: IR 2.18% VDD, 2.20% VSS; dropped"
grid10_final,2026-12-21,uncommitted,ir,10,22593,,100.4,0.0,6.0,0,0,"grid of flow/pdn.tcl as it stands, bump origin (7.44, 21.0): IR 1.71% VDD, 2.14% VSS at 128.41 mW; M7 18.6% of the core; 28,304 stock DRC markers, 2,232 of them V7.M8.AUX.2 (see power_grid.rst)"
grid10_phase_b,2026-12-21,uncommitted,ir,10,22593,,100.4,0.0,6.1,0,,"final grid rebuilt for bump origin (17.44, 21.0): IR 2.08% VDD, 2.71% VSS"
signoff_clean_rebuild_lanes10,2026-12-21,43e4adf,signoff,10,22573,3172.9,115.8,0.0,5.9,0,0,"make signoff --record from a fresh clone wrote runs/signoff.csv; the machine was replaced during the own checks and their log was lost (see signoff_lanes10.rst)"
signoff_rebuild_lanes10,2026-12-21,421e726,signoff,10,22573,3172.9,115.8,0.0,5.9,0,0,"make signoff from an empty build folder on the replacement machine: SIGNOFF PASS (29 passed, record 20 of 20), own checks pass but check_views, which misread a passing compare report (fixed in 0609774); IR 2.14% (see signoff_lanes10.rst)"
release_1_0,2026-12-21,702a169,signoff,10,22573,3172.9,115.8,0.0,5.9,0,0,"make signoff --release from a fresh clone: SIGNOFF PASS (29 passed, release, record 20 of 20), every own check and the views pass; CI 5 of 5 (see release.rst)"
read_taps_first_place,2026-12-21,uncommitted,place,10,22558,3180,,,,,,"1.1 RTL on the 1.0 flow with M6 held back 10%: cut counts 41 to 114 fail, global route with no overflow, tightest area 119% (see read_path.rst)"
read_path_run_A,2026-12-21,uncommitted,global_route,10,,,,,,1,,"read fan-out mirrored into lane columns: tightest area 118%, 10.0% of the die over 100% (see read_path.rst)"
read_path_run_B,2026-12-21,uncommitted,gds,10,,,83.5,0.0,5.6,0,,"A with the other cells spread again: 119%, 5.8%, cut counts 32 (see read_path.rst)"
read_path_run_C,2026-12-21,uncommitted,gds,10,,,87.9,0.0,8.4,0,,"end columns at the outer SRAM, cells kept off SRAMs: 120%, 7.3% (see read_path.rst)"
read_path_run_D,2026-12-21,uncommitted,global_route,10,,,,,,11,,"whole lane logic in columns: 121%, 20.5% (see read_path.rst)"
read_path_run_E,2026-12-21,uncommitted,global_route,10,,,,,,2,,"space beside the descriptor RAMs closed to placement: 122%, 20.3% (see read_path.rst)"
read_path_run_F,2026-12-21,uncommitted,gds,10,,,100.9,0.0,7.9,0,,"taps and SRAM input drivers out of the SRAM rows: 118%, 9.6%, 21% more wire; signed off but for the record (see read_path.rst)"
read_path_run_G,2026-12-21,uncommitted,global_route,10,,,,,,1,,"B with cells kept off the SRAMs on a later netlist: 120%, 8.1% (see read_path.rst)"
read_path_run_H,2026-12-21,9aa9543,gds,10,23040,3236.6,95.7,0.0,6.4,0,0,"channel mouths kept free for 2.7 um: 117%, 4.8%; release 1.1 layout (see read_path.rst)"
read_path_run_I,2026-12-21,uncommitted,gds,10,,,84.1,0.0,7.2,0,,"H with whole taps and SRAM input drivers in columns: 118%, 5.9% (see read_path.rst)"
read_path_run_J,2026-12-21,uncommitted,global_route,10,,,,,,0,,"H with the end columns of C: 118%, 4.1% (see read_path.rst)"
read_path_run_K,2026-12-21,uncommitted,global_route,10,,,,,,0,,"H with columns cut at each lane's regfile and taps out of the SRAM rows: 118%, 4.3% (see read_path.rst)"
seeds_1_1,2026-12-21,51b791a,global_route,10,,,,,,0,,"PLACE_SEED 2 to 7 on the 1.1 flow: no overflow in any, tightest area 117% to 119% (see read_path.rst)"
seeds_1_0_reserve,2026-12-21,uncommitted,global_route,10,,,,,,1-4,,"702a169 with the seed option and 10% M2 to M7 held back, seeds 1 to 7: seeds 2, 5 and 6 overflow by 1, 4 and 2 tracks (see read_path.rst)"
signoff_record_1_1,2026-12-21,3f644e8,signoff,10,23040,3236.6,106.4,0.0,6.9,0,0,"signoff run --record from a fresh clone wrote runs/signoff.csv: SIGNOFF PASS (28 passed) (see release_1_1.rst)"
release_1_1,2026-12-21,0a9a746,signoff,10,23040,3236.6,106.4,0.0,6.9,0,0,"make signoff --release from a fresh clone: SIGNOFF PASS (29 passed, release, record 20 of 20), every own check, the views and the proof against 1.0 pass; CI 5 of 5 (see release_1_1.rst)"
regression_1d04dab,2026-12-21,1d04dab,bench,10,,,,,,,,"make regression REGRESSION_SEEDS=1-40, both simulators, starts 0 1 2: 2131 of 2160 pass, 29 core_reset random-start failures from the bench (see regression.rst)"
regression_b92cf15,2026-12-21,b92cf15,bench,10,,,,,,,,"make regression REGRESSION_SEEDS=1-40, both simulators, starts 0 1 2: 2160 of 2160 pass; start x 0 of 45 (see regression.rst)"
release_1_2,2026-12-21,57dfe8c,signoff,10,23040,3236.6,106.4,0.0,6.9,0,0,"make signoff --release from a fresh clone: SIGNOFF PASS (29 passed, release, record 20 of 20), every own check, the views and the proof against 1.0 pass; figures and final DEF equal to release 1.1 (see release_1_2.rst)"
eco_irq_layout,2026-12-21,49da2f4,eco,10,23080,3241.2,106.4,0.0,7.4,,0,"make eco_layout on the routed 1.2 database: 40 cells added, 0 moved or removed, 78 nets rerouted, frozen 15 of 15 (see eco_interrupt.rst)"
eco_regression_5b95ffc,2026-12-21,5b95ffc,bench,10,,,,,,,,"make eco_regression, 10 tests with interrupt, seeds 1-20, starts 0 1 2, both simulators: 1200 of 1200 pass (see eco_bench.rst)"
release_1_3,2026-12-21,1c85056,signoff,10,23080,3241.2,106.4,0.0,7.4,0,0,"make signoff --release from a fresh clone: SIGNOFF PASS for dceg (29 passed, final DEF equal to 1.2) and dceg_irq (30 passed, frozen 15 of 15, record 20 of 20), every own check of both blocks, the views and both proofs pass (see release_1_3.rst)"
grade_baseline_1_3,2026-12-22,uncommitted,route,10,23080,3241.2,-80.3,-2311.5,6.4,0,0,"make grade_timing GRADE=1000 on the release 1.3 routed database with the 2.0 constraints: within clk 79 failing (-80.3 ps), axi_clk to clk 4 failing (-69.0 ps), every interface passes (see grade_baseline.rst)"
grade_s1_synth_1000,2026-12-22,uncommitted,global_route,10,,,38.4,0.0,5.1,5,,"synthesis at GRADE 1000 (19,918 cells), layout at 1000: wire length +20%, global route after repair overflowed by 5 tracks at lane 6's channel mouth; stopped (see grade_closure.rst)"
grade_s2_synth_850,2026-12-22,uncommitted,route,10,23610,3288.5,36.1,0.0,5.7,0,0,"synthesis at GRADE 850, layout and repair at 1000: 4,984 cells to a faster flavour at placement, SLVT 3.0%, router setup +36.1 ps at SS; sign-off timing at 1 GHz +39.4 ps setup, +6.6 ps hold (see grade_closure.rst)"
prove_release_2_0,2026-12-22,uncommitted,proof,10,,,,,,,,"make prove_release: the 2.0 RTL equal to release 1.3's patched RTL (1c85056 with eco/rtl.patch) at 144 ports after a reset, PROVED in 331 s (fresh clone 324 s); a faulty copy gave a counterexample in axi_clk cycle 7 (see prove_release.rst)"
signoff_2_0_1g,2026-12-22,uncommitted,signoff,10,23610,3288.5,39.4,0.0,6.6,0,0,"signoff run signoff/dceg_1g.toml --record on the S2 layout: SIGNOFF PASS (28 passed), power 150.7 mW, drop 2.51% VSS, 17.86 M steps/s"
signoff_2_0_850,2026-12-22,uncommitted,signoff,10,23610,3288.5,118.1,0.0,6.6,0,0,"signoff run signoff/dceg.toml --record on the same layout: SIGNOFF PASS (28 passed), power 128.5 mW, drop 2.14% VSS"
mutants_2_0,2026-12-22,uncommitted,bench,10,,,,,,,,"signoff run signoff/dceg.toml --only mutants: default draw 30/30 and 20/20 (in the full run), --seed 2 29/30 and 16/20, --seed 3 30/30 and 18/20"
regression_2_0,2026-12-22,uncommitted,bench,10,,,,,,,,"make regression REGRESSION_SEEDS=1-20, 10 tests with interrupt, both simulators, starts 0 1 2: 1200 of 1200 pass in 701 s"
release_2_0,2026-12-22,26c8738,signoff,10,23610,3288.5,39.4,0.0,6.6,0,0,"make signoff --release from a fresh clone in 1,883 s: SIGNOFF PASS for dceg (29 passed, setup +118.1 ps) and dceg_1g (29 passed, setup +39.4 ps), record 20 of 20 each, every own check at both grades, the views and the proof against 1.3 pass; final DEF equal to the working build (see release_2_0.rst)"
lockstep_2_0,2026-12-22,26c8738,bench,10,,,,,,,,"make lockstep on the survivors of --seed 2 (24 92 94 100 108) and --seed 3 (103 107) and the netlist with no mutant: 72 runs each, LOCKSTEP PASS, 0 port and 0 SRAM access differences; five caught mutants gave LOCKSTEP FAIL in all 55 runs (see mutants.rst)"
regression_2_0_1g,2026-12-22,26c8738,bench,10,,,,,,,,"make regression REGRESSION_SEEDS=1-20 REGRESSION_PERIOD_NS=1.0 (the 1,000 MHz periods), 10 tests, both simulators, starts 0 1 2: 1200 of 1200 pass in 682 s"
spares_a1,2026-12-22,2920fca,route,10,,,8.9,0.0,5.7,0,0,"first 2.1 build at 1 GHz (router's extraction): 62 movable spare groups, 15489 decaps; routed floorplan check failed (one group 15 nm outside its grid cell), sign-off parasitics failed (124 tie nets unrouted, dont_touch) and the netlist reader refused tie nets named as their cells; sign-off slack of dceg_1g +13.4 ps setup, +7.4 ps hold (see spares_2_1.rst)"
spares_a2,2026-12-22,uncommitted,route,10,,,23.3,0.0,8.3,0,,"moved groups kept 1.08 um from their cell's edge: 60 groups, farthest register 9.10 um from a group (over 9 um), dropped (see spares_2_1.rst)"
spares_a3,2026-12-22,uncommitted,route,10,,,1.9,0.0,8.7,0,,"groups placed legally and held FIRM: 62 groups, routed floorplan check passes; worst path lane 5 state regfile to e_count_next lost 8 ps from global route to routed (see spares_2_1.rst)"
spares_a4,2026-12-22,8cc7c95,route,10,24533,3361.9,37.0,0.0,8.8,0,0,"repair after the tree and on global routes to a 20 ps setup margin, tie nets renamed and routed: 62 groups, 806 cells, 15575 decaps of 2888.7 um2; 2.40% hold buffers, 2.3% SLVT, tightest area 119%; sign-off dceg_1g 28 of 29 passed (setup +42.1 ps, hold +7.5 ps, 150.9 mW, drop 2.51%), record failed on cell area 3361.9 against 3288.5 (see spares_2_1.rst)"
signoff_2_1_850,2026-12-22,8cc7c95,signoff,10,24533,3361.9,147.4,0.0,7.5,0,0,"signoff run signoff/dceg.toml --record on the 2.1 build: SIGNOFF PASS (28 passed), power 128.6 mW, drop 2.14% VSS"
signoff_2_1_1g,2026-12-22,8cc7c95,signoff,10,24533,3361.9,42.1,0.0,7.5,0,0,"signoff run signoff/dceg_1g.toml --record on the same layout: SIGNOFF PASS (28 passed), power 150.9 mW, drop 2.51% VSS, 17.86 M steps/s"
bench_2_1,2026-12-22,4c259fa,bench,10,,,,,,,,"bench with the exact core-reset edges: lock, design and bench pass in both configurations; make regression 1200 of 1200 at 1.176 ns and 1200 of 1200 at 1.0 ns; coverage 100% and 100% (see bench_reset_edges.rst, regression.rst)"
mutants_2_1,2026-12-22,3f18378,bench,10,,,,,,,,"signoff run --only mutants on the 2.1 bench: default 30/30 and 20/20, --seed 2 29/30 and 16/20 (24 92 94 100 108), --seed 3 29/30 and 18/20 (18 103 107) (see mutants.rst)"
mutant_proofs_2_1,2026-12-22,30ebc7e,bench,10,,,,,,,,"make prove_mutants: 92 94 100 103 107 and 18 proved equal to the RTL at every port and SRAM pin, 24 and 108 at every SRAM access (their pin proofs fail on idle pins); mutants 9 and 97 give counterexamples (see mutant_proofs.rst)"
release_2_1,2026-12-22,346a244,signoff,10,24533,3361.9,42.1,0.0,7.5,0,0,"make signoff --release from a fresh clone in 1,749 s: SIGNOFF PASS for dceg (29 passed, setup +147.4 ps) and dceg_1g (29 passed, setup +42.1 ps), record 20 of 20 each, every own check at both grades, the spare checks, the views and the proof against 1.3 pass; final DEF equal to the working build (see release_2_1.rst)"
eco_bench_2_2_rtl21,2026-12-22,ee7b573,bench,10,,,,,,,,"release 2.2 bench (eco/bench.patch, eco/model.patch) against the unpatched 2.1 RTL in the simulator: +test=w1c fails at the first W1C of a bit clear before E and set by the core at E (order error, STATUS E + 6 gave 00000001); sequence error, break, dropped response and irq seen in copies; every other case passes; the ten 2.1 tests pass, seeds 1-5, 300 of 300 (see eco_bench_2_2.rst)"
eco_regression_2_2_850,2026-12-22,ee7b573,bench,10,,,,,,,,"make eco_regression on the patched copy at 1.176 ns: 11 tests with w1c, seeds 1-20, starts 0 1 2, simulator and Verilator, 1320 of 1320 pass in 600 s (see eco_bench_2_2.rst)"
eco_regression_2_2_1g,2026-12-22,ee7b573,bench,10,,,,,,,,"make eco_regression on the patched copy at 1.0 ns: 1320 of 1320 pass in 664 s (see eco_bench_2_2.rst)"
eco_coverage_2_2,2026-12-22,ee7b573,bench,10,,,,,,,,"signoff run signoff/dceg_w1c.toml --only lock,design,bench,coverage: pass, lines 486 of 486, branches 229 of 229; dceg_w1c_1g --only lock,design,bench: pass (see eco_bench_2_2.rst)"
eco_mutants_2_2,2026-12-22,ee7b573,bench,10,,,,,,,,"signoff run signoff/dceg_w1c.toml --only mutants on the patched copy: default 30/30 and 20/20, --seed 2 29/30 and 16/20 (26 92 94 100 107), --seed 3 30/30 and 18/20 (103 107); proofs of 92 94 100 (seed 2) and 103 (seed 3) undecided at 3600 s, the other three not finished (see eco_bench_2_2.rst)"
bench_core_reset_bit4,2026-12-22,ee7b573,bench,10,,,,,,,,"mainline bench: W1C of STATUS bit 4 at the 3rd and 4th axi_clk edges after rst_n falls in core_reset; make regression REGRESSION_TESTS=core_reset on the 2.1 RTL 120 of 120 at 1.176 ns and 120 of 120 at 1.0 ns (see eco_bench_2_2.rst)"
prove_eco_2_2,2026-12-22,ee7b573,proof,10,,,,,,,,"make prove_eco: the patched RTL (build/eco/src/rtl) proved equal to the 2.1 RTL at 144 ports after a reset of 6 axi_clk cycles, with no 1 written to STATUS bits [3:1] (668 s); make prove_eco_open: counterexample without that rule in axi_clk cycle 14 (971 s, signal correspondence and PDR; the first run with dprove was undecided at 2,400 s) (see eco_proofs_2_2.rst)"
prove_eco_faults_2_2,2026-12-22,ee7b573,proof,10,,,,,,,,"make -j 4 prove_eco_faults: counterexamples for eco_order_record_dropped (cycle 11, 691 s) and write_ready_on_read (661 s) on the patched copy, and for slverr_reset_high (first bounded check, 25 s) and write_ready_on_read (661 s) with prove_release; the prove_release script of 984cb54 ends UNDECIDED on slverr_reset_high (see eco_proofs_2_2.rst, prove_release.rst)"
gds_digest_2_1,2026-12-22,ee7b573,gds,10,,,,,,,,"scripts/gds_digest.py: two GDS written 19 s apart from the 2.1 final DEF and build/flow/11_final.gds give digest dc805e2536a44b90 while their MD5s differ; a DEF with one M3 segment moved gives 8c91d5a42fda8f83; scripts/gds_layers.py: the 2.1 GDS against itself is the same on 43 layers, against a copy with one M3 path moved differs on 30/0 only (see gds_digest.rst)"
eco_rebuild_2_2,2026-12-22,5049d64,eco,10,24533,3361.9,37.0,0.0,8.8,0,0,"make eco_layout on a new machine from an empty build: the 2.1 flow rebuilt in 59 s to build/flow/11_final.def MD5 269351e1b855e401 (the 2.1 release's), then the first make stopped on the missing rule for 11_final.spef (added in 3b155ae); the ECO stage in 13 s: 19 nets rerouted, 0 router violations, 0 cells changed, 12_w1c.def MD5 f47c62043bccaf73 (router's extraction, 1 GHz: see eco_w1c.rst)"
signoff_w1c_1g_first,2026-12-22,6aa8f56,signoff,10,24533,3361.9,42.1,0.0,7.4,0,0,"signoff run signoff/dceg_w1c_1g.toml -j 8: SIGNOFF FAIL only on record (runs/signoff.csv had no row for the level), the other 29 checks pass, frozen 13 of 13, nets_rerouted 19; 7 min, 5.3 GB"
signoff_w1c_record,2026-12-22,6aa8f56,signoff,10,24533,3361.9,148.2,0.0,7.4,0,0,"signoff run signoff/dceg_w1c.toml --record -j 8: SIGNOFF PASS dceg_w1c, 29 passed, figures written to runs/signoff.csv (committed in 50c78bc)"
signoff_w1c_1g_record,2026-12-22,6aa8f56,signoff,10,24533,3361.9,42.1,0.0,7.4,0,0,"signoff run signoff/dceg_w1c_1g.toml --record -j 8: SIGNOFF PASS dceg_w1c_1g, 29 passed, TT +175.6 ps, FF +231.0 ps, IR 2.51%, 150.9 mW"
eco_checks_2_2,2026-12-22,50c78bc,checks,10,24533,3361.9,,,,,,"own checks of the ECO'd layout on the working build: eco_check_targets and eco_clock_report at 850 and 1000 (every target met), eco_check_floorplan (CHECK PASS with the used list), eco_scan_sim (8 chains), eco_xcheck (both netlists, shown flops known from the 5th edge), eco_equiv on 12_w1c.v (spare rules with the list, equivalent in 18 s), eco_views (compare within 5 ps, handoff, check_views), abstract against 2.1: same size and pins, obstructions differ on M3 to M5"
prove_eco_2_2_rerun,2026-12-22,50c78bc,proof,10,,,,,,,,"make -j 2 prove_eco prove_eco_open on the new machine: PROVED at 144 ports with the STATUS write rule (622 s); counterexample without it in axi_clk cycle 14 (908 s)"
prove_release_2_2,2026-12-22,6aa8f56,proof,10,,,,,,,,"make prove_release: the 2.1 RTL equal to release 1.3's patched RTL at 144 ports after a reset (311 s), with the script that takes both verdict forms"
gds_layers_2_2,2026-12-22,7888fda,gds,10,,,,,,,,"make gds_digest and gds_layers on 11_final.gds and 12_w1c.gds: 2.1 digest dc805e2536a44b90 (the earlier machine's), 2.2 digest 6fca6a5da68a4c7f; 10 of 43 layers differ, V1 to M6 (see eco_gds_2_2.rst)"
ci_2_2_a,2026-12-22,50c78bc,ci,10,,,,,,,,".ci/run in a fresh clone with only PATH and FLOW_HOME: 8 passed, 0 failed in 331 s, with the patched copy's lock, design and bench (31 s)"
release_2_2,2026-12-22,2613fdd,signoff,10,24533,3361.9,42.1,0.0,7.4,0,0,"make signoff --release from a fresh clone in 3,118 s: SIGNOFF PASS for dceg (29, setup +147.4 ps), dceg_1g (29, +42.1 ps), dceg_w1c (30, +148.2 ps) and dceg_w1c_1g (30, +42.1 ps), record 20 of 20 each, frozen 13 of 13 at both ECO levels, cells changed 0, nets rerouted 19; every own check of both layouts, prove_release, prove_eco and prove_eco_open pass; final DEFs and GDS digests equal to the working build (see release_2_2.rst)"
eco_mutants_2_2_draws,2026-12-22,4bf6532,bench,10,,,,,,,,"signoff run signoff/dceg_w1c.toml --only mutants on the patched copy: --seed 2 29/30 and 16/20 (26 92 94 100 107, load 8.2 to 6.4, not idle), --seed 3 29/30 and 18/20 (18 103 107, load 0.8 to 2.3); sign-off's own proofs settled none (see eco_mutants_2_2.rst)"
eco_mutants_2_2_seed3_quiet,2026-12-22,4bf6532,bench,10,,,,,,,,"--seed 3 twice more: 18 proved equivalent by sign-off's PDR in seed3_quiet_a (11.78 s, 30/30 and 18/20), which ran beside the release run's prove_eco_open, and left a survivor in seed3_quiet_b with nothing beside it (PDR stopped in frame 12 at its CPU limit, load 0.03 to 2.6); the project's proof decides 18 (see eco_mutants_2_2.rst)"
prove_mutants_2_2,2026-12-22,4bf6532,proof,10,,,,,,,,"make -f mutants.mk prove_mutants MUTANT_RTL=build/eco/src/rtl with the script of the next commit: none of both draws, 92 94 100 103 107 18 PROVED at every pin (553-658 s), 26 and 107 of seed 2 PROVED at every access (962 s, 637 s); the earlier 2.2 proofs stalled on the 2.1 reference; killed 9 and 97 give counterexamples (cycles 8 and 5); 2.1 draw's 92 with the default rtl PROVED in 573 s (see eco_mutants_2_2.rst)"
ci_2_2_b,2026-12-22,5502c1f,ci,10,,,,,,,,".ci/run in a fresh clone with only PATH and FLOW_HOME: 8 passed, 0 failed in 269 s, the patched copy's lock, design and bench included"
eco_layout_2_2_top_m6,2026-12-22,uncommitted,eco,10,,,,,,,,"make eco_layout, first run: the detailed router's top layer set to M6 routed anew 1,941 nets with wire on M7 beyond the 19 touched ones, most outside the control corner; the stage's own check failed it (see eco_w1c.rst)"
eco_layout_2_2_m7_net,2026-12-22,uncommitted,eco,10,,,,,,,,"make eco_layout, second run: frozen top layer and the touched nets routed first; net _05521_ still took M7 and the stage failed (see eco_w1c.rst)"
eco_layout_2_2,2026-12-22,f6da09c,eco,10,24533,3361.9,37.0,0.0,8.8,0,0,"make eco_layout with the router's per-net layer range: 19 nets rerouted inside the control corner on M2 to M6, 0 violations, 0 antenna violations, no cell added, removed, moved or resized (see eco_w1c.rst)"
frozen_w1c_1g_first,2026-12-22,f6da09c,signoff,10,,,,,,,,"signoff run signoff/dceg_w1c_1g.toml --only frozen on the first ECO'd layout: 13 of 13 items, cells changed 0, nets rerouted 19 (bound 20)"
spare_checks_2_2,2026-12-22,c7bea96,checks,10,,,,,,,,"floorplan and netlist spare checks with eco/spares_used.txt: PASS on the ECO'd layout with the list, FAIL without; 4 faulty lists and 4 faulted databases each failing (see spare_checks_2_2.rst)"
reset_check_2_2,2026-12-22,7888fda,checks,10,,,,,,,,"xcheck_final and xcheck_synth with the patched reset bench: PASS on both 2.2 netlists; FAIL on the 2.1 routed netlist (shown flops known at edge 1) and with no netlist kind (see reset_check_2_2.rst)"
lef_compare_2_2,2026-12-22,50c78bc,views,10,,,,,,,,"scripts/lef_compare.py on the 2.1 and 2.2 abstracts in make eco_views: PASS, same macro header and 378 pins, obstructions differ on M3 to M5"
ci_2_2_c,2026-12-22,3f61a1a,ci,10,,,,,,,,".ci/run in a fresh clone with only PATH and FLOW_HOME: 8 passed, 0 failed in 323 s"
ci_2_2_d,2026-12-22,3f61a1a,ci,10,,,,,,,,".ci/run in a fresh clone with only PATH and FLOW_HOME: 8 passed, 0 failed in about 310 s"
spare_checks_2_2_more,2026-12-22,92e36c4,checks,10,,,,,,,,"spare rules of 92e36c4: a used flop's SE on a tie or logic net, its clock on the other clock or a logic net, a used input tied through a buffer or an inverter chain, and a constant input each fail; the 2.1 and 2.2 layouts give the same verdicts as before (see spare_checks_2_2.rst, Further faults)"
eco_mutants_2_2_seed3_idle,2026-12-22,3f61a1a,bench,10,,,,,,,,"signoff run signoff/dceg_w1c.toml --only mutants --seed 3 twice with no other job: -j 4 and -j 1 both 29/30 and 18/20, 18 left undecided by sign-off's proof (frame 12 at about 10.7 s) (see eco_mutants_2_2.rst)"
eco_start_check,2026-12-22,c89d9e7,eco,10,,,,,,,,"make checks build/flow/11_final.def, .odb and .spef against eco/start.md5 before the ECO: passes on the working build, stops on a copy with one blank line added to the DEF (see release_2_2.rst)"
reset_check_2_2_list,2026-12-22,cdc3b65,checks,10,,,,,,,,"make eco_xcheck with the shown-bit spares from eco/spares_used.txt: PASS on both netlists; a list naming an unused flop fails (known at edge 1), a list without the break flop and a run with no names stop (see reset_check_2_2.rst)"
regression_2_2_mainline,2026-12-22,ff99a4b,bench,10,,,,,,,,"make regression on the mainline bench with the core-reset W1C of bit 4 (tb unchanged since ee7b573), 10 tests, seeds 1-20, starts 0 1 2, both simulators: 1200 of 1200 pass at 1.176 ns in 532 s and 1200 of 1200 at 1.0 ns in 518 s, 4 jobs"
equiv_checker_eco_open,2026-12-22,ff99a4b,proof,10,,,,,,,,"the equivalence checker on build/eco/syn/dceg.v against the 2.1 RTL after a reset of 16 cycles, no write rule: no answer after 1,039 s and no trace (see tools/README.rst)"
eco_bench_2_2_every_edge,2026-12-22,16afcb6,bench,10,,,,,,,,"W1C test reading STATUS and ERROR_INFO at every edge the port allows: +test=w1c passes on the patched copy at both periods in both simulators and fails on the 2.1 RTL; make eco_regression 1320 of 1320 at 1.176 ns (584 s) and at 1.0 ns (576 s) (see eco_bench_2_2.rst)"
eco_mutants_2_2_every_edge,2026-12-22,16afcb6,bench,10,,,,,,,,"signoff run signoff/dceg_w1c.toml on the new bench: lock, design, bench 16/16, coverage 486/486 lines and 229/229 branches, default draw 30/30 and 20/20; --seed 2 29/30 and 16/20 (26 92 94 100 107); --seed 3 29/30 and 18/20 (18 103 107), same mutated.v as before (see eco_mutants_2_2.rst)"
eco_timing_2_2,2026-12-22,d942e55,checks,10,24533,3361.9,37.0,0.0,8.8,,,"make eco_timing_report: endpoint slack before and after at SS and FF, setup and hold, at 850 and 1000 MHz, worst paths through the new logic, 19 rerouted nets from the DEFs (see eco_timing_2_2.rst)"
eco_diff_2_2,2026-12-22,4075bdf,proof,10,,,,,,,,"make eco_diff: 2.1 and patched synthesized netlists, 13 registers changed and 3 new, every change proved as one clear gated by its shown flop, 8047 points equal after the three fixes, nine listed spares matched, 195 s; a changed gate and a wrong spare list exit 1 (see eco_w1c.rst)"
eco_layout_rerun_22,2026-12-22,d942e55,eco,10,24533,3361.9,37.0,0.0,8.8,0,0,"make eco_layout rerun by the changed eco_slack.tcl: 12_w1c.odb, .def, .spef and .rpt byte for byte as before"
release_2_2_b,2026-12-22,3fad0a6,signoff,10,24533,3361.9,42.1,0.0,7.4,0,0,"make signoff --release from a fresh clone in 3,384 s: SIGNOFF PASS for dceg (29, setup +147.4 ps), dceg_1g (29, +42.1 ps), dceg_w1c (30, +148.2 ps) and dceg_w1c_1g (30, +42.1 ps), record 20 of 20 each, frozen 13 of 13, cells changed 0, nets rerouted 19; every own check of both layouts, eco_timing_report and eco_diff (generated files unchanged), prove_release, prove_eco and prove_eco_open pass; final DEFs and views equal to the first run (see release_2_2.rst)"
ci_2_2_e,2026-12-22,3fad0a6,ci,10,,,,,,,,".ci/run in a fresh clone with only PATH and FLOW_HOME: 8 passed, 0 failed in 291 s, the patched copy's lock, design and bench with the W1C test that reads every edge included"
ci_2_2_f,2026-12-22,989996e,ci,10,,,,,,,,".ci/run in a fresh clone with only PATH and FLOW_HOME: 8 passed, 0 failed in 319 s"
ci_2_2_g,2026-12-22,bd73d0b,ci,10,,,,,,,,".ci/run in a fresh clone with only PATH and FLOW_HOME: 8 passed, 0 failed in 308 s"
ci_2_2_h,2026-12-23,becfb9e,ci,10,,,,,,,,".ci/run in a fresh clone with only PATH and FLOW_HOME: 8 passed, 0 failed in 326 s"
spare_checks_undriven_2_2,2026-12-23,c5aecad,checks,10,,,,,,,,"floorplan check with the undriven-input rule on tests/faults/spare_used_undriven.tcl (direct, buf): spare_ties fails on both, the check as it stood passed direct; controls on the 2.1 and ECO'd layouts equal but for the PASS wording (see spare_checks_2_2.rst)"
early_w1c_try,2026-12-23,c5aecad,early,10,,,,,,,,"signoff run signoff/dceg_w1c.toml --early build/eco/syn/dceg.v: SIGNOFF PARTIAL, lock, exceptions (3), constrained (19), sdc (21) passed in 30 s; became make eco_early in CI"
eco_timing_faults_2_2,2026-12-23,2bca419,checks,10,,,,,,,,"scripts/eco_timing_report.py on bad inputs: a bad slack line, an empty path report and an ECO report without rerouted nets exit 1, a used list one inverter short is not caught; control equal to the committed record (see eco_timing_faults_2_2.rst)"
ci_2_2_i,2026-12-23,1ca7076,ci,10,,,,,,,,".ci/run in a fresh clone with only PATH and FLOW_HOME: 9 passed, 0 failed in 368 s, eco_early (both ECO levels early on the patched netlist, 69 s) included"
lib_compare_2_2,2026-12-23,2bca419,views,10,,,,,,,,"make lib_compare on the release views: six Liberty pairs with the same pins and arcs, largest change 0.21 ps (s_axi_rdata[4] from axi_clk, SS); bad inputs fail (see lib_compare_2_2.rst)"
eco_script_faults_2_2,2026-12-23,a7f148c,eco,10,,,,,,,,"make eco_script_faults: 16 faults of eco/eco.tcl each stopped by its own check, control passed with the release DEF, 126 s at 4 threads; the target failed on 4 bad cases (see eco_w1c.rst)"
eco_bench_faults_2_2,2026-12-23,124de4f,bench,10,,,,,,,,"make eco_bench_faults: 8 faults of the shown clears each stopped at a BENCH FAIL of the W1C test in both simulators at 1.176 and 1.0 ns, control passed; 327 s at 1.176 ns from the working tree; the target failed on 7 bad inputs (see eco_bench_faults_2_2.rst)"
eco_copy_offset_2_2,2026-12-23,124de4f,bench,10,,,,,,,,"scripts/eco_copy.sh on eco/rtl.patch with its hunk moved 4 lines: exit 0 as it stood (patch -s hid the offset), exit 1 after the change; the committed patches still apply exactly (see eco_bench_faults_2_2.rst)"
ci_2_2_j,2026-12-23,612480d,ci,10,,,,,,,,".ci/run in a fresh clone with only PATH and FLOW_HOME: 9 passed, 0 failed in 360 s"
release_2_2_c,2026-12-23,612480d,signoff,10,24533,3361.9,42.1,0.0,7.4,0,0,"make signoff --release from a fresh clone in 3,512 s, idle machine: SIGNOFF PASS for dceg (29, setup +147.4 ps), dceg_1g (29, +42.1 ps), dceg_w1c (30, +148.2 ps) and dceg_w1c_1g (30, +42.1 ps), frozen 13 of 13, cells changed 0, nets rerouted 19; every own check of both layouts with the undriven-input rule and lib_compare (largest change 0.21 ps) passes; prove_release 286 s, prove_eco 641 s, prove_eco_open 951 s; final DEFs, views and GDS digests equal to the earlier runs, generated files unchanged (see release_2_2.rst)"
eco_bench_faults_record_2_2,2026-12-23,99f1adb,bench,10,,,,,,,,"make eco_bench_faults with the ninth fault eco_record_clear_ungated (ERROR_INFO lane and slot kept by the 2.1 term) alone: caught by an ERROR_INFO read at E + 12 in both simulators at 1.176 and 1.0 ns, control passed, 58 s and 61 s (see eco_bench_faults_2_2.rst)"
ci_2_2_k,2026-12-23,99f1adb,ci,10,,,,,,,,".ci/run in a fresh clone with only PATH and FLOW_HOME: 9 passed, 0 failed in 319 s"
eco_bench_faults_seeds_2_2,2026-12-23,fa575cf,bench,10,,,,,,,,"make eco_bench_faults with seeds 1 to 10 (the new default) and the script judging every run: control 20 of 20 pass, 9 faults each stopped at a BENCH FAIL in all 20 runs, 360 s at 1.176 ns and 370 s at 1.0 ns; a repeated row and a passing seed each fail the script (see eco_bench_faults_2_2.rst)"
ci_2_2_l,2026-12-23,c24eaae,ci,10,,,,,,,,".ci/run in a fresh clone with only PATH and FLOW_HOME: 9 passed, 0 failed in 338 s"
eco_bench_faults_starts_2_2,2026-12-23,uncommitted,bench,10,,,,,,,,"make eco_bench_faults with ECO_BENCH_FAULTS_STARTS=0 1 2, seeds 1 to 10, both simulators, working tree with the starts variable: control 60 of 60 pass, 9 faults each stopped at a BENCH FAIL in all 60 runs, 610 s at 1.176 ns and 700 s at 1.0 ns; the summary script fails a missing run and an unreadable seed list (see eco_bench_faults_2_2.rst); working tree on 3e9eb85"
eco_script_faults_checks_2_2,2026-12-23,uncommitted,eco,10,24533,,,,,,0,"make eco_script_faults with the four new checks of eco/eco.tcl and 7 new faults: control passed in 22 s with the release DEF MD5 f47c62043bcc, report and netlist unchanged; 23 faults each stopped at their own check, 230 s (see eco_w1c.rst, section Further checks of the ECO script); working tree on 3e9eb85"
lef_compare_2_2,2026-12-23,uncommitted,views,10,,,,,,,,"scripts/lef_compare.py with areas and the control corner: the 2.2 abstract blocks 0.72, 2.22 and 11.21 um2 more on M3 to M5 inside x 4.0-13.4, y 22.1-32.6 um and 0.09 um2 less on M3; a cut corner, a missing corner line and an unreadable RECT fail (see lef_compare_2_2.rst); working tree on 3e9eb85"
eco_timing_faults_mapping_2_2,2026-12-23,uncommitted,eco,10,,,,,,,,"scripts/eco_timing_report.py with the mapping check: control byte-equal to runs/eco_timing_2_2.rst; a used list one inverter short, a report without its mapping and an unreadable mapping line each fail (see eco_timing_faults_2_2.rst); working tree on 3da7af1"
eco_layout_views_2_2_check,2026-12-23,2996a77,eco,10,24533,,,,,,0,"make eco_layout THREADS=8 with the new ECO checks in the working build: DEF MD5 f47c62043bcc as released; make eco_views with the new lef_compare: every view check, lef_compare and lib_compare pass in 134 s"
eco_bench_two_bits_2_2,2026-12-23,uncommitted,bench,10,,,,,,,,"W1C test with 36 cases of a second bit set before E, 18 responses held for bready until an AXI reset and 3 dropped W1Cs with bit 4: w1c seeds 1 to 10, starts 0 1 2, 60 of 60 at 1.176 and 1.0 ns; make eco_regression 1320 of 1320 at 1.176 ns (635 s) and 1.0 ns (707 s); w1c 5.2 to 6.5 s mean, 9.5 s at most in the simulator; 2.1 RTL fails at the same first case (see eco_bench_2_2.rst)"
eco_bench_faults_two_bits_2_2,2026-12-23,uncommitted,bench,10,,,,,,,,"make eco_bench_faults with eco_sequence_gated_by_break and eco_break_gated_by_order added, seeds 1 to 10, starts 0 1 2: control 60 of 60 pass, 11 faults each stopped at a BENCH FAIL in all 60 runs, 794 s at 1.176 ns and 691 s at 1.0 ns; both new faults pass the bench before the change (see eco_bench_faults_2_2.rst)"
ci_2_2_m,2026-12-23,2996a77,ci,10,,,,,,,,".ci/run in a fresh clone with only PATH and FLOW_HOME: 9 passed, 0 failed in 486 s"
eco_mutants_two_bits_2_2,2026-12-23,07314c0,mutants,10,,,,,,,,"the three mutant draws of dceg_w1c on the bench with the two-bit cases: default 30 of 30 and 20 of 20 (108 s), seed 2 29 of 30 and 16 of 20 (26 92 94 100 107), seed 3 29 of 30 and 18 of 20 (18 103 107), the same mutated.v MD5s and survivors as before, each proved inert; bench 16 of 16, coverage 486 of 486 lines, 229 of 229 branches (see eco_mutants_2_2.rst)"
release_2_2_d,2026-12-23,ecc540a,signoff,10,24533,3361.9,42.1,0.0,7.4,0,0,"make signoff --release from a fresh clone in 4,251 s, idle machine: SIGNOFF PASS for dceg (29, setup +147.4 ps), dceg_1g (29, +42.1 ps), dceg_w1c (30, +148.2 ps) and dceg_w1c_1g (30, +42.1 ps), frozen 13 of 13, cells changed 0, nets rerouted 19, mutants 30 of 30 and 20 of 20 on the bench with two-bit cases; every own check of both layouts passes with the new ECO script checks, lef_compare areas (0.72, 2.22, 11.21 um2 inside the control corner) and the used-list check of the timing record; prove_release 322 s, prove_eco 677 s, prove_eco_open 1,133 s; final DEFs, views and GDS digests equal to the earlier runs, generated files unchanged (see release_2_2.rst)"
ci_2_2_n,2026-12-23,8c6ee75,ci,10,,,,,,,,".ci/run in a fresh clone with only PATH and FLOW_HOME: 9 passed, 0 failed in 438 s"
eco_bench_faults_old_bench_2_2,2026-12-23,3e9eb85,bench,10,,,,,,,,"make eco_bench_faults on a clone of 3e9eb85 (the W1C test before the two-bit cases) with eco_sequence_gated_by_break and eco_break_gated_by_order, seed 12: both faults survive in both simulators at 1.176 and 1.0 ns, control passes (see eco_bench_faults_2_2.rst)"
eco_script_faults_26_2_2,2026-12-23,uncommitted,eco,10,24533,,,,,,0,"make eco_script_faults with 3 more faults (CLK and SI of the used flop unconnected, a new net's wire removed): each stopped at its own check; the whole target then passed with 26 faults in 282 s, control DEF MD5 f47c62043bcc; working tree on 744b8e8"
eco_bench_faults_committed_2_2,2026-12-23,uncommitted,bench,10,,,,,,,,"make eco_bench_faults as committed with 11 faults, starts 0 1 2, seeds 1-10, both simulators: control 60 of 60 pass, each fault stopped in 60 of 60, 833 s at 1.176 ns and 825 s at 1.0 ns side by side; working tree on 744b8e8"
ci_2_2_o,2026-12-23,4963ccc,ci,10,,,,,,,,".ci/run in a fresh clone with only PATH and FLOW_HOME: 9 passed, 0 failed in 370 s"
eco_keepout_bands_2_2,2026-12-23,uncommitted,eco,10,,,,,,,,"eco/eco.tcl with the keep-out called directly on the start database at 5 to 8 threads without the per-net layer range, bands per run, abstract of each result that rerouted only the 19 nets against 2.1's (build/ko1 to build/ko6c): narrower bands rerouted 61 to 116 untouched nets and failed, wider ones left 0.04 to 0.72 um2 outside on M3 to M5, the bands of ko6a and ko6b left none (see eco_w1c.rst, section Keep-out); working tree on 2217827"
eco_layout_keepout_2_2,2026-12-23,uncommitted,eco,10,24533,,37.0,0.0,8.8,0,0,"make eco_layout THREADS=8 with the keep-out: 2,090 blockages, 19 nets rerouted, 0 violations, 0 cells changed, 12_w1c.def MD5 10342c28686c90f6, 12 s by the log of its repeat; run again after the report's blank line with the same DEF; working tree on 2217827"
eco_views_keepout_2_2,2026-12-23,uncommitted,views,10,,,,,,,,"make eco_views on the keep-out layout: written abstract blocks 0 um2 outside 2.1's on every layer (0.09 um2 less on M3, 0.01 on M4), hand-off LEF is 2.1's file, every view check and lib_compare pass in 87 s; the layout without the keep-out (DEF f47c62043bcc, rebuilt) fails --covered on M3 to M5; working tree on 2217827"
eco_script_faults_29_2_2,2026-12-23,uncommitted,eco,10,24533,,,,,,0,"make eco_script_faults: 26 faults with the regenerated patches in 179 s, the 3 keep-out faults with the control in 36 s, then all 29 with the control in 210 s, each stopped at its own check; working tree on 2217827 with the keep-out (see eco_w1c.rst)"
eco_script_faults_34_2_2,2026-12-23,uncommitted,eco,10,24533,,,,,,0,"make eco_script_faults with 5 more faults (keep-out line unreadable, blockage on a layer without a band, spare flop looked up under a missing name, a bit's value looked for at a supply pin, slack session on missing parasitics) and the control: each stopped at its own check, 44 s; working tree on ed28b66, the patches committed in a01c1e8 (see eco_w1c.rst)"
eco_checks_keepout_first,2026-12-23,uncommitted,checks,10,24533,3361.9,,,,,,"make eco_checks THREADS=8 on the keep-out layout, 08:02 to 08:20: failed; the timing record read the keep-out report line as a mapping line, prove_eco and prove_eco_open UNDECIDED at 565 s and 856 s while eco_checks_keepout_2_2 wrote into the same proof folders; working tree on 2217827 without the report's blank line (see eco_w1c.rst, section Own checks of the keep-out layout)"
eco_checks_keepout_2_2,2026-12-23,uncommitted,checks,10,24533,3361.9,,,,,,"make eco_checks THREADS=8 on the keep-out layout in the working build: targets and clock report at 850 and 1000 (every target met), floorplan with the used list, scan shift (8 chains), reset check of both netlists, equivalence, views (hand-off LEF is 2.1's, written abstract 0 um2 outside), timing record, eco_diff 173 s, prove_eco 559 s proved and 816 s counterexample; 1,135 s in all; started 08:06 beside the failed run eco_checks_keepout_first; working tree on 2217827 with the changes of ed28b66 (see eco_w1c.rst, section Own checks of the keep-out layout)"
ci_2_2_p,2026-12-23,ed28b66,ci,10,,,,,,,,".ci/run in a fresh clone with only PATH and FLOW_HOME: 9 passed, 0 failed in 336 s"
release_2_2_keepout,2026-12-23,5be1597,signoff,10,24533,3361.9,42.1,0.0,7.6,0,0,"make signoff SIGNOFF_FLAGS=--release in a fresh clone, idle machine: exit 0 after 3,305 s; SIGNOFF PASS dceg, dceg_1g, dceg_w1c, dceg_w1c_1g; frozen 13 of 13, cells changed 0, nets rerouted 19; 12_w1c.def MD5 10342c28686c90f6, GDS digest 2e68cc2b, hand-off LEF 2.1's; prove_release 281 s, prove_eco 521 s, prove_eco_open 844 s, eco_diff 192 s; generated files unchanged (see release_2_2.rst)"
ci_2_2_q,2026-12-23,e73527b,ci,10,,,,,,,,".ci/run in a fresh clone with only PATH and FLOW_HOME: 9 passed, 0 failed in 347 s"
ci_2_2_r,2026-12-23,7b86ed2,ci,10,,,,,,,,".ci/run in a fresh clone with only PATH and FLOW_HOME: 9 passed, 0 failed in 374 s"
ci_2_2_s,2026-12-23,d765211,ci,10,,,,,,,,".ci/run in a fresh clone with only PATH and FLOW_HOME: 9 passed, 0 failed in about 362 s (clone to last log line, by file times; the log has no time line)"
trace_rdata4_2_2,2026-12-23,2aa329e,views,10,,,,,,,,"flat paths axi_clk to s_axi_rdata[4] at SS on the 2.1 and 2.2 hand-off views: early arrival 429.936 to 430.512 ps, late 491.581 to 492.144 ps; _00009_ and two axi_clk tree nets gained 0.02 to 0.07 fF from rerouted neighbours (extraction with every coupling kept); no path net rerouted (see lib_compare_2_2.rst)"
gds_references_2_2,2026-12-23,2aa329e,views,10,,,,,,,,"references of the 2.1 and 2.2 GDS counted by structure: the 70 more in 2.2 are via instances of the top cell (6 V1, 14 V2, 30 V3, 18 V4, 2 V5) (see eco_gds_2_2.rst)"
ci_2_2_t,2026-12-23,4a73169,ci,10,,,,,,,,".ci/run in a fresh clone with only PATH and FLOW_HOME: 9 passed, 0 failed in about 335 s (clone to last log line, by file times)"
eco_layout_docstring_2_2,2026-12-23,05a5edd,eco,10,24533,,37.0,0.0,8.8,0,0,"make eco_layout THREADS=8 in the working build after the lef_keepout.py docstring change: 12_w1c.def MD5 10342c28686c90f6 and GDS digest 2e68cc2ba2ef26c1, the release run's, in 15 s"
ci_2_2_u,2026-12-23,3a77268,ci,10,,,,,,,,".ci/run in a fresh clone with only PATH and FLOW_HOME: 9 passed, 0 failed in 361 s"
layout_3_0,2026-12-23,817d84f,route,10,24339,3344.4,50.0,0.0,4.8,0,0,"make gds THREADS=8 in the working build (synthesis of the RTL with the W1C rule and the handshake fix, then every layout stage, about 8 min): flow report ss setup 50.0 ps, ff hold 4.8 ps; global route overflow 0, tightest area 118% over lane 5's regfile with 7.1% of the die over 100%; router 0 violations"
signoff_try_3_0_1g,2026-12-23,uncommitted,signoff,10,24339,3344.4,54.0,0.0,6.8,0,0,"signoff run signoff/dceg_1g.toml -j 6 on the layout of layout_3_0, working tree on 817d84f with the ECO make targets taken out: SIGNOFF PASS dceg_1g, 29 passed, record 20 of 20; setup +54.0 ps SS (g_lane[2] state SRAM to e_count_next[0]), hold +6.8 ps FF; mutants 30 of 30 and 20 of 20 (build/signoff/try_1g)"
signoff_try_3_0_850,2026-12-23,uncommitted,signoff,10,24339,3344.4,140.6,0.0,6.8,0,0,"signoff run signoff/dceg.toml -j 6 on the same layout and tree: SIGNOFF PASS dceg, 29 passed; setup +140.6 ps SS (out_ready to u_out.stall_q[9]), hold +6.8 ps FF, IR 1.71% VDD 2.14% VSS, 128.6 mW (build/signoff/try_850)"
own_checks_3_0,2026-12-23,uncommitted,checks,10,24339,,,,,,,"clock report and target checks at both grades, routed floorplan check, scan shift, reset check, equiv of the routed netlist, views and their checks on the layout of layout_3_0: all pass but read_cut_3_4 of the routed floorplan check (34 read nets, at most 32; the placed check has 32) and the reset check, whose bench still named the 2.2 spares for the shown flops (build/own_checks.log)"
xcheck_3_0,2026-12-23,uncommitted,checks,10,,,,,,,,"make xcheck with the reset check naming the shown flops by their registers (committed in a0039a8): RESET XCHECK PASS on the routed and synthesized netlists, shown flops known from the 5th edge"
read_cut_trace_3_0,2026-12-23,uncommitted,checks,10,,,,,,,,"a copy of scripts/check_floorplan.tcl that prints the nets of each cut (not kept): the two more nets at the lane 3 and 4 boundary when routed are net5048 (output of rebuffer5168) and _19321_ of lane 3's state SRAM read logic, whose cell _34558_ reaches 0.11 um past x = 100.95 um"
handoff_3_0,2026-12-23,uncommitted,views,10,,,,,,,,"make eco_views THREADS=4 in a clone of 5be1597 (2.1 DEF 269351e1b855e401, 2.2 DEF 10342c28686c90f6, 2.2 LEF 6ab32e22166fa6ed), then lef_compare and lib_compare of the 2.2 views against the 3.0 working build's: same 380 pins and size, obstructions moved on M2 to M7, same Liberty pins and arcs (see handoff_3_0.rst)"
bench_withdraw_3_0,2026-12-23,uncommitted,bench,10,,,,,,,,"bench with the withdraw cases on the RTL before the handshake fix: 18 of 18 withdraw runs fail in both simulators; on 817d84f with the bench: make regression 1440 of 1440 at 1.176 ns (1,666 s) and at 1.0 ns (1,589 s), 4 jobs; sign-off lock,design,bench,coverage,mutants pass (see bench_withdraw.rst)"
prove_release_design_3_0,2026-12-23,uncommitted,proof,10,,,,,,,,"whole-design release proof of 817d84f against 2.2 under the valid rule: UNDECIDED at 2,400 s, and with --any-valids UNDECIDED at 2,401 s; ec81a7c's RTL (2.2's) PROVED in 626 s (see prove_release_3_0.rst)"
prove_port_3_0,2026-12-23,uncommitted,proof,10,,,,,,,,"scripts/prove_port.sh: dceg_axi of 817d84f equal to 2.2's at its 25 outputs under the valid rule in 6 s, counterexample with --any-valids in 3 s, both faults caught, other-file, port-list, shallow-clone, time-limit and argument faults stopped; make prove_release, prove_release_open and prove_release_faults in the working build gave the same verdicts (see prove_release_3_0.rst)"
