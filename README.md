# dceg: derived-clock enable generator

`dceg` computes, for each emulation step, the 512 derived design-clock
enables of one processor quadrant of the emulator chip from its 64 root
enables, by walking a compiled forest of divider, gate, invert and mux nodes.
Ten lanes, each with a descriptor SRAM and a state SRAM, evaluate one row of
the forest a cycle, so a step takes 56 cycles at 850 MHz (15.2 M steps/s).
The block is implemented flat in ASAP7 and handed to chip integration as
GDS, LEF, Liberty, netlist, SPEF and SDC.

<img src="doc/layout_placed.png" width="480" alt="placed dceg: the SRAMs of lanes 0 to 4 along the north edge and of lanes 5 to 9 along the south edge, cells coloured by unit">

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the notes for
chip integration in [doc/integration.rst](doc/integration.rst), the review
findings in [doc/design_review.rst](doc/design_review.rst) and the run
records in [runs/](runs/). The routed layout is pictured in
[doc/layout_routed.png](doc/layout_routed.png).

## Targets and results

Release 1.3 is release 1.2's routed block with the interrupt output `irq`
and `IRQ_ENABLE` added as a functional ECO. Its figures come from
`make signoff SIGNOFF_FLAGS=--release` run in a fresh clone of the release
commit 1c85056, which signs off both configurations in one run
(`runs/release_1_3.rst`): `signoff/dceg.toml` judges release 1.2's block,
rebuilt by the frozen flow, and `signoff/dceg_irq.toml` the ECO'd block.
The release 1.3 column comes from `dceg_irq` and the release 1.2 column
from `dceg` of the same run, unless the source column says otherwise.
Release 1.1 gave the same figures as 1.2 (`runs/release_1_1.rst`). SRAM
figures rest on typical-only SRAM views and are estimates.

