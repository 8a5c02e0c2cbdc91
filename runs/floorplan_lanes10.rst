Floorplan for ten lanes
=======================

At 10 lanes the block holds 20 SRAMs in the outline that the 10-lane
synthesis gives (136.404 x 85.320 um of core, runs/synthesis_lanes10.rst).
The 8-lane floorplan put each lane's regfile and descriptor RAM side by side
with one channel between them. Five such pairs with 3.24 um channels need
about 132 um, and the south row has 114.8 um east of the 21.6 um control
corner, so that arrangement no longer fits.

Arrangement
-----------

Two lanes form a group along the row: regfile, channel, a stack of the two
descriptor RAMs, channel, regfile. The outer RAM of a stack (at the core
edge) has its pins on the west side and faces the first lane's regfile, and
the inner RAM has its pins on the east side and faces the second lane's
regfile. The fifth lane of a row stands as regfile, channel, descriptor RAM.
Lanes 0 to 4 stand in that order along the north edge and lanes 5 to 9 along
the south edge, so each lane's SRAMs stand in front of its datapath.

The plan's own arrangement faced each stack with one regfile and left one
pair of regfiles facing each other, which puts 338 and 416 pins into its
channels. Facing the two RAMs of a stack in opposite directions gives each
lane a channel of its own with the pins of exactly one regfile (208) and one
descriptor RAM (65), the load of the 8-lane channels, which routed clean at
4.16 um in the south row. It costs a fifth channel in each row.

.. list-table::
   :header-rows: 1

   * - item
     - north row
     - south row
   * - lanes
     - 0 to 4
     - 5 to 9
   * - SRAMs and channels
     - 109.99 um
     - 109.99 um
   * - room (core width, less the control corner in the south)
     - 136.40 um
     - 114.80 um
   * - space between groups and at the row ends
     - 6.60 um
     - 1.20 um
   * - pins a channel (inputs)
     - 273 (178)
     - 273 (178)

A channel holds the M4 pin stubs of both its SRAMs, the cells that drive
and receive them, and the hold buffers of the 178 inputs. With the SRAM
clocks 20 to 40 ps ahead of the flops, the routed block needs very few hold
buffers on SRAM inputs: in the run with output port buffers, 11 of the 938
hold cells sit on a net that reaches an SRAM pin. The channel width is
therefore set by the routing at the channel mouths, not by buffer area.

Runs
----

Every run went from the synthesized netlist to a routed block with the flow
as committed at the time (``make gds``). Slacks are the router's extraction
at SS (setup) and FF (hold).

.. list-table::
   :header-rows: 1

   * - run
     - channel
     - global route overflow
     - router violations
     - setup SS (ps)
     - hold FF (ps)
   * - first netlist
     - 4.32 um
     - 0
     - 0
     - +101.1
     - +7.4
   * - netlist after the control-port change
     - 4.32 um
     - 3 to 4, stopped
     - not run
     - 
     - 
   * - same netlist
     - 4.86 um
     - 0
     - 0
     - +41.6
     - +6.3
   * - with output port buffers
     - 4.86 um
     - 0
     - 0
     - +104.9
     - +5.1

The run at 4.32 um that stopped left its overflow on M2 and M4 at the mouths
of the SRAM rows, for example::

   comment: capacity:28 usage:28 congestion:1
   bbox = (57.0000, 30.7800) - (57.5700, 31.3500) on Layer -

The router put its tightest area at (41.0, 70.7) to (43.3, 73.0) um, at
118% of what detailed routing can fill.

Those edges lie where the nets of a lane's channel leave it and turn toward
the lane's datapath (x = 57 um above the lane 6 regfile, x = 41 to 43 um
below the lane 1 stack). The first netlist routed at the same width, so
4.32 um was at the edge. At 4.86 um (90 sites) the same netlist routed with
no overflow, and the south row keeps 1.2 um between its groups.

The first routed run was signed off whole to take the figures of the
physical checks before the grid was reworked (``signoff run
signoff/dceg.toml -j 8 --out build/signoff_base``). Its bench, coverage,
mutants, gatesim and equivalence items ran on sources that changed during
the run and are not quoted. The physical checks passed: setup +109.7 ps at
SS, hold +6.2 ps at FF, static drop 2.78% (19.4 mV) at 128.5 mW, no router
violation, LVS clean and 114,962 DRC markers in the stock classes.

Floorplan check
---------------

``make check_floorplan`` now also holds the starting utilization (read from
the scan-swapped DEF, before any buffer is added) to 52% within a point, and
checks that each lane's regfile and descriptor RAM face one channel between
3.24 um and the set width. On the placed design all 22 items pass, among
them::

   PASS start_utilization: 51.89% at the start of placement (52% within a point), cells 2820.8 um2, macros 3218.6 um2; 0 unknown masters
   PASS macro_edge: lanes 0 to 4 north, the rest south, flush or stacked on a flush RAM; 0 off
   PASS lane_channels: each lane's SRAMs face one channel of 3.24 to 4.32 um; widths 4.32 4.33; 0 faults

A copy of the placed DEF with the lane 6 descriptor RAM turned to face west
(orientation N in place of FN), checked against the 8-lane scan-swapped DEF
as the starting point, failed both new items and exited 1::

   FAIL start_utilization: 42.51% at the start of placement (52% within a point), cells 2372.2 um2, macros 2574.9 um2; 0 unknown masters
   FAIL lane_channels: each lane's SRAMs face one channel of 3.24 to 4.32 um; widths 18.95 4.32 4.33; 1 faults {lane 6: regfile pins west, RAM pins west, 18.95 um}
   CHECK FAIL: 2 checks failed on build/check_fail/6_place_repair_bad.def

Not checked here: the static drop and the DRC markers of the reworked grid,
which runs/power_grid.rst records.
