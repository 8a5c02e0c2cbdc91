Integration of dceg
===================

``dceg`` is the derived-clock enable generator of one processor quadrant. The
chip carries four instances of the same hard block, one for each quadrant,
each a flat ASAP7 layout with 20 SRAM macros. From release 2.0 the one
layout comes in two speed grades. Its core runs at 850 MHz or at 1,000 MHz,
and its control port at half the core clock. What the block does at its
ports is specified in :doc:`interface`, and its structure and speed grades
in :doc:`specification`.

Release 3.0 laid out anew, with the flow of release 2.1, RTL that holds
two changes. The ``STATUS`` clear fix that release 2.2 made as a
metal-only ECO on spare cells is part of the RTL, and the control port
carries out a request only at its handshake (:doc:`specification`,
sections STATUS clear and AXI handshake). What software sees of them is
stated in :doc:`interface`, sections Address map and Control port.
Release 3.1 is the same RTL laid out again by a flow that also holds each
lane's read logic in its column after placement. The layout keeps the
outline, pin positions, SRAM places, power grid and spare grid of 2.1,
and is signed off at the levels ``dceg`` (850 MHz) and ``dceg_1g``
(1,000 MHz). A chip that wired 3.0 or 2.2 takes the LEF, GDS, netlist,
SPEF, Liberty and SDC views of 3.1 together (sections Moving from release
3.0 and Moving from release 2.2). The ECO files of release 2.2 stay in
``eco/`` and run in a checkout of commit 5be1597.

The figures of the routed block in these notes come from the sign-off
runs of 3.1 at both levels and from the project's own checks of the same
layout, which ``make signoff`` runs after sign-off. These write
``check_targets_850.rpt``, ``check_targets_1000.rpt``,
``check_floorplan_routed.rpt``, ``5_scan_chains.rpt`` and
``11_final_decaps.rpt`` in ``build/flow``, and ``dceg.clocks.rst`` and
``dceg.compare.rst`` of the views. The comparison of the views with 3.0's
is recorded in ``runs/handoff_3_1.rst``, and that of 3.0's with 2.2's in
``runs/handoff_3_0.rst``. Figures of other releases are marked as such,
and everything else follows from the project's constraints, settings and
scripts.

Outline and pins
----------------

The block is a rectangle 1.6 times as wide as it is high, 140.724 x
89.640 um, with its origin at the lower left corner. Its rows and macros
keep 2.16 um off every die edge, and its pins stand on the die edge. The
abstract (``dceg.lef``) is ``CLASS BLOCK`` and declares no ``SYMMETRY``.

The outline and every pin are those of release 1.3, ``irq`` included, so a
3.1 instance takes the slot of a 1.3, 2.0, 2.1, 2.2 or 3.0 instance at either
grade. The floorplan places each pin from ``flow/pins_1_3.tsv``, a table
printed from the release 1.3 final DEF, and ``make check_floorplan`` holds
each pin to that position (378 signal pins on their layer and box in the
routed 3.1 layout, ``check_floorplan_routed.rpt``).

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
position must be taken from the abstract. In the abstracts of 2.1, 2.2,
3.0 and 3.1 the ``root_*`` pins span y = 9.70 to 47.93 um of the west edge and the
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

.. list-table:: Supply in the workload test (3.1 sign-off at each level, typical corner)
   :header-rows: 1

   * - figure
     - 850 MHz (``dceg``)
     - 1,000 MHz (``dceg_1g``)
   * - total power
     - 128.6 mW, of which 126.2 mW in the SRAMs
     - 150.9 mW, of which 148.1 mW in the SRAMs
   * - current through VDD, returned through VSS (total power at 0.70 V)
     - 183.7 mA
     - 215.6 mA
   * - static drop, VDD and VSS
     - 1.71% and 2.14% of the supply (12.0 and 15.0 mV), against 3%
     - 2.01% and 2.51% (14.1 and 17.6 mV), against 3%

The drop is largest at the descriptor RAMs of lanes 9 (VDD) and 7 (VSS)
at both grades. The 1,000 MHz figures take the SRAM power of that grade's
limits (2.36 mW a descriptor RAM, 4.12 mW a regfile) and the workload's
activity at 1 ns.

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
     - ``dceg``
     - 1,176 ps
     - 2,352 ps
   * - 1,000 MHz
     - ``dceg_1g``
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

.. list-table:: Insertion delay from the clock pin (3.1 routed block, ``dceg.clocks.rst``, the same at both grades)
   :header-rows: 1

   * - clock
     - flop median arrival, SS
     - latest sink, SS
     - flop median arrival, FF
     - latest sink, FF
   * - ``clk``
     - 269.3 ps
     - 281.4 ps
     - 157.2 ps
     - 164.6 ps
   * - ``axi_clk``
     - 277.8 ps
     - 280.1 ps
     - 159.7 ps
     - 162.4 ps

