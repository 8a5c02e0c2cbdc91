Equivalence of the release 2.1 netlists with spare cells
========================================================

Release 2.1 places 62 spare groups after global placement (stage
``4_spares``, ``flow/spares.tcl``). A group holds 13 cells. Ten are
combinational, with their inputs on the group's own tie nets and their
outputs open. A tie-low and a tie-high cell drive those nets, and one SDFHx1
flop is taken into a scan chain by the stitch. None of these cells is in the
RTL, so the proof of a placed or routed netlist against the RTL has to take
them as additions, and must not pass a netlist in which a spare has become
part of the logic.

First try
---------

We ran ``make equiv`` as it stood on ``build/flow/6_place_repair.v``,
pinned to two cores with ``taskset -c 13,14`` because the proof then always
asked for four threads. The equivalence checker proved the netlist equal to
the RTL in 11 s with every spare cell in place. Its report counts 3,043
registers in the netlist against 2,981 in the reference, the 62 more being
the spare flops, and the same 2,227 compare points on each side, so no spare
reaches a compare point. We therefore leave the spares in the copy that the
checker reads and remove nothing from it.

That is sound only while the spares stay out of the logic. ``make equiv``
now runs ``scripts/check_spare_netlist.py`` on the netlist first and starts
the proof only when it passes (commits 7ead728, c6617d6 and 55e7daa). The
same change lets ``EQUIV_THREADS`` set the proof's threads, 4 unless given.

Structural rules
----------------

The script reads the netlist as the router writes it, one flat module with
escaped names and named connections. Pin directions come from the cell and
SRAM LEF files of the ASAP7 platform. A cell belongs to a spare group when
its name has the form ``spare_GROUP_ROLE``. Roles ``tie_lo``, ``tie_hi`` and
``flop`` are treated apart, and every other role counts as combinational.

.. list-table::
   :header-rows: 1

   * - rule
     - fails on
   * - loaded spare output
     - any instance pin, output port or ``assign`` that reads an output of a
       combinational spare
   * - tie outside its group
     - any reader of a group's tie net other than a cell of the same group
   * - spare flop output off the scan chain
     - any load reached from a spare flop output other than the ``SI`` pin of
       a scan flop (a cell with an ``SE`` pin), an input of an AND2 named
       ``scan_out_gate_N``, or a ``scan_out`` port bit. The search follows
       buffers, inverters and hold buffers (BUF, INV, HB and CKINV cells with
       one input and one output) and ``assign`` statements.

The script exits 0 when every rule holds, 1 when one is broken and 2 when
the netlist cannot be checked (no LEF, a cell or pin without a LEF
direction, a statement it cannot read, or more than one module). A netlist
without a single spare instance passes with a line that says so. That is
the case of the synthesized netlist, which is hierarchical. Its lines also
go to ``spares.txt`` in the work folder of the proof.

Results
-------

All runs were made on 2026-12-22 on the release 2.1 layout in
``build/flow``, with ``EQUIV_THREADS=2`` and the work folders under
``build/equiv_spares``, for example::

   make equiv EQUIV_NETLIST=build/flow/11_final.v EQUIV_DIR=build/equiv_spares/final_11_final EQUIV_THREADS=2

.. list-table::
   :header-rows: 1

   * - netlist (SHA-256, first 8 digits)
     - spare rules
     - proof
     - whole target
   * - ``build/syn/dceg.v``
     - no spare cell, pass
     - equivalent, exit 0
     - 10.6 s
   * - ``build/flow/6_place_repair.v`` (5a1bc147)
     - 806 cells in 62 groups, all 62 flops in a chain, none behind a
       repeater, pass
     - equivalent, exit 0, 2,227 points compared
     - 12.0 s
   * - ``build/flow/11_final.v`` (310b97a5)
     - 806 cells in 62 groups, all 62 flops in a chain, 25 of them reaching
       the next ``SI`` through a hold buffer (23 BUFx2, 2 BUFx4), pass
     - equivalent, exit 0, 2,227 points compared
     - 11.4 s

The rules take about 1.5 s of each run and the proof 9 to 11 s. In the
routed netlist every spare flop's clock pin is on a leaf net of the clock
tree.

Deliberate faults
-----------------

