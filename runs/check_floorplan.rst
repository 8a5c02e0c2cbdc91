Floorplan check and the flow's stops
====================================

``make check_floorplan`` holds the placed DEF and the settings of
flow/settings.tcl to the floorplan and scan targets. It reads only the DEF
and the LEF views, traces the chains and clocks through the netlist, and
exits 1 when any item fails. On the placed design of the layout_synth_outline
run all 18 items pass, among them::

   PASS utilization: 48.2% of a 130.6 x 81.5 um core (bounds 44% to 60%), cells 2558 um2, macros 2575 um2
   PASS chain_lengths: lengths 358 358 358 358 358 358 358 134, clk chains within one flop (0)
   PASS scan_enable: scan_en reaches 2729 SE pins of flops and clock gates; 0 SE pins not on it
   CHECK PASS: build/flow/6_place_repair.def

The utilization bounds follow from the plan. The outline starts at 52% with
a quarter of the cell area held back, so the placed design should lie near
46%. Under 44% the outline is too large for the netlist (the planned outline
gave 29.8%), and over 60% the tree and the hold buffers will not fit.

Failing case
------------

We perturbed a copy of the placed DEF in three ways: the descriptor RAM of
lane 0 turned by 90 degrees (orientation W), the ``root_valid`` pin moved to
the east edge, and the SI pin of ``u_out.g_beat[2].beat_q[62]`` taken off
its net. The
check then failed 8 items and exited 1::

   FAIL macro_orientation: R0, MY, MX or R180 only; 1 others {g_lane\[0\].u_lane.u_desc.u_macro R90}
   FAIL macro_edge: lanes 0 to 3 flush north, the rest flush south; 1 off {lane 0 g_lane\[0\].u_lane.u_desc.u_macro}
   FAIL macro_legal: inside the core and on the grid, no overlap; 1 off grid, 0 overlapping
   FAIL channels: soft blockage against each pin edge; 1 SRAMs without {g_lane\[0\].u_lane.u_desc.u_macro}
   FAIL pin_sides: root_ west, out_ east, control, scan, clocks and resets south in the first 21.6 um; 1 misplaced root_valid
   FAIL scan_chains: ...; {chain 6 ends at 'fans out to 0 scan loads  from _00001_'}
   FAIL chain_lengths: lengths 358 358 358 358 358 358 15 134, clk chains within one flop (343)
   FAIL scan_coverage: 2297 scan flops on chains; 343 off a chain, 0 flops outside the synchronizers without scan
   CHECK FAIL: 8 checks failed on build/flow/check_fail/6_place_repair_bad.def

The turned RAM also leaves its grid and its channel, so one fault shows in
four items, which is as intended.

Stops of the flow
-----------------

The layout stages stop with a non-zero exit on the faults that CI must catch.
We tried two of them on copies of the constraints:

.. list-table::
   :header-rows: 1

   * - fault
     - stage that stops
     - message
   * - ``get_ports {root_* root_missing}`` in two input delays
     - floorplan
     - ``2 constraints in build/flow/neg/unmatched.sdc match no object``
   * - output delay of ``scan_out[7]`` removed
     - placement with repair
     - ``Warning: There is 1 unconstrained endpoint. scan_out[7]``, then
       ``constraints leave endpoints or registers untimed``

An illegal macro (outside the core, off the grid or overlapping) stops the
floorplan, and a supply that check_power_grid finds open stops the grid and
the placement stages. Those two stops were not provoked here.
