Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, apart from its writing. A second review of the plan later
worked more cases through the resets, the control port and the mux, and the
change from 8 to 10 lanes was reviewed in the same way, as were the
read-back path of release 1.1, the SRAM arrangement that release 1.0
built, the interrupt ECO of release 1.3 and the 1 GHz speed grade of
release 2.0, each from the requirements and the changed plan alone. Every
finding below was reproduced on the plan and is fixed in the
specification, except where the fix column says that no change was needed.
One table holds findings on the testbench of release 1.2, which came from
its runs and not from a review. The last column names
the testbench run (``+test=NAME`` of ``tb/dceg_tb.sv``) or the flow run that
shows it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - An outline sized from an estimate of 34,000 placed cells would be 66%
       full at the specified 48,000 cells and 16 macros, not 52%.
     - The outline is sized from the first synthesis's cell area with scan
       flops, plus 25% for repair, tree and hold buffers, plus the macros.
       ``LANES`` is set after that synthesis. At 10 lanes nothing is added
       for growth (T2).
     - run record ``runs/synthesis.rst``; placed utilization from
       ``scripts/check_floorplan.tcl``
   * - R2
     - high
     - Without M7 the M8/M9 mesh reaches the M6 straps only at M9
       crossings, and a descriptor RAM under one M6 strap uses the whole
       drop budget in about 6 um of strap.
     - M7 straps with a VDD/VSS pair over every SRAM, M6-M7 cut pitch
       0.078 um, M8-M9 0.114 um, feed points at bumps on a 40 um pitch.
     - grid check in ``flow/pdn.tcl``; sign-off ``ir`` with bump feed points
       (2.50% on the 8-lane layout)
   * - R3
     - high
     - SRAM clocks 30 to 50 ps early plus about 84 ps of flop skew with
       gated branches exceeds the 80 ps skew target.
     - Flops within 20 ps of their median, SRAMs 20 to 40 ps early, row
       gates beside their rows, gated branches balanced.
     - per-sink-group clock report at SS and FF (``make clock_report``);
       skew check (``make check_targets``)
   * - R4
     - medium
     - At FF a 30 ps early SRAM clock shrinks to about 18 ps, and an SRAM
       input launched from a median flop misses its 50 ps hold by about
       3 ps. 1,780 inputs are exposed at 10 lanes (178 a lane).
     - One or two hold buffers an SRAM input, with room for them in the pin
       channels, and the offset checked at FF as well as SS.
     - hold at FF in sign-off; hold-buffer area check
       (``make check_targets``)
   * - R5
     - high
     - A single-step bit held for one ``axi_clk`` cycle is seen at two
       ``clk`` edges and runs two steps. A one-cycle done pulse from the
       core launched on a shared edge is never seen by ``axi_clk``.
     - Phase bit from an ``axi_clk`` toggle flop sampled in ``clk``;
       commands acted on once; core events held until an ``axi_clk`` edge
       takes them.
     - ``phase``
   * - R6
     - high
     - A core reset in cycle 30 of a step leaves slots 0 to 26 one step
       ahead of 27 to 51, run stays set, and software cannot reach the
       block.
     - The core reset, seen on ``axi_clk``, clears run and single step and
       sets a sticky state-invalid bit. Register accesses are served,
       window accesses wait, one in flight ends with SLVERR.
     - ``core_reset``
   * - R7
     - high
     - Run cleared as ``root_valid`` meets a high ``root_ready``; a window
       write after stop reaching a slot that stage W later overwrites; a
       read-back of slot 9 left in the slot-0 prefetch register when run
       is set.
     - Accept exactly on valid and ready; commands change only the next
       ``root_ready``; windows open once stage W is done; a start locks the
       windows out and refetches slot 0.
     - ``control``
   * - R8
     - medium
     - With every row gate closed in reset, the array flops never see an
       edge and a toggle node starts from X.
     - Functional clock gates forced open in reset; array and snapshot
       reset to 0.
     - ``directed`` (toggle node in the first step after reset);
       four-state reset check of the netlists (``make xcheck``)
   * - R9
     - medium
     - A child in the same row as its parent in another lane reads the
       previous step's value, and a level check on levels 2, 2, 2 raises
       nothing.
     - Such a parent sets the sticky order error with lane and slot.
     - ``directed``
   * - R10
     - medium
     - The line moves to B, an A enable passes, the line returns to A: the
       output stays 0 until B fires.
     - In phase 1 a line equal to current returns to idle; in phase 2
       pending follows the line.
     - ``directed``; model cases
   * - R11
     - medium
     - high = 0xFFFF and low = 2 overflow 16 bits, so the divider passes
       every enable; a count written above high + low climbs to 0xFFFF.
     - 17-bit compare, wrap at 0xFFFF, high = 0 never fires.
     - ``directed``; model cases
   * - R12
     - low
     - Taking beat 0 from the snapshot makes the latency 59 cycles at 10
       lanes, and the bypass for slot 0 would wrap to row 51.
     - Latency stated as 59 (within 75); bypass off for slot 0.
     - ``workload`` (``step_latency_cycles``); ``directed``
   * - R13
     - low
     - The kit's regfile model is single-port and ORs writes, and
       ``fakeram7_64x28`` ships an empty stub.
     - The project's own models of both, true to their Liberty and LEF.
     - every run (``models/``); gate simulation in sign-off

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - The reset synchronizers release synchronously but assert
       asynchronously. A running flop that takes the assertion through its
       D pin can see it one edge before its neighbour, so a request flop can
       keep a request while its address flops clear, and a stopped core
       then writes lane 0, slot 0.
     - Two plain flops follow every synchronizer, including the core
       reset's copy on ``axi_clk``. Synchronous resets and clock-gate
       overrides come only from the flops after them.
     - ``axi_reset`` (asynchronous assertion during a descriptor write)
       and ``core_reset`` (the core reset's copy mid-access)
   * - S2
     - high
     - With the AXI domain held in reset, a synchronously reset phase
       toggle stops, so the core never sees a command cycle, a cleared run
       bit is not acted on and further steps are accepted. A done event
       left pending answers the first access after the reset with old
       data.
     - The toggle flop is reset only by the core reset's ``axi_clk`` copy.
       Core events pending for the AXI side are cleared while the AXI
       domain is in reset.
     - ``axi_reset``
   * - S3
     - medium
     - With the core in reset, a descriptor write wins arbitration over a
       status read in the same cycle but cannot be accepted, so the read
       waits behind it and software that polls status first hangs.
     - Only an access that can be accepted now takes part in arbitration.
     - ``core_reset``
   * - S4
     - medium
     - A ready flop with synchronous reset stays high in the first cycle of
       reset, so a transfer completes while the logic behind the port loads
       its reset values.
     - The reset is applied in two stages: port flops first, the logic one
       cycle later; ready stays low until the logic has left reset.
     - ``core_reset`` and ``axi_reset`` (reset bounds at the ports)
   * - S5
     - low
     - In mux phase 2 the text allowed both the stored and this step's
       pending value to select the parent tested, and the two readings give
       different outputs when the line moves during a switchover.
     - Settled in :doc:`interface`: pending first takes this step's line,
       and that value selects the parent tested and is what current takes.
     - ``directed``; model

Review of the change to ten lanes
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - low (no change)
     - 512 / 10 + 4 is 55.2, and the plan takes 56 cycles a step, which a
       check built from the formula with 55 would fail.
     - None. A step walks whole rows, and 512 nodes in 10 lanes take 52
       rows, so 56 cycles; 15.2 M steps/s meets the 12.5 M steps/s target.
       The specification says so.
     - ``workload`` (``cycles_per_step`` 56 against the goal
       ``bench_cycles_per_step``)
   * - T2
     - medium
     - The outline sized with 25% for growth starts placement at 46.5% at
       10 lanes, not at the specified 52%, and the die is about 11% larger
       than the rule of the requirements gives.
     - The core is 52% of the synthesized cell area with scan flops plus
       the macros, with nothing added for growth: about 11,627 um2 of core
       and 12,600 um2 of die. The die is held to at most 12,900 um2.
     - floorplan check, starting utilization
       (``scripts/check_floorplan.tcl``); sign-off goal ``die_area_um2``
   * - T3
     - medium
     - Node 510 (lane 0, slot 51) with parent 512 (root 0): the mapping
       ``n % 10``, ``n / 10`` puts index 512 in lane 2 of row 51, the node's
       own row, so a rule read that way raises an order error on a legal
       forest and takes the previous step's value.
     - A parent index is classified by range first: 512 to 575 is a root of
       this step and skips the row and lane rules.
     - ``directed`` (cases ``last_row``, nodes 510 and 511 on roots 0 to 7
       and their children, and ``empty_positions``)
   * - T4
     - medium (already handled)
     - ``root_ready`` high with ``root_valid`` when ``rst_n`` falls
       mid-cycle: the transfer completes at the next edge while the logic
       resets.
     - None beyond S4: a transfer at that edge is taken by logic not yet in
       reset and then dropped as the step in flight. :doc:`interface` gives
       the exact edges.
     - ``core_reset`` and ``axi_reset``, run at 10 lanes
   * - T5
     - low
     - Row gates planned for 8 flops: at 10 lanes rows 0 to 50 have 10
       flops and row 51 has 2, so row 51's branch arrives early and eats
       into the 20 ps flop window.
     - The plan counts ``LANES`` flops a row and 2 in row 51, whose branch
       gets balancing delay.
     - per-sink-group clock report at SS and FF (``make clock_report``)

Review of the read-back path
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - U1
     - medium
     - A state read of lane 4, the far end of the north row: with the
       operation fields held at the corner, the lane match, state and half
       would travel about 140 um out to lane 4's select, and the word would
       come back along four OR stages and 40 um down to ``read_q``, about
       280 um and nine gate levels in one cycle.
     - Each lane's read tap holds its own lane match, state and half,
       loaded on the access's start from the same request fields, and
       clocked outside the lane's pipeline gate. Every one-cycle leg then
       runs one way, from the SRAMs towards ``read_q``, and no multicycle
       exception is used. The memory-access unit's own copies drove
       nothing else and were removed.
     - ``make check_targets`` item ``read_path`` (worst SRAM-to-``read_q``
       setup at SS and hold at FF); sign-off ``slack``; ``make equiv`` (the
       netlist against the RTL) and ``make prove_release`` (the RTL against
       release 1.0 after a reset, ``runs/prove_release.rst``)
   * - U2
     - medium
     - Synthesis could keep a select gate beside each lane's SRAMs but merge
       the chain ORs into one tree near ``read_q``, so that 128 gated bits
       cross the last lane boundary of each row and 160 the north drop. A
       rule that only the chains run along the rows fails every netlist,
       since write data and other nets run there in both releases.
     - The read tap is a module kept through synthesis. The floorplan check
       counts the nets of the SRAM outputs' combinational fan-out (to the
       first flops) that cross each lane boundary and the north drop, at
       most 32 each, and placement keeps each lane's read fan-out and tap
       in the lane's column.
     - ``make check_floorplan`` items ``read_cut_*``: 32 at every boundary
       on release 1.1, 75 to 288 on the placed design of release 1.0

