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

## Release 3.1

Release 3.1 is a new layout of the RTL of release 3.0. The flow now holds
each lane's SRAM read logic in its lane's column in every stage that adds,
moves or resizes cells: placement and its repair as before, and now also
the clock tree stage, the repair on global routes and the routed repair,
each after its last legalization (`flow/lane_columns.tcl`, sourced by
`flow/cts.tcl`, `flow/global_route.tcl` and `flow/eco.tcl`). The routed
layout then has 32 read nets at every lane boundary, the goal of the
release 1.1 routing-margin change, where 3.0's had 34 between lanes 3 and
4 (`runs/lane_columns_3_1.rst`). The RTL, synthesis, constraints, limits,
SRAM models, outline, pins, placement up to the clock tree, scan chains
and spare groups are those of 3.0. The LEF, GDS, netlist, SPEF, Liberty
and SDC views of 3.1 replace those of 3.0 together
(`doc/integration.rst`, section Moving from release 3.0;
`runs/handoff_3_1.rst`).

Release 3.1 is commit a30a517. `make signoff SIGNOFF_FLAGS=--release` in
a fresh clone of it ended with status 0: SIGNOFF PASS for `dceg` (850
MHz) and `dceg_1g` (1,000 MHz), and every own check passed at both grades
(`runs/release_3_1.rst`). Both grades are signed off on the one layout.
Later commits change only this README and `runs/`.

## Release 3.0

Release 3.0 is commit a5456f9: a new layout of the RTL with two fixes of
the control port.

- The `STATUS` clear of release 2.2: a W1C clears a sticky bit only if a
  read loaded at the edge at which the write takes effect would show it
  set (doc/interface.rst, section Address map). Release 2.2 made it as a
  metal-only ECO on spares; it is now in `rtl/dceg_seq.v`.
- The AXI handshake: a request is carried out only at its handshake. A
  master may drop its valids under `axi_rst_n` after the ready has risen,
  and release 2.2 and earlier then still carried the write, W1C or read
  out. The request now returns the slave to idle with no effect and no
  response (doc/specification.rst, section AXI handshake). The bench's
  withdraw cases, run by `+test=withdraw` and at the end of
  `+test=axi_reset`, fail on the RTL before the fix
  (`runs/bench_withdraw.rst`).

