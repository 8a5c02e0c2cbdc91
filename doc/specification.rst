Specification of dceg
=====================

The derived-clock enable generator (``dceg``) computes, for every emulation
step, the 512 derived design-clock enables of one processor quadrant from the
quadrant's 64 root enables. It walks a compiled forest of divider, gate,
invert and two-input mux nodes, level by level. The emulator chip carries
four copies, one per quadrant. The block is implemented flat in ASAP7. From
release 2.0 one layout is signed off at two speed grades, 850 MHz (level
``dceg``) and 1,000 MHz (level ``dceg_1g``). Release 3.0 is a new layout
of the RTL with the ``STATUS`` clear rule and the AXI handshake fix.
Release 3.1 lays the same RTL out again, with the lane columns held after
placement too (section Read-back path).

What the block shows at its ports and registers is specified in
:doc:`interface`. This note covers the structure, the floorplan and clocking,
and derives the main sizes and margins.

Structure
---------

The 512 nodes are spread over ``LANES`` = 10 evaluation lanes of ``SLOTS =
ceil(512 / LANES)`` = 52 slots each. Node ``n`` lives in lane ``n % 10``,
slot ``n / 10``. All lanes walk their slots in lockstep, one slot a cycle, so
the nodes evaluated in one cycle form one row of the enable array. The
compiler orders the nodes by level, so a parent in an earlier row has
already produced this step's value when its child is evaluated.

Rows 0 to 50 are full, and the last row (slot 51) holds only nodes 510 and
511, in lanes 0 and 1. The array therefore stays at 512 flops. Each row has
its own clock gate, so 51 gates drive 10 flops each and the gate of row 51
drives 2. That light branch gets balancing delay in the clock tree, so that
its flops land in the same 20 ps window as the others.

The positions of lanes 2 to 9 in slot 51 hold no node. They have no node
number and no array flop, and they are never evaluated. Whatever their
descriptors say, the lane handles them as invalid slots, so their output is
0 and reaches no array flop, no order check is made and no state is
written. Slots 52 to 63 of every lane are never walked. The SRAM words of
all these empty positions are plain storage that the control port reads and
writes like any other word of the lane.

A parent index is classified by its range before any row or lane is derived
from it. Indices 512 to 575 are root enables of this step and take no part
in the row and lane rules. Nodes 510 and 511 can therefore read roots 0 to 7
(indices 512 to 519) without an order error, although the node mapping would
put those indices in their own row. No index names an empty position. The
value read for each range is given in :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - unit
     - contents
     - clock
   * - ``dceg_lane`` (one a lane)
     - pipeline stages D to W, descriptor and state SRAM wrappers, order
       check
     - clk
   * - ``dceg_array``
     - 512 enable flops with one clock gate a row, two 576:1 read ports a
       lane, last-output register
     - clk
   * - ``dceg_root_in``
     - root register (64 enables, 16 select lines, 32-bit step number)
     - clk
   * - ``dceg_seq``
     - step sequencer: run, stop, single step, breakpoint, slot counter,
       pipeline valids, snapshot and accept control, step-number check
     - clk
   * - ``dceg_out``
     - 512-flop snapshot, beat counter, 128-bit output register
     - clk
   * - ``dceg_mem_access``
     - descriptor and state memory access for the control port, read
       register
     - clk
   * - ``dceg_read_tap`` (one a lane)
     - the lane's copy of the access's lane match, state and half (3 flops),
       word select and the row's read-chain OR
     - clk
   * - ``dceg_axi``
     - AXI4-Lite slave and register file
     - axi_clk
   * - wrappers
     - ``sram_sp_64x28`` (fakeram7_64x28), ``sram_1r1w_64x64``
       (fakeregfile_64x64), ``clock_gate`` (ICG with test enable),
       ``reset_sync``
     -

Each lane owns a single-port 64 x 28 descriptor SRAM and a 1R1W 64 x 64
state SRAM. At 10 lanes the block holds 20 macros.

Pipeline
--------

A step is accepted in cycle 0 and its root word is registered at the end of
that cycle. Slot ``s`` passes five stages.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - stage
     - cycle
     - work
   * - D
     - ``s - 1``
     - descriptor SRAM read (slot 0 is fetched while the sequencer waits)
   * - R
     - ``s``
     - descriptor word registered, state SRAM read issued
   * - P
     - ``s + 1``
     - both parents pre-read through the lane's two 576:1 ports, select line
       picked, the node reduced to a 4-bit truth table of (A, B)
   * - E
     - ``s + 2``
     - a parent in row ``s - 1`` taken from the last-output register
       (bypass, off for slot 0); output looked up in the truth table and
       written to the array row and the last-output register
   * - W
     - ``s + 3``
     - next state from the registered A, B and state, written back

The one-cycle loop that the requirements fix runs from the last-output
register through the 10:1 lane select, the bypass mux and the 4:1
truth-table mux back to that register. The 576:1 ports have stage P to
themselves.

State is written back in cycle ``s + 3`` and read again for the next step in
cycle ``s + SLOTS + 4``, so there is no read-after-write hazard at any lane
count.

Row 0 is in stage E in cycle 2 and the last row (51) in cycle 53. The
snapshot takes the array at the end of cycle ``SLOTS + 2`` (54), the output
register takes beat 0 at the end of cycle 55, and beats 0 to 3 leave in
cycles 56 to 59. The next step is accepted in cycle 56 at the earliest,
once the previous result is in the snapshot.