``dceg.clocks.rst`` of the views gives the arrival of every sink group;
the arrivals do not depend on the grade. The SRAM clock pins hang on the
``clk`` tree ahead of the flop median, which eases hold at the SRAM inputs
(:doc:`specification`, section Clock tree). Their lead and the spread of
each tree are below.

.. list-table:: Spread of the clock trees (3.1 routed block)
   :header-rows: 1

   * - figure
     - SS
     - FF
     - source
   * - ``clk`` flops against their median
     - -11.3 to +12.1 ps
     - -9.2 to +7.4 ps
     - ``dceg.clocks.rst``
   * - ``clk`` SRAMs ahead of the flop median
     - 26.3 to 37.3 ps
     - 13.6 to 21.8 ps
     - ``dceg.clocks.rst``
   * - ``clk`` skew, SRAM pins included
     - 50.1 ps
     - 29.8 ps
     - ``check_targets_850.rpt`` (limit 80 ps)
   * - ``axi_clk`` flops against their median
     - -1.2 to +2.4 ps
     - -1.4 to +2.7 ps
     - ``dceg.clocks.rst``
   * - ``axi_clk`` skew
     - 3.6 ps
     - 4.1 ps
     - ``check_targets_850.rpt`` (limit 80 ps)
   * - port registers against the mean arrival, ``clk`` / ``axi_clk``
     - 10.7 / 0.9 ps
     - 8.3 / 2.4 ps
     - sign-off, ``port_skew``

The early SRAM clock leaves wide hold slack on the paths that the SRAMs'
read data starts, at worst 146.5 ps at SS and 163.2 ps at FF
(``dceg.clocks.rst``).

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
     - ``u_axi.state``, the ready flops and the address register, and
       from 3.0 at the handshake the registers that a request writes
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

Slack at sign-off
~~~~~~~~~~~~~~~~~

The worst slacks of the 3.1 block in the func mode, from the sign-off
runs of both levels, are below. Hold does not follow the period, so both
grades share their hold figures.

.. list-table::
   :header-rows: 1

   * - check
     - 850 MHz (``dceg``)
     - 1,000 MHz (``dceg_1g``)
     - worst path
   * - setup, SS
     - 129.7 ps
     - 37.4 ps
     - ``out_ready`` to ``u_out.stall_q[9]`` at 850 MHz,
       ``u_seq.last_step_q[1]`` to ``u_seq.sequence_q`` at 1,000 MHz
   * - output setup, SS
     - 294.2 ps
     - 215.5 ps
     - ``u_out.enable_q[127]`` to ``out_enable[127]``
   * - hold, SS / TT
     - 23.5 / 11.8 ps
     - the same
     - ``s_axi_araddr[13]`` to ``u_axi.addr_q[13]``
   * - hold, FF
     - 6.9 ps
     - the same
     - a scan path, ``u_array.g_row[25].row_q[1]`` to the scan input of
       ``u_array.g_row[50].row_q[2]``
   * - output hold, SS / TT / FF
     - 113.1 / 72.6 / 49.5 ps
     - the same
     - ``u_out.enable_q`` to ``out_enable[92]`` at SS and ``[55]`` at TT
       and FF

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

Three ``clk`` registers of the sequencer have no reset:
``u_seq.order_shown``, ``sequence_shown`` and ``break_shown``. Each copies
a sticky bit of ``STATUS`` every cycle for that bit's clear, so in a core
reset they are known from the 5th ``clk`` edge after ``rst_n`` falls,
within the reset's 12 ``clk`` cycles. They act only on the clear terms of
those bits, so no output depends on them while the reset holds
(:doc:`specification`, section STATUS clear).

Under a reset a master may withdraw a request after the block has raised
its ready outputs. From 3.0 such a request is dropped with no effect and
no response, where earlier releases carried it out (:doc:`interface`,
section Control port).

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
     - 402 each (401 or 402 in 2.1 and 2.2)
   * - 7
     - ``axi_clk``
     - 145 (the same in 2.1 and 2.2)

The chains are stitched by location after the first placement, so their
order and lengths come from the layout's chain report
(``5_scan_chains.rpt``), and each layout has its own. From release 2.1
each chain also holds the spare flops of its clock. SDFHx1 has only an
inverted output, so each stage inverts and a chain of odd length returns
its input inverted. The flops of the reset synchronizers are on no chain.
``scan_out`` is low while ``scan_en`` is low.

