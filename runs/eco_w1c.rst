STATUS clear ECO on the routed 2.1 database
===========================================

The release 2.2 fix of the ``STATUS`` clear (doc/interface.rst, section
``STATUS``) was made as a metal-only ECO by ``make eco_layout``
(eco/eco.tcl) on ``build/flow/11_final.odb``, the routed and filled
database of release 2.1 (final DEF MD5 269351e1b855e401), at commit
f6da09c. The figures below come from that run.

Mapping
-------

The patched RTL (eco/rtl.patch) was synthesized by ``make eco_synth``
(18,809 cells, three registers more than 2.1). In both netlists the clear
of each bit enters its next-state logic through the QN of the AXI clear
register, and the new registers take the bit's value through the inverter
on the bit's QN. The script maps each bit onto a spare flop, a NOR2 of the
two QN (clear and shown) and an inverter whose output replaces the clear's
QN at that one pin:

.. list-table::
   :header-rows: 1

   * - bit
     - flop (distance from the bit)
     - NOR2 and inverter
     - pin that takes the gated clear
   * - order error (``u_seq.info_valid``)
     - ``spare_x00_y02_e_flop`` (3.51 um)
     - ``spare_x00_y01_e_nor_a``, ``spare_x00_y01_e_inv_l``
     - ``_21907_/A1`` (OAI21)
   * - sequence error (``u_seq.sequence_q``)
     - ``spare_x00_y02_w_flop`` (12.42 um)
     - ``spare_x00_y01_e_nor_b``, ``spare_x00_y01_e_inv_r``
     - ``_26194_/A1`` (OA21)
   * - break (``u_seq.break_q``)
     - ``spare_x01_y01_w_flop`` (10.10 um)
     - ``spare_x01_y01_w_nor_a``, ``spare_x01_y01_w_inv_l``
     - ``_26236_/B3`` (OA331)

The step-number compare into ``u_seq.sequence_q`` keeps its cells.

Routing
-------

The first run set the detailed router's top layer to M6, and the router
then routed anew every net with wire on M7 (1,941 nets beyond the 19
touched ones, most outside the control corner); the script failed on it.
With the frozen top layer and the touched nets routed first, one net
(``_05521_``) still took M7; the script failed again. The router's per-net
layer range (tools/pnr_eco_route.tcl) keeps the touched nets to M2 to M6.
The final run rerouted 19 nets, all inside the control corner, on M2 to M6,
with 0 violations and 0 antenna violations, and no cell added, removed,
moved or resized.

``signoff run signoff/dceg_w1c_1g.toml --only frozen`` passed 13 of 13
items: cells added, removed, resized and moved 0, nets rerouted 19 (bound
20).

Endpoint slack
--------------

From 12_w1c_slack.tsv (the router's extraction, functional mode, scan_en
at 0), in ps:

.. list-table::
   :header-rows: 1

   * - D pin, 1,000 MHz
     - setup SS before / after
     - hold FF before / after
   * - ``u_seq.sequence_q``
     - 37.0 / 37.0
     - 34.7 / 53.8
   * - ``u_seq.break_q``
     - 270.1 / 270.2
     - 40.9 / 59.9
   * - ``u_seq.info_valid``
     - 370.5 / 370.5
     - 46.1 / 62.9
   * - ``ERROR_INFO`` lane and slot (worst)
     - 156.9 / 156.9
     - 40.7 / 40.7
   * - the three spare flops (worst)
     - after: 746.8
     - after: 33.5

Not yet run
-----------

Sign-off of ``dceg_w1c`` and ``dceg_w1c_1g`` beyond ``frozen``, the own
checks on the ECO'd layout (targets, clock report, floorplan and spare
rules with eco/spares_used.txt, scan shift, reset check, views), the
equivalence of 12_w1c.v with the patched RTL, and the release run.