Main sizes
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - cycles a step
     - 56 (limit 56)
     - ``SLOTS + 4`` with ``SLOTS`` = 52
   * - step rate, 850 MHz
     - 15.2 M steps/s (target 12.5)
     - 850 MHz / 56
   * - step rate, 1,000 MHz
     - 17.86 M steps/s (target 17.8)
     - 1,000 MHz / 56
   * - latency
     - 59 cycles (limit 75)
     - cycle 0 to beat 3 in cycle ``SLOTS + 7``
   * - array read ports
     - 2 x ``LANES`` = 20, 576:1 each
     - 512 derived plus 64 root enables
   * - SRAM inputs
     - 1,780 at 10 lanes
     - (36 + 142) a lane: descriptor 6 + 1 + 1 + 28, regfile 2 x 6 + 2 + 64 + 64
   * - size
     - 18,506 synthesized cells (18,486 standard cells and 20 macros)
     - synthesis of the frozen 10-lane RTL

The requirements give ``512 / LANES + 4`` cycles a step, which is 55.2 at 10
lanes. A step walks whole rows, and 512 nodes in 10 lanes take 52 rows, so a
step takes 56 cycles. A check built from the formula must round the quotient
up.

The requirements estimated about 48,000 placed cells. The first synthesis
counted 15,012 cells at 8 lanes, 17,436 at 9 and 18,634 at 10, so we set
``LANES`` to 10, the value in the accepted range of 8 to 10 that comes
nearest that estimate, and correct the planned size to the measured one. The
design is not padded to reach a count. With 25% for repair, tree and hold
buffers we estimate about 23,300 placed cells, and the cell limit of
sign-off is 47,000, about twice that. The placed count will be
recorded in the layout run records, and ``runs/synthesis_lanes10.rst`` has
the synthesis counts.

Clocks and resets
-----------------

``clk`` runs at 850 MHz (1,176 ps) or, in the faster grade, at 1,000 MHz
(1,000 ps), and ``axi_clk`` at half that rate (see Speed grades). The AXI
clock is divided outside the block from the core clock and enters on its
own pin, in phase with ``clk``. We assume the coinciding edges of the
two pins to be at most 20 ps apart. The constraints add this offset to the
uncertainty of every path between the clocks, which are timed as related
clocks with no synchronizer between them.

Each AXI cycle covers two core cycles. An ``axi_clk`` toggle flop, sampled
in ``clk``, gives the core a phase bit that marks the first core cycle of
each AXI cycle. The core acts on AXI commands once, in that cycle, and holds
its own events until an ``axi_clk`` edge has taken them. The toggle flop is
reset only by the core reset, so the phase stays known through a reset of
the AXI domain alone.

Each domain has its own reset, asserted asynchronously and released through
a two-flop ``reset_sync``. The core reset has a second synchronizer on
``axi_clk``. Two plain flops follow each synchronizer, because a running
flop that sampled the asynchronous assertion directly could see it on one
edge and its neighbour on the next. The reset is then applied in two
stages, the port flops first and the logic behind them one cycle later, so
no port accepts a transfer while its logic is in reset. All other flops use
synchronous reset, because no ASAP7 scan flop has an asynchronous one, and
every functional clock gate is forced open while its domain is in reset.

Modes are ``func`` and ``shift``. In ``shift`` the tester drives both clocks
at 100 MHz in phase, with ``scan_en`` high. Chains 0 to 6 hold the ``clk``
flops and chain 7 the ``axi_clk`` flops. The flops of the three reset
synchronizers stay off the chains, because they have asynchronous resets.
The clock gates take ``scan_en`` as test enable.

Boundary conditions
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - input and output delay, root interface
     - 40.0% of the ``clk`` period, both directions (the specification's
       470 ps at 850 MHz)
   * - input and output delay, enable output
     - 55.3% of the ``clk`` period, both directions (650 ps)
   * - input and output delay, control port and ``irq``
     - 45.1% of the ``axi_clk`` period (1,060 ps)
   * - delays counted from
     - the mean clock arrival at the block's registers
   * - input drivers
     - BUFx2_ASAP7_75t_R for data inputs, BUFx4_ASAP7_75t_R for clocks
   * - output load
     - 3 fF on every output
   * - uncertainty
     - 35 ps setup, 10 ps hold, plus 20 ps between the clocks
   * - on-chip variation
     - 5% early and late on cells and nets, 10% on the SRAM macros (typical
       view only)
   * - setup corner
     - SS, 0.63 V, 100 C
   * - hold corners
     - SS and FF

The SRAM Liberty views exist at one typical corner only, so every SRAM
figure is an estimate. Read data leaves 218 ps after the clock, and every
input needs 50 ps of setup and 50 ps of hold.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is high, at a starting
utilization of 52%. It is sized from the synthesis of the 10-lane RTL with
nothing added for growth: the standard-cell area with every flop that layout
turns into a scan flop counted as SDFHx1 (0.3645 um2), plus the macros' LEF
footprint, divided by 0.52. Repair, clock tree and hold buffers then raise
the utilization above 52%.