| target | specification | release 1.3 (ECO'd block) | release 1.2 | source |
|---|---|---|---|---|
| clock | 850 MHz (1,176 ps) | setup +106.4 ps at SS, +258.5 ps TT, +308.5 ps FF, TNS 0 | +106.4 ps SS, +258.6 ps TT, +308.0 ps FF | sign-off `slack`, mode `func` |
| hold at SS and FF | met | +31.5 ps SS, +7.4 ps FF | +31.4 ps SS, +6.9 ps FF | sign-off `slack`, both modes |
| scan shift mode | 100 MHz | setup +1,164 ps, hold +7.4 ps | setup +1,164 ps, hold +6.9 ps | sign-off `slack`, mode `shift` |
| `irq` output budget | 1,060 ps against `axi_clk` | +1,074.1 ps setup at SS; hold +121.1 ps SS, +54.6 ps FF | no `irq` | `make eco_layout` (`eco/eco_timing.tcl`, mode `func`); sign-off `slack` with the port budget |
| throughput | 512 / 10 + 4, so 56 cycles a step; at least 12.5 M steps/s | 56 cycles, 15.18 M steps/s | the same | bench `workload`, sign-off `goals` |
| latency | at most 75 cycles | 59 cycles | the same | bench `workload` |
| insertion delay `clk` | at most 350 ps | 282.2 ps SS, 160.2 ps FF | the same | `make eco_check_targets`, `make check_targets` |
| insertion delay `axi_clk` | at most 420 ps | 282.5 ps SS, 165.1 ps FF | 278.3 ps SS, 162.1 ps FF | `make eco_check_targets`, `make check_targets` |
| skew, SRAM pins included | at most 80 ps | `clk` 46.6 ps SS, 27.4 ps FF; `axi_clk` 5.6 ps SS, 6.6 ps FF | `clk` the same; `axi_clk` 1.4 ps SS, 3.7 ps FF | `make eco_check_targets`, `make check_targets` |
| SRAM clock lead on the flop median | 20 to 40 ps (SS) | 25.9 to 37.9 ps SS, 14.1 to 21.9 ps FF | 25.9 to 37.8 ps SS, 14.1 to 21.9 ps FF | `make eco_clock_report`, `make clock_report` |
| control-port read path | one cycle, no exception | +366.1 ps at SS, hold +180.3 ps at FF | +365.8 ps at SS, hold +180.5 ps at FF | `make eco_check_targets` item `read_path` |
| read nets across a lane boundary | at most 32 | 32 at every boundary and the north drop | the same | `make eco_check_floorplan`, `make check_floorplan` |
| ECO cells and nets | within the bounds derived in the specification | 40 cells added (at most 60); 0 moved, resized or removed; 78 nets rerouted (at most 114), all in the control corner | no ECO | sign-off `frozen` and `goals` of `dceg_irq`; `make eco_layout` |
| frozen design | outline, existing pins and cells unchanged | 15 of 15 items: ports, netlist, clock tree, logic, placement, pins, pin order, outline, wires from V6 up | final DEF identical to 1.2's | sign-off `frozen`; MD5 of `build/flow/11_final.def` |
| `irq` pin | south edge, among the control port's pins | M5 at x = 14.700 um, between the `s_axi_` pins (8.172 to 23.724 um) | no `irq` | `make eco_check_floorplan` |
| global route | no overflow with 10% of M2 to M7 held back | 1.2's global route, no overflow; the ECO's incremental global route prints no overflow figure, and detailed routing ended with 0 violations | no overflow | `runs/read_path.rst`, `make eco_layout` |
| tightest global-route area | none (the 1.1 routing-margin change set itself under 100% of what detailed routing can fill) | **117%, open**, as 1.2 | **117%, open** (4.8% of the die over 100%) | router, `make route_usage` |
| hold buffers | under 8% of cell area | 2.47% (1,014 cells) | the same | `make eco_check_targets`, `make check_targets` |
| SLVT cells | at most 32% | 1.3% (289 cells) | the same | `make eco_check_targets`, `make check_targets` |
| static IR drop | at most 3% a rail | 1.71% VDD, 2.14% VSS (15.0 mV) | the same | sign-off `ir`, bumps at 40 um |
| utilization | 52% at the start | 52.15% at the start, 55.9% of the core after routing | 52.15%, 55.8% | `make eco_check_floorplan`, `make eco_check_targets` |
| size | about 48,000 placed cells (estimate), 20 SRAMs | 18,882 synthesized, 23,080 placed, 20 SRAMs | 18,699 synthesized, 23,040 placed | sign-off `size`, `placement` |
| outline | 1.6:1, die at most 12,900 um2 | die 140.724 x 89.640 um (12,614.5 um2), core 136.404 x 85.320 um | the same | sign-off `goals`, `flow/settings.tcl` |
| DRC, LVS, routing | clean | sign-off's `drc` on its 36 windows: no marker beyond the stock classes (28,464 in them); router 0 violations; LVS clean | the same, 28,442 stock-class markers | sign-off `drc`, `lvs`, `routing` |
| power | none | 128.4 mW in the workload, 126.2 mW of it in the SRAMs | the same | sign-off `power` |
| coverage | 90% of lines and branches | 100% and 100% (481 lines, 229 branches) | 100% and 100% (466 lines, 219 branches) | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20; `--seed 2`: 29 of 30, 16 of 20; `--seed 3`: 30 of 30, 18 of 20 | 30 of 30, 20 of 20; `--seed 2`: 29 of 30, 16 of 20; `--seed 3`: 29 of 30, 18 of 20 | sign-off `mutants`; other draws `runs/eco_bench.rst`, `runs/mutants.rst` |
| bench regression | none | 1,200 of 1,200 runs (10 tests with `interrupt`, seeds 1 to 20, starts 0, 1 and 2, both simulators) | 2,160 of 2,160 (9 tests, seeds 1 to 40) | `make eco_regression`, `make regression`; `runs/eco_bench.rst`, `runs/regression.rst` |
| equivalence | netlist equal to the RTL | ECO'd netlist equal to the patched RTL; patched RTL equal to 1.2 at every 1.2 port without writes to 0x0020 (143 ports) | netlist equal to the RTL; RTL equal to 1.0's | sign-off `equiv` and `rtl`, `make eco_equiv`, `make prove_eco`, `make prove_release` |
| timing models | agree with the routed block | every arc within 5 ps, both modes, SS, TT and FF, `irq` included | every arc within 5 ps | `make eco_views`, `make compare_views` |

## Status

Releases 1.1, 1.2 and 1.3 are signed off as the specification defines it:
`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of each release
commit ended in SIGNOFF PASS in both modes, and every own script for the
specification's targets passed (`runs/release_1_1.rst`,
`runs/release_1_2.rst`, `runs/release_1_3.rst`). For release 1.3 that run
signed off both configurations, `dceg` on the rebuilt 1.2 block, whose final
DEF equals 1.2's, and `dceg_irq` on the ECO'd block with `frozen` passing.
One item of the releases stays open. The
routing-margin change of release 1.1 set itself the goal of a tightest
global-route area under 100% of what detailed routing can fill. The best
placement gives 117% (eleven placements gave 117% to 122%), over the lane 6
regfile beside its pins: M6 is the only horizontal layer over a regfile, and
the write data from the control corner, the south read chain and scan cross
the back-to-back south regfiles there. Fewer crossings would need another
SRAM arrangement than the frozen one. The row `global_route_tightest_area`
in `signoff/pending` holds the figure and its cause (`runs/read_path.rst`).
Detailed routing still ends with 0 violations.

Known weak or not checked:

- A W1C of a sticky `STATUS` bit clears a bit that the core sets at the
  `axi_clk` edge at which the write's `s_axi_bvalid` rises, although no read
  could have shown it, so that error raises no `irq` and leaves no trace.
  This is release 1.2's behaviour, kept by the ECO and now stated in the
  interface specification (`runs/eco_bench.rst`).
- The bench cannot always tell at which `clk` edge a bit kept in the core
  changes. There it compares `irq` with each `STATUS` read and allows one
  change while the source is unknown (523 of about 182,000 `axi_clk` edges
  of the sign-off runs). Its windows for the order error, sequence error,
  break and busy are the design's, which the specification does not state.
- The proof of release 1.3 against 1.2 assumes that no cycle offers a write
  to 0x0020, slightly more than "no write is taken". Its counterexamples on
  bad inputs are frame numbers without a named trace (`runs/eco_proofs.rst`).
- The interrupt logic was synthesized alone without port budgets, so its
  gates were chosen for area. Every new path has hundreds of ps to spare;
  the tightest new hold is 16.6 ps at FF, on the chain-7 link into
  `u_axi.u_irq.enable_q[1]`.
- `make eco_copy` deletes and rewrites `build/eco/src` whenever a patch
  changes, so two make runs that reach it at the same time can collide.

- DRC: sign-off's `drc` judges 36 of the die's 135 windows, its ASAP7 sample,
  and found no marker beyond the stock classes there. The router's own check
  found 0 violations over the whole die. Nothing else was run.
- Lane 5's read logic stands partly in the control corner, west of its
  regfile, so its read nets cross that regfile on M6 (80% of its M6 there).
- The requirements estimated about 48,000 placed cells. At 10 lanes, the
  largest size they accept, the block has 23,040.
- The static drop holds for the bump phase in `doc/integration.rst`. A
  phase 10 um further east leaves VSS 0.3 point of margin (release 1.0
  analysis, not repeated).
- The proof against release 1.0 covers the ports after a reset of at least
  6 `axi_clk` cycles, with `axi_clk` at half of `clk` in phase, and assumes
  equal SRAM contents in both releases at the end of the reset
  (`runs/prove_release.rst`).
- Hold at FF is +6.9 ps, with the 10 ps of hold uncertainty already in it.
- The SRAMs have typical-only views and no layout, so their timing at SS
  and FF, their power and the drop under them are estimates.
- The testbench does not run from a four-state start. It reads SRAM words
  that it never wrote (slot 0 of each lane, to match the SRAM models to
  lanes, and the state of dividers and muxes before a start, as software
  would after power-on), and its control-port monitor fails any unknown
  read data (`runs/regression.rst`). From random two-state starts it passes.
- Verilator starts every SRAM array with one drawn value in all its words,
  so its random starts vary the arrays less than the simulator's.
- Software cannot cancel a start through `CONTROL`: a write that clears
  `run` is taken when `root_ready` has already risen (finding B3 of
  `doc/design_review.rst`). Only the AXI reset clears `run` inside a
  refetch.
- Survivors of the `--seed 2` draw (23, 92, 94, 100, 108) and the
  `--seed 3` draw (31, 104, 108) change no port, register read or SRAM
  access in a lockstep comparison of 66 runs each. They move idle SRAM
  pins, write data while the write enable is low, or only a read tap's own
  flops (`runs/mutants.rst`). Whether mutant 17 of the seed-3 draw is
  proved equivalent or survives depends on the machine's load, since its
  proof takes about as long as the check allows.

## Release 1.3

Release 1.3 is commit 1c85056. Later commits change only this README and
`runs/`. It adds the level interrupt `irq` and `IRQ_ENABLE` at 0x0020
(`doc/interface.rst`) as a functional ECO on the routed release 1.2
database, which make still rebuilds from the frozen RTL, constraints and
flow:

- The RTL, constraint, testbench and reset-check changes are the patches in
  `eco/`, applied exactly to a copy by `make eco_copy`. Synthesis of the
  copy is the ECO's reference netlist.
- `eco/eco.tcl` adds the port and pin, 40 cells and five flops on chain 7
  to `build/flow/10_eco.odb` without moving any cell, routes the 76 changed
  nets incrementally and fills again (`runs/eco_interrupt.rst`).
- The bench checks `irq` at every `axi_clk` edge in every test, and the new
  test `interrupt` covers the sources, the meeting requests and the review
  rows E1 to E5 (`runs/eco_bench.rst`, `doc/design_review.rst`).
- The patched RTL is proved equal to release 1.2 at every 1.2 port when
  nothing writes 0x0020, and the ECO'd netlist equal to the patched RTL
  (`runs/eco_proofs.rst`).
- `signoff/dceg_irq.toml` signs off the ECO'd block with the locked limits,
  the `irq` budget, a `[frozen]` table and the ECO's bounds.

<img src="doc/eco_corner_after.png" width="320" alt="control corner after the ECO, the new cells highlighted">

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

The test command is `make ci` (what `.ci/run` calls). It runs the lock,
design, bench, coverage and mutant checks of sign-off, the flow through
placement with the floorplan check, the equivalence proof of the placed
netlist against the RTL, and the early sign-off on the placed DEF. For
release 1.3 it then applies the ECO's patches to a copy and runs the lock,
design and bench checks of `signoff/dceg_irq.toml` on it. `.ci/run` stops
with a message when `FLOW_HOME` does not name the flow's installation.

| target | result |
|---|---|
| `make synth` | synthesized netlist `build/syn/dceg.v` |
| `make place` | floorplan, power grid, scan swap, placement, scan stitch, repair |
| `make gds` | clock tree, routing, ECO, fill, final DEF, GDS and netlist |
| `make check_floorplan` | the placed design held to the floorplan and scan targets, with the read-net cut count |
| `make route_usage` | global-route usage at the lane boundaries and over the regfiles, and the nets on tight edges |
| `make prove_release` | the RTL proved equal to release 1.0's at every port after a reset |
| `make check_targets`, `make clock_report` | own target checks and the per-sink-group clock report on the routed design |
| `make equiv` | equivalence of a netlist (`EQUIV_NETLIST=`) with the RTL |
| `make scan_sim`, `make xcheck` | scan shift through every chain and the four-state reset check on the routed netlist |
| `make views` | hand-off views in `build/views`: abstract LEF, netlist, GDS, SPEF at SS, TT and FF, Liberty for both modes at each corner, the hand-off SDC of each mode and the per-sink-group clock report |
| `make compare_views`, `make check_handoff`, `make check_views` | the timing models against flat timing, the hand-off SDC read without the sign-off installation, and the views' own check |
| `make picture` | the placed and routed pictures in `doc/` |
| `make regression` | every bench test over seeds (`REGRESSION_SEEDS=1-40`) from zero and random starts, in the simulator and in Verilator, with a table in `build/regression` |
| `make eco_copy` | the frozen files with the patches of `eco/` applied, in `build/eco/src` |
| `make eco_synth`, `make eco_equiv` | synthesis of the patched copy, and a netlist (`EQUIV_NETLIST=`) proved equal to the patched RTL |
| `make eco_layout` | the interrupt ECO on the routed release 1.2 database, with its GDS, in `build/eco/flow` |
| `make eco_checks` | the own checks of release 1.3 on the ECO'd block: targets, clock report, floorplan, scan shift, reset check, equivalence, views and `make prove_eco` |
| `make eco_regression`, `make eco_picture` | the bench regression of the patched copy, and the control corner before and after the ECO |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the own scripts, for release 1.2's block and then for the ECO'd block |
| `make ci` | the continuous-integration steps above |

`build/` holds every result and is never committed; make it a link to a
roomy disk. A stage runs again only when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff` (1.6d), OpenROAD for
pictures and the hand-off SDC check, ImageMagick for the placed picture,
Yosys with its SystemVerilog reader and ABC for the release proof,
Verilator, Python 3, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. Synthesis, place and route,
simulation and equivalence run in tools of the team's own installation:
[tools/README.rst](tools/README.rst) names them, their versions and the step
each runs, and `tools/` holds everything specific to them.
