# dceg: derived-clock enable generator

`dceg` computes, for each emulation step, the 512 derived design-clock
enables of one processor quadrant of the emulator chip from its 64 root
enables, by walking a compiled forest of divider, gate, invert and mux nodes.
Eight lanes, each with a descriptor SRAM and a state SRAM, evaluate one row
of the forest a cycle, so a step takes 68 cycles at 850 MHz (12.5 M
steps/s). The block is implemented flat in ASAP7 and handed to chip
integration as GDS, LEF, Liberty, netlist, SPEF and SDC.

<img src="doc/layout_routed.png" width="400" alt="routed dceg: SRAM rows on the north and south edges, array and lanes in the middle band">

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the review
findings in [doc/design_review.rst](doc/design_review.rst) and the run
records in [runs/](runs/).

## Targets and results

Figures come from `make signoff` run in a fresh clone of commit 36b97d4
(`runs/signoff_routed.rst`), unless the source column says otherwise. SRAM
figures rest on typical-only SRAM views and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| clock | 850 MHz (1,176 ps) | setup +43.4 ps at SS, +224.9 ps TT, +292.7 ps FF, TNS 0 | sign-off `slack`, mode `func` |
| hold at SS and FF | met | +12.3 ps SS, +7.0 ps FF | sign-off `slack`, both modes |
| scan shift mode | 100 MHz | setup +1,163 ps, hold +7.0 ps | sign-off `slack`, mode `shift` |
| throughput | 68 cycles a step, 12.5 M steps/s | 68 cycles, 12.505 M steps/s | bench `workload`, sign-off `goals` |
| latency | at most 75 cycles | 71 cycles | bench `workload` |
| insertion delay `clk` | at most 350 ps | 269.3 ps SS, 157.8 ps FF | `make check_targets` |
| insertion delay `axi_clk` | at most 420 ps | 257.1 ps SS, 147.6 ps FF | `make check_targets` |
| skew, SRAM pins included | at most 80 ps | `clk` 44.6 ps SS, 26.4 ps FF; `axi_clk` 3.3 ps SS, 3.0 ps FF | `make check_targets` |
| SRAM clock lead on the flop median | 20 to 40 ps (SS) | 24.7 to 36.9 ps SS, 14.2 to 19.6 ps FF | `make clock_report` |
| worst macro-to-flop hold slack | met | +145.9 ps SS, +161.6 ps FF | `make clock_report` |
| hold buffers | under 8% of cell area | 2.53% (814 cells) | `make check_targets` |
| SLVT cells | at most 32% | 0% | `make check_targets` |
| static IR drop | at most 3% a rail | 2.50% (17.5 mV) | sign-off `ir`, bumps at 40 um |
| utilization | 52% at the start | 49.6% of the core after routing | `make check_targets` |
| size | about 48,000 placed cells, 16 SRAMs | 15,004 synthesized, 17,834 placed, 16 SRAMs | sign-off `size`, `placement` |
| outline | 1.6:1 | die 134.946 x 85.860 um, core 130.626 x 81.540 um | `flow/settings.tcl` |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS clean, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |

## Status

The block is signed off: the clean rebuild gave **SIGNOFF PASS** (29 checks
passed, 5 not applicable) and every own check passed (targets, clock report,
scan shift through all eight chains, reset check from X, views).

**RTL freeze** is declared at commit 36b97d4: 8 lanes, die 134.946 x 85.860
um (11,586.5 um2), core 130.626 x 81.540 um. The outline is fixed from here,
and later RTL changes need a reason from a report, a review or a failing
test (`runs/rtl_freeze.rst`).

Open or known weak:

- The requirements estimated about 48,000 placed cells; the design has
  17,834 at 8 lanes and would have about 23,000 at 10. We kept 8 lanes
  because 20 SRAMs do not fit the outline of the sizing rule
  (`runs/synthesis.rst`). The locked cell limit (96,000) stands in
  `signoff/pending`.
- The IR margin is 0.5 point. Sign-off adds the specified 2.0 and 3.5 mW a
  macro on top of the SRAMs' own Liberty power, so the macros count 101 mW.
  The result holds for the bump phase in `doc/specification.rst`; another
  phase was not analysed.
- The SRAM leads halve at FF (14 to 20 ps), as the specification expects;
  hold buffers cover the difference.
- Two mutants survive in the default draw (an SRAM chip enable held on and
  a pipeline valid held on); both only cost power and change nothing at the
  ports (`runs/mutants.rst`).
- The Liberty models of the views were not compared with flat timing at a
  top level, and there is no model for the shift mode.

In `runs/runs.csv`, runs marked `uncommitted` ran on the working tree before
the commit that added their scripts.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the bench,
design and mutant checks of sign-off, the flow through placement with the
floorplan check, the equivalence proof of the placed netlist against the
RTL, and the early sign-off on the placed DEF.

| target | result |
|---|---|
| `make synth` | synthesized netlist `build/syn/dceg.v` |
| `make place` | floorplan, power grid, scan swap, placement, scan stitch, repair |
| `make gds` | clock tree, routing, ECO, fill, final DEF, GDS and netlist |
| `make check_floorplan` | the placed design held to the floorplan and scan targets |
| `make check_targets`, `make clock_report` | own target checks and the per-sink-group clock report on the routed design |
| `make equiv` | equivalence of a netlist (`EQUIV_NETLIST=`) with the RTL |
| `make scan_sim`, `make xcheck` | scan shift through every chain and the four-state reset check on the routed netlist |
| `make views` | hand-off views in `build/views`: abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, GDS, constraints and the per-sink-group clock report |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the own scripts |
| `make ci` | the continuous-integration steps above |

`build/` holds every result and is never committed; make it a link to a
roomy disk. A stage runs again only when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff` (1.6d), OpenROAD for
pictures, Verilator, Python 3, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. Synthesis, place and route,
simulation and equivalence run in tools of the team's own installation:
[tools/README.rst](tools/README.rst) names them, their versions and the step
each runs, and `tools/` holds everything specific to them.
