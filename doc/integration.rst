Integration of dceg
===================

``dceg`` is the derived-clock enable generator of one processor quadrant. The
chip carries four instances of the same hard block, one for each quadrant,
each a flat ASAP7 layout with 20 SRAM macros. From release 2.0 the one
layout comes in two speed grades. Its core runs at 850 MHz or at 1,000 MHz,
and its control port at half the core clock. What the block does at its
ports is specified in :doc:`interface`, and its structure and speed grades
in :doc:`specification`.

Release 2.1 keeps the outline, pins, SRAM arrangement and power grid of
releases 1.3 and 2.0, and adds spare groups and decaps to the 2.0 layout.
Release 2.2 is a metal-only ECO of the 2.1 layout: nine spare cells of the
control corner take the ``STATUS`` clear fix (section Spare cells and
decaps), and no cell, pin or outline changes. What software sees of the
fix, a W1C that clears a sticky bit only if a read at its edge would show
it, is stated in :doc:`interface`, section ``STATUS``; a chip that keeps a
2.1 block keeps the old rule. Its clocks and port budgets
are those of 2.1, and every view but the LEF is written again from the
ECO'd database.
The 2.2 LEF is the 2.1 LEF, the same file. Inside the control corner
the ECO kept its router out of M2 to M6 wherever a narrow band around
2.1's obstructions does not reach, and the hand-off keeps the 2.1 file only
after the abstract written from the ECO'd database is found to have its
size and every ``PIN`` block and to block no area on any layer that the
2.1 LEF leaves free (``scripts/lef_compare.py --covered``, run by
``make eco_views``, ``runs/lef_compare_2_2.rst``). That abstract differs
from 2.1's only by 0.09 um2 on M3 and 0.01 um2 on M4 that it no longer
blocks, which the removed wires of rerouted nets may account for (not
traced). A chip that placed,
wired and checked 2.1 against its LEF takes 2.2 in the same slot with the
same wiring and the same abstract; checks of the merged GDS are run again,
since the GDS differs from 2.1 on V1 to M6 (section Layers changed from
2.1 to 2.2).
The figures of the routed block in these notes come from the release run
of 2.1 at both grades and its own checks (``runs/release_2_1.rst``,
``runs/spares_2_1.rst``), unless marked as another release's. Everything
else follows from the project's constraints, settings and scripts.

Outline and pins
----------------

The block is a rectangle 1.6 times as wide as it is high, 140.724 x
89.640 um, with its origin at the lower left corner. Its rows and macros
keep 2.16 um off every die edge, and its pins stand on the die edge. The
abstract (``dceg.lef``) is ``CLASS BLOCK`` and declares no ``SYMMETRY``.

The outline and every pin are those of release 1.3, ``irq`` included, so a
2.1 instance takes the slot and the wiring of a 1.3 or 2.0 instance at
either grade. The floorplan places each pin from ``flow/pins_1_3.tsv``, a table
printed from the release 1.3 final DEF, and ``make check_floorplan`` holds
each pin to that position.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position
   * - west
     - M4
     - ``root_*``
     - anywhere along the edge
   * - east
     - M4
     - ``out_*``
     - anywhere along the edge
   * - south
     - M5
     - ``clk``, ``axi_clk``
     - 2.66 to 3.66 um from the west edge
   * - south
     - M5
     - ``rst_n``, ``axi_rst_n``
     - 3.66 to 4.66 um
   * - south
     - M5
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 4.66 to 8.16 um
   * - south
     - M5
     - ``s_axi_*``
     - 8.16 to 23.76 um
   * - south
     - M5
     - ``irq``
     - 14.700 um, among the ``s_axi_*`` pins, where release 1.3 put it

Each signal pin is 0.024 um wide and reaches 0.084 um into the die. Pins
stand at least two tracks apart. The pin placer orders them along each edge
to shorten the wires inside, so buses are not in bit order, and each pin's
position must be taken from the abstract. In the abstracts of 2.1 and 2.2
the ``root_*`` pins span y = 9.70 to 47.93 um of the west edge and the
``out_*`` pins y = 26.59 to 60.31 um of the east edge, the ``out_enable``
pins 29.18 to 60.31 um (pin edges, from ``dceg.lef``).