At 10 lanes the first synthesis gave (2,827.6 + 3,218.6) / 0.52 =
11,627 um2, or 136.4 x 85.2 um at 1.6:1. On the placement grid (0.054 um
sites, 0.270 um rows) the core is 2,526 sites by 316 rows, 136.404 x
85.320 um or 11,638.0 um2. A 2.16 um margin on each side gives a die of
140.724 x 89.640 um, 12,614.5 um2, under the 12,900 um2 goal of sign-off.
The frozen RTL (which answers every SRAM word on the control port)
synthesizes to 2,820.8 um2 with scan flops, so the rule gives 11,614 um2.
The outline is 0.2% larger than that, two sites of width, and starts
placement at 51.89%, so we keep it. The outline is fixed at RTL freeze.

- The SRAMs of lanes 0 to 4 stand in a row along the north edge and those
  of lanes 5 to 9 along the south edge, east of the 21.6 um control-port
  corner, in lane order from west to east. Two lanes form a group: regfile
  (8.36 x 28 um), channel, a stack of both lanes' descriptor RAMs
  (14.63 x 6 um each), channel, regfile. The RAM at the core edge faces the
  first lane's regfile and the RAM above or below it faces the second
  lane's, so each lane's two SRAMs share a channel of their own with 273
  pins (208 and 65), as the 8-lane pairs did. The fifth lane of a row stands
  as regfile, channel, descriptor RAM. The SRAMs are unrotated or mirrored,
  flush with their edge or stacked on a flush RAM.
- A row of five lanes needs 85.69 um of SRAMs and five channels. Channels
  of 4.86 um give 109.99 um, which leaves 6.6 um between groups in the north
  row (136.4 um) and 1.2 um in the south row (114.8 um). Few SRAM inputs
  need a hold buffer, because the SRAM clocks lead the flops, so the width
  is set by the routing at the channel mouths: 4.32 um left 3 to 4 tracks of
  global-route overflow there on one netlist.
- The enable array and its read ports fill the middle band, with each
  lane's datapath between its SRAMs and the array.
- The root register sits at the west end of the band beside the root pins.
  The snapshot abuts the array on its east side, and the output register
  sits at the east edge beside the output pins.
- The AXI slave, register file and memory-access unit sit at the southwest
  corner, beside the clock, reset, AXI and scan pins.

Signals route on M1 to M7. M8 and M9 carry power only.

Read-back path
~~~~~~~~~~~~~~

A window read forms its word in the lanes, so that only 32 bits of read data
run along each SRAM row. In release 1.0 the memory-access unit selected the
word at the southwest corner from all 920 SRAM read bits, which filled the
global routing over and below the regfiles (``runs/read_path.rst``).

Each lane has a read tap (``dceg_read_tap``). When the memory-access unit
starts an access, every tap loads the access's lane match, state flag and
half, with reset values that select lane 0 and its descriptor word. A tap
picks its descriptor word (bits [31:28] read 0) or the chosen half of its
state word, gates it with its lane match and ORs it with the word from its
neighbour farther from the control corner. The north chain runs from lane 4
to lane 0 and the south chain from lane 9 to lane 5, and the read register
(``read_q``) takes the OR of the two chain ends. The tap flops are clocked
by ``clk`` outside the lane's pipeline gate, because window accesses happen
only while the lanes are idle, and they sit on the core scan chains.

.. list-table::
   :header-rows: 1

   * - cycle
     - memory-access unit
     - read taps
   * - ``k``
     - access taken (start)
     - load lane match, state and half at the end of the cycle
   * - ``k + 1``
     - SRAM of the addressed lane enabled
     - hold
   * - ``k + 2``
     - ``read_q`` takes the chain ends at the end of the cycle
     - hold; the addressed tap passes its word

The longest new path runs from the east SRAM of the north row along the
chain to lane 0 and down to ``read_q``, about 150 um with six to eight gate
levels, in one cycle. The taps are kept as modules of their own through
synthesis, so that the chain ORs stay beside the lanes. The placement keeps
each lane's SRAM read logic (up to its first flops) and its tap inside the
lane's column of the row, and every later stage that adds, moves or resizes
cells (the clock tree stage, the repair on global routes and the routed
repair) moves that logic back into its column after legalizing. The
floorplan check counts the read nets that cross each lane boundary and the
path from the north row down to the corner, placed and routed: at most 32
at each.

Power grid
~~~~~~~~~~

Nearly all of the block's power is in the 20 SRAMs, so the grid carries
current from the bumps down to the two SRAM rows and gives the logic between
them only what it needs.

.. list-table::
   :header-rows: 1

   * - layer
     - over the logic (a rail)
     - over each SRAM (a rail)
   * - M1, M2
     - rails along the rows
     - none
   * - M5
     - 0.12 um every 5.4 um
     - 0.408 um every 2.16 um, beside the SRAM's middle
   * - M6
     - 0.288 um every 5.4 um
     - descriptor RAMs 0.288 um every 2.7 um, regfiles as the logic
   * - M7
     - 0.608 um every 10.8 um
     - 0.608 um every 2.7 um, so a VDD/VSS pair over every SRAM
   * - M8, M9
     - 1.856 um every 5.714 um, laid from the bump origin
     - the same

Vias from M6 to M7 use a cut pitch of 0.078 um and from M8 to M9 0.114 um.
The M7 to M8 vias have at most 4 by 4 cuts, because the kit's deck flags
every M7 to M8 cut that does not end flush with its M8 shape. M7 power takes
18.6% of the core, and the rest of M7 is left to signals.