Review of the SRAM arrangement
------------------------------

The review took the arrangement that release 1.0 built (two lanes a group:
regfile, channel, a stack of the two descriptor RAMs facing opposite ways,
channel, regfile; one 4.86 um channel a lane) in place of the plan's, with
the SRAM abstracts and the technology LEF. Its findings were checked against
the 1.1 layout, and none needed a change beyond the lane columns of U2.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - A1
     - high
     - Beside a stack the channel has an SRAM on both sides, so its rows are
       islands of about 2.7 um after the halos. Their M1 and M2 rails reach
       the grid only through straps that happen to land inside the island,
       and a hold buffer placed there for a RAM input could have no supply.
     - No change needed. Every row piece in a channel connects to both
       rails in the 1.1 layout.
     - the supply check of placement repair (``check_power_grid`` on VDD
       and VSS); sign-off ``grid``
   * - A2
     - medium
     - The RAM has a pin on every M4 track and the regfile on every second
       one. A macro off the M4 track phase by 0.016 um, as a north row
       flush with the core edge would be, leaves none of the RAM's 65 pins
       reachable on the grid.
     - No change needed. The core margin of 2.16 um keeps the rows and the
       SRAM pins of both rows on the M4 tracks, and each position has its
       orientation from the floorplan script.
     - floorplan check ``macro_legal`` (on the grid) and ``macro_edge``;
       sign-off ``routing`` (no router violation) and ``lvs``
   * - A3
     - medium
     - A lane boundary through a stack cuts the lane's own read nets
       wherever the placer puts its cells past the line, so the cut count
       can exceed 32 with the chain intact. The far end of the read path
       is also longer than the 150 um that was budgeted, about 165 um.
     - Placement moves each lane's read fan-out and tap into the lane's
       column (U2). The read path is timed by itself.
     - ``make check_floorplan`` items ``read_cut_*``; ``make
       check_targets`` item ``read_path``
   * - A4
     - medium
     - Two hold buffers for each of 1,780 SRAM inputs would take 9 to 11%
       of the cell area, over the 8% limit.
     - No change needed. The SRAM clocks lead the flops by 20 to 40 ps, and
       few SRAM inputs get a hold buffer.
     - ``make check_targets`` item ``hold_buffers`` (2.47% in release 1.1)
   * - A5
     - medium
     - M5 and M7 over an SRAM are both vertical and meet only through M6. If
       the core's M6 straps stopped at the SRAMs, the outer RAM of a stack
       would have no path up, and M6 straps across the regfiles take tracks
       from their only horizontal signal layer.
     - No change needed. M6 straps cross every SRAM (every 2.7 um over the
       descriptor RAMs, at the core pitch over the regfiles), and their
       tracks are taken off the global-route capacity before the 10% that
       every signal layer keeps back.
     - sign-off ``grid`` and ``ir``; ``make route_usage`` (M6 capacity and
       use over each regfile)
   * - A6
     - low
     - A control or scan pin placed east of the corner would land at the
       mouth of a south channel, and an east-edge port beside the lone
       south RAM would run through its 1.2 um gap.
     - No change needed. The south-edge pins stay within the 21.6 um
       corner, and the ``out_`` ports stand between 26.6 and 60.3 um up the
       east edge.
     - floorplan check ``pin_sides``