VDD and VSS are pins on M9 only, as straps 1.856 um wide that run the
height of the core, 5.714 um apart for each rail (a seventh of the bump
pitch) and laid from the bump origin (``mesh_width``, ``mesh_pitch`` and
``bump_origin`` in ``flow/settings.tcl``). The bumps land on them (see
Power).

Halo and blockages
------------------

The abstract obstructs M1 to M9 wherever the block has metal, as merged
shapes. The gaps between them are not free tracks, and the top must route
no signal over the block and reach it only at its pins. The M9 straps take
the bumps and must be left clear of the top's own wiring.

Inside the block we keep rows 1.08 um off each SRAM (``macro_halo`` in
``flow/settings.tcl``), and we would use the same halo around the block. A
row piece shorter than 14 um beside a macro gets no tap cell, so a narrower
gap between two instances, or between an instance and another macro, should
stay empty.

Orientation
-----------

Only R0 keeps the clock, reset, scan and control pins at the southwest
corner. A rotation by 90 degrees would put the M4 pins on edges along which
M4 runs, so only the four orientations below are usable.

.. list-table::
   :header-rows: 1

   * - orientation
     - clock and control corner
     - root pins
     - enable pins
     - control, scan, clock pins
   * - R0
     - southwest
     - west
     - east
     - south, at the west end
   * - MY
     - southeast
     - east
     - west
     - south, at the east end
   * - MX
     - northwest
     - west
     - east
     - north, at the west end
   * - R180
     - northeast
     - east
     - west
     - north, at the east end

A mirrored instance changes only where things are, never their timing. The
netlist, SPEF and Liberty views hold in every orientation. Mirroring

- moves the clock entry to the corner in the table, which the chip's clock
  tree must reach instead,
- reverses the order of the pins along the south edge under MY, and along
  the west and east edges under MX,
- moves the M9 straps with the block, so the bump grid must meet them at the
  same distances from the block's own southwest corner, wherever that corner
  lands (see Power).

Power
-----

The block has one supply, VDD, with VSS as its return. It is fed from the
chip's bumps over it, and its static drop is analysed with these bumps as
the only feed points (``[power]`` in ``signoff/dceg.toml`` and
``signoff/dceg_1g.toml``, printed by ``make bump_sources`` from
``scripts/bump_sources.tcl``).

.. list-table:: Bump grid that the drop result assumes
   :header-rows: 1

   * - item
     - value
   * - pitch, each rail
     - 40 um in both directions
   * - VDD against VSS
     - half a pitch (20 um) in both directions
   * - first VSS bump
     - 7.44 um east and 21.0 um north of the core's lower left corner, so
       9.60 and 23.16 um from the die's lower left corner
   * - first VDD bump
     - 27.44 um east and 1.0 um north of the core's lower left corner, so
       29.60 and 3.16 um from the die's lower left corner
   * - bump pad
     - 14.8 um wide
   * - feed point
     - each M9 strap of the bump's rail whose centre line lies under the pad,
       at the bump's centre line (three a bump)

This phase puts a bump row of each rail over each SRAM row and gives VSS
four bump columns. With the phase moved 10 um east and the grid laid again
from it, the drop was 2.08% on VDD and 2.71% on VSS, so VSS keeps only 0.3
point of margin there (runs/power_grid.rst). The M8 and M9 meshes are laid
from ``bump_pitch`` and ``bump_origin`` in ``flow/settings.tcl``, so a
different phase needs a new layout: ``bump_origin`` set to the new phase,
the flow run again from the power grid onwards, ``make bump_sources``
pasted into both sign-off configurations and sign-off's drop analysis run
again. ``scripts/bump_sources.tcl`` stops on any bump that has no strap of
its own rail under it. An instance at one of the four orientations above
needs no new layout as long as the chip's bumps meet it at the same phase in
its own coordinates.