For IR analysis at 850 MHz we take 2.0 mW for each descriptor RAM and
3.5 mW for each regfile, which are estimates on abstract models and come on
top of the SRAMs' own Liberty power. The 1,000 MHz figures are given under
Speed grades. The block is fed from the chip's bumps over it, at a 40 um
pitch in both directions for each rail, the VDD grid offset from the VSS
grid by half a pitch. The M8 and M9 meshes have a seventh of the bump
pitch and start from the bump origin, so each bump stands over three straps
of its own rail. The block must be placed with its first VSS bump 7.44 um
east and 21.0 um north of the core's lower left corner. This phase puts a
bump row of each rail over each SRAM row and gives VSS four bump columns. A
phase 10 um further east was analysed too and leaves less margin on VSS.
The static drop limit is 3% of the supply on each rail, and the block's
share of that limit is the whole 3%, since it is implemented flat.

Clock tree
~~~~~~~~~~

Both clocks enter at the southwest corner, and the core tree must reach the
far corner within its insertion budget. Clock buffers are LVT, with wires
estimated on M5. Each row's clock gate stands beside its flops, and gated
branches are balanced against free ones, the gate of row 51 with its two
flops included. The SRAM clock pins are taken off
the net before the tree is built and hung on the register tree afterwards,
20 to 40 ps ahead of the flop median.

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - insertion delay, ``clk``
     - at most 350 ps
   * - insertion delay, ``axi_clk``
     - at most 420 ps, built to the mean arrival of the core tree
   * - skew in each domain, SRAM pins included
     - at most 80 ps: flops within 20 ps of their median, SRAMs 20 to 40 ps
       early
   * - hold buffers
     - under 8% of the standard-cell area
   * - SLVT cells
     - at most 32% of the cells (synthesis uses RVT and LVT, SLVT only by
       repair)

The early SRAM clock halves the hold work at the SRAM inputs without
removing it at FF, where an input launched from a median flop can miss its
50 ps hold by a few ps. One or two hold buffers an SRAM input were budgeted
in the pin channels. The routed block needed far fewer, so the channel
width follows the routing, as the floorplan above says.

Speed grades
------------

Release 2.0 signs off one layout at two speed grades. The 850 MHz grade is
the specification's clock and is judged by ``signoff/dceg.toml`` (level
``dceg``). The 1,000 MHz grade is a faster bin of the chip and is judged by
``signoff/dceg_1g.toml`` (level ``dceg_1g``). The chip's clock generator,
the step sequencer next door and the processor array all run from the chip
clock, so at the faster grade each interface keeps the share of the period
that it has at 850 MHz. The function, the clock names, the modes and the
port prefixes are the same at both grades.

The constraints read the grade from ``GRADE`` (850 or 1000) and derive both
periods and every figure that follows the period from it. Synthesis and
every layout stage run at the 1,000 MHz grade, and each sign-off
configuration sets the grade in its modes.

.. list-table::
   :header-rows: 1

   * - item
     - 850 MHz (``dceg``)
     - 1,000 MHz (``dceg_1g``)
   * - ``clk`` period
     - 1,176 ps
     - 1,000 ps
   * - ``axi_clk`` period
     - 2,352 ps
     - 2,000 ps
   * - ``shift`` mode, both clocks
     - 100 MHz (10,000 ps)
     - 100 MHz (10,000 ps)
   * - uncertainty
     - 35 ps setup, 10 ps hold, 20 ps more between the clocks
     - the same

``axi_clk`` stays ``clk`` divided by two, in phase, at both grades. The
step rate target at 1,000 MHz is 17.8 M steps/s (Main sizes gives both
rates). Every other target of the specification holds unchanged at
1,000 MHz, the latency of at most 75 cycles included.

Port budgets
~~~~~~~~~~~~

The specification's delays at 850 MHz give each interface its share of its
clock's period. We take 470 / 1,176 = 40.0% for the root input,
650 / 1,176 = 55.3% for the enable output and 1,060 / 2,352 = 45.1% of
``axi_clk`` for the control port and ``irq``. Each share is rounded up to a
tenth of a percent, so at 850 MHz it gives at least the specification's
delay. The scan ports take 30% of their clock's period, rounded up to a
whole ps, and carry nothing in ``func``. The reset pins are bounded by one
core period, without clock latency.

.. list-table:: External delays in ``func``, from the mean clock arrival at the registers
   :header-rows: 1

   * - ports
     - clock
     - share
     - 850 MHz
     - 1,000 MHz
   * - ``root_*``
     - ``clk``
     - 40.0%
     - 470.4 ps
     - 400 ps
   * - ``out_*``
     - ``clk``
     - 55.3%
     - 650.3 ps
     - 553 ps
   * - ``s_axi_*``, ``irq``
     - ``axi_clk``
     - 45.1%
     - 1,060.8 ps
     - 902 ps
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 30%
     - 353 ps
     - 300 ps
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``axi_clk``
     - 30%
     - 706 ps
     - 600 ps
   * - ``rst_n``, ``axi_rst_n`` (arrival bound)
     - none
     - one ``clk`` period
     - 1,176 ps
     - 1,000 ps

In ``shift`` every port keeps 3,000 ps at both grades.

