Floorplan check of the spare groups
===================================

Release 2.1 inserts spare groups after global placement (stage ``4_spares``).
``scripts/check_floorplan.tcl`` now holds them to the insertion rules in eight
items of its own and prints their size. It recomputes the grid from
``flow/settings.tcl`` and the core of the checked DEF, finds each group by its
cell names (``GROUP_ROLE``), and takes a group's centre as the mean of its
cells' centres. Both ``make check_floorplan`` and ``make
check_floorplan_routed`` run the items. Each recipe now passes the stage's
database as ``CHECK_ODB``, and the placed recipe also shows the ``NOT
JUDGED`` lines.

.. list-table::
   :header-rows: 1

   * - item
     - fails when
   * - ``spare_grid``
     - a point whose cell has room holds no group, a group centre lies outside
       its own grid cell (its half cell in the control corner), a spare cell
       belongs to no grid point, or no blockage can be read
   * - ``spare_mix``
     - a group lacks a role, has one too many, or a cell has another master
   * - ``spare_ties``
     - an input is off its own group's tie net of the right polarity (NAND
       inputs high, the rest and the flop's D low), or a tie net reaches a
       cell outside its group or a port
   * - ``spare_outputs``
     - an output of a combinational spare is on a net
   * - ``spare_dont_touch``
     - a combinational or tie spare is free, a spare flop is dont_touch, or
       no flags can be read
   * - ``spare_clocks``
     - a spare flop is not reached from its region's clock port (``axi_clk``
       in the AXI part, ``clk`` elsewhere), directly on the placed design and
       through buffers alone on the routed design
   * - ``spare_chain``
     - a spare flop is on no chain or on a chain of the other clock, its SE
       is off ``scan_en``, or its QN reaches, through repeaters, anything but
       exactly one SI, scan-out gate or ``scan_out`` port
   * - ``spare_register_reach``
     - a flop outside the spares lies farther than 9.0 um from every group
       centre

Room is recomputed from the DEF. A group fits at a place when its outline
(three rows of the widest row's width) clears every SRAM with its 1.08 um
halo and every placement blockage, and each of its rows lies on one row
piece. The search around a point steps by a row and by 0.54 um over its
cell. A routed DEF without blockages takes them from the scan-swapped DEF
(``START_DEF``) and says so. The dont_touch flags are read from the database
beside the DEF, which is loaded and cleared before the DEF is read. Without
``CHECK_ODB`` the check reads the ``dont_touch`` lines of ``4_spares.tsv``
beside the DEF, which give the flags as inserted, and names that list in
its line.

Runs
----

All runs were made on 2026-12-22 on copies of the release 2.1 build then in
``build/flow``. The copies are in ``build/check_spares/flow``, and their
SHA-256 sums begin with 00d9f9ad (``6_place_repair.def``), 20ef0230 (its
database), 3d9964c3 (``11_final.def``), d1631dd3 (its database) and
e4457bf6 (``3_scan_swap.def``). make is told to take the DEFs as they are,
so that it runs no layout stage in that folder::

   make check_floorplan FLOW_DIR=build/check_spares/flow \
     -o build/check_spares/flow/6_place_repair.def -o build/check_spares/flow/3_scan_swap.def
   make check_floorplan_routed FLOW_DIR=build/check_spares/flow \
     -o build/check_spares/flow/11_final.def -o build/check_spares/flow/3_scan_swap.def

The placed run took 1.1 s and the routed run 1.9 s. The placed design
passes every spare item::

   PASS spare_grid: 11 x 7 grid of 12.40 x 12.19 um, 85 points, 62 groups and 23 points without room in their cell; 23 groups moved off a point without room, the farthest centre 6.20 um from its point (spare_x02_y01); keep-outs SRAMs with a 1.08 um halo and 32 blockages of the checked DEF; 0 points with room and no group, 0 centres outside their cell, 0 groups or cells off the grid
   PASS spare_mix: 806 cells in 62 groups of 13 (aoi buf flop inv_l inv_r nand_l nand_r nor_a nor_b oai tie_hi tie_lo xor); 0 faults
   NOT JUDGED spare_size: 62 groups, 806 cells of 71.4 um2, 2.26% of the standard-cell area (3164.9 um2) and 3.56% of the 22643 placed cells (taps, fill and decaps left out of both)
   PASS spare_ties: inputs on their own group's ties (nand_r nand_l high, the rest and the flop's D low), no tie net outside its group; 0 faults
   PASS spare_outputs: 620 combinational spares with their outputs open; 0 connected
   PASS spare_dont_touch: 744 combinational and tie spares dont_touch, spare flops free, read from the database build/check_spares/flow/6_place_repair.odb; 0 faults
   PASS spare_clocks: 62 spare flops, each on its region's clock (on its port net); 0 faults
   PASS spare_chain: 62 spare flops on a chain of their clock, SE on scan_en, QN to one scan input or scan-out only (0 through repeaters); 0 faults
   PASS spare_register_reach: 2900 registers, the farthest 8.21 um from a group centre (u_array.g_row\[20\].row_q\[8\]$_SDFF_PP0_), at most 9.0 um
   CHECK PASS: build/check_spares/flow/6_place_repair.def

