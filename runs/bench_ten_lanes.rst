Bench at 10 lanes
=================

The RTL now defaults to ``LANES`` = 10 and serves every SRAM word of a lane
on the control port, slots 52 to 63 included. The bench passed at 10 lanes
before the second change, but its ``axi`` run still expected SLVERR on those
slots, and its directed cases were laid out for 8 lanes and moved to 10 by a
remap in the bench. Against the new RTL the ``axi`` run failed::

    BENCH FAIL: write of a576ba51 to 13d0 with strobes 1111 answered 0, 2 expected (test axi, cycle 19246, time 22634000)

We made these changes:

- ``tests/cases/make_cases.py`` writes the images for 10 lanes (node ``n``
  at lane ``n % 10``, slot ``n / 10``), and the bench loads them as they
  are. Two cases are new. ``last_row`` has nodes 510 and 511 reading roots 0
  to 7, and then row 50 through the bypass, with their children in slot 0,
  row 25, row 36 and row 50. ``empty_positions`` rewrites every empty
  position between two steps of one root word.
- The ``axi`` run writes and reads back slots 52 to 63 as plain storage.
- The SRAM models log their enabled edges and the moves of the regfile's
  write pins, and the bench holds every entry to the rules of the interface
  specification (section "SRAM activity"). This is what catches the two
  power-only survivors of 8 lanes (``runs/mutants.rst``).
- Every read of ``LAST_STEP`` and ``STEP_COUNT`` is checked against the edge
  at which it samples, and ``control`` reads them at edges 0 to 5 after an
  accept.

Checks seen to fail
-------------------

Each new check was run once on a bad input: a mutant from sign-off's runs,
or a hand-made change to a copy of the RTL, of the SRAM models or of the
bench outside the project. The bench on the project's own files passes.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - check
     - bad input
     - first failure
   * - descriptor ``ce`` only in a walk, a refetch or a window access
     - lane 5 ``ce`` stuck at 1 (mutant 10)
     - ``descriptor SRAM unit 5 enabled in cycle 47 (slot 1) with no window
       access to match``
   * - state write pins hold outside cycles 2 to 55
     - lane 6 ``w_valid`` stuck at 1 (mutant 91)
     - ``lane 6 state SRAM write pins moved without a write in cycle 5989,
       outside cycles 2 to 55 of a step``
   * - walk order of the descriptor SRAM
     - descriptor walk reads slot 52 where it should wrap to slot 0
     - ``lane 0 read descriptor slot 52 in cycle 51 of a step, slot 0
       expected``
   * - walk order of the state SRAM
     - state read of cycle 52 not wrapped to slot 0
     - ``lane 0 read state slot 52 in cycle 52 of a step, slot 0 expected``
   * - stage W writes as the model predicts
     - divider write mask 0x7FFF
     - ``lane 2 state write of slot 0 (data 0000000000000006, mask
       0000000000007fff) in cycle 3 of a step, data 0000000000000006 under
       mask 000000000000ffff expected``
   * - no stage W write at an empty position
     - empty positions evaluated as nodes
     - ``lane 5 state write of slot 51 (data 00500000000090d0, mask
       00f0000000000000) in cycle 54 of a step, no write expected``
   * - refetch three cycles before ``root_ready``
     - refetch state one cycle longer
     - ``root_ready not raised exactly in cycle 15906, 3 cycles after the
       refetch``; in ``axi``: ``root_ready rose after a stop without the
       refetch 3 cycles before``
   * - window access at the second clk edge after its ready
     - descriptor model logging one cycle late
     - ``descriptor SRAM unit 0 enabled in cycle 52 (slot 0) with no window
       access to match``
   * - an OKAY window access uses its SRAM
     - regfile model not logging reads of slot 0
     - ``window access to lane 0 slot 0 answered OKAY without its SRAM
       access in cycle 61``
   * - a refused window access uses no SRAM
     - window access served while running
     - ``refused window access to lane 1 slot 1 enabled its SRAM``
   * - window write data and mask
     - regfile model logging bit 0 of the mask inverted
     - ``lane 0 state SRAM written in cycle 5491 (slot 0) outside a step, a
       start and a window access``
   * - ``LAST_STEP`` at exact edges
     - ``last_step_q`` one cycle late (seed-2 mutant 90)
     - ``LAST_STEP read at the axi_clk edge 2 cycles after an accept gave
       0000024d, 0000024e expected``
   * - nodes 510 and 511 on roots raise no order error
     - parent range tested after the row (index below 576 taken as a node)
     - ``STATUS 00000002, 00000000 expected`` in case ``last_row``
   * - empty positions raise no order error
     - empty positions evaluated as nodes, SRAM checks off
     - ``STATUS 00000002, 00000000 expected`` in case ``empty_positions``
   * - empty positions read back as written
     - descriptor model dropping writes to slots 52 to 63
     - ``read of 10d0 gave 00000000, 0e008042 expected``; in ``axi``:
       ``read of 19d0 gave 00000000, 07c17e4b expected``
   * - same beats after the rewrite
     - node 3 of the case made a toggle, so the case is not stateless
     - ``the enables of one root word changed after writes to the empty
       positions``

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - runs passing (``--only design,bench``)
     - 10 of 10 on the RTL before the window change
     - 10 of 10
   * - ``bench_cycles_per_step``
     - 56
     - 56
   * - ``bench_step_latency_cycles``
     - 59
     - 59
   * - bench run time, all 10 runs
     - 3.4 s
     - 4.2 s
   * - coverage, lines and branches
     - not run at 10 lanes
     - 100% (462 of 462) and 100% (216 of 216)
   * - mutants, default draw
     - 29 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - mutants, ``--seed 2``
     - not run at 10 lanes
     - 28 of 30, 18 of 20