SRAM power and static drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM power that the specification gives for IR analysis scales with
the clock. At 1,000 MHz we take the 850 MHz figures times 1000 / 850,
rounded up to 10 uW.

.. list-table::
   :header-rows: 1

   * - item
     - 850 MHz
     - 1,000 MHz
   * - descriptor RAM (``fakeram7_64x28``)
     - 2.0 mW
     - 2.36 mW
   * - regfile (``fakeregfile_64x64``)
     - 3.5 mW
     - 4.12 mW
   * - block power in the workload
     - 128.4 mW (release 1.3); 128.5 mW (release 2.0)
     - about 151 mW expected; 150.7 mW (release 2.0)
   * - static drop, VSS
     - 2.14% (release 1.3 and 2.0)
     - about 2.5% expected; 2.51% (release 2.0)

The 1,000 MHz power scales the SRAMs' Liberty power and the logic by the
clock and adds the scaled SRAM figures. The drop follows the current on the
same grid, 2.14% x 151 / 128.4, about 2.5%, under the 3% limit, so the grid
of release 1.3 stays. Sign-off of the 2.0 layout gave 150.7 mW and 2.51%
on VSS (2.01% on VDD) at 1,000 MHz. These figures rest on the SRAMs' abstract and
typical-only views and are estimates.

Outline and pins
~~~~~~~~~~~~~~~~

The die (140.724 x 89.640 um), the core, the SRAM arrangement and every pin
position of release 1.3 stay, ``irq`` included, so the faster part takes the
same slot in the quadrant. Both limits files fix ``die_width_um`` and
``die_height_um``. The floorplan places every pin from
``flow/pins_1_3.tsv``, which ``scripts/pin_table.tcl`` printed from the
release 1.3 final DEF, and ``make check_floorplan`` holds each pin to that
position. Cell placement, the clock tree and layer use inside the core may
change. A change to the SRAM places needs a reason from a report.

1 GHz work list and closure
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3 the worst path at SS has +106 ps at 850 MHz, so at 1,000 ps
it would miss by about 70 ps. It runs from a state SRAM's read port (about 240 ps of clock
to output on the typical-only model with its 10% derate) through the
divider's 17-bit compare into the next count, about 780 ps of RVT cells in
15 levels. Each path group loses a different amount at the faster grade.

.. list-table::
   :header-rows: 1

   * - path group
     - time lost from 850 to 1,000 MHz
   * - within ``clk``, and between ``clk`` and ``axi_clk``
     - 176 ps (one core period)
   * - within ``axi_clk``
     - 352 ps
   * - control port and ``irq``
     - 193.2 ps (2,352 - 1,060.8 = 1,291.2 ps left inside the block at
       850 MHz, 2,000 - 902 = 1,098 ps at 1,000 MHz)
   * - root input
     - 105.6 ps
   * - enable output
     - 78.7 ps

A slack threshold at 850 MHz therefore does not give the work list. We time
the released 1.3 routed database with the 1,000 MHz constraints, by path
group, before any layout change (``make grade_timing``, recorded in
``runs/grade_baseline.rst``), and work the failing groups in this order:

- LVT and SLVT cells on the failing paths (SLVT is 1.3% of the cells
  against the limit of 32%),
- sizing, and placement of each lane's state logic against its regfile,
- RTL only for a path that cells and placement cannot close. Such a change
  keeps 56 cycles a step and a latency of 59, has its reason in a path
  report, and is covered by the proof against release 1.3.

The SRAM clock lead is not a source of time. The flow already sets it at
35 ps in its 20 to 40 ps window, so it could give a few ps at most, each
paid for in hold at the SRAM outputs.

Faster cells shorten short paths as well. In release 1.3 hold at FF is
+6.9 ps before the ECO and +7.4 ps after it, and hold buffers take 2.47% of
the cell area against 8%. The paths from
the SRAM outputs and the scan links are the ones to watch.

The tables below take their figures from the baseline run and from the
sign-off runs of the 2.0 layout at each grade (``signoff run`` of
``signoff/dceg.toml`` and ``signoff/dceg_1g.toml`` on the layout built
from the layout inputs of commit bebc993, run on the working tree before
that commit, with ``make check_targets`` at each grade for the clock tree, hold
buffers and SLVT).

