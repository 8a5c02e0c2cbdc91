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

The figures at 850 MHz, setup at FF and hold at SS, the worst paths through
the new logic at both grades and the names of the 19 rerouted nets are in
``runs/eco_timing_2_2.rst``, written by ``make eco_timing_report`` from the
same databases. Its 1,000 MHz figures equal the table above.

Sign-off of both ECO levels, the own checks of the ECO'd layout and the
release run followed (``runs/release_2_2.rst``).

Mapping from the netlists
-------------------------

``make eco_diff`` (scripts/eco_diff.py) now derives the mapping from the two
synthesized netlists, ``build/syn/dceg.v`` (2.1, SHA-256 494f96d830dd) and
``build/eco/syn/dceg.v`` (patched, SHA-256 ebe1874fdcaf). Both are read with
the SS Liberty functions, and every flop, clock gate and SRAM is cut into
ports, so each register's D is a function of register outputs and primary
inputs. Registers are matched by name. The script writes
doc/eco_mapping_2_2.rst and exits non-zero when a difference is not
explained, a spare is flagged, or a step gives no answer.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - registers in both netlists
     - 2,900, of which 2,887 keep their next-state function
   * - registers only in the patched netlist
     - ``order_shown``, ``sequence_shown``, ``break_shown``
   * - registers only in 2.1
     - none
   * - compare points (register, clock gate, SRAM and output pins)
     - 8,047, of which 8,034 are equal and 13 changed
   * - changed registers (D only)
     - ``info_valid``, ``sequence_q``, ``break_q``, ``info_lane[3:0]``,
       ``info_slot[5:0]``

A SAT check proves each of the 13 changed D functions equal to its 2.1
function with the value of the bit's AXI clear register replaced by
``clear & shown``. For every other input and two-input form, simulation or
SAT found a vector on which the two differ. The order clear
(``u_axi.clear_order_q``) is read by the 11 order registers alone and the
other two clears by their own bit alone, so each fix can sit at the clear's
QN, as an OR2 of the clear's QN and the shown flop's QN made from a NOR2 and
an inverter. Each new flop's D is proved equal to its bit, on the bit's
clock, and the bit's value is the existing inverter on its QN. With the
three fixes made at the clear QNs, a second comparison found 2.1 equal to
2.2 at all 8,047 compare points. Every spare in eco/spares_used.txt matched
a derived function by bit and role, and none was missing or left over. The
last run took 189 s, of which the comparison took 73 s and the comparison
with the fixes 86 s, with the failing run below beside it.

To see the check fail, we changed the AO21 that drives the D of
``info_valid`` (``_25993_``) into an OA21 in a copy of the patched netlist.
The run exited 1 with ``info_valid`` not explained, no order fix that can
sit at the clear's driver, 11 compare points unequal after the remaining
two fixes, and three spare flags for the order NOR2 and inverter. A spare
list without the break inverter and with an extra order flop gave exit 1
and two flags, and a missing netlist gave exit 2.

The synthesized netlists do not hold the routed cells, so the pins where
each gated clear enters in 12_w1c (``_21907_/A1`` and the others above) are
not checked by this script. The ECO'd netlist 12_w1c.v was not compared.