The 23 points without room and the 23 groups moved off their point are the
same points that the insertion step reported in its log. On the routed
design the spare items pass but for ``spare_grid``. There the clock paths
hold 7 to 10 buffers and no clock gate, and 25 spare flops reach the next SI
through a repeater. The farthest register is 8.29 um from a group centre.

.. list-table::
   :header-rows: 1

   * - DEF
     - check of commit 05a02cf
     - check with the spare items
   * - placed (``6_place_repair``)
     - 32 pass, CHECK PASS
     - 40 pass, CHECK PASS
   * - routed (``11_final``)
     - 30 pass, ``read_cut_0_1`` fails
     - 37 pass, ``read_cut_0_1`` and ``spare_grid`` fail

A group outside its cell
------------------------

The routed design fails one spare item::

   FAIL spare_grid: 11 x 7 grid of 12.40 x 12.19 um, 85 points, 62 groups and 23 points without room in their cell; 23 groups moved off a point without room, the farthest centre 6.22 um from its point (spare_x02_y01); keep-outs SRAMs with a 1.08 um halo and 32 blockages of the checked DEF; 0 points with room and no group, 1 centres outside their cell {spare_x02_y01 at 6.22, -0.08 um from its point}, 0 groups or cells off the grid

The point of ``spare_x02_y01`` (33.16 um) has no room, and the insertion put
the group 5.94 um east of it. That is the last 0.54 um step before the
cell's east edge at 6.20 um. The spare cells are placed but not fixed, so
the detailed placement of the repair stages moves them again. On the placed
design the group's centre lies 6.195 um east of the point, 5 nm inside its
cell (half a pitch is 6.200 um), and on the routed design 6.215 um, 15 nm
outside. The centre of the box around its cells is farther still (6.29 and
6.45 um). Over all groups, a throwaway script on the three databases
measured centre shifts from the inserted place of up to 0.15 um at
insertion, 0.77 um placed and 0.86 um routed. The groups also spread from
1.67 um and three rows to as much as 3.94 um and eight rows.

The check is right to fail here, and no change was made to the flow. Two
changes to ``flow/spares.tcl`` should clear it with a rerun of the layout,
though neither was tried:

- a moved point kept at least one 0.54 um step inside the edge of its cell,
  so that legalization has room to shift the group
- the spare cells fixed after insertion, so that later placement leaves
  them in their rows

``read_cut_0_1`` (33 read nets across the lane 0 to 1 boundary, at most 32)
also fails on the routed copy with the check of commit 05a02cf, so it does
not come from the spare items. It was not looked into here.

These figures are of the first 2.1 build (run A1 of ``runs/spares_2_1.rst``).
Both changes were then tried there (runs A2 and A3). From commit 8cc7c95 each
group is placed on legal sites at insertion and held ``FIRM``, and on that
build and in the release run every item of the routed check passes,
``spare_grid`` (farthest centre 6.00 um from its point) and every read cut
(32 at each boundary) included (``runs/release_2_1.rst``).

Deliberate faults
-----------------