.. list-table:: Supply in the workload test (sign-off, typical corner)
   :header-rows: 1

   * - figure
     - 850 MHz (``dceg``)
     - 1,000 MHz (``dceg_1g``)
   * - total power
     - 128.6 mW, of which 126.2 mW in the SRAMs
     - 150.9 mW, of which 148.1 mW in the SRAMs
   * - current through VDD, returned through VSS
     - 183.7 mA at 0.70 V
     - 215.5 mA at 0.70 V
   * - static drop, VDD and VSS
     - 1.71% and 2.14% of the supply (12.0 and 15.0 mV), against 3%
     - 2.01% and 2.51% (14.1 and 17.6 mV), against 3%

The 1,000 MHz figures take the SRAM power of that grade's limits (2.36 mW a
descriptor RAM, 4.12 mW a regfile) and the workload's activity at 1 ns.

The block takes the whole 3% drop limit of the specification for itself,
since it is flat. Any drop in the chip's supply before the bumps adds to
it.

Clocks
------

``clk`` and ``axi_clk`` enter on the south edge at the southwest corner.
``axi_clk`` is divided from ``clk`` outside the block and must be in phase
with it, at either grade. Every rising edge of ``axi_clk`` coincides with a
rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - grade
     - sign-off level
     - ``clk``
     - ``axi_clk``
   * - 850 MHz
     - ``dceg``; 2.2: ``dceg_w1c``
     - 1,176 ps
     - 2,352 ps
   * - 1,000 MHz
     - ``dceg_1g``; 2.2: ``dceg_w1c_1g``
     - 1,000 ps
     - 2,000 ps

The constraints allow the coinciding edges to reach the two pins up to
20 ps apart either way, and carry that offset as uncertainty between the
clocks (55 ps setup, 30 ps hold) at both grades. The chip's tree must hold
the two pins to that offset at every corner.

The port budgets count from the mean clock arrival at the block's registers,
so the chip's tree should treat each clock pin as a sink with the insertion
delay below. The timing models carry the spread of the tree as their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and
``dceg.clocks.rst`` gives the arrival at each sink group.

.. list-table:: Insertion delay from the clock pin (release 2.1 routed block, the same at both grades)
   :header-rows: 1

   * - clock
     - flop median arrival, SS
     - latest sink, SS
     - flop median arrival, FF
     - latest sink, FF
   * - ``clk``
     - 273.6 ps
     - 282.3 ps
     - 159.2 ps
     - 165.0 ps
   * - ``axi_clk``
     - 288.5 ps
     - 291.0 ps
     - 165.2 ps
     - 166.8 ps

``dceg.clocks.rst`` of the views gives the arrival of every sink group;
the arrivals do not depend on the grade.

In the shift mode the tester drives both clocks at 100 MHz, in phase, over
the same pins, at both grades.

Port budgets and registers
--------------------------

Each budget is the external delay on the far side of the port, against the
mean clock arrival at the block's registers. Each interface keeps the same
share of its clock's period at both grades, which the specification derives
from its delays at 850 MHz. The early delay is 0 on every port. The block
is signed off with a BUFx2_ASAP7_75t_R driving each data input, a
BUFx4_ASAP7_75t_R driving each clock and 3 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, 850 MHz
     - func, 1,000 MHz
     - shift
   * - ``root_*``
     - ``clk``
     - 470.4 ps
     - 400 ps
     - 3,000 ps
   * - ``out_*``
     - ``clk``
     - 650.3 ps
     - 553 ps
     - 3,000 ps
   * - ``s_axi_*``, ``irq``
     - ``axi_clk``
     - 1,060.8 ps
     - 902 ps
     - 3,000 ps
   * - ``scan_in[6:0]``, ``scan_out[6:0]`` (the ports carry nothing in
       func)
     - ``clk``
     - 353 ps
     - 300 ps
     - 3,000 ps
   * - ``scan_in[7]``, ``scan_out[7]`` (the ports carry nothing in func)
     - ``axi_clk``
     - 706 ps
     - 600 ps
     - 3,000 ps
   * - ``rst_n``, ``axi_rst_n``: arrival, not counting clock latency; no
       hold check
     - none
     - within 1,176 ps
     - within 1,000 ps
     - as func