Testbench findings of release 1.2
---------------------------------

These findings did not come from a review of the plan. B1 came from runs of
the testbench from random start states, B2 from a reading of the testbench
against the interface specification, and B3 from a probe run made while
fixing B2. Each was worked through against the interface specification
and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - B1
     - medium
     - ``core_reset`` with seed 20 from a random start: a random rewrite
       made lane 3 slot 11 a valid mux without a state load, and the
       testbench predicted the mux from a state of 0 while the state SRAM
       held its power-on content. No document fixed that content.
     - No change to the design. The interface specification states that no
       reset clears the state memory and that software loads the state
       word of every divider and mux it writes. The testbench loads state
       after such a rewrite and, before each start, reads back any divider
       or mux state that it has not written or read.
     - ``+test=core_reset +seed=20``; ``+test=directed``, case
       ``state_reload`` (``runs/core_reset_trace.rst``)
   * - B2
     - low
     - ``run`` cleared in cycle ``r - 3``, ``r - 2`` or ``r - 1`` of a
       start: the specification keeps ``root_ready`` low and stops the
       sequencer again, but the testbench required ``root_ready`` three
       cycles after every refetch and would have failed a correct block.
     - No change to the design. The start check follows ``run`` as the
       core sees it: ``root_ready`` rises exactly in ``r``, or stays low
       and the sequencer stops.
     - ``+test=control``, section with the AXI reset clearing ``run`` from
       each of ``r - 3`` to ``r`` (``runs/start_check.rst``)
   * - B3
     - low
     - A ``CONTROL`` write that clears ``run`` is taken three AXI cycles
       after the write that set it, when ``root_ready`` has already risen,
       so software cannot cancel a start through the control port.
     - No change needed. Only the AXI reset clears ``run`` inside a
       refetch, and the check of B2 covers a block whose port would let a
       write arrive in time.
     - probe run in ``runs/start_check.rst``