The baseline (``make grade_timing`` on the release 1.3 database, the
router's extraction, ``runs/grade_baseline.rst``) gave two failing groups,
and no interface among them. The scan ports of the functional mode kept
+317.6 ps and the reset inputs +988.1 ps.

.. list-table:: Baseline of the released 1.3 database at 1,000 MHz (SS, ``func``)
   :header-rows: 1

   * - path group
     - WNS
     - TNS
     - failing endpoints
   * - within ``clk``
     - -80.3 ps
     - -2,126.3 ps
     - 79
   * - between ``clk`` and ``axi_clk``
     - -69.0 ps (``axi_clk`` to ``clk``), +219.8 ps (``clk`` to ``axi_clk``)
     - -185.2 ps
     - 4
   * - within ``axi_clk``
     - +1,409.7 ps
     - 0
     - 0
   * - control port and ``irq``
     - +644.3 ps (inputs), +831.5 ps (outputs), +880.1 ps (``irq``)
     - 0
     - 0
   * - root input
     - +123.9 ps (+363.8 ps at ``root_ready``)
     - 0
     - 0
   * - enable output
     - +81.8 ps (input ``out_ready``), +109.7 ps (outputs)
     - 0
     - 0

What closed it (``runs/grade_closure.rst``): cell choice alone. The netlist
is synthesized with the constraints at 850 MHz, and every layout stage
reads them at 1,000 MHz, so the layout's repair gives the failing paths
faster cells: after placement it moved 4,984 cells to LVT or SLVT and sized
others, and SLVT ended at 3.0% of the cells. The lane 1 regfile's path to
its next count went from -80.3 to +142.6 ps with 11 SLVT and 3 LVT cells of
its 20, and the descriptor address from -69.0 to +168.2 ps. No SRAM moved,
no placement rule changed and no RTL changed for timing. Synthesis at
1,000 MHz was tried first and dropped: it gave 996 more cells and 20% more
wire, and global routing overflowed by 5 tracks at lane 6's channel mouth,
the edge that the routing margin of release 1.1 had found tight.

.. list-table:: Release 2.0 layout against its targets
   :header-rows: 1

   * - figure
     - target
     - 850 MHz (``dceg``)
     - 1,000 MHz (``dceg_1g``)
   * - setup WNS at SS, ``func``
     - at least 0
     - +118.1 ps
     - +39.4 ps
   * - hold WNS at FF, both modes
     - at least 0
     - +6.6 ps
     - +6.6 ps
   * - insertion delay ``clk``, SS
     - at most 350 ps
     - 276.3 ps
     - 276.3 ps (the same tree)
   * - insertion delay ``axi_clk``, SS
     - at most 420 ps
     - 277.7 ps
     - 277.7 ps (the same tree)
   * - skew with the SRAM pins, SS and FF
     - at most 80 ps
     - ``clk`` 49.6 ps SS, 30.2 ps FF; ``axi_clk`` 3.1 ps SS, 3.6 ps FF
     - the same tree and figures
   * - static drop, VSS
     - at most 3%
     - 2.14% (VDD 1.71%)
     - 2.51% (VDD 2.01%)
   * - block power in the workload
     - none
     - 128.5 mW
     - 150.7 mW
   * - hold buffers, share of cell area
     - under 8%
     - 2.41% (1,004 cells)
     - the same layout
   * - SLVT cells
     - at most 32%
     - 3.0% (710 of 23,610)
     - the same layout

Spare cells and decoupling (release 2.1)
----------------------------------------

From release 2.1 the layout carries spare cell groups, so that a small
logic fix found after the base layers are made can be done in metal only,
and decoupling cells in the free sites of the rows. The function, the RTL,
the pins, the die and the SRAM places are those of release 2.0, and the one
layout is signed off again at both grades.

Spare groups
~~~~~~~~~~~~

Each group holds the cells that the likely fixes of this logic need (a
compare or enable term, a mux select, a sticky bit). One NAND2 and one
inverter are LVT, because a fix on a 1 GHz path may need them and a
metal-only change cannot alter a threshold voltage.

.. list-table::
   :header-rows: 1

   * - role
     - cell
     - inputs tied to
   * - ``inv_r``, ``inv_l``
     - ``INVx1`` RVT, LVT
     - low
   * - ``nand_r``, ``nand_l``
     - ``NAND2xp5`` RVT, LVT
     - high
   * - ``nor_a``, ``nor_b``
     - ``NOR2xp33`` RVT
     - low
   * - ``aoi``, ``oai``
     - ``AOI22xp5``, ``OAI22xp5`` RVT
     - low
   * - ``xor``
     - ``XOR2xp5`` RVT
     - low
   * - ``buf``
     - ``BUFx2`` RVT
     - low
   * - ``flop``
     - ``SDFHx1`` RVT, the design's scan flop
     - D low
   * - ``tie_lo``, ``tie_hi``
     - ``TIELOx1``, ``TIEHIx1`` RVT
     - (the group's own ties)

A group is 13 cells of 4.27 um of row width, 1.15 um2, in three rows.
Every input is tied through a tie cell of its own group, high at a NAND
(where a low input would fix its output) and low elsewhere, and every
combinational output is left open. Combinational spares and the tie cells
are ``dont_touch``, so that repair never sizes, removes or uses them. The
supply connection skips ``dont_touch`` instances, so the supplies are
connected first. The spare flop is not ``dont_touch``, because the tree
builder stops on such a sink. It is an ordinary sink of an ungated branch of
its region's clock, ``axi_clk`` in the AXI part of the control corner and
``clk`` elsewhere, with scan enable on ``scan_en``, and it joins a chain of
its clock by location. A fix that uses a spare flop then finds it clocked
and scanned, and no chain mixes clocks. Every spare instance is named
``spare_``, its group (``x`` column and ``y`` row of the grid, with ``_w``
or ``_e`` for the two halves of a control-corner cell) and its role, such
as ``spare_x03_y02_nand_l``.

Spare places
~~~~~~~~~~~~

The grid divides the core evenly into 11 columns and 7 rows of 12.40 x
12.19 um, and a group stands at the centre of each cell, so that no point of
a cell is more than 8.7 um from it. The control corner (sequencer, AXI
slave, register file, memory-access unit and interrupt) holds the first two
columns and the first four rows from the southwest corner (24.8 x 48.8 um)
and gets twice the density, a group at the centre of each half cell, since
the fix foreseen in 2.1, made in 2.2 (section STATUS clear), lies there. Its AXI part, where the ``axi_clk``
registers sit, is the first column and the first two rows. Where a point
lies on an SRAM, its halo of 1.08 um, a pin channel or a channel mouth (the
floorplan's soft blockages), the group moves to the nearest place with room
in its own cell, in steps of one row and 0.54 um, and a cell with no such
place gets no group. The spares are inserted after global placement and
before scan stitching (stage ``4_spares``, ``flow/spares.tcl``). Each group
is put on legal sites clear of the taps and held ``FIRM``, and detailed
placement legalizes the other cells around it. Left movable, the groups
drifted by up to 0.9 um in later legalization, and one left its grid cell.
The insertion step writes the list of groups and of ``dont_touch`` cells
beside its database.

Decoupling
~~~~~~~~~~

Decaps go in with the fillers after routing and the routed repair, since
the repairs after the tree and after global routing and the ECO stage
still need free sites to legalize hold buffers and larger cells. Every gap
of a row that is wide enough for a decap takes the largest that fit,
``DECAPx10`` down to ``DECAPx1``, all RVT for the lowest leakage, and
fillers take the sites that are left. ASAP7 decaps carry M1 shapes only and
signal routing starts at M2, so no wire has to make way for them. Decaps
leave the netlist as fillers do, stay in the DEF and the GDS, and count in
neither the placed cells nor the utilization.

Checks
~~~~~~

``make check_floorplan`` (placed and routed) holds the spares to this
section: a group for every grid point with room, the full mix, inputs on
their own group's ties, open combinational outputs, ``dont_touch`` read
from the stage's database, each spare flop on its region's clock, ungated,
with its output driving only the next scan input or the scan-out gate, and
chains of one clock each. It reports the group count and the largest
distance from a register to its nearest group (at most 9 um). The
equivalence check (``make equiv``) takes the ``spare_`` cells as additions
and fails on a loaded combinational spare output, a tie cell driving outside
its group, or a spare flop output reaching anything but its chain. The scan
shift simulation runs through every chain, spares included.

STATUS clear
------------

A W1C of a sticky ``STATUS`` bit (order error [1], sequence error [2],
break [3]) clears it only if a read loaded at the ``axi_clk`` edge at which
the write takes effect would show it set (:doc:`interface`, section
Address map). Release 2.1 and earlier also cleared an event that the core
raised in the last ``clk`` cycle before the clear, although no read could
have shown it, so the event left no trace and raised no ``irq``.

- For each of ``info_valid`` (order error), ``sequence_q`` and ``break_q``
  a ``clk`` flop without reset in ``dceg_seq``, ``order_shown``,
  ``sequence_shown`` and ``break_shown``, holds the bit one ``clk`` cycle
  earlier. The clear acts in the first ``clk`` cycle after the edge at
  which the write takes effect, so the flop holds the bit's value just
  before that edge, which is what a read loaded there shows.
- Each clear is ANDed with its flop, and the gated clear enters only the
  clear term of the bit's next-state logic:
  ``sequence_q <= sequence_fault | (sequence_q & ~sequence_clear_shown)``,
  and the same for ``break_q``. The set term and the compare behind it
  keep their logic (review finding H1).
- For the order error the gated clear also decides whether the lane and
  slot of ``ERROR_INFO`` are kept:
  ``info_kept = info_valid & ~order_clear_shown``.
- The flops need no reset: in a core reset the bits load 0 at the 4th
  ``clk`` edge after ``rst_n`` falls, and the flops copy them at the 5th,
  while the reset still holds (the interface's shortest reset is 6
  ``axi_clk`` cycles, 12 ``clk`` cycles). The netlist reset check holds the
  flops to the 5th edge.

Release 2.2 made this change as a metal-only ECO on nine spare cells of the
routed 2.1 layout. From release 3.0 it is part of the RTL and the layout is
built from it. The ECO's patches, scripts and sign-off levels stay in
``eco/``, ``eco_*.mk`` and ``signoff/dceg_w1c*.toml`` and run in a checkout
of commit 5be1597 (``runs/eco_w1c.rst``).

AXI handshake
-------------

The slave grants a request when it sees the request's valids and raises
the ready outputs in the next ``axi_clk`` cycle (state ``ACCEPT``). The
edge at the end of that cycle is the handshake, and the request is carried
out there only if its valids are still high: ``s_axi_awvalid`` and
``s_axi_wvalid`` for a write, ``s_axi_arvalid`` for a read. Outside reset a
master must hold them, so the two agree. Under a reset a master may drop
them after the ready has risen, and the request then returns the slave to
idle with no register or window access, no ``STATUS`` clear and no
response. Before release 3.0 such a request was carried out.

``make prove_release`` proves ``dceg_axi`` equal to release 2.2's at each
of its outputs after a reset, for a master that holds each valid until its
handshake, and checks that every other RTL file is that of 2.2. ``make
prove_release_open`` finds the difference without that rule. A proof of
the whole RTL under the rule ended with no answer, so equality at the
block's ports rests on these two and the argument of
``runs/prove_release_3_0.rst``.

Interrupt ECO (release 1.3)
---------------------------

This section records how release 1.3 was built. From release 2.0 the
interrupt logic is part of the RTL (``rtl/dceg_irq.v``, instantiated in
``dceg_axi``, with its read word ORed at the inputs of ``rdata_q[4:1]`` as
below), and the constraint of ``irq``, the testbench, its model and the
reset check carry it as the 1.3 patches did. The ECO stage, its patches and
scripts in ``eco/`` and the configuration ``signoff/dceg_irq.toml`` have
left the mainline. Release 1.3 is rebuilt from its commit 1c85056, and the
files named below are those of that commit. The 2.0 RTL was proved equal
to 1.3's patched RTL at every port after a reset (``make prove_release`` of
release 2.0).

Release 1.3 added the ``irq`` output and ``IRQ_ENABLE`` of the interface
specification as a functional ECO on the routed release 1.2 database. The
frozen design stayed as it was: its RTL, constraints and flow scripts were
not edited, so make still rebuilt the 1.2 database. The change was a set of
patches in ``eco/`` (RTL, constraints, testbench and cases, the reset check)
that ``make eco_copy`` applied to a copy, and the copy was what synthesis,
the testbench and sign-off of ``signoff/dceg_irq.toml`` read.

Logic
~~~~~

A module of its own, ``dceg_irq`` (instance ``u_axi.u_irq``), holds the
four enable flops, the address hit and the ``irq`` flop. Its read word,
gated by an accepted read of 0x0020 outside the AXI reset, is ORed at the D
inputs of ``u_axi.rdata_q[4:1]`` in the RTL and in the layout alike. Every
input of the module is a register output of the frozen netlist (the
accepted access in ``u_axi``, the reset stages, ``state invalid`` and the
sequencer's state, sticky errors and break flop), so the ECO taps register
nets only. ``irq`` leaves its flop through an inverter and an output buffer,
as the other control-port outputs do, because the scan flops have only an
inverted output.

Method
~~~~~~

- The interrupt logic is synthesized alone with the frozen synthesis
  settings, from a top (``eco/dceg_irq_cells.v``) whose inputs are the
  inverted outputs of the frozen flops, so that synthesis absorbs the
  inversions. It gives 39 cells: five flops and 34 gates, four of which
  join the old D nets of ``rdata_q[4:1]`` to the read word.
- ``eco/eco.tcl`` starts from ``10_eco.odb``, the routed 1.2 database before
  fill, and finds every object by query. It adds the port and its pin, the
  cells and the output buffer, joins them to the register nets by instance
  name, swaps the new flops to scan flops, clocks them from an ungated
  ``axi_clk`` leaf and stitches them into chain 7.
- Each new cell starts at the mean of the cells it connects to, and
  legalization moves only the new cells, every other cell being locked.
- Nets whose pins changed lose their wires, and incremental global routing
  and detailed routing route them. Repair runs only if a path misses, with
  every other cell and net held. Fill, supply connection, the final DEF,
  netlist and parasitics follow, and the GDS is merged from the DEF.
- The stage fails if an old cell moved or changed size, a cell was removed,
  a pin of the start or the outline changed, chains 0 to 6 differ from the
  stitch, or an added cell or changed wire lies outside the control corner.

Pin, chain and clock
~~~~~~~~~~~~~~~~~~~~

- ``irq`` is on M5, 0.024 x 0.084 um like the control port's pins, on a
  free track of the south edge at x = 14.700 um from the die's corner,
  0.096 um from the next pin and just before ``s_axi_rdata[15]`` in the
  edge's order.
- Chain 7 holds the ``axi_clk`` flops and grows from 136 to 141 flops. The
  new flops stand between ``u_axi.slverr_q`` and ``u_axi.state[1]``, the
  link of the chain that passes closest to them, and take their scan enable
  from the net of the flop after the link. No flop of another clock joins
  the chain.
- The five flops hang on ``clknet_leaf_2_axi_clk``, the leaf of
  ``u_axi.rdata_q``, which grows from 13 to 18 sinks.

Budgets
~~~~~~~

- ``irq`` takes the control port's output budget: 1,060 ps against
  ``axi_clk`` from the mean clock arrival. With the 2,352 ps period and
  35 ps of setup uncertainty, 2,352 - 1,060 - 35 = 1,257 ps remain for the
  flop's clock-to-output, the inverter, the output buffer and the wire to
  the pin.
- The core's status flops launch at the ``clk`` edge in the middle of an
  AXI cycle, so their paths into the ``irq`` flop have 1,176 - 55 =
  1,121 ps, as the ``STATUS`` read has. The AXI flops into the enable and
  ``irq`` flops have a whole period less 35 ps, 2,317 ps.
- The new chain-7 links are shift-mode paths at 100 MHz and need hold only.

ECO bounds
~~~~~~~~~~

The bounds of ``signoff/dceg_irq.toml`` follow from the logic above.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
   * - cells moved, resized or removed
     - 0
     - the start holds no fill, and every old cell is locked
   * - cells added
     - at most 60
     - the 39 cells of the interrupt logic and the output buffer make 40,
       and repair on the new nets may add up to half as many again
   * - nets rerouted
     - at most 114
     - 76 nets get new or changed pins: 40 new nets and 36 old ones (29
       register outputs into the logic, four ``rdata_q`` D nets, the clock
       leaf, the broken link of chain 7 and its scan enable net); repair
       and the neighbours that detailed routing moves may add up to half as
       many again
   * - control corner
     - every added cell and changed wire
     - the core's southwest corner, 21.6 um wide (the control-port corner)
       and half the core high, and the space between it and the die's edges
