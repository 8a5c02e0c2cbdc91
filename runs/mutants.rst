Mutant survivors
================

Sign-off's mutant check (``signoff run signoff/dceg.toml --only mutants``)
draws 30 mutants over all modules and 20 in control logic. On the first
bench it caught 26 of 30 and 18 of 20, with four survivors:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - outcome
   * - ``rtl/reset_sync.v``: ``u_rst_axi.first`` never reset
     - caught now. The mutant releases the AXI reset one ``axi_clk`` edge
       early. The bench holds a register read across every release of
       ``axi_rst_n`` and requires it to be accepted at exactly the 6th edge.
   * - ``rtl/reset_sync.v``: ``u_rst_core_axi.second`` never reset
     - caught now. The mutant delays the core reset on the AXI side by one
       edge. ``core_reset`` reads STATUS and CONTROL at the 4th ``axi_clk``
       edge after ``rst_n`` falls and requires core-in-reset, state-invalid
       and a cleared run bit there.
   * - ``rtl/sram_sp_64x28.v``: lane 5 descriptor ``ce`` stuck at 1
     - survives. The descriptor register loads the SRAM output only in the
       cycle after an intended read. The extra reads fall in idle cycles,
       and the last one before any accept reads slot 1 again, which is what
       the register then loads. The enable saves SRAM power only.
   * - ``rtl/dceg_lane.v``: lane 6 ``w_valid`` stuck at 1
     - survives. The state write enable also needs the divider or mux flag
       of stage W, which comes down the same pipeline with the same reset,
       so ``w_valid`` adds nothing to it. Otherwise it only holds the lane's
       pipeline clock gate open while idle, which costs power only.

While the reset checks were added, the bench was found to drive the reset
pins from class methods, which Verilator does not follow through logic
derived from them in the mutant build. The reset pins are now driven from
module processes.

Result on the final bench: 29 of 30 and 19 of 20 caught (96.7% and 95%
against bars of 85% and 70%), in the clean rebuild of commit 36b97d4. One
other draw (``--seed 2``) was tried on an earlier bench and caught 23 of 30;
its survivors were of the same kinds (clock-gate enables, RAM pins that no
output reads, a reset-synchronizer stage, a compare bit that is redundant
at 8 lanes), and were not worked through one by one.