Interrupt ECO (release 1.3)
---------------------------

The interrupt output and ``IRQ_ENABLE`` were reviewed from the requirements
and the plan, with the release 1.2 AXI unit and the interface specification
as the frozen design. The review found the address decode at 0x0020, a read
and a write in one cycle, ``IRQ_ENABLE`` across each reset, the output
budget, the core status bits into the new flop, chain 7 in the ``shift``
mode and the room in the control corner sound.

The table is kept as the history of release 1.3. From release 2.0 the
interrupt logic is in the RTL, and the ECO stage and the configuration
``dceg_irq`` have left the mainline, so the make targets ``eco_equiv`` and
``eco_xcheck`` and the configuration that E2 and E4 name exist only in
commit 1c85056. The fixes of E1, E3 and E5 stand in the RTL and are still
covered by ``+test=interrupt`` of the release 1.3 testbench, which the 2.0
lock holds. E2 is answered in release 2.0 by F4. The read word of E4 is
covered by ``make equiv`` (the netlist against the RTL), ``make
prove_release`` and ``+test=interrupt`` (``s_axi_rdata`` in an AXI reset
after a read of 0x0020).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - ``IRQ_ENABLE`` = 0x10 and ``rst_n`` held low: ``state invalid`` is
       set and ``irq`` rises, but a W1C of bit 4 has no effect while the
       core reset holds the bit, so the level interrupt cannot be cleared
       until the reset ends.
     - Bit 4 is a source only while ``STATUS.core in reset`` is clear, so
       ``irq`` rises after the core reset ends, when a W1C works.
     - ``+test=interrupt``, core reset held 50 AXI cycles with bit 4
       enabled and a W1C inside it
   * - E2
     - high (partly refuted)
     - A second sign-off configuration was said to need a locked limits
       file of its own, and ``irq`` gets no budget from the locked port
       rows (``root_*``, ``out_*``, ``s_axi_*``).
     - The lock part does not hold: ``signoff/dceg_irq.toml`` includes the
       locked ``signoff/dceg.limits.toml``. The budget part holds: the
       configuration states the budget of ``irq``, 1,060 ps against
       ``axi_clk`` in ``func``.
     - sign-off ``lock`` and ``constrained`` on ``signoff/dceg_irq.toml``,
       and the port budget of ``irq`` in its timing report
   * - E3
     - medium
     - ``BREAK_STEP`` = B: ``STATUS.break`` is set when step B is
       accepted, so ``irq`` would rise about 26 AXI cycles before ``busy``
       falls, and a handler's window read would answer SLVERR.
     - The break source is ``STATUS.break`` with ``STATUS.busy`` clear.
     - ``+test=interrupt``, breakpoint section: ``irq`` low until ``busy``
       falls, and a window read in the next AXI cycle answers OKAY
   * - E4
     - medium
     - The read word can only join the routed netlist at the D inputs of
       ``rdata_q[4:1]``, which also carry the hold and reset terms. An
       ungated word gives 0x1E at the end of a write to 0x0020 and puts it
       on ``s_axi_rdata`` during an AXI reset after a read of 0x0020.
     - The read word is the enable bits gated by an accepted read of
       0x0020 outside the AXI reset, ORed at the D inputs of
       ``rdata_q[4:1]`` in the patched RTL and in the ECO alike.
     - equivalence of the ECO netlist with the patched RTL (sign-off
       ``equiv`` and ``rtl``, ``make eco_equiv``); ``make eco_xcheck``;
       ``+test=interrupt``, ``s_axi_rdata`` in an AXI reset after a read of
       0x0020
   * - E5
     - low
     - "``irq`` follows the register one ``axi_clk`` cycle after it
       changes" is off by one ``clk`` cycle for the bits kept in the core,
       which can change at the middle ``clk`` edge of an AXI cycle.
     - The rule is stated at edges: from ``axi_clk`` edge k on, ``irq``
       shows the enabled sources as a read at edge k would see them.
     - the testbench's check of ``irq`` at every ``axi_clk`` edge against
       its model, in every test

