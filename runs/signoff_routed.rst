Sign-off of the routed block
============================

Each run below is ``make signoff``: the flow from synthesis to GDS, then
``signoff run signoff/dceg.toml -j 8`` and the own clock report and target
checks. A whole run takes 12 to 17 minutes. The router's own figures after
each rebuild are in ``runs/runs.csv``.

First run
---------

The first routed GDS met timing in sign-off (setup +53.6 ps at SS, hold
+6.1 ps at FF, against +48.1 and +5.3 ps on the router's extraction), and
routing, DRC, LVS, clocks and the grid passed. Three failures were the
layout's::

   fail port_buffers: 169 ports meet logic with no buffer or pad between: axi_rst_n, out_ready, root_enable[0] ...
   fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: scan_out not low (test workload, cycle 5, time 5000)
   error run: the workload test=workload fails on the final netlist (power and ir)

- Every input port now drives a buffer of its own (``buffer_ports
  -inputs``), added before the tree.
- The RTL ties ``scan_out`` low and the chains are stitched onto it in
  layout, so the stitched netlist drove the chain ends out in the functional
  mode, which the testbench rejects. Each ``scan_out`` now passes an AND with
  ``scan_en`` and a buffer, so it stays low outside shift as in the RTL. The
  flow leaves ``scan_en`` free, and would then time a path from ``scan_en``
  to the scan outputs that neither mode has, so the flow's constraints drop
  that path alone. The SDC has it in neither mode.

The run also failed ``structure`` (four unread AXI address bits),
``mutants`` and ``record``, which the layout does not reach.

Second and third runs
---------------------

The second run passed ``gatesim`` and ``power`` and left the scan outputs
without a buffer (now added) and the static drop at 8.5%. The drop and its
cure are in ``runs/power_grid.rst``. The third run, on the new grid, passed
all but ``ir`` (VSS 3.01%) and ``mutants``, whose testbench run fails on the
RTL itself::

   fail drop/VSS: 3.0114 % (at most 3), 21.1 mV at g_lane[7].u_lane.u_desc.u_macro (112.939, 4.896)
   error run: with no mutant on, run test=core_reset,seed=6 of dceg_tb does not pass on the RTL as Yosys reads it

M6 straps of their own over the descriptor RAMs took the drop to 2.2%, but
their M6 to M7 vias beside those of the core grid broke cut spacing in
detailed routing (8 violations on V6). M7 straps of 0.8 um in place of
0.544 um gave 2.71% and 2.77% in a replay and routed clean, and the fourth
run passed ``ir`` and ``mutants`` but failed ``drc`` on the M7 width::

   fail rule/M7.W.2: 43 of 'Max. horizontal width of M7 : 640nm' at (39.42, 43.74) in dceg ...

Final run
---------

With M7 pairs of 0.608 um every 2.7 um, the fifth run passed every check::

   PASS  ir           2 of 2 items passed, 735 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS dceg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own clock report and all 11 target checks passed on the same database,
and ``make signoff`` ended with status 0. Sign-off's figures were written to
``runs/signoff.csv`` by ``--record`` in runs 2 to 5, so ``record`` compared
nothing. Its DRC ran on 36 of the die's 126 windows and counted 114,393
markers of rules that stock blocks break too, against 28,130 on the first
grid. Of these, 82,901 are V7.M8.AUX.2 on the vias between M7 and the dense
M8 mesh.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 3
     - run 4
     - run 5
   * - setup slack, SS (ps)
     - +53.6
     - +45.9
     - +147.4
     - +78.0
     - +43.4
   * - hold slack, FF (ps)
     - +6.1
     - +7.3
     - +5.8
     - +7.5
     - +7.0
   * - static drop, worst rail
     - not run
     - 8.58%
     - 3.01%
     - 2.78%
     - 2.50%
   * - router / DRC violations
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 43
     - 0 / 0
   * - failed checks
     - structure, electrical, gatesim, power, ir, mutants, record
     - structure, electrical, ir
     - mutants, ir
     - drc (M7.W.2)
     - none

Clean rebuild
-------------

``make signoff`` was then run in a fresh clone of commit 36b97d4, with an
empty build folder: synthesis, the whole flow to GDS, sign-off, the own
clock report and target checks, the scan shift, the reset X check and the
views. Every result reproduced the fifth run's (the ``record`` check found
all 20 recorded figures within 2%), and make ended with status 0::

   PASS  slack        42 of 42 items passed, 198 s
   PASS  ir           2 of 2 items passed, 858 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dceg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CHECK every target met
   SCAN SHIFT PASS: 8 chains of 136 to 358 flops, at least 256 bits checked at each output
   RESET XCHECK PASS: outputs known from the 3rd edge of each reset, 15669 cycles checked, 12 beats
   PASS views: 0 checks failed
