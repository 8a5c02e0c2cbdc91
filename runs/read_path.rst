Read-back path and routing margin (release 1.1)
================================================

Release 1.0 routed with no overflow but with no margin over its SRAM rows:
the flow held no M6 capacity back, and three of twelve builds stopped in
global route with 1 to 4 tracks of overflow there (``runs/power_grid.rst``,
``runs/floorplan_lanes10.rst``). The memory-access unit selected the control
port's read word at the southwest corner from all 920 SRAM read bits, so all
of them ran along both rows. Release 1.1 forms the word in the lanes (the
specification's read-back path), keeps each lane's read logic in its own
column and holds 10% of every signal layer back in global routing.

Baseline
--------

``make route_usage`` (``scripts/route_usage.tcl``) reads a saved global
route: its guides and gcell grid, and the stage's log for the router's own
tightest-area line. It was run on release 1.0's ``8_global_route.odb``,
built from commit ac8a1ee, whose layout inputs equal those of 702a169. An
edge's capacity is what blockages and layer adjustments leave, and a tight
edge is routed to 85% of it or more. The router's own line put the tightest
area at (59.3, 25.1) to (61.6, 27.4) um, at 119% of what detailed routing
can fill, with 5.7% of the die above 100%.

That area lies over lane 6's regfile, just inside its pin edge. Only M5, M6
and M7 are open over a regfile, M5 and M7 mostly under the SRAM straps, and
every M6 edge there was routed to 7 of 8 or 8 of 9 tracks. M6 across the
centre line of each regfile, over its height:

.. list-table::
   :header-rows: 1

   * - regfile of lane
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - M6 tracks / capacity
     - 194 / 364
     - 233 / 364
     - 152 / 364
     - 159 / 364
     - 209 / 361
     - 223 / 361
     - 205 / 361
     - 156 / 361
     - 157 / 361
   * - tight edges of 49
     - 7
     - 20
     - 1
     - 2
     - 0
     - 16
     - 11
     - 1
     - 0

Lane 0's regfile carries nothing. The nets on the tight edges, by group
(nets / tracks):

.. list-table::
   :header-rows: 1

   * - group
     - tightest area
     - lane boundaries
     - over the regfiles
   * - SRAM read data
     - 17 / 51
     - 9 / 9
     - 136 / 174
   * - SRAM write data and addresses
     - 4 / 10
     - 20 / 21
     - 162 / 245
   * - lane to array
     - 0
     - 9 / 9
     - 2 / 2
   * - clock and scan
     - 3 / 9
     - 4 / 4
     - 12 / 14
   * - other
     - 8 / 23
     - 1 / 1
     - 17 / 20

In the tightest area the read data leads, and all 17 of its nets end at
``read_q``. Over the regfiles the write data and addresses take as many
tracks as the read data, and 85% of the M6 tracks there lead into or out of
the memory-access unit. So the grouping names a second cause beside the
read data: the write data, addresses and enables that the unit sends from
the corner to every SRAM. Their registers are release 1.0's and stay, so
they are kept off the regfiles by placement (below), not by logic.

Read taps
---------

Each lane has a read tap (``dceg_read_tap``) with its own lane match, state
and half (30 flops in all), loaded on the access's start, its word select
and an OR into the row chain, lanes 4 to 0 and 9 to 5 towards the corner.
``read_q`` takes the OR of the two chain ends. The memory-access unit's own
``op_lane``, ``op_state`` and ``op_half`` drove nothing else and were
removed, so the taps replace them. Synthesis keeps each tap as a module:
18,699 cells and 2,895 registers (1.0: 18,486 and 2,871), with the 30 tap
flops on the core scan chains. The released testbench passes unchanged
(``signoff run --only design,bench``: 14 of 14 each, 56 cycles a step,
latency 59).

Proofs:

- The synthesized 1.1 netlist equals the 1.1 RTL (``make equiv``, exit 0,
  registers free, ``scan_en`` held at 0, scan outputs not compared).
- The synthesized 1.1 netlist against the 1.0 RTL, compared by the
  equivalence checker from the end of a reset held 16 ticks on both reset
  ports (the options are in ``tools/README.rst``), ended with no answer
  after 1,945 s: the checker found no relation between the tap flops and
  ``op_lane``. An open tool stands in for that step (below).

- The 1.1 RTL equals the 1.0 RTL at every port, cycle for cycle, once both
  reset ports have been held low for 6 ``axi_clk`` cycles (``make
  prove_release``, Yosys and ABC, 410 s, unbounded). Every flop and latch
  of both releases starts from a free value, each SRAM is cut at its pins
  (its read data a shared free input, its other pins compared), and 143
  ports are compared. A copy of the 1.1 RTL with lanes 3 and 4 cut from the
  north chain gave a counterexample 8 ``axi_clk`` cycles after the reset.
  ``runs/prove_release.rst`` has the method and what it leaves out (scan
  chains, other clock ratios, the reset window itself).

Together the two proofs carry the netlist to the 1.0 RTL. The unchanged
registers keep their 1.0 reset values and load conditions, so the released
testbench needs no change.

Cut count
---------

``make check_floorplan`` counts the nets of the SRAM outputs' combinational
fan-out (to the first flops, cell kinds from the Liberty timing arcs) whose
pin boxes cross each lane boundary (the midline between two neighbouring
lanes' channels, within the row's half of the core) or the north drop (the
core's centre line west of the first north boundary). At most 32 each.

.. list-table::
   :header-rows: 1

   * - placed design
     - 0|1
     - 1|2
     - 2|3
     - 3|4
     - 5|6
     - 6|7
     - 7|8
     - 8|9
     - north drop
   * - release 1.0
     - 207
     - 288
     - 219
     - 117
     - 234
     - 170
     - 159
     - 102
     - 75
   * - 1.1, first placement
     - 86
     - 73
     - 63
     - 53
     - 114
     - 67
     - 71
     - 54
     - 41
   * - release 1.1
     - 32
     - 32
     - 32
     - 32
     - 32
     - 32
     - 32
     - 32
     - 32

The check failed on release 1.0's placed design, as it should. The first
1.1 placement kept the chain at 32 nets a boundary but failed too: the
placer put parts of each lane's read logic (its stage R flops with their
reset gates, and stage P gates) in a neighbour's column, so that the lane's
own SRAM nets crossed. Placement now moves each lane's read fan-out, its end
flops and its tap into the lane's column (``flow/lane_columns.tcl``) and
spreads the other cells again around them.

Layout
------

The outline, SRAM placement, grid and clock plan are release 1.0's. The
flow now holds 10% of M4 to M7 back in global routing, M6 included, and 25%
of M2 and M3 as before. The target of this release was a global route with
no overflow under that reserve and a tightest area under 100%. Each run
below went from the 1.1 netlist to global route or further.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 9 9 10 10

   * - run
     - placement
     - overflow
     - tightest area
     - die over 100%
     - global-route wire (mm)
     - SS setup, router (ps)
   * - A
     - read fan-out mirrored into the lane columns
     - 1 (M4)
     - 118%
     - 10.0%
     - 325.1
     -
   * - B
     - A, then the other cells spread again around the held cells
     - 0
     - 119%
     - 5.8%
     - 304.0
     - +83.5
   * - C
     - B, end columns stop at the row's outer SRAM, cells kept off the SRAMs
     - 0
     - 120%
     - 7.3%
     - 314.2
     - +87.9
   * - D
     - C with each lane's whole logic in its column
     - 11
     - 121%
     - 20.5%
     -
     -
   * - E
     - C with the space beside the descriptor RAMs closed to placement
     - 2
     - 122%
     - 20.3%
     -
     -
   * - F
     - C with the taps and the SRAM input drivers lifted out of the SRAM rows
     - 0
     - 118%
     - 9.6%
     - 365.4
     - +100.9
   * - G
     - B with cells kept off the SRAMs, on a later netlist
     - 1 (M2)
     - 120%
     - 8.1%
     - 315.5
     -
   * - H
     - G with each channel's mouth kept free for 2.7 um (release 1.1)
     - 0
     - 117%
     - 4.8%
     - 303.8
     - +95.7
   * - I
     - H with the whole tap and the SRAM input drivers in the columns
     - 0
     - 118%
     - 5.9%
     - 321.5
     - +84.1
   * - J
     - H with the end columns of C
     - 0
     - 118%
     - 4.1%
     - 305.1
     -
   * - K
     - H with each column cut at its lane's regfile, taps out of the SRAM rows
     - 0
     - 118%
     - 4.3%
     - 317.6
     -

The single-track overflows of A and G sat at channel mouths (x = 57.0 um
above lane 6's regfile, x = 75.2 um at lane 7's), where a channel's 273
pins fan out, which is why H keeps the mouths free of placed cells. Taking
more logic into the columns (D, I) or out of the SRAM rows (E, F) crowded
the band between the rows or lengthened the wires. Whatever the runs
changed, the tightest area moved to another regfile edge: J and K put it
over lane 5's regfile on the control-corner side.

Placements drawn with other seeds (``PLACE_SEED``, stages 1 to 8) under the
same 10% reserve:

.. list-table::
   :header-rows: 1

   * - seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - release 1.1
     - 117%, 4.8%
     - 118%, 3.6%
     - 119%, 4.7%
     - 117%, 6.6%
     - 118%, 7.3%
     - 118%, 4.1%
     - 118%, 3.4%
   * - release 1.0 flow with the same reserve
     - 118%, 5.6%
     - overflow 1
     - 119%, 7.6%
     - 118%, 7.6%
     - overflow 4
     - overflow 2
     - 119%, 5.6%

Every 1.1 placement routed with no overflow, and the 1.0 netlist and flow
(with the seed option and the reserve added in a scratch copy) stopped on
three of seven.

Not met: the tightest area
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tightest area stayed between 117% and 122% in every run, against the
target of under 100%. It lies over a regfile within about 4 um of its pin
edge (lanes 5, 6 and 7, all in the south row, in most runs), where only M6
runs horizontally and the global route fills it. The M6 load over the
regfiles fell by 17% (1,688 to 1,395 tracks over the nine loaded
regfiles), but what remains crosses the regfiles by necessity: the write
data and addresses from the corner to lanes 5 to 9, the south chain, scan
and the nets between logic on either side of the back-to-back regfiles of
lanes 6 and 7 and of lanes 8 and 9. The router's figure reads the M6 fill
against a share of the raw capacity, so the reserve does not lower it. Under
100% would need fewer nets across the south regfiles, for example regfiles
that do not stand back to back, or the control corner moved off the south
row, which the frozen outline and SRAM placement do not allow. The best
figure (117%, run H) stays open in ``signoff/pending`` as
``global_route_tightest_area`` (``tb/pending`` until release 1.1).

Before and after
----------------

Release 1.0 from its sign-off records and a rebuild of its layout inputs,
release 1.1 from its release run (``runs/release_1_1.rst``). Global-route figures come from ``make
route_usage`` on each build.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.0
     - release 1.1
   * - global-route capacity held back
     - M2, M3 25%; M4, M5, M7 10%; M6 none
     - M2, M3 25%; M4 to M7 10%
   * - M2 / M3 / M4 at the eight lane boundaries (tracks of capacity)
     - 11% / 12% / 23%
     - 6% / 6% / 16%
   * - M5 / M6 / M7 at the eight lane boundaries
     - 11% / 33% / 8%
     - 4% / 29% / 3%
   * - M6 at the fullest boundary (6|7)
     - 199 of 361 tracks
     - 183 of 313 tracks
   * - M6 over the nine loaded regfiles
     - 1,688 tracks, 58 tight edges
     - 1,395 tracks, 91 tight edges
   * - global-route overflow
     - 0 (3 of 7 seeded placements overflow under the 1.1 reserve)
     - 0 (0 of 7 seeded placements)
   * - tightest area (router)
     - 119%, 5.7% of the die over 100%
     - 117%, 4.8% of the die over 100%
   * - setup at SS (sign-off)
     - +115.8 ps
     - +106.4 ps
   * - worst SRAM-to-``read_q`` setup at SS (router's extraction)
     - +416.0 ps, lane 9 regfile to ``read_q[20]``
     - +365.8 ps, lane 9 regfile to ``read_q[29]``
   * - hold at FF (sign-off)
     - +5.9 ps
     - +6.9 ps
   * - cells, synthesized / placed
     - 18,486 / 22,573
     - 18,699 / 23,040
   * - hold buffers
     - 896, 2.27% of the cell area
     - 1,014, 2.47%
   * - global-route wire M2 / M3 / M4 / M5 / M6 / M7 (mm)
     - 35.1 / 48.5 / 58.6 / 27.2 / 51.6 / 18.5, 239.5 in all
     - 37.4 / 51.1 / 60.0 / 27.0 / 48.0 / 17.8, 241.2 in all
   * - routed wire (sign-off)
     - 243.4 mm
     - 245.9 mm
   * - static drop (sign-off)
     - 1.71% VDD, 2.14% VSS
     - 1.71% VDD, 2.14% VSS
   * - power (sign-off)
     - 128.4 mW
     - 128.4 mW

A tight edge is routed to 85% of its capacity after the reserve, so the 10%
taken off M6 raised their count while the tracks used fell. The write data
still crosses the south regfiles, and the lane 5 regfile carries more
(249 tracks against 209), because lane 5's read logic stands partly in the
control corner west of it. Setup at SS is 9 ps lower and hold at FF 1 ps
higher.