Speed grade at 1 GHz (release 2.0)
----------------------------------

The speed grade (one layout signed off at 850 MHz and at 1,000 MHz, the
interrupt folded into the RTL, port budgets as shares of the period) was
reviewed from the requirements, the whole plan and both limits files. The
review found these sound: the paths between the clocks at one core period,
hold at both grades, the port shares at 850 MHz (470.4, 650.3 and
1,060.8 ps, each at least the specification's delay) and at 1,000 MHz
(400, 553 and 902 ps), the SRAM power scaled to 2.36 and 4.12 mW with about
151 mW and a drop of about 2.5%, the throughput (17.86 M steps/s against
17.8) and the insertion budget.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - medium
     - A work list of "paths with less than 176 ps at 850 MHz" fits only
       paths within ``clk``. A path within ``axi_clk`` loses 352 ps, so one
       with +250 ps at 850 MHz misses by 102 ps at 1 GHz and is left off.
       An output path loses only 79 ps, so one with +120 ps is worked on
       for nothing.
     - The work list comes from a timing run of the released 1.3 routed
       database with the 1 GHz constraints, by path group. The
       specification lists what each group loses.
     - ``make grade_timing`` (``scripts/grade_timing.tcl``) on the released
       1.3 routed database at ``GRADE=1000``, by path group, recorded in
       ``runs/grade_baseline.rst`` before any layout change
   * - F2
     - medium (no change)
     - ``cells`` = 47,000 is the planned size in sign-off's terms, and the
       synthesized netlist may hold 1.5 times that, 70,500 cells, 3.8
       times the measured 18,634.
     - None. The ceiling is twice the planned size because synthesis
       settings alone move the count by half, as at every level of the
       project. Padding is excluded by rule and by the proof that 2.0
       equals 1.3 at every port.
     - sign-off ``size`` at both grades; ``make prove_release`` (the 2.0
       RTL equal to release 1.3's patched RTL at every port after a reset)
   * - F3
     - medium
     - Both limits files bounded only the die area (at most 12,900 um2),
       so a 2.0 die grown to 142.1 x 90.7 um, or reshaped to 1.75:1, would
       pass and no longer fit the quadrant slot.
     - Both limits files fix ``die_width_um`` at 140.724 and
       ``die_height_um`` at 89.64. The floorplan places every pin from a
       committed table of the 1.3 pins.
     - sign-off ``goals`` at both grades; ``make check_floorplan``, which
       holds every pin to its 1.3 position from ``flow/pins_1_3.tsv``
       (printed by ``scripts/pin_table.tcl`` from the 1.3 final DEF)
   * - F4
     - medium
     - The constraints that the 1.3 lock held carry 1,176 and 2,352 ps and
       no ``irq``. Kept, they fail the period of ``dceg_1g``, and edited,
       they fail ``lock``.
     - The 2.0 lock holds the SRAM models, both limits files and release
       1.3's testbench, model and cases. Constraints, RTL and flow are
       unlocked. The SDC derives every period-bound figure from ``GRADE``,
       the reset bound of one core period included.
     - sign-off ``lock``, ``sdc`` and ``constrained`` at both grades
   * - F5
     - low
     - The SRAM clock lead was named as a source of time, but the flow
       already sets 35 ps in the 20 to 40 ps window, so it offers 3 to
       5 ps against the 70 ps needed, each ps paid for in hold at the SRAM
       outputs (+6.9 ps at FF).
     - Dropped from the sources. The time comes from cell choice, sizing
       and placement.
     - ``make clock_report`` at ``GRADE=850`` and ``GRADE=1000`` (each
       sink group at SS and FF)

Spare cells and decoupling (release 2.1)
----------------------------------------

The spare groups and decaps of release 2.1 were reviewed from the
requirements, the whole plan and both limits files. The review found these
sound: the grid of about 12 um with every register within about 9 um of a
group, twice the density in the control corner, the mix with one LVT NAND2
and inverter, the spare flops as ordinary sinks of ungated branches on
chains of their own clock, and the unchanged die, pins and SRAM places.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - Decaps fill every free site before detailed routing. The
       global-route stage then repairs (release 2.0: 486 hold buffers,
       about 1,500 resizes) and legalizes, and the ECO stage repairs a
       routed miss. With full rows ``detailed_placement`` stops (decaps
       are ``CORE SPACER`` and movable), so hold at FF (+6.6 ps) cannot be
       repaired.
     - Decaps go in with the fillers after routing and every repair,
       largest first, then fillers. ASAP7 decaps have M1 shapes only and
       signal routing starts at M2.
     - ``flow/finish.tcl`` after the routed repair of ``flow/eco.tcl``;
       the routed build's repair counts (530 and 486 hold cells after the
       tree and on global routes) and sign-off ``placement``, ``routing``,
       ``drc`` and ``lvs`` on the filled GDS at both grades
       (``runs/spares_2_1.rst``, ``runs/release_2_1.rst``)
   * - G2
     - medium
     - The equivalence check's "no spare output has a load" fails every
       correct build: each spare flop's output drives the next scan input,
       and each group's tie cell drives its group. The floorplan check
       reads a DEF, which carries no ``dont_touch``, so "combinational
       spares ``dont_touch``" fails on all of them; and the supply
       connection skips ``dont_touch`` instances.
     - The load rule covers combinational spare outputs only, allows a
       spare flop's output on the chain and a tie cell's loads in its own
       group. ``dont_touch`` is read from the database or the insertion
       step's list. Supplies are connected before ``dont_touch`` is set.
     - ``make check_floorplan`` and ``make check_floorplan_routed`` (items
       ``spare_*``, ``dont_touch`` from the stage's database), each seen
       failing on a missing group, a loaded combinational spare and a spare
       flop off its chain (``runs/check_spares.rst``); ``make equiv`` with
       its spare rules, seen failing on a loaded combinational spare, a tie
       driving outside its group and a spare flop output off the chain
       (``runs/equiv_spares.rst``)
   * - G3
     - low
     - About 1.15 um2 a group and 60 to 65 groups give about 75 um2, 2.1
       to 2.3% of the 3,288.5 um2 of standard cells, not 1%.
     - The plan states about 2% of the standard-cell area and 0.6 point
       more core utilization.
     - the spare count and area in the floorplan check's report (62
       groups, 806 cells, 71.4 um2, 2.12% of the routed standard-cell area)

STATUS clear ECO (release 2.2)
------------------------------

The fix of release 2.2 (a W1C clears a sticky bit only if a read at the
write's edge would show it, built from three spare flops and spare gates
of the control corner on the routed and filled 2.1 layout, with no cell
added, moved or renamed) was reviewed from the requirements and the whole
plan, with the 2.1 RTL, the interface specification and integration notes,
the spare settings and run records.

The table is kept as the history of release 2.2. From release 3.0 the fix
is in the RTL and the layout is built anew, so the ECO stage, its make
targets and the levels ``dceg_w1c`` and ``dceg_w1c_1g`` that H1, H4 and H5
name run only in a checkout of commit 5be1597. The rule of H2 and H3 is
still covered by ``+test=w1c``, which sign-off's bench runs on the 3.0 RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - medium
     - The plan called the new paths short and quoted a slack between the
       clocks from a build that was never released. The worst 1 GHz path
       of the released 2.1 layout ends at ``u_seq.sequence_q`` (the step
       number compare, +42.1 ps at SS), one of the three bits the ECO
       rewires; a spare put into that cone can take the slack.
     - The gated clear enters only the clear term of each bit's
       next-state logic, and the compare path keeps its cells. The slack
       at the D pins of the three bits and of ``ERROR_INFO``'s lane and
       slot flops is reported from the released database at both grades,
       at SS and FF, before and after the ECO.
     - the endpoint table of ``make eco_layout`` (``12_w1c.rpt``,
       ``runs/eco_w1c.rst``): setup at ``sequence_q`` 37.0 ps at 1 GHz
       before and after; ``make eco_timing_report`` with every endpoint
       at SS and FF, setup and hold, at both grades, before and after
       (``runs/eco_timing_2_2.rst``); sign-off ``slack`` of ``dceg_w1c``
       and ``dceg_w1c_1g`` (``runs/release_2_2.rst``)
   * - H2
     - medium
     - "``irq`` follows the kept bit at the next ``axi_clk`` edge" is
       wrong for break: ``break_q`` is set in a step's first cycle, when
       ``busy`` is 1, and the break source (break with ``busy`` clear)
       rises about 26 AXI cycles later. A bench written from the plan
       fails correct RTL.
     - The interface specification states that each bit's interrupt
       source follows it from the next edge, and for break once ``busy``
       is clear.
     - ``+test=w1c``: ``irq`` after every
       ``axi_clk`` edge of each break case, held to the bit where
       ``busy`` is known from any ``STATUS`` read of the case, and to at
       most one change where it is not (``runs/eco_bench_2_2.rst``)
   * - H3
     - low
     - The rule was keyed to the edge at which ``s_axi_bvalid`` rises. A
       ``STATUS`` write accepted just before ``axi_rst_n`` falls has its
       clear registered at the edge at which the reset forces ``bvalid``
       low, and the core still applies it: no ``bvalid`` edge exists, so
       the rule would clear nothing while the logic clears.
     - The rule is keyed to the edge at which the write takes effect, and
       the interface specification states what a ``STATUS`` write whose
       response an AXI reset drops does.
     - ``+test=w1c``: for each bit and each of its six cases, a W1C whose
       handshake an AXI reset takes at its 3rd edge, and one whose response
       waits for ``s_axi_bready`` until the reset drops it, with the bit
       clear and set before the edge, and a dropped W1C that also writes
       bit 4 (``runs/eco_bench_2_2.rst``)
   * - H4
     - low
     - The integration notes said a fix that uses a spare gate must rename
       it. Sign-off's frozen placement and base-layer checks count a
       renamed cell as removed and added, so renamed gates fail the goals
       of no cell added or removed.
     - Used spares keep their names; ``eco/spares_used.txt`` tells the
       spare checks which spares carry logic; the integration note is
       corrected.
     - sign-off ``frozen`` at ``dceg_w1c`` and ``dceg_w1c_1g`` (cells
       added, removed, moved and resized 0); ``make eco_check_floorplan``
       and the spare rules of ``make eco_equiv`` on the ECO'd layout with
       the list (``runs/spare_checks_2_2.rst``); the ECO stage stops on a
       cell added, removed, moved or resized and on a used list that
       differs from its mapping, each seen on a fault
       (``make eco_script_faults``, ``runs/eco_w1c.rst``)
   * - H5
     - low
     - "Every layer that the ECO leaves untouched is kept" can only be
       written after the run, so a stray wire on any layer would just drop
       that layer from the list and no layer check could fail. The names
       paragraph still said the levels stay ``dceg`` and ``dceg_1g``.
     - The ECO's nets route on M2 to M6, and both configurations keep
       V6, M7, V7, M8, V8 and M9 as layers, written before the first ECO
       run (commit 984cb54, before the ECO script of f6da09c). The levels
       ``dceg_w1c`` and ``dceg_w1c_1g`` are added to the names.
     - sign-off ``frozen`` (layers) at both ECO levels; the ECO stage
       fails on a rerouted wire on V6 or above and on one outside the
       control corner, each seen on a fault (``runs/eco_w1c.rst``)
