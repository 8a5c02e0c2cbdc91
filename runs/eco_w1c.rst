STATUS clear ECO on the routed 2.1 database
===========================================

The release 2.2 fix of the ``STATUS`` clear (doc/interface.rst, section
``STATUS``) was made as a metal-only ECO by ``make eco_layout``
(eco/eco.tcl) on ``build/flow/11_final.odb``, the routed and filled
database of release 2.1 (final DEF MD5 269351e1b855e401), first at commit
f6da09c. The mapping and routing figures below come from that run; the
section Keep-out and the endpoint slack come from the run with the
keep-out, on the working tree at commit 2217827 with eco/eco.tcl as
committed next (``make eco_layout THREADS=8``, 12 s by the log of its repeat, 12_w1c.def MD5
10342c28686c90f6), which maps and reroutes the same 19 nets.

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

Keep-out
--------

The router of that run left new metal on M3 to M5 outside the
obstructions of the 2.1 abstract (its written abstract blocked 14.15 um2
that 2.1's leaves free), so the abstract written from the ECO'd
database was not 2.1's (``runs/lef_compare_2_2.rst``), and a chip wired to
the 2.1 LEF could meet block metal there. The ECO now keeps the router out
of M2 to M6 inside the control corner wherever a band around 2.1's
obstructions does not reach: ``scripts/lef_keepout.py`` computes the
blockages from the 2.1 abstract (``build/views/dceg.lef``), eco/eco.tcl
creates them, with the layer's minimum width as their width for the
spacing rules, before the connections are made
and removes them once the nets are routed (section KEEP-OUT), and fails if
the block then holds another number of obstructions than at the start.
The hand-off then keeps 2.1's LEF, after ``scripts/lef_compare.py
--covered`` finds that the abstract written from the ECO'd database blocks
nothing that 2.1's leaves free (views.mk, ``VIEW_LEF_KEEP``).

The bands were found by runs on the start database, each with the
keep-out of its bands: of eco/eco.tcl as it then stood (ko1, ko3, ko4a,
ko4b, ko6a to ko6c) or of a copy of it, not kept, that also wrote the
router's report after each iteration (``eco_exp.tcl``: ko2, ko5c, ko5d).
Where a run rerouted only the 19 nets, the abstract written from its
result by flow/views.tcl was compared with 2.1's. In these runs (folders
``build/ko1`` to ``build/ko6c``) the keep-out section read a file that
``scripts/lef_keepout.py`` had written beforehand for the box x 2.16 to
26.96 um, y 2.16 to 50.91 um (the committed script computes the file
itself for the control corner, x 2.160 to 26.961 um, y 2.160 to 50.914
um). They
called the router directly, without the per-net layer range of ``make
eco_layout`` (tools/pnr_eco_route.tcl) and at 5 to 8 threads, so their
layouts are not the final one; they show how the router takes each band.
Bands in um, along x and along y:

.. list-table::
   :header-rows: 1
   :widths: 14 36 20 30

   * - run
     - bands (M2; M3; M4; M5; M6)
     - nets rerouted (untouched)
     - area of the new abstract outside 2.1's
   * - ko1
     - each layer's minimum spacing both ways (0.018; 0.018; 0.024; 0.024; 0.032)
     - 135 (116), failed
     - not judged
   * - ko3
     - 0.1 on every layer both ways
     - 19 (0)
     - M3 0.72, M4 0.04, M5 under 0.01 um2
   * - ko4a
     - 0.032 both ways; M4 to M6 0.072 both ways
     - 19 (0)
     - M4 0.04 um2 (in one strip, x 4.741 to 5.605 um, y 32.424 to 32.472 um), M5 under 0.01
   * - ko4b
     - 0.04 both ways; M4 to M6 0.08 both ways
     - 19 (0)
     - M4 0.06, M5 0.12 um2
   * - ko5c
     - along the layer's direction its spacing (0.018; 0.018; 0.024; 0.024; 0.032), across 0.04, 0.04, 0.05, 0.05, 0.07
     - 135 (116), failed
     - not judged
   * - ko5d
     - along 0.026, 0.026, 0.026, 0.026, 0.038, across as ko5c
     - 128 (109), failed
     - not judged
   * - ko6a
     - 0.032,0.032; 0.032,0.032; 0.072,0.060; 0.060,0.072; 0.072,0.080
     - 19 (0)
     - none on any layer
   * - ko6b
     - 0.032,0.032; 0.032,0.032; 0.05,0.06; 0.06,0.05; 0.06,0.08
     - 19 (0)
     - none on any layer
   * - ko6c
     - 0.032,0.032; 0.032,0.032; 0.04,0.06; 0.06,0.04; 0.05,0.08
     - 80 (61), failed
     - not judged

