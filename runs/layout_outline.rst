Layout outline from the first synthesis
=======================================

The first full synthesis of the RTL at 8 lanes gave about 15,000 cells and
2,575 um2 of SRAMs (runs/synthesis.rst). That is far below the 48,000 placed
cells that the plan's 167 x 104 um outline was drawn for. We placed the
netlist in the planned outline and in the outline that the rule of the plan
gives, and tried the rule at 10 lanes as well. Each run went from the netlist
through placement with repair, at SS with ideal clocks, with the layout flow
as it stands in flow/.

Outline by the rule
-------------------

The synthesis record gives (2,376.6 x 1.25 + 2,574.9) / 0.52 = 10,664 um2 at
8 lanes. At 1.6:1 and on the grid that is 302 rows by 2,419 sites, 130.63 x
81.54 um, which flow/settings.tcl now holds. The SRAMs then stand as follows:

- North: the four lanes at a 32.7 um pitch, with 6.48 um pin channels. The
  descriptor RAMs stand 1.02 um and the regfiles 1.70 um below the core edge,
  the nearest rows at which their M4 pins meet the tracks.
- South: the four lanes east of the 21.6 um control-port corner, at a 27.3 um
  pitch. Their channels narrow to 4.16 um, and a lane's regfile nearly abuts
  the next lane's descriptor RAM.

The floorplan check passes all 18 items there, and setup is met with room at
placement::

   clk      setup wns    106.6 ps  tns        0.0 ps  failing endpoints 0
   axi_clk  setup wns    359.8 ps  tns        0.0 ps  failing endpoints 0
   PASS utilization: 48.2% of a 130.6 x 81.5 um core (bounds 44% to 60%), cells 2558 um2, macros 2575 um2

The worst clk path starts at the state regfile of lane 3
(``g_lane[3].u_lane.u_state.u_macro``, read data 240 ps after the clock with
the SRAM derate) and runs through the divider's count increment and 17-bit
period compare (19 cells) to ``g_lane[3].u_lane.e_count_next[8]``, 992 ps of
the 1,176 ps period. Next come the 576:1 read ports, from the parent index in
``desc_q`` to ``e_a_value`` of each lane. The worst axi_clk path runs from
``scan_en`` to the read data register ``u_axi.rdata_q[25]``.

.. list-table::
   :header-rows: 1

   * - run
     - core (um)
     - placed utilization
     - clk WNS (ps)
     - axi_clk WNS (ps)
     - hold, ideal clocks, SS / FF (ps)
     - floorplan check
   * - planned outline
     - 167.18 x 104.49
     - 29.8%
     - 147.3
     - 369.7
     - -1.0 / -7.3
     - fails on utilization
   * - outline by the rule
     - 130.63 x 81.54
     - 48.2%
     - 106.6
     - 359.8
     - -3.9 / -9.1
     - passes

The planned outline was tried on an earlier netlist of the same RTL (15,023
cells), the outline by the rule on the latest one (15,022 cells).

Ten lanes
---------

``LANES`` = 10 comes nearest the planned cell count, and the synthesis record
chooses it. Our first try took its netlist (18,496 cells, 20 SRAMs) into a
core of 141.70 x 88.56 um (328 rows by 2,624 sites). Five SRAM pairs do not
fit beside the control-port corner on the south edge there, and the
floorplan stops::

   Error: floorplan.tcl, 153 lane 5 SRAMs leave a channel of 0.921 um in a pitch of 24.0192 um

The synthesis record's own outline at 10 lanes, 144.29 x 90.18 um, leaves
about 1.4 um, still under the 3.24 um least channel. Five pairs with 3.24 um
channels and the 21.6 um corner need a core about 153 um wide, which at
1.6:1 is 46% full rather than 52%. At 10 lanes the outline rule, the corner
or the arrangement of the south row has to change, which is a change to the
architecture. The same flow placed 10 lanes in the planned outline without
fault, 5 pairs along each edge.

Not checked: routing of the narrow south channels, which waits for the
router, and timing with a clock tree.