`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of a5456f9 gave
SIGNOFF PASS for `dceg` and `dceg_1g`, but the routed floorplan check
failed on 34 read nets across the boundary of lanes 3 and 4, so make
ended with status 2 and release 3.0 was not signed off
(`runs/release_3_0.rst`). Release 3.1 replaces its layout.

Release 2.2's ECO is not part of the build. Its patches, scripts, make
targets and sign-off levels stay in `eco/`, `eco_*.mk`, `eco/eco_2_2.mk`,
`tools/eco_2_2.mk` and `signoff/dceg_w1c*.toml`, and run in a checkout of
commit 5be1597 (section Release 2.2 below).

## Targets and results

The figures come from `make signoff SIGNOFF_FLAGS=--release` in a fresh
clone of a30a517 (`runs/release_3_1.rst`), except the bench
regression and the mutant draws beside sign-off's default, which ran on
the working tree of the same RTL and bench at release 3.0
(`runs/bench_withdraw.rst`, `runs/mutants_3_0.rst`).
SRAM figures rest on typical-only SRAM views and are estimates.

| target | specification (1 GHz grade where it differs) | 3.1 at 1,000 MHz (`dceg_1g`) | 3.1 at 850 MHz (`dceg`) | source |
|---|---|---|---|---|
| clock | 850 MHz (1,176 ps); 1,000 MHz | setup +37.4 ps at SS, +159.4 ps TT, +216.0 ps FF, TNS 0 | +129.7 ps SS, +238.0 ps TT, +294.6 ps FF | sign-off `slack`, mode `func` |
| hold at SS and FF, both modes | met | +6.9 ps (FF) | the same | sign-off `slack` |
| scan shift mode | 100 MHz at both grades | met | met | sign-off `slack`, mode `shift` |
| port budgets | root 470 ps, output 650 ps, control port and `irq` 1,060 ps; at 1 GHz 40.0%, 55.3% and 45.1% of the interface's clock (400, 553, 902 ps) | met | met | sign-off `sdc`, `slack` |
| throughput | 56 cycles a step; at least 12.5 M steps/s; at least 17.8 M steps/s at 1 GHz | 56 cycles, 17.86 M steps/s | 56 cycles, 15.18 M steps/s | bench `workload`, sign-off `goals` |
| latency | at most 75 cycles | 59 cycles | 59 cycles | bench `workload` |
| insertion delay `clk` | at most 350 ps | 281.4 ps SS, 164.6 ps FF | the same tree | `make check_targets` |
| insertion delay `axi_clk` | at most 420 ps | 280.1 ps SS, 162.4 ps FF | the same tree | the same |
| skew, SRAM pins included | at most 80 ps | `clk` 50.1 ps SS, 29.8 ps FF; `axi_clk` 3.6 ps SS, 4.1 ps FF | the same tree | the same |
| SRAM clock lead on the flop median | 20 to 40 ps (SS) | 26.3 to 37.3 ps SS, 13.6 to 21.8 ps FF | the same tree | `make clock_report` |
| control-port read path | one cycle, no exception | +234.5 ps at SS, hold +183.7 ps at FF | +410.5 ps at SS | item `read_path` of the target checks |
| hold buffers | under 8% of cell area | 2.38% (966 cells) | the same layout | target checks |
| SLVT cells | at most 32% | 5.2% (1,256 of 24,330) | the same layout | target checks |
| static IR drop | at most 3% a rail | 2.01% VDD, 2.51% VSS (17.6 mV) | 1.71% VDD, 2.14% VSS (15.0 mV) | sign-off `ir`, bumps at 40 um |
| power | none | 150.9 mW in the workload, 148.1 mW of it in the SRAMs | 128.6 mW | sign-off `power` |
| spare groups | about 60, every register within about 9 um of a group | 62 groups, 806 cells, 71.4 um2 (2.13% of the cell area), all free; farthest register 8.54 um | the same layout | `make check_floorplan_routed` items `spare_*` |
| decaps | in every gap wide enough for one | 15,426 cells, 2,915.0 um2 | the same layout | `flow/finish.tcl` report |
| outline and pins | die 140.724 x 89.640 um; release 1.3's pins | all 378 pins on their 1.3 layer and box | the same | sign-off `goals`; `make check_floorplan` |
| read nets across lane boundaries | at most 32 (release 1.1) | 32 at every boundary and across the drop, placed and routed | the same layout | `make check_floorplan`, `make check_floorplan_routed` |
| global route | no overflow with 10% of M2 to M7 held back | no overflow | the same | router |
| tightest global-route area | none (the 1.1 routing-margin change set itself under 100%) | **117%, open** (7.3% of the die over 100%) | the same | router; `signoff/pending` |
| size | about 48,000 placed cells (estimate), 20 SRAMs | 18,953 synthesized by sign-off's count, 24,330 placed, 20 SRAMs | the same | sign-off `size`, `placement` |
| DRC, LVS, routing | clean | sign-off's `drc` on its windows: no marker beyond the stock classes; router 0 violations; sign-off's `lvs` 7 of 7 items (no shorts, no open of 25,033 nets, the GDS equal to the database), which traces metal and vias to the cells' pins with no device extracted (ASAP7 has no LVS deck) and takes the SRAMs as their LEF pins | the same | sign-off `drc`, `lvs`, `routing` |
| coverage | 90% of lines and branches | 100% and 100% (489 lines, 233 branches) | the same | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20; `--seed 2`: 29 of 30, 16 of 20; `--seed 3`: 29 of 30, 18 of 20; every survivor proved to change no port or SRAM access | the same RTL and bench | sign-off `mutants` |
| bench regression | none | 1,440 of 1,440 runs at the 1 ns period (12 tests, seeds 1 to 20, starts 0, 1 and 2, both simulators) | 1,440 of 1,440 at 1.176 ns | `make regression` |
| W1C rule | a W1C clears a sticky bit only if a read at its edge would show it | `+test=w1c` passes | the same | sign-off `bench` |
| AXI handshake | a transfer only where VALID and READY are both high | the withdraw cases of `+test=axi_reset` and `+test=withdraw` pass; they fail on the RTL before the fix | the same | sign-off `bench` (`axi_reset`), `make regression`, `runs/bench_withdraw.rst` |
| equivalence | netlist equal to the RTL | routed netlist equal to the RTL with the spare rules met; the control port equal to release 2.2's at its 25 outputs after a reset for a master that holds each valid until its handshake, every other RTL file unchanged, and a counterexample without that rule | the same | sign-off `equiv`, `rtl`; `make equiv`, `make prove_release`, `make prove_release_open` |
| timing models | agree with the routed block | every arc within 5 ps, both modes, SS, TT and FF, at both grades | the same | `make views`, `make compare_views` |

## Status

Release 3.1 is signed off: `dceg` and `dceg_1g` end in SIGNOFF PASS in
the release run (29 checks each, `record` included), and every own check
of the layout passes at both grades: targets and clock report, the routed
floorplan check with 32 read nets at every lane boundary, scan shift
through all eight chains, the four-state reset check with the shown
flops, the spare rules and the equivalence of the routed netlist with the
RTL, views, hand-off constraints and models, and the release proof
against 2.2 with its counterexample without the valid rule; `make
signoff` ended with status 0 (`runs/release_3_1.rst`). The withdraw cases
pass on the RTL and fail on the RTL before the handshake fix
(`runs/bench_withdraw.rst`).

One goal stays open from release 1.1: the routing-margin change set itself
a tightest global-route area under 100% of what detailed routing can fill.
The 3.1 build gives 117% over lane 5's regfile, with 7.3% of the die over
100% (3.0: 118% and 7.1%; 2.1: 119% and 3.5%). M6 is the only horizontal
layer over a regfile, and the write data from the control corner, the
south read chain and scan cross the back-to-back south regfiles there;
fewer crossings would need another SRAM arrangement than the one the
release keeps. The row `global_route_tightest_area` in `signoff/pending`
holds it. It is a goal the project set itself, not a sign-off check.
Detailed routing ends with 0 violations.

Known weak or not checked:

- Hold at FF is +6.9 ps at both grades, with the 10 ps of hold
  uncertainty already in it (`u_array.g_row[25].row_q[1]` into the scan
  input of `u_array.g_row[50].row_q[2]`). Flat timing in a chip may read
  hold inside a block a few ps worse.
- The worst setup path at 1,000 MHz is the sequence check's compare,
  `u_seq.last_step_q[1]` into `u_seq.sequence_q`, +37.4 ps at SS; at 850
  MHz it is the input `out_ready` into `u_out.stall_q[9]`, +129.7 ps.
- The lane columns are held by moving cells back after each stage's
  legalization, not by placement regions, and the floorplan check counts
  the read nets only on the placed and the routed layout, not after each
  stage (`runs/lane_columns_3_1.rst`).
- The withdraw cases always drop both write valids together, so a
  handshake that ignored one of `s_axi_awvalid` and `s_axi_wvalid` would
  pass the bench. A master in reset drives all its valids low, so such a
  withdrawal is not legal traffic. The `IRQ_ENABLE` write withdrawn by a
  synchronous master and the withdrawn register read show only as a
  missing response (`runs/bench_withdraw.rst`).
- The release proof compares only the control port module with release
  2.2's, for a master that holds each valid until its handshake, and
  checks that every other RTL file is unchanged. That the block's ports
  then agree is argued, not proved: the proof of the whole RTL ended with
  no answer at 2,400 s. The state of the rest of the block at the end of
  a reset, SRAM words and flops without reset included, is assumed equal
  on both sides, and that a reset of the block holds the port's three
  resets for the proof's 4 cycles is argued from the reset pipelines
  (`runs/prove_release_3_0.rst`). Its counterexamples name no cycle or
  port.
- The shown flops of the W1C rule have no reset. The reset check holds
  them known from the 5th `clk` edge of a core reset in the routed and
  synthesized netlists; that they follow their bits afterwards rests on
  the equivalence of the netlists with the RTL.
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
  E and the reset (`runs/eco_bench_2_2.rst`, section Two sticky bits, held
  responses and bit 4).
- The reference model gives `STATUS` bits [3:1] and `ERROR_INFO` by the
  W1C rule, but it has no `busy`, `irq` or AXI reset. The W1C test takes
  the edge at which the core sets a bit from reads of the design, infers
  `busy` for the break's `irq` from the design's `STATUS` reads, and
  expects `irq` 0 in a dropped-response run from the AXI reset until
  `IRQ_ENABLE` is written again; the bench's general interrupt model
  checks `irq` against every `STATUS` read.
- The bench cannot always tell at which `clk` edge a bit kept in the core
  changes. There it compares `irq` with each `STATUS` read and allows one
  change while the source is unknown. The interface specification gives
  the cycle in which the order error, sequence error and break are set
  (section Step timeline), but not the edge at which `busy` changes. The
  bench holds `STATUS.core in reset`, `STATUS.state invalid` and
  `CONTROL.run` to their exact edges in a core reset
  (`runs/bench_reset_edges.rst`); overlapping core and AXI resets, which
  the interface does not time, still allow either value.
- DRC: sign-off's `drc` judges its ASAP7 sample of windows and found no
  marker beyond the stock classes there. The router's own check found 0
  violations over the whole die. Nothing else was run.
- LVS: sign-off's `lvs` traces the GDS's metal and vias to the cells' pins
  and finds no short and no open net, but ASAP7 has no LVS deck, so no
  device was extracted and the cells and SRAMs are taken as their pins.
- Antennas: ASAP7's technology LEF has no antenna rules. Sign-off's
  `antenna` check is N/A for the kit, and the router's antenna check has
  no rule to count against.
- The requirements estimated about 48,000 placed cells. At 10 lanes, the
  largest size they accept, the block has 24,330 with its spares.
- The static drop holds for the bump phase in `doc/integration.rst`. A
  phase 10 um further east left VSS 0.3 point of margin at 850 MHz in the
  release 1.0 analysis, which was not repeated since. The decaps are not
  in the netlist, so sign-off's static drop and power do not see them.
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
- Mutant survivors of the RTL and bench of 3.0 and 3.1: `--seed 2` leaves 26, 93, 95, 101 and 108,
  and `--seed 3` leaves 18, 103 and 107, the changes that 2.1 and 2.2
  left (`runs/mutants_3_0.rst`). Each is proved to change no port and no
  SRAM access after a reset (`make prove_mutants`); 26 and 108 change
  idle SRAM pins, so their proof compares SRAM pins only under their
  enables.
- The spare rules of the equivalence check follow a spare flop's output
  through repeaters to any scan input, and the scan shift simulation shows
  that the chains are whole. They do not check the inputs of unused
  spares, nor the D, clock and scan enable pins of the spare flops, which
  the floorplan check holds (`runs/equiv_spares.rst`,
  `runs/check_spares.rst`).

## Release 2.2

Release 2.2 is commit 5be1597. It fixed the `STATUS` clear as a
metal-only ECO on nine spare cells of the routed and filled 2.1 layout
(three flops, three NOR2, three inverters), with 19 nets rerouted on M2
to M6 inside the control corner and no cell added, removed, moved,
resized or renamed, and kept 2.1's LEF. The frozen 2.1 design was rebuilt
and the patches of `eco/` applied to a copy. `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of it ended in SIGNOFF PASS for
`dceg`, `dceg_1g`, `dceg_w1c` and `dceg_w1c_1g` (setup +147.5 ps at 850
MHz and +42.1 ps at 1,000 MHz, hold +7.6 ps), with every own check of both
layouts passing (`runs/release_2_2.rst`). The ECO is recorded in
`runs/eco_w1c.rst`, its bench in `runs/eco_bench_2_2.rst`, its proofs in
`runs/eco_proofs_2_2.rst`, and what stayed open in the README of
ef498b6. To rebuild it, check out 5be1597 in a clone with its history and
run `make signoff SIGNOFF_FLAGS=--release`; the ECO'd block and views are
then in `build/eco/flow` and `build/eco/views`.