Three odb scripts in ``tests/faults/`` each write a faulted copy of the placed
database and DEF, and copy the scan-swapped DEF beside them. They run in the
layout tool through make, and the check then runs on the copy::

   make --eval 'spare_fault: ; $(PNR_RUN) $(FAULT)' spare_fault FAULT=tests/faults/spare_group_removed.tcl \
     FAULT_SOURCE=build/check_spares/flow/6_place_repair.odb FAULT_DIR=build/check_spares/spare_group_removed
   make check_floorplan FLOW_DIR=build/check_spares/spare_group_removed \
     -o build/check_spares/spare_group_removed/6_place_repair.def \
     -o build/check_spares/spare_group_removed/3_scan_swap.def

.. list-table::
   :header-rows: 1

   * - script
     - fault
   * - ``spare_group_removed.tcl``
     - the 13 cells and 3 nets of ``spare_x05_y03``, whose point has room,
       are removed, and its flop is bridged out of chain 3
   * - ``spare_output_loaded.tcl``
     - the A input of the first functional NAND2 (``_19584_``) moves onto a
       new net driven by ``spare_x03_y02_nand_r``
   * - ``spare_flop_unchained.tcl``
     - ``spare_x10_y03_flop`` is bridged out of chain 5, its SI goes onto its
       tie-low net and its QN is left open

Each check exited 1 (make 2). The failing lines were::

   FAIL spare_grid: 11 x 7 grid of 12.40 x 12.19 um, 85 points, 61 groups and 23 points without room in their cell; 23 groups moved off a point without room, the farthest centre 6.20 um from its point (spare_x02_y01); keep-outs SRAMs with a 1.08 um halo and 32 blockages of the checked DEF; 1 points with room and no group {spare_x05_y03 (room at its point)}, 0 centres outside their cell, 0 groups or cells off the grid
   FAIL spare_register_reach: 2900 registers, the farthest 11.89 um from a group centre (g_lane\[3\].u_lane.e_a_lane\[0\]$_SDFF_PP0_), at most 9.0 um

   FAIL spare_outputs: 620 combinational spares with their outputs open; 1 connected {spare_x03_y02_nand_r on fault_spare_y with 1 loads}

   FAIL scan_coverage: 2955 scan flops on chains; 1 off a chain, 0 flops outside the synchronizers without scan
   FAIL spare_chain: 62 spare flops on a chain of their clock, SE on scan_en, QN to one scan input or scan-out only (0 through repeaters); 2 faults {spare_x10_y03_flop off every chain} {spare_x10_y03_flop QN reaches 0 loads}

The removed group also leaves a register 11.89 um from the nearest group.
Both bridged flops lay on chains of 402, so ``chain_lengths`` still passes.

Controls
--------

The following copies were made by hand in ``build/check_spares/controls``
and are not committed. The last two were checked without a database through
``make --eval`` with the recipe's variables less ``CHECK_ODB``.

.. list-table::
   :header-rows: 1

   * - copy
     - result
   * - placed DEF without its database
     - ``FAIL spare_dont_touch: ... no flags read since the database
       .../6_place_repair.odb is missing``
   * - placed DEF with ``spare_x03_y02_buf`` as BUFx3, ``nand_r`` A on the
       tie-low net and the flop's CLK on ``axi_clk`` (sed)
     - ``spare_mix``, ``spare_ties``, ``spare_clocks`` and ``scan_chains``
       fail, each naming that cell
   * - routed DEF without its BLOCKAGES section
     - the same 32 blockages read from the scan-swapped DEF and the same
       ``spare_grid`` figures, and ``channels`` fails beside the two items
       that fail on the routed copy
   * - placed DEF with the insertion list beside it
     - ``PASS spare_dont_touch: 744 ... read from the list .../4_spares.tsv
       (as inserted, no database given)``
   * - the same with the xor of ``spare_x03_y02`` off the list and its flop
       on it
     - ``FAIL spare_dont_touch: ... 2 faults {spare_x03_y02_flop dont_touch}
       {spare_x03_y02_xor free}``

Not checked
-----------

- No copy with a gated spare clock or with a spare flop on a chain of the
  other clock was built. The clock trace was seen to fail only on the CLK
  edit above.
- ``spare_grid`` does not check that a moved group went to the nearest place
  with room, only that it stays in its cell, since legalization shifts the
  centres by up to 0.86 um.
- No spare flop ends a chain in this layout, so no spare QN was traced to a
  scan-out gate or a ``scan_out`` port.
- Tie nets are not checked for dont_touch, only the cells.