A band narrower than the spacing rules that an untouched wire must keep
to a blockage (its end-of-line, corner and wide-metal spacing, up to
0.072 um on M4 and M5) made the router reroute untouched nets near the
blockages, which the script fails: the router's iteration reports of ko2
(ko1's bands run again with the reports written) and ko5c name
fixed-spacing violations between a blockage and wires of clock and signal
nets, most of them untouched. A band as wide as spacing, width and spacing across the
layer's direction (0.072 um on M4) leaves room for a new wire on the track
next to an obstruction; ko4a's strip on M4 is one track pitch (0.048 um)
high. eco/eco.tcl takes the bands of
ko6a, the widest along the layer's direction that left no area outside.
With them the ``make eco_layout`` run above made 2,090 blockages, rerouted
the same 19 nets inside the control corner with 0 violations and 0
antenna violations, and changed no cell; its abstract blocks no area that
2.1's leaves free and 0.09 um2 less on M3 and 0.01 um2 less on M4, which
the removed wires of the rerouted nets may account for (not traced,
``runs/lef_compare_2_2.rst``).
The keep-out is not a proof that every band leaves no area outside: the
hand-off check on the written abstract is what holds it.

Own checks of the keep-out layout
---------------------------------

``make eco_checks THREADS=8`` ran twice on the keep-out layout in the
working build, on the working tree at 2217827 with the changes that
ed28b66 then committed. The first run (``build/eco_checks_lef.log``,
08:02 to 08:20) failed three checks::

   eco_timing_report: FAIL: build/eco/flow/12_w1c.rpt:11: not a mapping line: 'keep-out: 2090 blockages on M2 to M6 outside the bands around the obstructions of build/views/dceg.lef'
   prove_eco: UNDECIDED: no proof (exit 0), see abc.log (565 s, build/prove_eco/assumed)
   prove_eco: UNDECIDED: no proof (exit 0), see abc.log (856 s, build/prove_eco/open)
   prove_eco_open: FAIL: a counterexample was expected (exit 2)

The timing record reads the ECO report's mapping block up to a blank
line, and the keep-out's line followed it directly. eco/eco.tcl now
writes a blank line ahead of it. The second run
(``build/eco_checks_lef2.log``) was started at 08:06, while the first
was still running, with that line added, and it passed every check
(``runs/runs.csv``, row ``eco_checks_keepout_2_2``)::

   prove_eco: PROVED: release 2.1 (rtl) and the patched RTL (build/eco/src/rtl) equal after a reset of 6 axi_clk cycles, with no 1 written to STATUS bits [3:1], 144 ports compared (559 s, build/prove_eco/assumed)
   prove_eco: COUNTEREXAMPLE: release 2.1 (rtl) and the patched RTL (build/eco/src/rtl) differ in axi_clk cycle 14 after the reset, at step 2 of 4, with any traffic, see abc.log (816 s, build/prove_eco/open)
   prove_eco_open: PASS: counterexample without the STATUS write rule

For about 14 minutes both runs wrote into the same ``build/prove_eco``
folders, beside two fault runs of the ECO script, so the first run's two
undecided proofs most likely read logs that the second run had replaced.
That was not traced further. The release run of 5be1597, alone on the
machine, proved both (``runs/release_2_2.rst``).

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
     - 34.7 / 53.9
   * - ``u_seq.break_q``
     - 270.1 / 270.2
     - 40.9 / 59.9
   * - ``u_seq.info_valid``
     - 370.5 / 370.8
     - 46.1 / 63.2
   * - ``ERROR_INFO`` lane and slot (worst)
     - 156.9 / 156.9
     - 40.7 / 40.7
   * - the three spare flops (worst)
     - after: 745.5
     - after: 34.7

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

To see the check fail, the AO21 that drives the D of
``info_valid`` (``_25993_``) was changed into an OA21 in a copy of the
patched netlist.
The run exited 1 with ``info_valid`` not explained, no order fix that can
sit at the clear's driver, 11 compare points unequal after the remaining
two fixes, and three spare flags for the order NOR2 and inverter. A spare
list without the break inverter and with an extra order flop gave exit 1
and two flags, and a missing netlist gave exit 2.

The synthesized netlists do not hold the routed cells, so the pins where
each gated clear enters in 12_w1c (``_21907_/A1`` and the others above) are
not checked by this script. The ECO'd netlist 12_w1c.v was not compared.

Faults of the ECO script
------------------------

Only two checks of eco/eco.tcl had been seen failing, in the routing runs
above. Each other check now has a fault of its own in
``tests/faults/eco_script_*.patch``. A patch changes a copy of ``eco/`` so
that the script itself reaches the bad state that one check looks for, and
never touches the check. Its first line names the fault, and its second
line (``expect:``) gives the text of the error that must stop the run.

``make eco_script_faults`` (eco_script_faults.mk) first checks the start
database against eco/start.md5. It then copies ``eco/`` and ``flow/`` for
each case into a folder of its own, applies the patch with no offset or fuzz
allowed, and runs the ECO stage as ``make eco_layout`` does, from
``build/flow/11_final.odb`` and its SPEF, with results in the case's folder.
A fault is caught when the run exits non-zero and its log holds the expected
text. A run that passes, times out, or fails with another message fails the
target and is named. A copy without a fault (control) runs first and must
pass.

It ran at commit a7f148c, with 4 threads and the runs one after the
other:

.. code-block:: text

   make -f Makefile -f eco_script_faults.mk eco_script_faults ECO_SCRIPT_FAULTS_DIR=build/ecoscript24/faults

The control run passed in 18 s, and its DEF has the MD5 of
``build/eco/flow/12_w1c.def`` (f47c62043bcc). All 16 faults stopped at their
own check, and the target passed in 126 s.

.. list-table::
   :header-rows: 1

   * - fault
     - change in the copy
     - error that stopped the run
     - time (s)
   * - ``value_inverter_direction``
     - the inverter on a bit's QN is looked for among the net's drivers
     - no inverter gives the value of u_seq.info_valid
     - 6
   * - ``clear_register_copied``
     - the break bit's own register is given as its clear register
     - the QN of u_seq.break_q has 2 loads beside the scan chain
     - 6
   * - ``clear_registers_swapped``
     - the order and sequence bits swap clear registers
     - _26194_/A1 is not within four levels of the D input of
       u_seq.info_valid
     - 6
   * - ``flop_group_axi``
     - the flop groups name ``spare_x00_y01_e`` (AXI part) for
       ``spare_x00_y02_e``
     - spare_x00_y01_e_flop is clocked by clknet_leaf_3_axi_clk, not by a
       clk leaf
     - 5
   * - ``spare_flop_not_free``
     - ``spare_x00_y02_w_flop`` D is put on its group's high net right after
       the start database is read, as a flop already in use
     - spare_x00_y02_w_flop is not free: its D is not on spare_x00_y02_w_low
     - 7
   * - ``mapping_inverter_order``
     - each gate group gives its RVT inverter first, so the break bit takes
       ``spare_x01_y01_w_inv_r``
     - eco/spares_used.txt names ... (line below)
     - 6
   * - ``list_other_inverter``
     - eco/spares_used.txt names ``spare_x01_y01_w_inv_r`` for the break bit
     - eco/spares_used.txt names ... (line below)
     - 6
   * - ``spare_flop_scan_enable``
     - the bit's value goes to the spare flop's SE instead of its D
     - spare_x00_y02_e_flop/SE is not on its start net
     - 6
   * - ``spare_flop_scan_input``
     - the spare flop's SI is put on its group's low net
     - spare_x00_y02_e_flop/SI is not on its start net
     - 6
   * - ``spare_flop_clock``
     - the spare flop moves to its bit's clock leaf, with the dont_touch
       marks of both clock nets lifted
     - spare_x00_y02_e_flop/CLK is not on its start net
     - 6
   * - ``route_count_suppressed``
     - the router's count of violations after each iteration is suppressed
       before detailed routing
     - detailed routing reports no count of violations
     - 8
   * - ``route_cell_moved``
     - ``_21907_`` moves one site to the right before routing
     - detailed routing leaves 1 violations
     - 7
   * - ``cell_moved``
     - ``_21907_`` moves one site to the right after routing
     - cells changed: _21907_ changed from OAI21x1_ASAP7_75t_R {11610 22950}
       R180 PLACED to OAI21x1_ASAP7_75t_R {11664 22950} R180 PLACED
     - 7
   * - ``cell_resized``
     - ``_21907_`` takes its LVT master after routing
     - cells changed: _21907_ changed from OAI21x1_ASAP7_75t_R {11610 22950}
       R180 PLACED to OAI21x1_ASAP7_75t_L {11610 22950} R180 PLACED
     - 8
   * - ``cell_added``
     - a BUFx2 (``w1c_order_buffer``) is created after routing
     - cells changed: w1c_order_buffer added
     - 8
   * - ``cell_removed``
     - the fill cell ``FILLER_0_92`` is deleted after routing
     - cells changed: FILLER_0_92 removed
     - 9

The two mapping faults failed with these lines:

.. code-block:: text

   mapping_inverter_order: eco/spares_used.txt names spare_x00_y01_e_inv_l spare_x00_y01_e_inv_r spare_x00_y01_e_nor_a spare_x00_y01_e_nor_b spare_x00_y02_e_flop spare_x00_y02_w_flop spare_x01_y01_w_flop spare_x01_y01_w_inv_l spare_x01_y01_w_nor_a, the mapping uses spare_x00_y01_e_inv_l spare_x00_y01_e_inv_r spare_x00_y01_e_nor_a spare_x00_y01_e_nor_b spare_x00_y02_e_flop spare_x00_y02_w_flop spare_x01_y01_w_flop spare_x01_y01_w_inv_r spare_x01_y01_w_nor_a
   list_other_inverter: eco/spares_used.txt names spare_x00_y01_e_inv_l spare_x00_y01_e_inv_r spare_x00_y01_e_nor_a spare_x00_y01_e_nor_b spare_x00_y02_e_flop spare_x00_y02_w_flop spare_x01_y01_w_flop spare_x01_y01_w_inv_r spare_x01_y01_w_nor_a, the mapping uses spare_x00_y01_e_inv_l spare_x00_y01_e_inv_r spare_x00_y01_e_nor_a spare_x00_y01_e_nor_b spare_x00_y02_e_flop spare_x00_y02_w_flop spare_x01_y01_w_flop spare_x01_y01_w_inv_l spare_x01_y01_w_nor_a

Notes on the faults:

- The violation in ``route_cell_moved`` is real. The moved OAI21 overlaps
  the pins of the flop beside it, and the router left one M1 short between
  ``_02549_`` and ``_06519_``, which it cannot repair. The same move after
  routing reaches the cell check instead (``cell_moved``).
- ``route_count_suppressed`` breaks the report, not the routing. The router
  still finished with no violation.
- A first try moved the spare flop's clock without lifting the marks.
  The database refused to disconnect CLK from its dont_touch clock net, so
  the run stopped before the script's check. The CLK branch of that check
  is reached only when both marks are lifted, as in ``spare_flop_clock``.
- ``spare_flop_not_free`` stands for a start database in which the flop is
  already in use. A first try ran the script on its own result (the
  control's 12_w1c.odb) instead. That run stopped earlier, at the depth check, because
  the order clear now enters through the NOR2 and inverter
  (spare_x00_y01_e_nor_a/A is not within four levels of the D input of
  u_seq.info_valid).

To see the target itself fail, it ran on a folder of four bad cases
(``ECO_SCRIPT_FAULT_PATCH_DIR=build/ecoscript24/badfaults``). The target
exited 2 with 4 of 5 cases failed, and the control run passed:

- a patch without its ``expect:`` line was refused before it ran;
- a hunk two lines off was refused as not applying exactly;
- with the spare flop's SE left open, the run failed with a script error at
  the start-net check, not with that check's text, and the case was named;
- without the removal of the old wires of the changed nets, the run passed
  and the case was named. The router routed those nets anew all the same.

A start folder without the released sums (``ECO_START_DIR`` set to the
control's results) stopped the target before any run.

Not seen failing in that run (each closed in the section Further checks
of the ECO script below, except the last):

- The start-net check of the spare flops ended in a script error, not in
  its own message, when CLK, SI or SE was left unconnected. The run still
  failed.
- Nothing checked that a used spare flop's QN stays on its scan net. When a
  new net took that QN, the run failed only later, with a script error
  while the rerouted nets were listed (a net without a wire), not at a
  check.
- The antenna count was reported but never checked, and nets that are
  rerouted without changed pins were listed but did not fail the run.
- The errors of the helper procedures (no cell, a register that matches no
  cell or several, an output pin on no signal net) and a failed endpoint
  slack session were not provoked.

Further checks of the ECO script
--------------------------------

``eco/eco.tcl`` gained four checks, and the failing branches of the first
list above their own faults:

- After the connections, each used spare flop's CLK, SI and SE must be
  connected (``FLOP/PIN is unconnected``) and on their start nets, as
  before, and its QN must be on its start net, which must hold its start
  pins and the NOR2's B input and nothing else (``FLOP/QN is not on its
  start net``, ``the scan net NET of FLOP/QN has the pins ..., not ...``).
- The antenna check's output must give at least one count of pin or net
  violations (``the antenna check reports no count of violations``), and
  every count must be 0 (``the antenna check reports: ...``). ASAP7's
  technology LEF has no antenna rules, so the router counts 0 whatever the
  wires; the check reads the count and would act only with rules that the
  kit lacks. Sign-off's ``antenna`` check is N/A for the kit.
- A net that is rerouted without changed pins fails the run (``nets
  rerouted without changed pins: ...``), as the specification's bound of
  rerouted nets allows no other net (section STATUS clear ECO).
- A rerouted net left without a wire fails the run by name (``nets left
  without a wire: ...``) instead of the script error of the listing.

The new lines moved the later hunks of six fault patches (``cell_*``,
``route_cell_moved``, ``route_count_suppressed``), which were made again
from the same edits so that each applies exactly; their changes are as in
the table above. Seven faults were added:

.. list-table::
   :header-rows: 1

   * - fault
     - change in the copy
     - error that stopped the run
     - time (s)
   * - ``spare_flop_scan_enable_open``
     - the used spare flop's SE is disconnected along with its D
     - spare_x00_y02_e_flop/SE is unconnected
     - 8
   * - ``spare_flop_qn_new_net``
     - the shown value gets a net of its own: the spare flop's QN leaves its
       scan net for a new net, which the NOR2 reads
     - spare_x00_y02_e_flop/QN is not on its start net
     - 7
   * - ``nor_inputs_on_scan_net``
     - both NOR2 inputs are taken from the spare flop's scan net
     - the scan net spare_x00_y02_e_flop_scan of spare_x00_y02_e_flop/QN has
       the pins spare_x00_y01_e_nor_a/A spare_x00_y01_e_nor_a/B
       spare_x00_y02_e_flop/QN {u_seq.count\[2\]$_SDFF_PP0_/SI}, not
       spare_x00_y01_e_nor_a/B spare_x00_y02_e_flop/QN
       {u_seq.count\[2\]$_SDFF_PP0_/SI}
     - 9
   * - ``antenna_violation``
     - the antenna check's output is taken as a report of one net violation
     - the antenna check reports: Found 1 net violations
     - 10
   * - ``antenna_count_missing``
     - the antenna check's output is lost: an empty log is read
     - the antenna check reports no count of violations
     - 9
   * - ``neighbour_rerouted``
     - the old wire of the order register's QN net, whose pins do not
       change, is removed with those of the changed nets
     - nets rerouted without changed pins: _02541_
     - 10
   * - ``register_name_wrong``
     - the order error's register is named with a ``_q`` suffix that the RTL
       does not give it
     - 0 cells match the register u_seq.info_valid_q
     - 9

The two antenna faults replace the check's output, not the wires, since
the kit gives no rule that a wire could break. ``neighbour_rerouted``
shows that the router routes a net that lost its wire anew although its
pins did not change, and that the comparison of merged geometry sees it.

The target ran on the working tree at commit 3e9eb85 with these changes,
4 threads, the runs one after the other::

   make eco_script_faults ECO_SCRIPT_FAULTS_DIR=build/esf27
   eco_script_faults: PASS: the control run passes and 23 faults stop at their own checks
   eco_script_faults took 230 s

The control run passed in 22 s. Its DEF has the MD5 of the release's
``build/eco/flow/12_w1c.def`` (f47c62043bcc), and its report and netlist
are byte for byte those of the build, so the new checks change no result.
The other 16 faults stopped at the same checks as in the table above.

Three more faults followed for the branches that the run above left
unprovoked: a used spare flop's CLK (with the mark of its clock net
lifted) or SI disconnected, and the wire of a new net removed after
detailed routing. They ran with the control on the working tree at commit
744b8e8 (the ECO script as above)::

   make eco_script_faults ECO_SCRIPT_FAULTS="eco_script_spare_flop_clock_open eco_script_spare_flop_scan_input_open eco_script_net_wire_lost" ECO_SCRIPT_FAULTS_DIR=build/esf27b
   eco_script_faults: control: PASS: the run passes (20 s)
   eco_script_faults: eco_script_spare_flop_clock_open: PASS: Error: eco.tcl, 471 spare_x00_y02_e_flop/CLK is unconnected (9 s)
   eco_script_faults: eco_script_spare_flop_scan_input_open: PASS: Error: eco.tcl, 469 spare_x00_y02_e_flop/SI is unconnected (9 s)
   eco_script_faults: eco_script_net_wire_lost: PASS: Error: eco.tcl, 597 nets left without a wire: w1c_order_clear_shown (11 s)
   eco_script_faults: PASS: the control run passes and 3 faults stop at their own checks

With the three in the folder, the whole target ran once more on the same
tree::

   make eco_script_faults ECO_SCRIPT_FAULTS_DIR=build/esf27c
   eco_script_faults: PASS: the control run passes and 26 faults stop at their own checks
   eco_script_faults took 282 s

Its control's DEF has the release MD5 (f47c62043bcc).

With the keep-out (section Keep-out), the fault patches were made again
to apply exactly to the new script (only their line numbers changed, and
in five of them the context beside the removal of the blockages), and
three faults were added for its checks: the blockages left in the block,
an abstract that does not exist, and bands so wide that no blockage is
made. The 26 faults and the control ran on the working tree at commit
2217827 with the keep-out (before a blank line was added ahead of its
report line; without that line the timing record read the keep-out line
of ``12_w1c.rpt`` as a mapping line and failed, section Own checks of the
keep-out layout)::

   make eco_script_faults
   eco_script_faults: PASS: the control run passes and 26 faults stop at their own checks
   eco_script_faults took 179 s

and the three new ones with the control, on the tree with that line::

   make eco_script_faults ECO_SCRIPT_FAULTS="eco_script_keepout_left eco_script_keepout_no_abstract eco_script_keepout_empty" ECO_SCRIPT_FAULTS_DIR=build/esf28
   eco_script_faults: control: PASS: the run passes (14 s)
   eco_script_faults: eco_script_keepout_left: PASS: Error: eco.tcl, 569 the block holds 2090 obstructions after the route, not the 0 of the start (8 s)
   eco_script_faults: eco_script_keepout_no_abstract: PASS: Error: eco.tcl, 439 the keep-out from build/views/dceg.lef failed: lef_keepout: FAIL: [Errno 2] No such file or directory: 'build/views/dceg.lef.missing' (7 s)
   eco_script_faults: eco_script_keepout_empty: PASS: Error: eco.tcl, 463 build/esf28/eco_script_keepout_empty/out/12_w1c_keepout.tsv holds no blockage (7 s)
   eco_script_faults: PASS: the control run passes and 3 faults stop at their own checks

Five more faults followed for the branches that no fault had reached: a
keep-out line that cannot be read and a blockage on a layer without a
band (which scripts/lef_keepout.py does not write, so the faults change
the file or the bands after it is written), a spare flop looked up under
a name that no cell has, a bit's value looked for at its register's supply
pin, and an endpoint slack session that reads parasitics that do not
exist (a fault in eco/eco_slack.tcl). They ran with the control on the
working tree at commit ed28b66 (the scripts as committed)::

   make eco_script_faults ECO_SCRIPT_FAULTS="eco_script_cell_name_missing eco_script_output_no_signal eco_script_slack_session_fails eco_script_keepout_unreadable eco_script_keepout_no_band" ECO_SCRIPT_FAULTS_DIR=build/esf28b
   eco_script_faults: control: PASS: the run passes (15 s)
   eco_script_faults: eco_script_cell_name_missing: PASS: Error: eco.tcl, 322 no cell spare_x00_y02_w_flop_missing (7 s)
   eco_script_faults: eco_script_output_no_signal: PASS: Error: eco.tcl, 305 u_seq.info_valid$_SDFF_PP0_/VDD drives no signal net (6 s)
   eco_script_faults: eco_script_slack_session_fails: PASS: Error: eco.tcl, 206 endpoint slack before at 850 MHz failed: child process exited abnormally (see build/esf28b/eco_script_slack_session_fails/out/logs/12_w1c_slack_before_850.log) (3 s)
   eco_script_faults: eco_script_keepout_unreadable: PASS: Error: eco.tcl, 462 build/esf28b/eco_script_keepout_unreadable/out/12_w1c_keepout.tsv: cannot read 'M3 1 2 3' (6 s)
   eco_script_faults: eco_script_keepout_no_band: PASS: Error: eco.tcl, 460 build/esf28b/eco_script_keepout_no_band/out/12_w1c_keepout.tsv: a blockage on M6, which has no band (7 s)
   eco_script_faults: PASS: the control run passes and 5 faults stop at their own checks
   eco_script_faults took 44 s

With these, each of the 28 error branches of eco/eco.tcl (its ``error``
commands, read in the script) has stopped a run on a fault of the 34, but
for two: the checks of the control corner and of V6 and above, which
stopped early runs of the stage instead (section Routing).
