Target checks on tightened bounds
=================================

``make check_targets`` holds the final database, with the router's
extraction at SS and FF, to the targets that sign-off does not measure:
hold-buffer area, SLVT share, insertion and skew of each clock with the SRAM
clock pins included, and utilization. Hold buffers are the cells that each
hold repair of the flow inserted, as listed in
``build/flow/*_hold_cells.txt`` by the tree, global-route and ECO stages.

To see each check fail, we ran it on the first routed database with every
bound tightened on the command line::

   TARGET_HOLD_AREA_PCT=3 TARGET_SLVT_PCT=0.01 TARGET_INSERTION_CLK_PS=200 \
   TARGET_INSERTION_AXI_CLK_PS=200 TARGET_SKEW_PS=20 TARGET_UTILIZATION_PCT=45 \
   make check_targets

Every kind of check failed and make stopped with an error::

   FAIL hold_buffers: 978 hold cells, 80.8 of 2645.5 um2, 3.05% of the standard-cell area (under 3%), from 3 lists
   FAIL slvt_cells: 3 of 17729 cells, 0.0% (at most 0.01%)
   FAIL insertion_clk_ss: 261.1 ps over 2508 flops and 16 SRAMs (at most 200 ps)
   FAIL skew_clk_ss: 49.1 ps, SRAM pins included (at most 20 ps)
   FAIL insertion_axi_clk_ss: 262.4 ps over 140 flops and 0 SRAMs (at most 200 ps)
   FAIL utilization: 49.5% of 10651 um2 (at most 45%)
   CHECK 7 of the targets missed
   make: *** [Makefile:103: check_targets] Error 1

With the specification's bounds the same database passed all 11 lines.

.. list-table::
   :header-rows: 1

   * - check
     - specification's bound
     - tightened bound
     - value
   * - hold-buffer area
     - under 8%
     - under 3%
     - 3.05%
   * - SLVT cells
     - at most 32%
     - at most 0.01%
     - 0.02% (3 cells)
   * - insertion, clk at SS
     - 350 ps
     - 200 ps
     - 261.1 ps
   * - insertion, axi_clk at SS
     - 420 ps
     - 200 ps
     - 262.4 ps
   * - skew, clk at SS / FF
     - 80 ps
     - 20 ps
     - 49.1 / 23.4 ps
   * - utilization
     - at most 60%
     - at most 45%
     - 49.5%

Not shown failing: a run with no hold-cell list, which gives a FAIL line,
and one with no SPEF, which stops the script with an error.
