# dceg: derived-clock enable generator

`dceg` computes, for each emulation step, the 512 derived design-clock
enables of one processor quadrant of the emulator chip from its 64 root
enables, by walking a compiled forest of divider, gate, invert and mux nodes.
Ten lanes, each with a descriptor SRAM and a state SRAM, evaluate one row of
the forest a cycle, so a step takes 56 cycles: 15.2 M steps/s at 850 MHz and
17.86 M steps/s in the 1,000 MHz speed grade. One layout serves both grades.
The block is implemented flat in ASAP7 and handed to chip integration as
GDS, LEF, Liberty, netlist, SPEF and SDC.

<img src="doc/layout_placed.png" width="480" alt="placed dceg: the SRAMs of lanes 0 to 4 along the north edge and of lanes 5 to 9 along the south edge, cells coloured by unit">

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the notes for
chip integration in [doc/integration.rst](doc/integration.rst), the review
findings in [doc/design_review.rst](doc/design_review.rst) and the run
records in [runs/](runs/). The routed layout is pictured in
[doc/layout_routed.png](doc/layout_routed.png).

A run record names the folders under `build/` where its run wrote. `build/`
is not part of the repository and its folder has been made anew since
many of the runs, so those folders need not exist any more; what is kept
is each record's text, the lines it quotes and its rows in
`runs/runs.csv`. A record's figures can be made again with the commands
it gives.

## Release 2.2

Release 2.2 fixes the `STATUS` clear as a metal-only ECO on the spares of
the routed and filled 2.1 layout: a W1C clears a sticky bit only if a read
loaded at the edge at which the write takes effect would show it set
(doc/interface.rst, section `STATUS`). Nine spare cells of the control
corner (three flops, three NOR2, three inverters, `eco/spares_used.txt`)
take the fix, 19 nets are rerouted on M2 to M6 inside the control corner,
and no cell is added, removed, moved, resized or renamed. The frozen 2.1
design (RTL, constraints, flow and synthesis script, locked) is not edited:
make rebuilds 2.1 and applies the patches of `eco/` to a copy, which
synthesis, the bench and the ECO levels of sign-off read
(doc/specification.rst, section STATUS clear ECO). The ECO'd layout is
signed off at 850 MHz (`signoff/dceg_w1c.toml`, level `dceg_w1c`) and at
1,000 MHz (`signoff/dceg_w1c_1g.toml`, level `dceg_w1c_1g`), each with a
`[frozen]` table that keeps ports, pins, pin order, outline, placement,
base layers, clock tree and the layers V6 to M9. The ECO'd corner is
pictured in [doc/layout_eco_2_2.png](doc/layout_eco_2_2.png).

Release 2.2 is commit 5be1597. `make signoff SIGNOFF_FLAGS=--release` in
a fresh clone of it ended in SIGNOFF PASS for all four levels, `dceg`,
`dceg_1g`, `dceg_w1c` and `dceg_w1c_1g`, with every own check of both
layouts passing (`runs/release_2_2.rst`). The hand-off LEF of 2.2 is the
2.1 LEF, the same file: inside the control corner the ECO keeps its
router out of M2 to M6 wherever a narrow band around 2.1's obstructions
does not reach, and the hand-off keeps 2.1's file only while the abstract
written from the ECO'd database blocks nothing that 2.1's leaves free
(`runs/lef_compare_2_2.rst`). Four earlier release runs, the last of
ecc540a, gave the same verdicts; ecc540a's ECO was routed without the
keep-out, and its abstract blocked 14.15 um2 more than 2.1's. Later
commits change only documentation, `runs/` and the docstring of
`scripts/lef_keepout.py`, which overstated what the keep-out ensures;
`make eco_layout` at 05a5edd rebuilt the release's 12_w1c.def (MD5
10342c28686c90f6) and GDS digest (2e68cc2b) with it.
What stays open is listed
under Status below.

## Targets and results

Release 2.2 is the 2.1 layout with the ECO: the same cells, places, clock
tree, pins and die, and 19 nets rerouted. Release 2.1 added 62 spare
groups and 15,575 decaps to the layout of release 2.0. Both are signed
off at two speed grades: 850 MHz, the specification's clock, and
1,000 MHz, with the locked limits of each grade. The figures of both
releases come from `make signoff SIGNOFF_FLAGS=--release` in a fresh clone
of the release commit 5be1597 (`runs/release_2_2.rst`), which rebuilt 2.1
to its recorded final DEF and then the ECO'd layout; the bench
regressions, the mutant draws beside sign-off's default and the mutant
proofs ran on the working tree or a clone of it (`runs/eco_bench_2_2.rst`,
`runs/eco_mutants_2_2.rst`), and 2.1's on its own release
(`runs/release_2_1.rst`). SRAM figures
rest on typical-only SRAM views and are estimates.