The "before" bench figures come from ``--only design,bench`` on the bench as
it was (``build/h1/so_bench``), the "after" figures from ``--only
lock,design,bench,coverage -j 6`` (``build/h1/so_fn``) and the mutant runs
``build/h1/so_mut`` and ``build/h1/so_mut_seed2``. The "before" mutant
figures are the same draw on the bench and RTL as they were before the
window change (``build/h1/so_mut0``); its two survivors were the stuck
``ce`` and ``w_valid``.

Gate-level runs
---------------

- Sign-off's gatesim (``--only gatesim -j 5``) passed 20 of 20 on the
  synthesized netlist in ``build/syn`` and the routed one in ``build/flow``,
  from three random starts and from all ones. The SRAM checks run there
  too, with the same models.
- ``make xcheck_synth SYNTH_DIR=build/syn SIM_DIR=build/h1/sim`` passed:
  ``RESET XCHECK PASS: outputs known from the 3rd edge of each reset, 15873
  cycles checked, 12 beats``. The 8-lane version of ``tb/netlist_reset_tb.sv``
  fails on that netlist (``read of 0008 gave 0000340a, 00004008 expected``,
  then unknown beats from the lanes it does not load).
- On the routed netlist in ``build/flow`` we ran both netlist benches with
  the simulator's own command, as ``tools/sim.mk`` gives it, not through
  make, so that no layout stage could start. The reset check passed with
  the same line as above, and the scan shift passed: ``SCAN SHIFT PASS: 8
  chains of 136 to 390 flops, at least 256 bits checked at each output``
  (2,865 chained flops, 2,865 scan flops in the netlist).
  ``tb/scan_shift_tb.sv`` holds no lane count, so it was not changed.

Not done
--------

- The four seed-2 survivors are listed as weaknesses in
  ``runs/mutants.rst``, with the reason that no port, register or stated
  rule shows them.
- ``make scan_sim`` and ``make xcheck_final`` were not run through make, for
  the reason above. They belong to ``make signoff``.
- A weakness of the bench, found by reading it and not run: the start
  check in ``tb/dceg_tb.sv`` expects ``root_ready`` to rise three cycles
  after every refetch unless the block is quiet then. The specification
  lets software clear ``run`` during those three cycles, and the check
  would then report a correct block as failing. No directed case or seed
  clears ``run`` there, so no run has failed on it. The check was corrected in
  release 1.2 (``runs/start_check.rst``).
