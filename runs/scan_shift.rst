Scan shift on the routed netlist
================================

Sign-off does not trace the scan chains, so we flush them ourselves on the
routed netlist. ``make scan_sim`` (``tools/sim.mk``) runs
``tb/scan_shift_tb.sv`` on ``build/flow/11_final.v`` in the simulator, in
four states from an unknown start, with the kit's cell models at zero delay
and the own SRAM models. LVT and SLVT cells are simulated with the RVT model
of the same function, since the kit's models carry only RVT names.

The bench holds the resets inactive and every functional input low, drives
``clk`` and ``axi_clk`` together at 100 MHz and raises ``scan_en``. Each of
the eight chains gets its own pseudo-random stream at ``scan_in[i]``, and
``scan_out[i]`` must return it after as many edges as the chain has flops,
inverted when the chain length is odd (every SDFHx1 stage inverts, since the
cell has only QN). Lengths come from ``build/flow/5_scan_chains.rpt`` through
a small table that the make rule writes (``chains.hex``, flop count and
inversion for each chain), and the rule first checks that the report's total
equals the number of SDFH cells in the netlist. The bench also checks that
``scan_out`` is 0 with ``scan_en`` low, before the shift from the unknown
start and after it.

Result
------

On the routed netlist of 08:22 the run took 1 s::

   2642 flops in the chain report, 2642 scan flops in build/flow/11_final.v
   chain 0: 358 flops, 257 bits checked, 0 wrong (not inverting)
   ...
   chain 7: 136 flops, 479 bits checked, 0 wrong (not inverting)
   SCAN SHIFT PASS: 8 chains of 136 to 358 flops, at least 256 bits checked at each output

Every chain has an even length, so none inverts end to end.

Broken chain
------------

To see the check fail, we took a copy of the netlist in which the SI pin of
``g_lane[5].u_lane.desc_q[0]`` (chain 2) was moved from ``_01965_``, the QN
of the flop before it (``g_lane[7].u_lane.desc_q[4]``), to ``_01966_``, that
flop's own SI net. Chain 2 then skips one flop::

   make -f tools/sim.mk scan_sim SIM_DIR=build/ver2/sim_broken \
     SCAN_NETLIST=build/ver2/broken/11_final_scan.v

The count check still passes, because no cell was removed, and the shift
fails on chain 2 alone::

   chain 2: 358 flops, 257 bits checked, 125 wrong (not inverting, first wrong after shift edge 359)
   SCAN SHIFT FAIL: chain 2 does not shift from scan_in[2] to scan_out[2]
   SCAN SHIFT FAIL: 1 faults
   make: *** [tools/sim.mk:35: scan_sim] Error 1

With a table that gives chain 2 its new length of 357 flops, inverting, the
same copy passes, which shows that the inversion of odd chains is handled.

.. list-table::
   :header-rows: 1

   * - netlist
     - chain 2, wrong bits of 257
     - other chains
     - result
   * - routed netlist
     - 0
     - 0
     - pass, exit 0
   * - copy with one SI pin moved
     - 125
     - 0
     - fail, exit 1

Not checked
-----------

- Shift timing. The run is at zero delay, so hold in shift mode is left to the
  ``shift`` mode of sign-off's timing.
- Capture. Only shifting is simulated, with ``scan_en`` held high.
- A layout that changes the chains needs a new chain report. The table is
  derived again at every run, so a stale report shows as a count mismatch or
  as wrong bits.