The three registers that hold the sticky bits for their clear
(``u_seq.order_shown``, ``sequence_shown`` and ``break_shown``) are
ordinary scan flops on chain 0, the 347th, 364th and 357th flop from
``scan_in[0]`` in the 3.1 netlist, as in 3.0. The spare flops are all
free again, with D tied low. The chains of 3.1 are those of 3.0 (the same
chain report). Test patterns of 2.2 do not fit 3.0 or 3.1, because every
chain was stitched anew in 3.0, and must be generated from the 3.1
netlist and chain report. The scan shift simulation of the 3.1 netlist (``make scan_sim``
in the own checks) passed through all eight chains, with at least 256
bits checked at each output.

In an open-timer session with a ``shift`` hand-off SDC the registers behind
clock gates show as unconstrained, because the timer passes no edge through
a clock gate whose test enable is held at 1. Sign-off times them, and so do
the shift-mode timing models.

Spare cells and decaps
----------------------

From release 2.1 the layout holds 62 spare groups for a later metal-only
fix and decaps in the free sites of the rows. In 3.1 every group is free:
the ``STATUS`` clear fix that took nine spares in 2.2 is in the RTL, so
all 806 spare cells keep their ties. Each group holds 13 cells of 1.15 um2,
with these inputs:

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
outputs of all 620 combinational spares are open (``spare_outputs`` in
``check_floorplan_routed.rpt``). The combinational cells and the ties are
``dont_touch`` in the database, and no repair has sized or moved them. A
spare flop is clocked by an ungated branch of ``clk``, or of ``axi_clk`` in
the AXI part of the control corner, and sits on a chain of that clock, so a
fix that uses it takes its output from the chain (the flop's ``QN`` and the
next scan input) and rewires its D. A fix that uses a spare keeps the
cell's name, since a renamed cell counts as removed and added in
sign-off's frozen checks. The floorplan check takes a list of used spares
(``CHECK_SPARES_USED``) and holds each listed one to the rules of a used
spare (off its tie nets, flops still on their chain and clock) instead of
those of a free one.

The groups stand at the points of an 11 x 7 grid of 12.40 x 12.19 um, two a
grid cell in the control corner, moved into the nearest room of their cell
where the point lies on an SRAM, its halo, a channel or a mouth. No
register of 3.1 is more than 8.54 um from a group centre. The table below
is printed from the routed database by ``make spare_table``, and the
picture by ``make picture`` (green: core, magenta: control corner, cyan:
its AXI part).

.. image:: layout_spares.png
   :width: 100%

.. include:: spare_groups.rst

The rows of 3.1 hold 15,426 decaps of 2,915.0 um2 (DECAPx10 to
DECAPx1, RVT, ``11_final_decaps.rpt``) in every gap wide enough for one,
and fillers in the rest. They carry M1 shapes only, stay in the DEF and
the GDS, and are not in the netlist view.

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
  grade. On the 3.1 block every one is within 5 ps at both grades, the
  worst -1.0 ps (the hold arc of ``scan_in[6]`` at FF, 850 MHz).

The hand-off SDC is written for each grade and mode: ``dceg.func.850.sdc``,
``dceg.shift.850.sdc``, ``dceg.func.1000.sdc`` and ``dceg.shift.1000.sdc``.
Each holds one grade's periods and budgets and times the block by itself
with the netlist and SPEF views and the kit's libraries. They are plain
SDC, with the reference pins of the port budgets named, and need none of
the project's scripts. The two ``shift`` files differ only in the bound on
the reset arrival, one core period of their grade.

Moving from release 3.0
-----------------------

Release 3.1 is the RTL of 3.0 laid out again by a flow that holds each
lane's read logic in its column after the clock tree stage and the later
repairs too (:doc:`specification`, section Read-back path). Placement up to
the clock tree is that of 3.0; the clock tree stage moved two cells, and
every later stage placed and routed anew. A chip that wired 3.0 keeps its
slot, its wiring to the pins, the bump grid and the port budgets, and
takes the LEF, GDS, netlist, SPEF, Liberty and SDC views of 3.1 together.
We compared the views of the two releases with ``scripts/lef_compare.py``
and ``make lib_compare`` (``runs/handoff_3_1.rst``).

- Abstract. The header and all 380 ``PIN`` blocks are the same line for
  line. The obstructions of M1, M8 and M9 are unchanged; those of M2 to M7
  and of the threshold-voltage layers moved, and each of these layers
  blocks area that 3.0's abstract left free (from 42.8 um2 on M2 to 716.9
  um2 on M7). The checks of the top against the abstract and of the merged
  GDS must be run again.
- Netlist, SPEF and GDS. The netlist keeps the 34 port declarations and
  holds 25,801 cell instances, taps included, against 25,810.