| target | specification (1 GHz grade where it differs) | 2.2 at 1,000 MHz (`dceg_w1c_1g`) | 2.2 at 850 MHz (`dceg_w1c`) | 2.1 at 1,000 MHz (`dceg_1g`) | 2.1 at 850 MHz (`dceg`) | source |
|---|---|---|---|---|---|---|
| clock | 850 MHz (1,176 ps); 1,000 MHz | setup +42.1 ps at SS, +174.9 ps TT, +231.1 ps FF, TNS 0 | +147.5 ps SS, +253.6 ps TT, +309.8 ps FF | +42.1 ps SS, +175.7 ps TT, +231.0 ps FF | +147.4 ps SS, +254.4 ps TT, +309.7 ps FF | sign-off `slack`, mode `func` |
| hold at SS and FF, both modes | met | +7.6 ps (FF) | the same | +7.5 ps (FF) | the same | sign-off `slack` |
| scan shift mode | 100 MHz at both grades | met | met | met | met | sign-off `slack`, mode `shift` |
| port budgets | root 470 ps, output 650 ps, control port and `irq` 1,060 ps; at 1 GHz 40.0%, 55.3% and 45.1% of the interface's clock (400, 553, 902 ps) | met | met | met | met | sign-off `sdc`, `slack` |
| throughput | 56 cycles a step; at least 12.5 M steps/s; at least 17.8 M steps/s at 1 GHz | 56 cycles, 17.86 M steps/s | 56 cycles, 15.18 M steps/s | 17.86 M steps/s | 15.18 M steps/s | bench `workload`, sign-off `goals` |
| latency | at most 75 cycles | 59 cycles | 59 cycles | 59 cycles | 59 cycles | bench `workload` |
| ECO change | metal only: cells added, removed, moved and resized 0; nets rerouted at most 20 (derived in the specification); V6 to M9, base layers, placement, clock tree, pins and outline kept | 0, 0, 0, 0; 19 nets; every kept kind unchanged | the same layout | not an ECO | not an ECO | sign-off `frozen`, `goals`; `make eco_layout` |
| insertion delay `clk` | at most 350 ps | 282.3 ps SS, 165.1 ps FF | the same tree | 282.3 ps SS, 165.0 ps FF | the same tree | `make eco_check_targets_1000`, `make check_targets` |
| insertion delay `axi_clk` | at most 420 ps | 291.0 ps SS, 166.9 ps FF | the same tree | 291.0 ps SS, 166.8 ps FF | the same tree | the same |
| skew, SRAM pins included | at most 80 ps | `clk` 46.4 ps SS, 27.5 ps FF; `axi_clk` 5.0 ps SS, 2.9 ps FF | the same tree | `clk` 46.4 ps SS, 27.4 ps FF; `axi_clk` 5.0 ps SS, 2.8 ps FF | the same tree | the same |
| SRAM clock lead on the flop median | 20 to 40 ps (SS) | 23.5 to 37.6 ps SS | the same tree | 23.5 to 37.6 ps SS, 15.1 to 21.1 ps FF | the same tree | `make eco_clock_report_1000`, `make clock_report` |
| control-port read path | one cycle, no exception | +228.1 ps at SS, hold +181.5 ps at FF | +404.1 ps at SS | +228.0 ps, hold +181.6 ps | +404.0 ps | item `read_path` of the target checks |
| hold buffers | under 8% of cell area | 2.40% (1,016 cells) | the same layout | 2.40% (1,016 cells) | the same layout | target checks |
| SLVT cells | at most 32% | 2.3% (559 of 24,533) | the same layout | 2.3% (559 of 24,533) | the same layout | target checks |
| static IR drop | at most 3% a rail | 2.01% VDD, 2.51% VSS (17.6 mV) | 1.71% VDD, 2.14% VSS (15.0 mV) | 2.01%, 2.51% | 1.71%, 2.14% | sign-off `ir`, bumps at 40 um |
| power | none | 150.9 mW in the workload, 148.1 mW of it in the SRAMs | 128.6 mW | 150.9 mW | 128.6 mW | sign-off `power` |
| spare groups | about 60, every register within about 9 um of a group | 62 groups, 806 cells, 9 used by the ECO and 797 free; farthest register 8.61 um | the same layout | 62 groups, 806 cells, 71.4 um2 (2.12% of the cell area); 8.61 um | the same layout | `make eco_check_floorplan`, `make check_floorplan_routed` items `spare_*` |
| decaps | in every gap wide enough for one | 15,575 cells, 2,888.7 um2, unchanged | the same layout | 15,575 cells, 2,888.7 um2 | the same layout | sign-off `frozen` `placement`; `flow/finish.tcl` report |
| outline and pins | die 140.724 x 89.640 um; release 1.3's pins | unchanged, all 378 pins on their 1.3 layer and box | the same | the same | the same | sign-off `frozen`, `goals`; `make check_floorplan` |
| global route | no overflow with 10% of M2 to M7 held back | 2.1's routes, 19 nets rerouted with 0 violations | the same | no overflow | the same | router, `runs/eco_w1c.rst` |
| tightest global-route area | none (the 1.1 routing-margin change set itself under 100%) | **119%, open** (2.1's) | the same | **119%, open** (3.5% of the die over 100%) | the same | router; `signoff/pending` |
| size | about 48,000 placed cells (estimate), 20 SRAMs | 18,789 synthesized from the patched RTL by sign-off's count (18,809 in synthesis's report; the layout keeps 2.1's cells), 24,533 placed, 20 SRAMs | the same | 18,902 synthesized by sign-off's count (18,922 in synthesis's report), 24,533 placed | the same | sign-off `size`, `placement`; `make synth`, `make eco_synth` |
| DRC, LVS, routing | clean | sign-off's `drc` on its 36 windows: no marker beyond the stock classes; router 0 violations; sign-off's `lvs` 7 of 7 items (no shorts, no open of 25,240 nets, the GDS equal to the database), which traces metal and vias to the cells' pins with no device extracted (ASAP7 has no LVS deck) and takes the SRAMs as their LEF pins | the same | the same, no open of 25,234 nets | the same | sign-off `drc`, `lvs`, `routing` |
| coverage | 90% of lines and branches | 100% and 100% (486 lines, 229 branches) | the same | 100% and 100% (481 lines, 229 branches) | the same | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20; `--seed 2`: 29 of 30, 16 of 20; `--seed 3`: 29 or 30 of 30 (sign-off's own proof settles 18 in some runs), 18 of 20; every survivor proved to change no port or SRAM access | the same RTL and bench | 30 of 30, 20 of 20; `--seed 2`: 29 of 30, 16 of 20; `--seed 3`: 29 of 30, 18 of 20; every survivor proved to change no port or SRAM access | the same | sign-off `mutants` |
| bench regression | none | 1,320 of 1,320 runs at the 1 ns period (11 tests with `w1c`, seeds 1 to 20, starts 0, 1 and 2, both simulators) | 1,320 of 1,320 at 1.176 ns | 1,200 of 1,200 on the mainline bench with the core-reset W1C of bit 4 | 1,200 of 1,200, the same bench | `make eco_regression`, `make regression` |
| W1C rule | a W1C clears a sticky bit only if a read at its edge would show it (from 2.2) | `+test=w1c` passes; fails on the 2.1 RTL | the same | not met (the 2.1 behaviour) | the same | `runs/eco_bench_2_2.rst` |
| equivalence | netlist equal to the RTL | routed netlist with its used spares equal to the patched RTL, spare rules met with the used list; the patched RTL equal to 2.1 at all 144 ports after a reset when no write sets `STATUS` bits [3:1], and a counterexample without that rule | the same | routed netlist equal to the RTL; the RTL equal to release 1.3's patched RTL | the same | sign-off `equiv`, `rtl`; `make eco_equiv`, `make prove_eco`, `make prove_eco_open`, `make prove_release` |
| timing models | agree with the routed block | every arc within 5 ps, both modes, SS, TT and FF, at both grades; the LEF is 2.1's file, the ECO'd layout's abstract blocking nothing outside it; 2.1's pins and arcs, none moved by more than 0.61 ps from 2.1 (`runs/lib_compare_2_2.rst`) | the same | every arc within 5 ps | the same | `make eco_views`, `make compare_views` |

## Status

Release 2.2: both ECO levels, `dceg_w1c` and `dceg_w1c_1g`, end in SIGNOFF
PASS on the ECO'd layout in the release run (30 checks each, `frozen` 13 of 13, cells added,
removed, moved and resized 0, 19 nets rerouted against a bound of 20), and
every own check of the ECO'd layout passes at both grades: targets and
clock report, floorplan with the used spares, scan shift through all eight
chains, the four-state reset check with the new flops, equivalence of the
routed netlist with the patched RTL, views, hand-off constraints and
models, the abstract against 2.1's (nothing blocked outside it, so the
hand-off keeps 2.1's LEF), the timing models against 2.1's (same pins and
arcs, no arc moved by more than 0.61 ps), and the mapping derived from the
two synthesized netlists
(`doc/eco_mapping_2_2.rst`). The timing record before and after the ECO
(`runs/eco_timing_2_2.rst`) is written again in the same run and came out
as committed; it fails on a missing, unread or inconsistent input
(`runs/eco_timing_faults_2_2.rst`) and judges no slack, which sign-off
does. The patched RTL is proved equal to 2.1 under the stated write rule
and differs without it (`runs/eco_proofs_2_2.rst`). The directed W1C test
passes on the patched copy and fails on the 2.1 RTL
(`runs/eco_bench_2_2.rst`).

Release 2.1 is signed off at both grades: `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of 346a244 ended in SIGNOFF PASS
for `dceg` and for `dceg_1g` on the one layout, and every own check passed,
at each grade where its figure follows the grade (`runs/release_2_1.rst`).
The spares moved the worst 1 GHz path to a state regfile read into the
next divider count, and the first build ended with +1.9 to +8.9 ps of setup
by the router's extraction. The repairs after the tree and on global routes
now leave a 20 ps margin, which gave +37.0 ps routed and +42.1 ps in
sign-off (`runs/spares_2_1.rst`). No SRAM, pin or RTL changed.

One item stays open from release 1.1: the routing-margin change set itself
the goal of a tightest global-route area under 100% of what detailed
routing can fill. The 2.1 build gives 119% over lane 5's regfile, with 3.5%
of the die over 100% (2.0: 119% and 3.6%). M6 is the only horizontal layer
over a regfile, and the write data from the control corner, the south read
chain and scan cross the back-to-back south regfiles there; fewer crossings
would need another SRAM arrangement than the one the release keeps. The row
`global_route_tightest_area` in `signoff/pending` holds it. Detailed
routing ends with 0 violations.

Known weak or not checked:

- Hold at FF is +7.5 ps at both grades in 2.1 and +7.6 ps in 2.2, with the 10 ps of hold uncertainty
  already in it (`scan_in[6]` into the scan input of
  `g_lane[9].u_lane.w_count_next[1]`). Flat timing in a chip may read hold
  inside a block a few ps worse.
- The worst setup path at 1,000 MHz is within `clk`, the sequencer's
  step-count compare into `u_seq.sequence_q`, +42.1 ps at SS; at 850 MHz
  it is the input `out_ready`, +147.4 ps in 2.1 and +147.5 ps in 2.2.
- Release 2.1 and earlier clear a sticky `STATUS` bit that the core sets
  at the `axi_clk` edge at which the W1C takes effect, although no read
  could have shown it, so that error raises no `irq` and leaves no trace.
  Release 2.2 fixes this on the spares; a chip that keeps a 2.1 block keeps
  the old behaviour (`doc/interface.rst`, section `STATUS`).
- The 2.2 rule rests on three flops without reset. The reset check holds
  them known from the 5th `clk` edge of a core reset in both netlists,
  finding the spares by their use in `eco/spares_used.txt`
  (`runs/reset_check_2_2.rst`). It does not check that they follow their
  bits after the reset, which the equivalence of the routed netlist covers.
- The 2.2 LEF is 2.1's file. The ECO keeps its router out of M2 to M6
  wherever a band around 2.1's obstructions does not reach, and the hand-off
  keeps 2.1's LEF only while the abstract written from the ECO'd database
  blocks nothing that 2.1's leaves free (`scripts/lef_keepout.py`,
  `scripts/lef_compare.py --covered` in `make eco_views`,
  `runs/lef_compare_2_2.rst`). The bands were found by runs
  (`runs/eco_w1c.rst`, section Keep-out); they are no proof for other
  routes, and the hand-off check is what holds the LEF. The release run
  of ecc540a, routed without the keep-out, gave an abstract that blocks
  14.15 um2 on M3 to M5 that 2.1's leaves free, which that check fails.
  The blockages cover only the control corner and no via layer, and the
  router may use the bands; that the new metal lies inside 2.1's
  obstructions is shown by the written abstract of this one route.
- The equality of the 2.2 hand-off LEF with the 2.1 release's rests on
  the rebuilt 2.1 views: the keep-out and the copy both read
  `build/views/dceg.lef`, and no check holds that file to a recorded
  digest. The release run's copy has the 2.1 release's MD5
  (6ab32e22166fa6ed, `runs/release_2_2.rst`).
- The spare rules with the used list were each seen failing on a faulty
  copy, the used flop's SE and clock pins included. A used flop moved onto
  the other clock passed the netlist check until its chain neighbours'
  clock was added to the rule. The tie rules follow buffers and inverters
  back to a tie cell, a constant or a net with no driver, but not through
  other logic (`runs/spare_checks_2_2.rst`, sections Further faults and
  Undriven inputs).
- `make prove_eco_open` finds its counterexample with signal correspondence
  and PDR, which name an `axi_clk` cycle and step but give no port trace.
  Plain bounded model checking of the miter had not reached the depth of
  that cycle after 20 minutes, and the equivalence checker ended with no answer and no
  trace (`tools/README.rst`). The port-level trace of the same difference
  is the directed W1C test on the 2.1 RTL, which fails at `STATUS` and
  `irq` (`runs/eco_bench_2_2.rst`).
- The W1C test reads `STATUS` and `ERROR_INFO` at every `axi_clk` edge
  from E - 12 to E + 36 that the control port can load a read at while the
  W1C takes effect at E. It cannot load one at E - 4, E - 2, E, E + 2 and
  E + 4, where the bit is seen through `irq` only, and for the break,
  whose `irq` waits for `busy`, not at all there; `ERROR_INFO`, which has
  no `irq`, is not seen at those edges. The runs whose response an AXI
  reset drops are not held to that window (`runs/eco_bench_2_2.rst`).
- The W1C test has cases with a second sticky bit set before E for all six
  ordered pairs, the W1C writing the bit under test alone or both, but only
  three of the six cases of the bit under test, once each with a drawn
  phase; no case has two bits changing near E or all three set, and the
  second bit is not enabled in `IRQ_ENABLE`. In the cases whose response
  waits for `s_axi_bready` until an AXI reset, no read can be made between
  E and the reset. A dropped W1C of bit 4 is seen only by its result after
  the reset (`runs/eco_bench_2_2.rst`, section Two sticky bits, held
  responses and bit 4).
- The reference model's patch (`eco/model.patch`) gives `STATUS` bits
  [3:1] and `ERROR_INFO` by the 2.2 rule, but it has no `busy`, `irq` or
  AXI reset. The W1C test takes the edge at which the core sets a bit
  from reads of the design, infers `busy` for the break's `irq` from the
  design's `STATUS` reads, and expects `irq` 0 in a dropped-response run
  from the AXI reset until `IRQ_ENABLE` is written again; the
  bench's general interrupt model checks `irq` against every `STATUS`
  read.
- The bench cannot always tell at which `clk` edge a bit kept in the core
  changes. There it compares `irq` with each `STATUS` read and allows one
  change while the source is unknown. Its windows for the order error,
  sequence error, break and busy are the design's, which the specification
  does not state. From 2.1 it holds `STATUS.core in reset`, `STATUS.state
  invalid` and `CONTROL.run` to their exact edges in a core reset
  (`runs/bench_reset_edges.rst`); overlapping core and AXI resets, which the
  interface does not time, still allow either value.
- The release proof covers the ports after a reset of at least 6 `axi_clk`
  cycles, with `axi_clk` at half of `clk` in phase, and assumes equal SRAM
  contents in both releases at the end of the reset
  (`runs/prove_release.rst`). Its counterexamples name a cycle, not a port.
  It needs the git history back to release 1.3 and fails in a shallow
  clone. From 2.2 it takes both of ABC's forms of a difference as a
  counterexample; before, a difference found by the first bounded check
  ended UNDECIDED (`runs/prove_release.rst`).
- DRC: sign-off's `drc` judges 36 of the die's 135 windows, its ASAP7 sample,
  and found no marker beyond the stock classes there. The router's own check
  found 0 violations over the whole die. Nothing else was run.
- LVS: sign-off's `lvs` traces the GDS's metal and vias to the cells' pins
  and finds no short and no open net, but ASAP7 has no LVS deck, so no
  device was extracted and the cells and SRAMs are taken as their pins.
  For the 2.2 masks this checks the rerouted wires' connections, not the
  cells below them, which the ECO did not change (`[frozen]`
  `base_layers`).
- Antennas: ASAP7's technology LEF has no antenna rules. Sign-off's
  `antenna` check is N/A for the kit, and the router's antenna check,
  which the ECO script reads and fails on a count above 0, has no rule to
  count against.
- The requirements estimated about 48,000 placed cells. At 10 lanes, the
  largest size they accept, the block has 24,533 with its spares.
- The static drop holds for the bump phase in `doc/integration.rst`. A
  phase 10 um further east leaves VSS 0.3 point of margin at 850 MHz
  (release 1.0 analysis, not repeated at 1,000 MHz, where VSS has 0.49
  point left at the chosen phase). The decaps are not in the netlist, so
  sign-off's static drop and power do not see them.
- The SRAMs have typical-only views and no layout, so their timing at SS
  and FF, their power and the drop under them are estimates.
- The testbench does not run from a four-state start. It reads SRAM words
  that it never wrote, and its control-port monitor fails any unknown read
  data (`runs/regression.rst`). From random two-state starts it passes.
- Verilator starts every SRAM array with one drawn value in all its words,
  so its random starts vary the arrays less than the simulator's.
- Software cannot cancel a start through `CONTROL`: a write that clears
  `run` is taken when `root_ready` has already risen (finding B3 of
  `doc/design_review.rst`). Only the AXI reset clears `run` inside a
  refetch.
- Mutant survivors of 2.2: `--seed 2` leaves 26, 92, 94, 100 and 107,
  and `--seed 3` leaves 103, 107 and, in some runs, 18
  (`runs/eco_mutants_2_2.rst`); in 2.1 they were 24, 92, 94, 100, 108 and
  18, 103, 107 (`runs/mutants.rst`). Each is proved to change no port and
  no SRAM access after a reset (`make prove_mutants` with `MUTANT_RTL`);
  26 and 107 of seed 2 change idle SRAM pins, so their proof compares SRAM
  pins only under their enables. Sign-off's own proof left 18 undecided
  within its CPU limit in all three seed-3 draws on an idle machine and
  settled it once beside another job, so the project's proof is the one
  that decides 18 (`runs/eco_mutants_2_2.rst`).
- No mutant of sign-off's draws lies in the three shown flops or their
  gated clears. Eleven faults of that logic written for the project, one
  of them in the `ERROR_INFO` record alone and two that gate one bit's
  clear with another bit's shown flop, each fail the W1C test in both
  simulators at both periods with seeds 1 to 10 and starts 0, 1 and 2
  (`make eco_bench_faults ECO_BENCH_FAULTS_STARTS="0 1 2"`), but with no
  other test
  (`runs/eco_bench_faults_2_2.rst`). The two cross-bit faults passed the
  test until it gained the cases with a second bit set.
- The ECO script stops on each of its own checks when a fault reaches it
  (`make eco_script_faults`, 34 faults, seen as 29 in one run of the
  target and the 5 later ones with the control in a run of their own). It
  checks that each used spare
  flop keeps CLK, SI and SE and that its output stays on its scan net,
  fails on a net rerouted without changed pins and on an antenna count
  above 0; ASAP7 has no antenna rules, so that count is 0 whatever the
  wires (`runs/eco_w1c.rst`, sections Faults of the ECO script and Further
  checks of the ECO script).
- The spare rules of the equivalence check follow a spare flop's output
  through repeaters to any scan input, and the scan shift simulation shows
  that the chains are whole. For unused spares they do not check the
  inputs, nor the D, clock and scan enable pins of the spare flops, which
  the floorplan check holds (`runs/equiv_spares.rst`,
  `runs/check_spares.rst`). For the spares that the 2.2 list names they
  check the inputs and the flop's SI, SE and clock
  (`runs/spare_checks_2_2.rst`).

## Release 2.1

Release 2.1 is commit 346a244: spare groups and decaps in the 2.0 layout.
Later commits change only this README, `runs/`, `doc/` (texts and the
pictures, redrawn from the same layout) and the step table of
`tools/README.rst`, and add the mutant proofs (`scripts/prove_mutant*`,
`mutants.mk` and its include line in the Makefile).

- Spares (`flow/spares.tcl`, stage `4_spares`, after global placement and
  before scan stitching): one group at each point of an 11 x 7 grid of
  12.40 x 12.19 um, two a grid cell in the control corner, moved into the
  nearest room of its cell off the SRAMs, halos, channels and mouths, and
  held in place. Each group has two inverters and two NAND2 (one of each
  LVT), two NOR2, AOI22, OAI22, XOR2, a buffer and a scan flop, with its
  own tie cells. Combinational spares and ties are `dont_touch`, the spare
  flops sit on an ungated branch of `clk`, or of `axi_clk` in the AXI
  part, and on that clock's chains (401 or 402 and 145 flops, against 393
  or 394 and 141).
- Decaps (`flow/finish.tcl`): DECAPx10 to DECAPx1, RVT, in every gap wide
  enough for one after routing and every repair, then fillers. They leave
  the netlist and stay in the DEF and GDS.
- Checks: `make check_floorplan` (placed and routed) holds the spares to
  the plan and `make equiv` checks the spare rules before its proof; each
  was seen failing on three bad inputs (`runs/check_spares.rst`,
  `runs/equiv_spares.rst`). The scan shift and reset checks pass with the
  spares.
- Closure: the repairs after the tree and on global routes leave 20 ps of
  setup margin (`runs/spares_2_1.rst`).
- Bench: exact core-reset edges (`runs/bench_reset_edges.rst`). Every
  mutant survivor has a proof (`runs/mutant_proofs.rst`).
- Hand-off: `doc/integration.rst` gives the spare mix, a table of the groups
  printed by `make spare_table` from the routed database, their picture
  (`doc/layout_spares.png`), the decaps, and the groups that the foreseen
  `STATUS` fix would take. Review rows G1 to G3 are in
  `doc/design_review.rst`.
- `make prove_release` fails with a message in a shallow clone.

<img src="doc/layout_spares.png" width="480" alt="spare groups of dceg release 2.1 on the grid">

## Release 2.0

Release 2.0 is commit 26c8738: the 1,000 MHz speed grade and the interrupt
folded into the mainline. Later commits up to d61f093 change only this
README, `runs/` and the lockstep comparison of mutant survivors (`tests/lockstep/`, its make
include and notes in `tools/`, and the Makefile's last section).

- The RTL, constraint, testbench, model, case and reset-check patches of
  release 1.3 are the files themselves. The ECO stage, `eco/`,
  `signoff/dceg_irq.toml`, the `eco_*` targets and the CI step of the copy
  are gone. The lock holds the SRAM models, both limits files, and release
  1.3's testbench, model and cases, which pass unchanged.
- `constraints/func.sdc` and `shift.sdc` read `GRADE` (850 or 1000) and
  derive both periods, every port budget as a share of the interface's
  clock, the scan budgets and the reset bound from it. Read without
  `GRADE`, or with another value, they stop with a message
  (`runs/grade_closure.rst`).
- `make prove_release` proves the RTL equal to release 1.3's patched RTL,
  built from git, at every port after a reset (`runs/prove_release.rst`).
- The work list at 1 GHz came from the released 1.3 database timed with the
  1 GHz constraints by path group (`make grade_timing`,
  `runs/grade_baseline.rst`): 79 endpoints within `clk` and 4 from
  `axi_clk` to `clk` failed, every interface passed. Cell choice closed
  both (`runs/grade_closure.rst`).
- The floorplan places every pin from `flow/pins_1_3.tsv`, printed by
  `scripts/pin_table.tcl` from the release 1.3 final DEF, and the floorplan
  check holds every pin to it. The die and the SRAM places are 1.3's.
- `make signoff` builds the layout once and runs `signoff run` on both
  configurations, the own checks that follow the grade at each grade, and
  the others once. The views hold one LEF, GDS, netlist, SPEF and Liberty
  set and the hand-off SDC of each grade and mode (`runs/views.rst`).
- Records of the 1.3 review fixed on the way: run records name paths from
  the repository, `doc/interface.rst` gives the exact edges of
  `STATUS.core in reset` and `STATUS.state invalid`, the release proof's
  work files are named for their role, and its time limit is 2,400 s.
- Review rows F1 to F5 are in `doc/design_review.rst`.

To rebuild it, check out 26c8738 in a clone with its history and run `make
signoff`, as for release 1.3 below.

## Release 1.3

Release 1.3 is commit 1c85056. Later commits up to 4df27dc change only this
README and `runs/`. It added the level interrupt `irq` and `IRQ_ENABLE` at
0x0020 (`doc/interface.rst`) as a functional ECO on the routed release 1.2
database: 40 cells added, none moved, 78 nets rerouted, signed off as
`dceg_irq` with a `[frozen]` table (`runs/eco_interrupt.rst`,
`runs/eco_bench.rst`, `runs/eco_proofs.rst`). To rebuild it:

    git clone REPOSITORY dceg-1.3 && cd dceg-1.3 && git checkout 1c85056
    mkdir -p /roomy/disk/dceg-1.3 && ln -s /roomy/disk/dceg-1.3 build
    make signoff SIGNOFF_FLAGS=--release

Its ECO'd block and views are then in `build/eco/flow` and
`build/eco/views`, and `runs/release_1_3.rst` of that commit names them by
their checksums.

## Release 1.2

Release 1.2 is commit 57dfe8c. Later commits change only this README and
`runs/`. Its RTL logic, constraints and layout scripts are release 1.1's,
and the final DEF reads byte for byte as 1.1's. The release changes the
testbench and the records:

- The run `+test=core_reset +seed=20`, which failed from random starts, was
  traced to the testbench: it predicted a rewritten mux from a state word
  it had never loaded, while the state SRAM held its power-on content. The
  testbench now loads that state, and before every start reads back any
  divider or mux state that it has neither written nor read. The directed
  case `state_reload` rewrites descriptors into muxes and dividers with and
  without their state loaded (`runs/core_reset_trace.rst`). The interface
  specification now states that no reset clears the state memory.
- The start check follows `run` as the core sees it, and the `control` run
  clears `run` by the AXI reset in each cycle of the refetch
  (`runs/start_check.rst`).
- `make regression` runs every test over seeds, from zero and random
  starts, in the simulator and in Verilator. On the release 1.2 bench all
  2,160 runs passed (`runs/regression.rst`).
- Two mutants that survived the second and third draws now fail: an SRAM
  enabled while the core logic is in reset, and a same-row parent missed at
  a row's end (`runs/mutants.rst`).
- The read tap is in a file of its own (`rtl/dceg_read_tap.v`), and the
  synthesized netlist is byte-identical to 1.1's.
- The project's own DRC window scripts are withdrawn. Sign-off's `drc` is
  the DRC check (`runs/drc_windows.rst`).
- The review findings B1 to B3 of the testbench are in
  `doc/design_review.rst`.

`runs/release_1_2.rst` has the run and names each hand-off file by its
checksum.

## Release 1.1

Release 1.1 is commit 0a9a746. It forms the control port's read word in
the lanes: each lane's read tap selects its own word and ORs it into a
chain along its SRAM row, so only 32 read bits run along each row where
release 1.0 ran all 920 to the corner. Placement keeps each lane's read
logic in its own column and the channel mouths free, and global routing
holds 10% of every signal layer back, M6 included. The reason was the
routing margin over the SRAM rows: release 1.0's builds overflowed by 1 to
4 tracks over and below the regfiles in some placements.

- The ports behave as in release 1.0 cycle for cycle. The 1.1 RTL was
  proved equal to the 1.0 RTL at every port after a reset
  (`make prove_release`), the netlist to the 1.1 RTL (`make equiv`), and
  the released testbench passes unchanged. Only the scan chains grew, by
  the taps' 30 flops.
- `make check_floorplan` counts the read nets across each lane boundary,
  `make check_targets` times the read path by itself and `make route_usage`
  reports the global route over the rows. `runs/read_path.rst` has the
  baseline, the runs and the before-and-after table.
- The arrangement of the SRAMs was reviewed against the requirements
  (`doc/design_review.rst`, rows A1 to A6), with no change needed.
- DRC: sign-off's `drc` on its 36 windows found no marker beyond the stock
  classes, and the router found 0 violations over the whole die. The own
  window scripts of that time are withdrawn in release 1.2
  (`runs/drc_windows.rst`).
- Not checked: the block in a chip, the SRAMs beyond their typical-only
  views and LVS below the cells' pins. The tightest-area goal of the
  routing-margin change is open.

`runs/release_1_1.rst` names each hand-off file by its checksum.

## Release 1.0

Release 1.0 is commit 702a169. `make signoff SIGNOFF_FLAGS=--release` in a
fresh clone of it ended in SIGNOFF PASS with nothing open, and every own
check passed, the views' included (`runs/release.rst`). To rebuild it:

    git clone REPOSITORY dceg-1.0 && cd dceg-1.0 && git checkout 702a169
    mkdir -p /roomy/disk/dceg-1.0 && ln -s /roomy/disk/dceg-1.0 build
    make signoff SIGNOFF_FLAGS=--release

Its hand-off views are then in `build/views`, and their checksums are in
`runs/release.rst` of that commit.

In `runs/runs.csv`, runs marked `uncommitted` ran on the working tree before
the commit that added their scripts.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It checks that
`design_1g.json` agrees with `design.json` beyond the clock periods, runs
the lock, design, bench, coverage and mutant checks of `signoff/dceg.toml`,
the flow through placement at 1,000 MHz with the floorplan check, the
equivalence proof of the placed netlist against the RTL, and the early
sign-off of the placed DEF at both grades. It also writes the release 2.2
patched copy (`make eco_copy`) and runs the lock, design and bench checks
of `signoff/dceg_w1c.toml` on it, the W1C test included, and judges both
ECO levels early on the copy's synthesized netlist (`make eco_early`),
since CI builds no ECO'd layout. `.ci/run` stops with a message
when `FLOW_HOME` does not name the flow's installation.

Synthesis reads the constraints at 850 MHz and every layout stage at
1,000 MHz (`SYNTH_GRADE`, `LAYOUT_GRADE`). The routed checks take `GRADE`
(850 or 1000, default 1000) and name their reports after it.

| target | result |
|---|---|
| `make synth` | synthesized netlist `build/syn/dceg.v` |
| `make place` | floorplan with the pins of `flow/pins_1_3.tsv`, power grid, scan swap, placement, spare groups (`make spares`), scan stitch, repair |
| `make gds` | clock tree, routing, hold ECO, decaps and fill, final DEF, GDS and netlist |
| `make check_floorplan`, `make check_floorplan_routed` | the placed (or routed) design held to the floorplan, the 1.3 pin positions, the scan targets and the spare plan, with the read-net cut count |
| `make spare_table` | the table of spare groups in `doc/spare_groups.rst`, printed from the routed database |
| `make route_usage` | global-route usage at the lane boundaries and over the regfiles, and the nets on tight edges |
| `make grade_timing` | setup by path group at `GRADE` for a stage (`TIMING_STAGE`) of a build (`TIMING_DIR`), with the worst paths' make-up |
| `make prove_release` | the RTL proved equal to release 1.3's patched RTL, built from git, at every port after a reset |
| `make check_targets`, `make clock_report` | own target checks and the per-sink-group clock report on the routed design, at `GRADE` |
| `make equiv` | the spare rules and the equivalence of a netlist (`EQUIV_NETLIST=`) with the RTL |
| `make scan_sim`, `make xcheck` | scan shift through every chain and the four-state reset check on the routed netlist |
| `make views` | hand-off views in `build/views`: abstract LEF, netlist, GDS, SPEF at SS, TT and FF, Liberty for both modes at each corner (one set for both grades), the hand-off SDC of each mode at each grade (`dceg.MODE.850.sdc`, `dceg.MODE.1000.sdc`) and the per-sink-group clock report |
| `make compare_views`, `make check_handoff`, `make check_views` | the timing models against flat timing at both grades, each hand-off SDC read without the sign-off installation or `GRADE` and held to the project's constraints at its grade, and the views' own check; the grades come from `VIEW_GRADES` (850 1000) |
| `make picture` | the placed, routed and spare pictures in `doc/` |
| `make prove_mutants` | a mutant of a sign-off draw (`MUTANT_REPORT=`, `MUTANTS=`) proved equal to the RTL after a reset at every SRAM pin or, with `MUTANT_COMPARE=access`, at every SRAM access (`runs/mutant_proofs.rst`) |
| `make regression` | every bench test over seeds (`REGRESSION_SEEDS=1-20`) from zero and random starts, in the simulator and in Verilator, with a table in `build/regression` |
| `make design_1g.json`, `make check_design_1g` | the design file of the 1 GHz configuration, generated from `design.json` with that grade's clock periods, and its check |
| `make pin_table` | the pin table printed from a routed DEF (`PIN_DEF=`), as `flow/pins_1_3.tsv` was from the release 1.3 DEF |
| `make eco_copy` | the release 2.2 patched copy in `build/eco/src`: `eco/rtl.patch`, `bench.patch`, `model.patch` and `reset_check.patch` applied exactly to the frozen files |
| `make eco_early` | `signoff run --early` of `dceg_w1c` and `dceg_w1c_1g` on the patched copy's synthesized netlist |
| `make eco_synth`, `make eco_equiv` | synthesis of the copy (the ECO's reference netlist) and the equivalence of a netlist with the patched RTL, after the spare rules with `eco/spares_used.txt` |
| `make eco_layout` | the metal-only ECO on the routed 2.1 database (`eco/eco.tcl`): `build/eco/flow/12_w1c.*` with its report of spares, keep-out, nets and endpoint slack; it reads the 2.1 abstract (`build/views/dceg.lef`) for the keep-out, and stops unless the 2.1 final DEF, database and parasitics have the sums in `eco/start.md5` |
| `make eco_timing_report` | the ECO's endpoint slack before and after at SS and FF at both grades, the worst paths through the new logic and the rerouted nets, written to `runs/eco_timing_2_2.rst` |
| `make eco_checks` | every own check of the ECO'd layout: targets and clock report at both grades (`eco_check_targets_850` and so on), floorplan with the used spares, scan shift, reset check, equivalence, views (the 2.2 hand-off views in `build/eco/views`, the LEF kept from 2.1 once the written abstract lies within it) with the abstract and timing models compared to 2.1's, the timing record, and both release proofs |
| `make prove_eco`, `make prove_eco_open`, `make prove_eco_faults` | the patched RTL equal to 2.1 under the STATUS write rule, a counterexample without it, and faulty copies that must fail |
| `make eco_regression` | the regression of the patched copy with the W1C test |
| `make eco_bench_faults` | nine faults of the shown clears (`tests/faults/eco_*.patch` named in `eco_bench_faults.mk`), each applied to a copy of the patched RTL, must fail the W1C test in both simulators, and the unfaulted copy must pass (`runs/eco_bench_faults_2_2.rst`) |
| `make eco_script_faults` | the faults of `eco/`, 34 as committed (`tests/faults/eco_script_*.patch`, one of them in `eco/eco_slack.tcl`, one in `eco/spares_used.txt`) run from the released 2.1 database, each stopped by its own check, and the unfaulted control passes (`runs/eco_w1c.rst`, section Faults of the ECO script) |
| `make eco_spare_table`, `make eco_picture` | the spare table with the used spares marked (`doc/spare_groups_2_2.rst`) and the picture of the ECO'd corner (`doc/layout_eco_2_2.png`) |
| `make lib_compare` | each Liberty file of 2.2 (`build/eco/views`) against 2.1's (`build/views`) arc by arc: the same pins and arcs, and the largest change listed (`runs/lib_compare_2_2.rst`) |
| `make gds_digest`, `make gds_layers` | a GDS digest that a rebuild reproduces, and the layers whose shapes differ between two GDS files |
| `make signoff` | everything from a clean checkout to GDS, `signoff run` on both 2.1 configurations with the own scripts, then the ECO, `signoff run` on both ECO configurations and `make eco_checks` |
| `make ci` | the continuous-integration steps above |

`build/` holds every result and is never committed; make it a link to a
roomy disk. A stage runs again only when the content of its inputs changes.

`make prove_release` builds release 1.3's RTL from git, so it needs the
history back to commit 1c85056. In a shallow clone it fails with a message
saying so (`git fetch --unshallow` mends it), and so does `make signoff`.

## Tools

The project needs the sign-off command `signoff` (1.6d), OpenROAD for
pictures and the hand-off SDC check, ImageMagick for the placed picture,
Yosys with its SystemVerilog reader and ABC for the release proof,
Verilator, Python 3, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. Synthesis, place and route,
simulation and equivalence run in tools of the team's own installation:
[tools/README.rst](tools/README.rst) names them, their versions and the step
each runs, and `tools/` holds everything specific to them.