A 2.2 block carries out a request whose valids a master withdraws under
`axi_rst_n` after the ready has risen (section Release 3.0).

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
sign-off of the placed DEF at both grades. `.ci/run` stops with a message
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
| `make prove_release`, `make prove_release_open` | the control port module proved equal to release 2.2's, built from git, at every output after a reset for a master that holds each valid until its handshake, with every other RTL file equal to 2.2's; and a counterexample without that rule |
| `make prove_release_faults` | faulty copies of the RTL (`tests/faults/`) that the release proof must reject |
| `make prove_release_design` | the whole RTL against release 2.2 under the same rule; it ended with no answer at its time limit and is not part of `make signoff` (`runs/prove_release_3_0.rst`) |
| `make check_targets`, `make clock_report` | own target checks and the per-sink-group clock report on the routed design, at `GRADE` |
| `make equiv` | the spare rules and the equivalence of a netlist (`EQUIV_NETLIST=`) with the RTL |
| `make scan_sim`, `make xcheck` | scan shift through every chain and the four-state reset check on the routed and synthesized netlists, the shown flops included |
| `make views` | hand-off views in `build/views`: abstract LEF, netlist, GDS, SPEF at SS, TT and FF, Liberty for both modes at each corner (one set for both grades), the hand-off SDC of each mode at each grade (`dceg.MODE.850.sdc`, `dceg.MODE.1000.sdc`) and the per-sink-group clock report |
| `make compare_views`, `make check_handoff`, `make check_views` | the timing models against flat timing at both grades, each hand-off SDC read without the sign-off installation or `GRADE` and held to the project's constraints at its grade, and the views' own check; the grades come from `VIEW_GRADES` (850 1000) |
| `make lib_compare` | each Liberty file of one views folder against another's, arc by arc (`LIB_COMPARE_OLD=`, `LIB_COMPARE_NEW=`) |
| `make picture` | the placed, routed and spare pictures in `doc/` |
| `make prove_mutants` | a mutant of a sign-off draw (`MUTANT_REPORT=`, `MUTANTS=`) proved equal to the RTL after a reset at every SRAM pin or, with `MUTANT_COMPARE=access`, at every SRAM access (`runs/mutant_proofs.rst`) |
| `make regression` | every bench test over seeds (`REGRESSION_SEEDS=1-20`) from zero and random starts, in the simulator and in Verilator, with a table in `build/regression` |
| `make design_1g.json`, `make check_design_1g` | the design file of the 1 GHz configuration, generated from `design.json` with that grade's clock periods, and its check |
| `make pin_table` | the pin table printed from a routed DEF (`PIN_DEF=`), as `flow/pins_1_3.tsv` was from the release 1.3 DEF |
| `make gds_digest`, `make gds_layers` | a GDS digest that a rebuild reproduces, and the layers whose shapes differ between two GDS files |
| `make signoff` | everything from a clean checkout to GDS, `signoff run` on both configurations, and the own checks |
| `make ci` | the continuous-integration steps above |

`build/` holds every result and is never committed; make it a link to a
roomy disk. A stage runs again only when the content of its inputs changes.

`make prove_release` builds release 2.2's RTL from git, so it needs the
history back to commit 5be1597. In a shallow clone it fails with a message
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