- Timing models. The same cell, pins and arcs. Every arc is within 32 ps
  of 3.0's: at SS the setup arcs move by -31.9 to +26.7 ps (``out_ready``
  the most), the hold arcs by -25.6 to +29.5 ps (``root_enable[43]``,
  ``root_step[20]`` and ``root_enable[13]`` the most), the clock-to-output
  arcs by -7.6 to +11.2 ps and the clock tree arcs of ``clk`` by under
  3.3 ps. The chip is timed again with the 3.1 models, or with the
  netlist and SPEF views.
- Output loads. Every output keeps the ``max_capacitance`` of 3.0.
- Clock arrival. The flop median of ``clk`` arrives 2.0 ps later at SS
  than in 3.0 (269.3 against 267.3 ps) and that of ``axi_clk`` at the same
  time (277.8 ps), so a chip tree balanced to the 3.0 figures is within
  2 ps of those of section Clocks.
- Hand-off SDC. Every command and figure is that of 3.0 but the
  reference pin of the port budgets, the clock pin of the register
  nearest the mean clock arrival of the 3.1 block:
  ``u_array.g_row[34].row_q[5]$_SDFF_PP0_`` for ``clk`` and
  ``axi_port_reset$_DFF_P_`` for ``axi_clk``.
- Behaviour, pins, scan chains and spares. Unchanged: the RTL, the chain
  order and lengths and the spare groups are those of 3.0.

Moving from release 2.2
-----------------------

A chip that wired 2.2 keeps its slot, its wiring to the pins, the bump
grid and the port budgets, since the outline, every pin, the power grid
and the constraints are those of 2.2. It takes the LEF, GDS, netlist,
SPEF and Liberty views of 3.1 together, because they describe one new
layout and none of them may be mixed with a view of 2.2. The changes from
2.2 to 3.0 are below, and those from 3.0 to 3.1 in section Moving from
release 3.0; the figures of this section compare 3.0 with 2.2. We
compared the views of the two releases with ``scripts/lef_compare.py``
and ``make lib_compare`` (``runs/handoff_3_0.rst``).

- Abstract. The size, class and all 380 ``PIN`` blocks are the same line
  for line, so every pin keeps its layer and box. The obstructions of M1,
  M8 and M9 are unchanged. Those of M2 to M7 and of the
  threshold-voltage layers moved across the whole block, and each of these
  layers blocks area that 2.2's abstract left free (from 58.5 um2 on M2
  to 911.3 um2 on M7). The checks of the top against the abstract and of
  the merged GDS must be run again.
- Netlist, SPEF and GDS. Each is new throughout. The netlist keeps the
  ports of 2.2 (378 bits) and holds 24,359 instances against 24,553.
- Timing models. Both releases have the same cell, pins and arcs (729 in
  each func model, 745 in each shift model), but most arcs moved. At a
  20 ps transition and 3 fF load at SS, the setup arcs of
  ``s_axi_arvalid``, ``s_axi_awvalid`` and ``s_axi_wvalid`` grow by 279,
  203 and 202 ps and the hold arcs of ``s_axi_wvalid`` and
  ``s_axi_awvalid`` by 79 and 74 ps, because each valid now also decides
  at the handshake whether the request takes effect. The setup and hold
  arcs of the other inputs move by -67 to +66 ps, the clock-to-output arcs
  of the func models by -51 to +28 ps, and that of ``scan_out[3]`` in the
  shift models by +154 ps. The chip is timed again at both grades with the
  3.1 models, or with the netlist and SPEF views. The block's own sign-off
  holds every port to the budgets above.
- Output loads. Eleven ``out_enable`` outputs (bits 8, 20, 39, 62, 63,
  65, 85, 95, 96, 98 and 100) have a smaller output buffer than in 2.2,
  and their ``max_capacitance`` falls from 184.32 to 92.16 fF, the limit
  that every other output already had.
- Clock arrival. The flop median of ``clk`` arrives 6.3 ps earlier at SS
  than in 2.2 (267.3 against 273.6 ps) and that of ``axi_clk`` 10.7 ps
  earlier (277.8 against 288.5 ps), so a chip tree balanced to the 2.2
  figures is balanced again to those of section Clocks.
- Scan. Every chain is stitched anew, so test patterns are generated again
  from the 3.1 netlist and chain report (section Scan).
- Behaviour. The ``STATUS`` clear follows the rule of 2.2. A request
  whose valids fall after its ready has risen, as a master's may in a
  reset, is now dropped with no effect and no response.
- Sign-off levels. The block is judged at ``dceg`` and ``dceg_1g`` again,
  in place of the 2.2 levels ``dceg_w1c`` and ``dceg_w1c_1g``.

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
``runs/views.rst`` records the checks on the views of 2.1. On the 3.1
views the hand-off checks (``make check_handoff``) and the view checks
(``make check_views``) of the own-check run passed.

.. list-table::
   :header-rows: 1

   * - view
     - made by
   * - ``dceg.lef``
     - ``write_abstract_lef`` on the routed database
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