Every output is driven by a flop through a buffer of its own, and every
input reaches a flop through its own buffer and a few gates at most. The registers below carry their RTL names.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - register at the port
   * - ``root_enable``, ``root_select``, ``root_step``
     - in
     - ``u_root.enable_reg``, ``select_reg``, ``step_reg``
   * - ``root_valid``
     - in
     - the sequencer's accept logic (``u_seq``) and the enable of the root
       register's clock gate
   * - ``root_ready``
     - out
     - ``u_seq.ready_q``
   * - ``out_ready``
     - in
     - the output stage's beat and snapshot control (``u_out.next_beat``,
       ``u_out.snap_full`` and others)
   * - ``out_valid``, ``out_beat``, ``out_enable``
     - out
     - ``u_out.valid_q``, ``beat_q``, ``enable_q``
   * - ``s_axi_awaddr[13:2]``, ``s_axi_araddr[13:2]``
     - in
     - ``u_axi.addr_q`` (bits 1 and 0 are not read)
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - ``u_axi.data_q``, ``strb_q``
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_arvalid``
     - in
     - ``u_axi.state``, the ready flops and the address register
   * - ``s_axi_bready``, ``s_axi_rready``
     - in
     - ``u_axi.state``, ``bvalid_q``, ``rvalid_q``
   * - ``s_axi_awready``, ``s_axi_wready``
     - out
     - ``u_axi.write_ready_q`` (both)
   * - ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid``, ``s_axi_rdata``
     - out
     - ``u_axi.arready_q``, ``bvalid_q``, ``rvalid_q``, ``rdata_q``
   * - ``s_axi_bresp[1]``, ``s_axi_rresp[1]``
     - out
     - ``u_axi.slverr_q`` (both); bit 0 of each is tied to 0
   * - ``irq``
     - out
     - ``u_axi.u_irq.irq_q``
   * - ``rst_n``
     - in
     - reset synchronizers ``u_rst_core`` (``clk``) and ``u_rst_core_axi``
       (``axi_clk``)
   * - ``axi_rst_n``
     - in
     - reset synchronizer ``u_rst_axi`` (``axi_clk``)
   * - ``scan_in[i]``
     - in
     - first flop of chain ``i``
   * - ``scan_out[i]``
     - out
     - last flop of chain ``i``, through an AND with ``scan_en``
   * - ``scan_en``
     - in
     - scan enable of every scan flop and test enable of every clock gate

Resets
------

The two domains need no order between their resets. Each reset is asserted
asynchronously and released through its own synchronizer, and the interface
specification states what a reset of either domain alone does and when its
ports accept again. At power-on both resets are asserted together and held
for at least 6 cycles of each domain's own clock, which is 12 cycles of
``clk``, with both clocks running. The resets act through synchronous
logic behind the synchronizers, so no register takes its reset value
without clock edges. They may then be released in either order, and the
testbench releases them in both.

- With ``axi_rst_n`` released first, the control port serves register
  accesses while the core is still in reset. Memory-window accesses wait
  until the core has left reset, and ``STATUS.core in reset`` shows when.
- With ``rst_n`` released first, the core stays stopped until software sets
  ``run``.
- After both resets ``STATUS`` reads 0x10 (state invalid), so software loads
  the state memory before the first step.

Release 2.2 adds three ``clk`` flops without reset, built from spare flops
(``order_shown``, ``sequence_shown`` and ``break_shown``, section Spare
cells and decaps). Each copies its sticky bit, so in a core reset they are
known from the 5th ``clk`` edge after ``rst_n`` falls, within the reset's
12 ``clk`` cycles. They act only on the clear terms of those bits, so no
output depends on them while the reset holds (``runs/reset_check_2_2.rst``).

Scan
----

The block has 8 scan chains of SDFHx1 flops. In the shift mode ``scan_en``
is high, the tester drives both clocks at 100 MHz in phase, and every clock
gate is held open through its test enable.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length (flops)
   * - 0 to 6
     - ``clk``
     - 401 or 402 in release 2.1 (393 or 394 in 2.0)
   * - 7
     - ``axi_clk``
     - 145 in release 2.1 (141 in 2.0; the five interrupt flops included)