Each script in ``tests/faults/`` copies a netlist with one fault and prints
what it changed::

   python3 tests/faults/spare_output_loaded.py build/flow/11_final.v build/equiv_spares/faults/spare_output_loaded_final.v
   make equiv EQUIV_NETLIST=build/equiv_spares/faults/spare_output_loaded_final.v EQUIV_DIR=build/equiv_spares/fault_spare_output_loaded_final EQUIV_THREADS=2

.. list-table::
   :header-rows: 1

   * - script
     - fault
   * - ``spare_output_loaded.py``
     - the A input of the first functional NAND2 (``_19584_``) moves onto a
       new net driven by the Y output of ``spare_x00_y00_e_nand_l``
   * - ``spare_tie_outside.py``
     - the same input moves onto ``spare_x00_y00_e_tie_lo``
   * - ``spare_flop_functional.py``
     - the same input moves onto a new BUFx2 whose input is the QN net of
       ``spare_x00_y00_e_flop``, beside the next flop's ``SI``

We applied all three to both netlists. Each run of ``make equiv`` stopped at
the rules with exit status 2 from make, after 1.3 to 1.8 s, and the work
folder held only ``spares.txt``, so the proof never started. On the routed
netlist the failing lines were::

   FAIL loaded spare output: spare_x00_y00_e_nand_l (NAND2xp5_ASAP7_75t_L) drives _19584_/A (NAND2x1_ASAP7_75t_R) on net fault_spare_y
   FAIL tie outside its group: spare_x00_y00_e_tie_lo drives _19584_/A (NAND2x1_ASAP7_75t_R) on net spare_x00_y00_e_tie_lo, outside group x00_y00_e
   FAIL spare flop output off the scan chain: spare_x00_y00_e_flop/QN -> fault_flop_buffer (BUFx2_ASAP7_75t_R) reaches _19584_/A (NAND2x1_ASAP7_75t_R) on net fault_flop_y

Each was followed by ``FAIL ...: 1 found`` for its rule, ``PASS`` for the
other two and ``spares: FAIL``. The placed netlist gave the same lines.

We also gave the three faulted copies of the placed netlist to the proof
alone (the proof script of ``tools/`` run by hand, two threads). All three
ended not equivalent, exit 1, after 41, 38 and 38 s. The checker placed the
difference at the enable and address pins of the lane 0 descriptor SRAM,
not at the spare, and listed the spare flops as registers it could not pair
(its lines are in ``tools/README.rst``). The rules name the spare and its
load instead.

Controls
--------

The following were run on edited copies in ``build/equiv_spares/controls``
with the script alone. The edits were made by ``sed`` on the placed netlist
and are not committed.

.. list-table::
   :header-rows: 1

   * - copy
     - result
   * - a BUFx2 between the QN of ``spare_x00_y00_w_flop`` and the next
       ``SI``, and an AND2 named ``scan_out_gate_8`` on the QN of
       ``spare_x00_y00_e_flop`` with ``scan_en`` on its other input
     - pass, exit 0, ``1 scan loads behind repeaters``
   * - ``spare_x00_y00_w_buf`` given the master ``BUFx2_ASAP7_75t_X``
     - exit 2, ``the netlist could not be checked: no LEF view of
       BUFx2_ASAP7_75t_X``
   * - a second module ahead of ``dceg``
     - exit 2, ``... holds more than one module; a flat netlist is expected``
   * - the placed netlist with ``FLOW_HOME`` unset
     - exit 2, ``FLOW_HOME is not set and no --lef was given``

Not checked
-----------

- No spare flop of the release 2.1 layout ends a chain, so no spare output
  reaches a ``scan_out_gate_N`` (the eight gates stand at the chain ends, on
  other flops). The gate rule was only tried on the edited copy above, and
  it takes the gate by its name and an AND2 master without checking that
  its other input is ``scan_en``.
- An ``SI`` pin is accepted on any scan flop. That it belongs to the next flop
  of the same chain, and that each chain shifts end to end, is left to the
  scan shift simulation.
- The inputs of combinational spares and the D, CLK and SE pins of the spare
  flops are not checked, since a wrong net there loads the logic without
  changing it. Such a fault would stay unseen by both the rules and the
  proof.
- The proof judges function with ``scan_en`` held low. A spare that reaches
  the logic only in shift, or a spare tie that replaced a functional tie of
  the same value, would pass it, and the rules are the only guard there. We
  did not build such a netlist.
- An ECO that puts a spare cell to use must rename it, because the rules fail
  on any loaded output of a cell whose name still starts with ``spare_``.