The chains are stitched by location after the first placement, so their
order and lengths come from the layout's chain report, and each layout
has its own. From release 2.1 each chain also holds the spare flops of its
clock. SDFHx1 has only an inverted output, so each stage inverts and
a chain of odd length returns its input inverted. The flops of the reset synchronizers are on no chain.
``scan_out`` is low while ``scan_en`` is low.

Release 2.2 keeps the chains of 2.1: the same flops in the same order and
the same lengths, since the ECO moved no cell and rewired no scan input,
scan enable or clock pin (``runs/eco_w1c.rst``; the scan shift simulation of
the ECO'd netlist passes through all eight chains, ``runs/release_2_2.rst``).
Three spare flops of chains on ``clk`` now hold the shown copies of the
sticky bits and their D pins take functional values, so in capture they load
those values where 2.1 loaded a tied low. Test patterns generated for 2.1
expect the tied-low capture in those three cells and must be generated again for
2.2; the shift itself is unchanged.

In an open-timer session with a ``shift`` hand-off SDC the registers behind
clock gates show as unconstrained, because the timer passes no edge through
a clock gate whose test enable is held at 1. Sign-off times them, and so do
the shift-mode timing models.

Spare cells and decaps
----------------------

From release 2.1 the layout holds 62 spare groups for a later metal-only
fix and decaps in the free sites of the rows. Each group holds 13 cells of
1.15 um2, with these inputs as placed in 2.1 (nine of them are used by the
2.2 ECO, which takes them off their ties, below):

.. list-table::
   :header-rows: 1

   * - cells of a group
     - inputs
   * - ``inv_r`` and ``inv_l``: INVx1, RVT and LVT
     - tied low
   * - ``nand_r`` and ``nand_l``: NAND2xp5, RVT and LVT
     - tied high
   * - ``nor_a`` and ``nor_b``: NOR2xp33, RVT
     - tied low
   * - ``aoi``: AOI22xp5, ``oai``: OAI22xp5, ``xor``: XOR2xp5, ``buf``: BUFx2, all RVT
     - tied low
   * - ``flop``: SDFHx1, RVT, the design's scan flop
     - D tied low, SE on ``scan_en``, on a scan chain of its clock
   * - ``tie_lo``: TIELOx1 and ``tie_hi``: TIEHIx1, RVT
     - (drive the group's nets ``GROUP_low`` and ``GROUP_high``)

Instances are named ``GROUP_ROLE``, such as ``spare_x03_y02_nand_l``. The
combinational outputs of the free spares are open; in 2.2 the six used
NOR2 and inverters each drive a load (``spare_outputs`` in
``build/eco/flow/check_floorplan_routed.rpt``, ``make eco_check_floorplan``). The combinational cells and the ties are
``dont_touch`` in the database, and no repair has sized or moved them. A
spare flop is clocked by an ungated branch of ``clk``, or of ``axi_clk`` in
the AXI part of the control corner, and sits on a chain of that clock, so a
fix that uses it takes its output from the chain (the flop's ``QN`` and the
next scan input) and rewires its D. A fix that uses a spare keeps the
cell's name, since a renamed cell counts as removed and added in
sign-off's frozen checks, and lists it in ``eco/spares_used.txt``; the
spare checks of the floorplan and the equivalence check read that list
and hold a listed spare to the rules of a used one (off its tie nets,
flops still on their chain and clock) instead of those of a free one.

The groups stand at the points of an 11 x 7 grid of 12.40 x 12.19 um, two a
grid cell in the control corner, moved into the nearest room of their cell
where the point lies on an SRAM, its halo, a channel or a mouth. No register
is more than 8.61 um from a group centre. The table below is printed from
the routed database by ``make spare_table``, and the picture by ``make
picture`` (green: core, magenta: control corner, cyan: its AXI part).

.. image:: layout_spares.png
   :width: 100%

.. include:: spare_groups.rst

The rows hold 15,575 decaps of 2,888.7 um2 (DECAPx10 to DECAPx1, RVT) in
every gap wide enough for one, and fillers in the rest. They carry M1
shapes only, stay in the DEF and the GDS, and are not in the netlist view.

The ``STATUS`` clear fix of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 makes the fix listed here as foreseen since release 2.1 (the
W1C of an event that the core raises in the last ``clk`` cycle before the
clear) on these spares. The three sticky bits are ``u_seq.info_valid``
(order error), ``u_seq.sequence_q`` and ``u_seq.break_q``. Each takes a
spare flop that holds it one ``clk`` cycle earlier, a NOR2 that gates the
clear with it and an inverter that feeds the gated clear into the bit's
clear term (:doc:`specification`, section STATUS clear ECO). The groups
are those named for the fix: the flops of ``spare_x00_y02_w``,
``spare_x00_y02_e`` and ``spare_x01_y01_w``, and the gates of
``spare_x00_y01_e`` (a group of the AXI part beside the bits, whose
flop is on ``axi_clk`` but whose gates serve any clock) and
``spare_x01_y01_w``.

.. list-table:: Spares used in release 2.2 (``eco/spares_used.txt``)
   :header-rows: 1
   :widths: 30 70

   * - spare
     - use
   * - ``spare_x00_y02_e_flop``
     - order error one ``clk`` cycle earlier (D on the bit's value; SI,
       SE, clock and chain unchanged)
   * - ``spare_x00_y01_e_nor_a``
     - order error clear gated by that flop
   * - ``spare_x00_y01_e_inv_l``
     - its complement, into the clear term of ``u_seq.info_valid``
   * - ``spare_x00_y02_w_flop``
     - sequence error one ``clk`` cycle earlier
   * - ``spare_x00_y01_e_nor_b``
     - sequence error clear gated by that flop
   * - ``spare_x00_y01_e_inv_r``
     - its complement, into the clear term of ``u_seq.sequence_q``
   * - ``spare_x01_y01_w_flop``
     - break one ``clk`` cycle earlier
   * - ``spare_x01_y01_w_nor_a``
     - break clear gated by that flop
   * - ``spare_x01_y01_w_inv_l``
     - its complement, into the clear term of ``u_seq.break_q``

The picture shows the sequencer's part of the control corner after the
ECO (``make eco_picture``, from ``12_w1c.def``): the used spares and the
three sticky bits highlighted, and the wires of the six new nets.

.. image:: layout_eco_2_2.png
   :width: 80%

Each used cell keeps its name, master, place and orientation. The groups
keep their other cells and their ties, so 9 of the 806 spare cells are
used and 797 remain free. The table of spare groups above is printed from the
release 2.2 database with the used spares marked:

.. include:: spare_groups_2_2.rst

Layers changed from 2.1 to 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO rewires cells in place and reroutes 19 nets on M2 to M6 inside the
control corner. ``make gds_layers`` compared the 2.1 and 2.2 GDS layer by
layer (``scripts/gds_layers.py``, XOR of each layer's shapes under the top
cell, on the GDS files of ``make gds`` and ``make eco_layout``;
``runs/eco_gds_2_2.rst``). Shapes differ on ten layers,
and a metal-only respin of 2.1 makes these masks:

.. list-table::
   :header-rows: 1

   * - layer (GDS layer/datatype)
     - XOR shapes
     - XOR area
   * - V1 (21/0)
     - 48
     - 0.016 um2
   * - M2 (20/0)
     - 182
     - 0.325 um2
   * - V2 (25/0)
     - 98
     - 0.032 um2
   * - M3 (30/0)
     - 208
     - 1.100 um2
   * - V3 (35/0)
     - 42
     - 0.018 um2
   * - M4 (40/0)
     - 86
     - 0.754 um2
   * - V4 (45/0)
     - 18
     - 0.010 um2
   * - M5 (50/0)
     - 32
     - 0.754 um2
   * - V5 (55/0)
     - 2
     - 0.002 um2
   * - M6 (60/0)
     - 3
     - 0.005 um2

Every base layer (wells, fins, gates, active, the local interconnect, V0
and M1), V6 to M9, the pin and label layers and the boundary are the same
in both files; so are the cells' own layouts, which the GDS keeps as
instances.

Timing views
------------

The Liberty models ``dceg.MODE.CORNER.lib`` exist for both modes at SS, TT
and FF. A model's arcs are times against its clock pins, which the period
does not enter, so one set serves both grades. Each was written with one
corner loaded, from the mode's 850 MHz hand-off SDC without its drivers, so
the top applies its own drivers. When the models are used:

- Apply the block's cell derates (5% early and late) to the instance, as a
  global ``set_timing_derate -cell_delay`` does. The setup and hold arcs
  already contain them and a cell derate leaves them alone, but the
  clock-to-output arcs contain none. Without the derate those arcs are 5%
  of their length optimistic, late and early.
- Clock uncertainty is not in the models.
- The reset pins reach only the asynchronous resets of the reset
  synchronizers' flops. Their recovery checks appear in the models as
  setup arcs (``setup_rising``): ``rst_n`` against ``clk`` and
  ``axi_clk``, ``axi_rst_n`` against ``axi_clk``. The models carry no hold
  or removal arc for either pin, so the release of a reset is bounded from
  one side only at the top. The constraints' own bound on the reset
  arrival, which ignores clock latency, cannot be carried by a model.
- ``s_axi_wready`` and ``s_axi_rresp[1]`` repeat ``s_axi_awready`` and
  ``s_axi_bresp[1]``, and each of the four has a buffer of its own, so no
  port's model depends on another port's load. ``dceg.compare.rst`` gives
  the worst difference of each kind of arc against the flat timing at each
  grade. Every one was within 5 ps on the routed block of release 2.1 and
  on the ECO'd block of release 2.2, at both grades.

The hand-off SDC is written for each grade and mode: ``dceg.func.850.sdc``,
``dceg.shift.850.sdc``, ``dceg.func.1000.sdc`` and ``dceg.shift.1000.sdc``.
Each holds one grade's periods and budgets and times the block by itself
with the netlist and SPEF views and the kit's libraries. They are plain
SDC, with the reference pins of the port budgets named, and need none of
the project's scripts. The two ``shift`` files differ only in the bound on
the reset arrival, one core period of their grade.

Timing models of 2.2 against 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every timing model of 2.2 differs from its 2.1 file in text, but only by
fractions of a picosecond. ``make lib_compare`` (``scripts/lib_compare.py``)
compared each Liberty file of ``build/eco/views`` with the file of the
same name in ``build/views``, arc by arc and table by table, for both modes
at SS, TT and FF (``runs/lib_compare_2_2.rst``). The two releases have the
same cell, pins and arcs in every file, 729 arcs in each func model and 745
in each shift model. The table indices, pin capacitances and transition and
load limits are also unchanged. The compared files are those of the release
run: the MD5 of each of the twelve equals the one that
``runs/release_2_2.rst`` gives for 2.2 and ``runs/release_2_1.rst`` for 2.1.
An arc counts as changed below when any value of its delay, transition or
constraint tables differs.

.. list-table:: Largest change of any table value between 2.1 and 2.2
   :header-rows: 1

   * - model
     - arcs changed
     - any arc
     - setup and hold arcs
     - clock tree path arcs
   * - func SS
     - 539 of 729
     - 0.61 ps
     - 0.21 ps
     - 0.12 ps
   * - func TT
     - 542 of 729
     - 0.39 ps
     - 0.15 ps
     - 0.10 ps
   * - func FF
     - 538 of 729
     - 0.24 ps
     - 0.12 ps
     - 0.08 ps
   * - shift SS
     - 553 of 745
     - 0.61 ps
     - 0.21 ps
     - 0.12 ps
   * - shift TT
     - 556 of 745
     - 0.39 ps
     - 0.15 ps
     - 0.10 ps
   * - shift FF
     - 551 of 745
     - 0.24 ps
     - 0.12 ps
     - 0.08 ps

In every model the largest change is on the same arc, the clock-to-output
arc of ``s_axi_rdata[4]`` from ``axi_clk``. Its early and late delays both
grow, by 0.61 and 0.57 ps at SS. No arc of another pin moved by more than
0.21 ps (``s_axi_rdata[3]`` and the hold arc of ``out_ready``, at SS), and
no port's arc by as much as 1 ps. That arc moves because rerouted nets
of the ECO now run on the tracks beside the output net of its flop and
two ``axi_clk`` tree nets above it, which gained 0.02 to 0.07 fF
(``runs/lib_compare_2_2.rst``, section Cause of the largest change). The setup and hold figures are those
of the hold arc of ``out_ready``, and the clock tree figures those of the
``max_clock_tree_path`` arc of ``axi_clk`` at SS and of ``clk`` at TT and
FF, which grow. Since a table lookup
interpolates between the points compared, a chip timed with the 2.1
models sees each port arc move by no more than these figures with 2.2,
at any input transition and load within the tables. One set of models
serves both grades, so this holds at 850 and 1,000 MHz. Most changes are a
few steps of the 0.01 ps to which the tables are written.

Estimates
---------

The SRAMs have abstract views and a typical-only Liberty view, which every
corner reads with 10% derate either way. The following figures rest on them
and are estimates:

- every slack whose path starts or ends at an SRAM, and the SRAM clock
  offsets and macro hold slack of ``dceg.clocks.rst`` (the port arcs of the
  models start and end at flops and pass no SRAM)
- the power and supply current above and the static drop, which add the
  specification's 2.0 mW for each descriptor RAM and 3.5 mW for each
  regfile to the SRAMs' own Liberty power

How the views were made
-----------------------

``make views`` writes every view from the routed database. One LEF, GDS,
netlist and SPEF set serves both grades. Each SPEF view and timing model is
written in a session of its own, at one corner and in one mode, so that no
figure of another corner can reach it. Only the hand-off SDC is written
with all three corners loaded, so that its reference pins hold at each.
``runs/views.rst`` records the checks on the views of 2.1.

The 2.2 views are written by ``make eco_views`` with the same targets and
scripts into ``build/eco/views``, from ``build/eco/final``, whose
``11_final.*`` files are links to the ECO stage's results
(``build/eco/flow/12_w1c.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``). The
headers of the 2.2 hand-off SDC and the clock report therefore name
``build/eco/final/11_final.odb`` and ``11_final.spef``, which there are the
ECO'd database. The 2.2 ``dceg.lef`` is a copy of 2.1's, made only when
the abstract written from the ECO'd database
(``build/eco/views/work/written/dceg.lef``) passes
``scripts/lef_compare.py --covered`` against it. ``make eco_views`` also
compares the timing models with 2.1's (``runs/lib_compare_2_2.rst``); the
release run records the view checks of 2.2 (``runs/release_2_2.rst``).

.. list-table::
   :header-rows: 1

   * - view
     - made by
   * - ``dceg.lef``
     - ``write_abstract_lef`` on the routed database; in 2.2 the 2.1 file,
       kept once the ECO'd database's abstract is found to lie within it
   * - ``dceg.v``, ``dceg.gds``
     - copies of the final netlist (fillers removed) and the merged GDS
   * - ``dceg.SS.spef``, ``dceg.TT.spef``, ``dceg.FF.spef``
     - extraction of the routed database, one session a corner; ASAP7 has
       one set of extraction rules, so the three hold the same parasitics
   * - ``dceg.MODE.GRADE.sdc`` (``dceg.func.850.sdc`` to
       ``dceg.shift.1000.sdc``)
     - ``scripts/handoff_sdc.tcl``, once for each grade and mode: the
       project's constraints of the mode read with ``GRADE`` set, with the
       reference pins that sign-off's SDC procedure (``at_mean_arrival``) chooses on the routed block at
       SS, TT and FF written by name, and checked to give the same
       constraints as the project's file
   * - ``dceg.MODE.CORNER.lib``
     - ``write_timing_model``, one session a mode and corner, from the
       mode's 850 MHz hand-off SDC without its ``set_driving_cell`` lines
   * - ``dceg.clocks.rst``
     - ``scripts/clock_report.tcl``, as ``make clock_report`` runs it, on the
       routed database with its extraction, once at 850 MHz, since its
       arrivals, skews and same-edge hold slacks do not follow the period
   * - ``dceg.compare.rst``
     - ``make compare_views``: port slacks of each model against the flat
       timing of the routed block at the same mode and corner, at each grade
