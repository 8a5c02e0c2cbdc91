Spare checks with the list of used spares (release 2.2)
=======================================================

The release 2.2 ECO rewires 9 spare cells into the ``STATUS`` clear logic
and names them in ``eco/spares_used.txt`` (instance, a tab, its use). Until
now the floorplan check and the netlist spare check held every spare to the
rules of an unused one, so both failed on the ECO'd layout. The two checks
and the spare table now take the list as an option. A listed spare is held
to the rules of a used spare, and every other spare keeps the rules it had.
Without the list the scripts behave exactly as before.

Rules
-----

The rules of a used spare come from the integration notes
(doc/integration.rst, section Spare cells and decaps) and the ECO's
mapping (runs/eco_w1c.rst):

- It keeps its name, cell, place and orientation.
- No input stays on a tie net. The tie cells stay with their group, and a
  tie net still reaches its own group alone.
- A used combinational spare drives at least one load.
- A used spare flop keeps its SI, SE and clock, and its QN still drives
  exactly one scan input (or scan-out) besides its fix.
- Its dont_touch flag is unchanged. The ECO restores the flag after each
  connection, so a used spare is held to the same flag rule as an unused
  one.

A listed spare that is still tied fails, and so does an unlisted spare that
carries logic, since it still falls under the unused rules.

.. list-table::
   :header-rows: 1

   * - script and option
     - item
     - fails when
   * - ``scripts/check_floorplan.tcl``, ``CHECK_SPARES_USED``
     - ``spare_used`` (new)
     - the list is missing or empty, a line has no tab, a name is listed
       twice, or a name is no spare of the layout or is a tie cell
   * -
     - ``spare_places`` (new)
     - a spare, used or not, has another master, place or orientation than
       in the layout the ECO started from
   * -
     - ``spare_ties``
     - an input of a used spare (D of a used flop) is on no net, or on a
       net that is driven by a tie cell or by nothing, directly or through
       buffers and inverters (both added later, sections Further faults
       and Undriven inputs)
   * -
     - ``spare_outputs``
     - a used combinational spare drives no load
   * -
     - ``spare_chain``
     - a used flop's QN reaches other than exactly one scan load through
       repeaters (its other loads are its fix)
   * - ``scripts/check_spare_netlist.py``, ``--used``
     - ``used spare list``
     - as ``spare_used`` above
   * -
     - ``used spare cell``
     - a used spare's cell differs from that of its role in the unused groups
   * -
     - ``used spare input on a tie``
     - an input (D of a flop) is open, a constant, undriven or driven by a
       tie cell (through buffers and inverters from section Further faults)
   * -
     - ``used spare output open``
     - a used combinational spare drives nothing
   * -
     - ``used spare flop scan and clock``
     - SI does not come from a scan flop or ``scan_in``, SE from ``scan_en``
       or CLK from ``clk`` or ``axi_clk`` (through repeaters), or QN reaches
       other than one scan input
   * - ``scripts/spare_table.tcl``, ``TABLE_USED``
     - column ``used``
     - stops with an error on a name that is no spare cell, a tie cell or
       listed twice

The start layout of ``spare_places`` is ``CHECK_SPARES_START``. When it is
not given, the check takes ``11_final.def`` from the folder of
``START_DEF`` with its links followed. For the ECO that is the frozen
flow's folder, because ``build/eco/final/3_scan_swap.def`` links to
``build/flow/3_scan_swap.def``. When neither gives a file, the item fails.

Runs
----

All runs were made on the working tree at commit 7888fda with the scripts
as changed here. The inputs were the 2.1 layout in ``build/flow``
(SHA-256 of ``11_final.def`` 2b681519, ``11_final.odb`` 70112973,
``11_final.v`` 895a3a56, ``3_scan_swap.def`` e4457bf6) and the ECO'd
layout in ``build/eco/flow`` (``12_w1c.def`` 53fb30aa, ``12_w1c.odb``
91615ee3, ``12_w1c.v`` c9a82ef0), with ``eco/spares_used.txt`` 057305db.
Logs are in ``build/spares22``. Each run took 1 to 2 s. The floorplan
check ran through make with the recipe's variables::

   make --eval 'fp: ; $(PNR_RUN) scripts/check_floorplan.tcl' fp GRADE=1000 CHECK_ROUTED=1 CHECK_IRQ=1 \
     CHECK_DEF=build/eco/flow/12_w1c.def CHECK_ODB=build/eco/flow/12_w1c.odb \
     START_DEF=build/flow/3_scan_swap.def CHECK_SPARES_USED=eco/spares_used.txt
   $PYTHON_EXE scripts/check_spare_netlist.py build/eco/flow/12_w1c.v --used eco/spares_used.txt

The 2.1 runs used ``build/flow/11_final.*`` and no list. The runs without
the list were also made with the scripts of commit 7888fda (copies in
``build/spares22/orig``), and their PASS and FAIL lines were compared.

.. list-table::
   :header-rows: 1

   * - input
     - check before the change
     - check after, no list
     - check after, with the list
   * - 2.1 layout (``11_final.def``)
     - 40 pass, CHECK PASS
     - the same lines, CHECK PASS
     - 2 fail (control, below)
   * - ECO'd layout (``12_w1c.def``)
     - 3 fail: ``spare_ties`` (12 faults), ``spare_outputs`` (6),
       ``spare_chain`` (3)
     - the same lines, CHECK FAIL
     - 42 pass, CHECK PASS
   * - 2.1 netlist (``11_final.v``)
     - 3 pass, PASS
     - the same output, PASS
     - 2 rules fail (control)
   * - ECO'd netlist (``12_w1c.v``)
     - ``loaded spare output`` (6) and ``spare flop output off the scan
       chain`` (3) fail
     - the same output, FAIL
     - 8 pass, PASS

On the ECO'd layout with the list, the spare items read::

   PASS spare_used: 9 spares used by eco/spares_used.txt (spare_x00_y01_e_inv_l, spare_x00_y01_e_inv_r, spare_x00_y01_e_nor_a, spare_x00_y01_e_nor_b, spare_x00_y02_e_flop, spare_x00_y02_w_flop, spare_x01_y01_w_flop, spare_x01_y01_w_inv_l, spare_x01_y01_w_nor_a); 0 faults
   PASS spare_places: 806 spares on the master, place and orientation of the 806 in build/flow/11_final.def; 0 faults (0 of used spares)
   PASS spare_ties: inputs on their own group's ties (nand_r nand_l high, the rest and the flop's D low), no tie net outside its group, the used spares' inputs and flop's D on no tie; 0 faults
   PASS spare_outputs: 614 combinational spares with their outputs open; 0 connected, 6 used ones each driving a load, 0 driving none
   PASS spare_dont_touch: 744 combinational and tie spares dont_touch, spare flops free, read from the database build/eco/flow/12_w1c.odb; 0 faults
   PASS spare_chain: 62 spare flops on a chain of their clock, SE on scan_en, QN to one scan input or scan-out only, a used one's QN to its fix and one scan input or scan-out (32 through repeaters); 0 faults
   CHECK PASS: build/eco/flow/12_w1c.def

The report also prints one line for each used spare, such as ``Used spare
spare_x00_y02_e_flop (SDFHx1_ASAP7_75t_R): order shown: ...``. The netlist
check prints the 9 names with their use and::

   PASS used spare list: 0 found
   PASS used spare cell: 0 found
   PASS used spare input on a tie: 0 found
   PASS used spare output open: 0 found
   PASS used spare flop scan and clock: 0 found
   spares: PASS

The check was also run as ``make eco_check_floorplan`` will run it, on
links in ``build/spares22/final`` made as that recipe makes them. It
passed, with ``spare_places`` reading ``build/flow/11_final.def`` through
the link.

Spare table
-----------

::

   make --eval 'table: ; $(PNR_RUN) scripts/spare_table.tcl' table TABLE_DB=build/eco/flow/12_w1c.odb \
     TABLE_FILE=build/spares22/spare_groups_eco.rst TABLE_SOURCE="the ECO'd database, 12_w1c.odb" \
     TABLE_USED=eco/spares_used.txt

It printed ``spare_table: 62 groups written to
build/spares22/spare_groups_eco.rst, 9 used spares marked``. The table
gains a column ``used``, which reads ``none`` or lists each used cell of the
group with its use, such as ``spare_x01_y01_w`` with ``flop``, ``inv_l`` and
``nor_a``. Underscores that end a name are escaped, and the file renders
without warnings. Without ``TABLE_USED`` the table of the 2.1 database is
byte for byte ``doc/spare_groups.rst``. ``doc/`` was not changed.

Deliberate faults
-----------------

The generators are in ``tests/faults/``. ``spare_used_list.py MODE LIST
COPY`` writes a faulty copy of the list. The four odb scripts each write a
faulted copy of the ECO'd database, DEF and netlist into ``FAULT_DIR``::

   $PYTHON_EXE tests/faults/spare_used_list.py unused eco/spares_used.txt build/spares22/faults/spares_used_unused.txt
   make --eval 'spare_fault: ; $(PNR_RUN) $(FAULT)' spare_fault FAULT=tests/faults/spare_used_tied.tcl \
     FAULT_SOURCE=build/eco/flow/12_w1c.odb FAULT_DIR=build/spares22/faults/spare_used_tied

The checks then ran as above, on the faulted copy with
``START_DEF=build/flow/3_scan_swap.def`` and the committed list, or on the
ECO'd layout with the faulty list. Every run exited 1 (make 2).

.. list-table::
   :header-rows: 1

   * - fault
     - floorplan check
     - netlist check
   * - list ``unused``: ``spare_x00_y01_e_xor`` added
     - ``spare_ties``, ``spare_outputs``
     - ``used spare input on a tie`` (2), ``used spare output open``
   * - list ``dropped``: ``spare_x00_y01_e_nor_a`` left out
     - ``spare_ties``, ``spare_outputs`` (unused rules)
     - ``loaded spare output`` (unused rule)
   * - list ``tie``: ``spare_x00_y01_e_tie_lo`` added
     - ``spare_used``
     - ``used spare list``
   * - list ``unknown``: ``spare_x99_y99_inv_l`` added
     - ``spare_used``
     - ``used spare list``
   * - ``spare_used_tied.tcl``: ``spare_x00_y01_e_nor_a/A`` back on
       ``spare_x00_y01_e_low``
     - ``spare_ties``
     - ``used spare input on a tie``
   * - ``spare_used_unscanned.tcl``: SI of ``spare_x00_y02_e_flop`` left
       open
     - ``scan_chains``, ``chain_lengths``, ``scan_coverage``,
       ``spare_chain`` (off every chain)
     - ``used spare flop scan and clock``
   * - ``spare_used_unchained.tcl``: the next SI moved from that flop's QN
       onto its SI net
     - ``scan_chains``, ``chain_lengths``, ``scan_coverage``,
       ``spare_chain`` (both its faults)
     - ``used spare flop scan and clock``
   * - ``spare_used_moved.tcl``: ``spare_x00_y01_e_nor_a`` one site east and
       flipped, ``spare_x00_y01_e_inv_l`` made INVx2
     - ``spare_mix``, ``spare_places``
     - ``used spare cell``

The failing lines of the new rules were::

   FAIL spare_ties: ... the used spares' inputs and flop's D on no tie; 2 faults {used spare_x00_y01_e_xor/A still on spare_x00_y01_e_low} {used spare_x00_y01_e_xor/B still on spare_x00_y01_e_low}
   FAIL spare_outputs: 613 combinational spares with their outputs open; 0 connected, 7 used ones each driving a load, 1 driving none spare_x00_y01_e_xor
   FAIL used spare output open: spare_x00_y01_e_xor (XOR2xp5_ASAP7_75t_R) drives nothing

   FAIL spare_used: 9 spares used by build/spares22/faults/spares_used_tie.txt (...); 1 faults {spare_x00_y01_e_tie_lo is a tie cell}
   FAIL used spare list: spare_x99_y99_inv_l is no spare of the netlist

   FAIL spare_ties: ... 1 faults {used spare_x00_y01_e_nor_a/A still on spare_x00_y01_e_low}
   FAIL used spare input on a tie: spare_x00_y01_e_nor_a/A on spare_x00_y01_e_low, driven by spare_x00_y01_e_tie_lo

   FAIL used spare flop scan and clock: spare_x00_y02_e_flop/SI is open

   FAIL spare_chain: ... 2 faults {spare_x00_y02_e_flop off every chain} {used spare_x00_y02_e_flop QN reaches 0 scan loads}
   FAIL used spare flop scan and clock: spare_x00_y02_e_flop reaches 0 scan inputs

   FAIL spare_places: 806 spares on the master, place and orientation of the 806 in build/flow/11_final.def; 2 faults (2 of used spares) {spare_x00_y01_e_inv_l INVx2_ASAP7_75t_L 11016 19980 N, was INVx1_ASAP7_75t_L 11016 19980 N} {spare_x00_y01_e_nor_a NOR2xp33_ASAP7_75t_R 11664 19980 FN, was NOR2xp33_ASAP7_75t_R 11610 19980 N}
   FAIL used spare cell: spare_x00_y01_e_inv_l is INVx2_ASAP7_75t_L, the other inv_l spares INVx1_ASAP7_75t_L

The ``dropped`` list shows the unused rules catching a spare that carries
logic outside the list::

   FAIL spare_ties: ... 2 faults {spare_x00_y01_e_nor_a/A on _02550_, not spare_x00_y01_e_tie_lo} {spare_x00_y01_e_nor_a/B on spare_x00_y02_e_flop_scan, not spare_x00_y01_e_tie_lo}
   FAIL loaded spare output: spare_x00_y01_e_nor_a (NOR2xp33_ASAP7_75t_R) drives spare_x00_y01_e_inv_l/A (INVx1_ASAP7_75t_L) on net w1c_order_clear_shown

Controls
--------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - the committed list on the 2.1 layout and netlist
     - ``spare_ties`` (12 faults, each ``still on`` its tie) and
       ``spare_outputs`` (6 driving none) fail; the netlist check fails
       ``used spare input on a tie`` (12) and ``used spare output open`` (6)
   * - a list file that does not exist
     - ``FAIL spare_used: ... {the list cannot be read}``; the netlist check
       exits 2, ``could not be checked``
   * - an empty list
     - ``FAIL spare_used: ... {the list names no spare}`` and ``FAIL used
       spare list: ... names no spare``
   * - a line with a space in place of the tab
     - ``spare_used`` and ``used spare list`` fail, ``not understood``
   * - a name listed twice
     - ``spare_used`` and ``used spare list`` fail, ``listed twice``
   * - ``CHECK_SPARES_START`` naming no file
     - ``FAIL spare_places: no layout to compare with ...``
   * - the table with the ``tie``, ``unknown`` and twice-listed lists
     - each stops with an error naming the cell, and no table is written

Not checked
-----------

- No fault of this section moved SE or CLK of a used flop, so those two
  branches of ``used spare flop scan and clock`` were not seen to fail
  here. The SI branch and the QN branch were. Both were seen failing
  later (section Further faults).
- The floorplan check has no rule of its own for a used flop's SI. The
  existing chain items fail when it leaves its chain, as the
  ``unscanned`` fault shows.
- The tie rule of a used spare looks at the driver of the input's net
  alone. An input fed by a buffer of a tie net would pass. Both checks
  follow buffers and inverters from section Further faults on.
- The netlist check judges a used spare's cell against the cell of its
  role in the unused groups, not against the 2.1 netlist. The floorplan
  check compares with the 2.1 DEF.
- An unlisted spare flop whose D was rewired while its QN still feeds only
  the chain passes the netlist check, which judges no spare input. The
  floorplan check fails it in ``spare_ties``.
- The use written in the list is printed but not compared with the design.
- The Makefile was not changed. ``eco_check_floorplan`` and
  ``eco_equiv`` already pass the list, and ``make eco_check_floorplan``
  itself was not run, because it would write into ``build/eco``.

Further faults
--------------

Two weak points were left above. No fault had moved SE or the clock of a
used flop, and the tie rule of a used spare looked at the driver of the
input's net alone. Both are closed here. The other points of Not checked
still stand.

Changes to the scripts
~~~~~~~~~~~~~~~~~~~~~~

- ``used spare input on a tie`` now follows the input back through assigns
  and single-input repeaters (the ``BUF``, ``INV``, ``HB`` and ``CKINV``
  cells with one input and one output, of any Vt and size). It fails when
  the trace starts at a tie cell, a constant or no driver. A direct tie
  keeps its old wording, and a traced one names the repeaters passed. An
  input on a wire that an assign holds constant passed before and now
  fails.
- ``used spare flop scan and clock`` accepted a CLK from either ``clk`` or
  ``axi_clk``, so a flop moved to the other clock passed. The clock must
  now also be that of the flop's neighbours on its chain (the scan flop
  whose QN reaches its SI, and the scan flops that its QN reaches). Their
  clocks are traced back through repeaters and clock gates, from GCLK to
  CLK. A used flop with no scan neighbour fails.
- ``spare_ties`` follows an input of a used spare (D of a used flop) back
  through cells with one input that the Liberty marks as buffer or
  inverter, and fails when the trace starts at a tie cell. The Liberty
  procedures were moved ahead of the tie rules, unchanged, and an inverter
  procedure was added beside them. With a list, the item's text gains
  ``directly or through buffers and inverters``.

The SE branch and the CLK branch for a net from no clock port were sound.
They already failed on the new faults with the scripts as they stood.

Runs of the faults
~~~~~~~~~~~~~~~~~~

All runs were made on the working tree at commit 3f61a1a with the scripts
as changed here. The inputs had the same SHA-256 as in Runs above. Copies
of the scripts as they stood are in ``build/spares23/orig``, and the logs
are in ``build/spares23``. The faults are new generators in
``tests/faults/``. ``FAULT_MODE`` picks the variant, and a generator stops
with an error when it names none (seen once with an empty mode)::

   make --eval 'spare_fault: ; $(PNR_RUN) $(FAULT)' spare_fault FAULT=tests/faults/spare_used_enable.tcl \
     FAULT_SOURCE=build/eco/flow/12_w1c.odb FAULT_DIR=build/spares23/faults/enable_tie FAULT_MODE=tie
   $PYTHON_EXE tests/faults/spare_used_constant.py build/eco/flow/12_w1c.v build/spares23/faults/spare_used_constant.v

Both checks then ran on each faulted copy as in Runs above, with
``START_DEF=build/flow/3_scan_swap.def`` and ``eco/spares_used.txt``, once
with the changed scripts and once with the copies. ``spare_used_constant.py``
edits the netlist alone, so only the netlist check ran on it.

.. list-table::
   :header-rows: 1

   * - fault
     - floorplan check
     - netlist check
     - scripts as they stood
   * - ``spare_used_enable.tcl``, ``tie``: SE of ``spare_x00_y02_e_flop``
       on ``spare_x00_y02_e_low``
     - ``scan_enable``, ``spare_chain``
     - ``used spare flop scan and clock``
     - the same lines
   * - ``spare_used_enable.tcl``, ``logic``: SE on the flop's D net
       ``_05521_``
     - ``scan_enable``, ``spare_chain``
     - ``used spare flop scan and clock``
     - the same lines
   * - ``spare_used_clock.tcl``, ``other``: CLK on
       ``clknet_leaf_3_axi_clk``, the leaf of ``spare_x00_y01_e_flop``
     - ``scan_chains``, ``spare_clocks``
     - ``used spare flop scan and clock``
     - the floorplan check the same, the netlist check PASS
   * - ``spare_used_clock.tcl``, ``logic``: CLK on ``_05521_``
     - ``spare_clocks``
     - ``used spare flop scan and clock``
     - the same lines
   * - ``spare_used_tied_through.tcl``, ``buf``:
       ``spare_x00_y01_e_nor_a/A`` fed from ``spare_x00_y01_e_low``
       through the unused ``spare_x00_y01_e_buf``
     - ``spare_ties``, ``spare_outputs``
     - ``used spare input on a tie``, ``loaded spare output``
     - ``spare_outputs`` and ``loaded spare output`` only
   * - ``spare_used_tied_through.tcl``, ``chain``: D of
       ``spare_x00_y02_e_flop`` fed from ``spare_x00_y02_e_low`` through
       ``spare_x00_y02_e_buf`` and ``spare_x00_y02_e_inv_l``
     - ``spare_ties`` (2 faults), ``spare_outputs``
     - ``used spare input on a tie``, ``loaded spare output`` (2)
     - ``spare_ties`` (the unused inverter's input only),
       ``spare_outputs``, ``loaded spare output``
   * - ``spare_used_constant.py``: ``spare_x00_y01_e_nor_a/A`` on a wire
       assigned ``1'b0``
     - not run
     - ``used spare input on a tie``
     - PASS

Every run with the changed scripts exited 1 (make 2). Each tied-through
fault reconnects unused spares without listing them, so the unused rules
fail on it with either version of the scripts. Only the changed tie rules
name the used input. The failing lines were::

   FAIL scan_enable: scan_en reaches 3036 SE pins of flops and clock gates; 1 SE pins not on it
   FAIL spare_chain: ... 1 faults {spare_x00_y02_e_flop SE off scan_en}
   FAIL used spare flop scan and clock: spare_x00_y02_e_flop/SE on spare_x00_y02_e_low comes from spare_x00_y02_e_tie_lo/L (TIELOx1_ASAP7_75t_R), not scan_en
   FAIL used spare flop scan and clock: spare_x00_y02_e_flop/SE on _05521_ comes from u_seq.info_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R), not scan_en

   FAIL scan_chains: 8 chains, 0 to 6 on clk and 7 on axi_clk, each from scan_in to scan_out; {chain 0 clocked by clk axi_clk}
   FAIL spare_clocks: ... 1 faults {spare_x00_y02_e_flop on axi_clk, not clk}
   FAIL used spare flop scan and clock: spare_x00_y02_e_flop/CLK on clknet_leaf_3_axi_clk comes from axi_clk, its chain's u_seq.desc_load_q$_SDFF_PP0_ on clk, u_seq.count[2]$_SDFF_PP0_ on clk

   FAIL spare_clocks: 62 spare flops, each on its region's clock (reached from its port through 0 to 10 buffers and no clock gate); 1 faults {spare_x00_y02_e_flop stops at _21229_ (INVx1_ASAP7_75t_R), not clk}
   FAIL used spare flop scan and clock: spare_x00_y02_e_flop/CLK on _05521_ comes from u_seq.info_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R), not clk or axi_clk

   FAIL spare_ties: ... 1 faults {used spare_x00_y01_e_nor_a/A on spare_x00_y01_e_buf_tied, from spare_x00_y01_e_tie_lo through spare_x00_y01_e_buf}
   FAIL spare_outputs: 614 combinational spares with their outputs open; 1 connected {spare_x00_y01_e_buf on spare_x00_y01_e_buf_tied with 1 loads}, 6 used ones each driving a load, 0 driving none
   FAIL loaded spare output: spare_x00_y01_e_buf (BUFx2_ASAP7_75t_R) drives spare_x00_y01_e_nor_a/A (NOR2xp33_ASAP7_75t_R) on net spare_x00_y01_e_buf_tied
   FAIL used spare input on a tie: spare_x00_y01_e_nor_a/A on spare_x00_y01_e_buf_tied, driven by spare_x00_y01_e_tie_lo through spare_x00_y01_e_buf (BUFx2_ASAP7_75t_R)

   FAIL spare_ties: ... 2 faults {used spare_x00_y02_e_flop/D on spare_x00_y02_e_inv_l_tied, from spare_x00_y02_e_tie_lo through spare_x00_y02_e_inv_l, spare_x00_y02_e_buf} {spare_x00_y02_e_inv_l/A on spare_x00_y02_e_buf_tied, not spare_x00_y02_e_tie_lo}
   FAIL used spare input on a tie: spare_x00_y02_e_flop/D on spare_x00_y02_e_inv_l_tied, driven by spare_x00_y02_e_tie_lo through spare_x00_y02_e_inv_l (INVx1_ASAP7_75t_L), spare_x00_y02_e_buf (BUFx2_ASAP7_75t_R)

   FAIL used spare input on a tie: spare_x00_y01_e_nor_a/A on fault_constant, a constant

The net ``_05521_`` is driven by the inverter ``_21229_``. The netlist
check traces SE and CLK back through repeaters, so it names the flop behind
that inverter. The floorplan check stops at the inverter.

The branch for a used flop with no scan neighbour was seen to fail once on
a netlist edited by hand, not kept as a generator. It was the ``unchained``
copy of ``build/spares22`` with SI of ``spare_x00_y02_e_flop`` also left
open (``build/spares23/faults/alone.v``)::

   FAIL used spare flop scan and clock: spare_x00_y02_e_flop/SI is open
   FAIL used spare flop scan and clock: spare_x00_y02_e_flop has no scan flop beside it on a chain
   FAIL used spare flop scan and clock: spare_x00_y02_e_flop reaches 0 scan inputs

Controls of the change
~~~~~~~~~~~~~~~~~~~~~~

The changed scripts and the copies ran on the 2.1 and the ECO'd layout,
each with and without the list. The outputs were compared line by line.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - 2.1 layout, no list
     - CHECK PASS, every line the same
   * - ECO'd layout, no list
     - CHECK FAIL, every line the same
   * - ECO'd layout, with the list
     - CHECK PASS, every line the same except the ``spare_ties`` PASS line,
       which gains the new wording. No count changed.
   * - 2.1 layout, with the list
     - CHECK FAIL, every line the same except the new wording of
       ``spare_ties``. Its 12 faults keep their ``still on`` wording.
   * - the netlist check on the same four inputs
     - byte for byte the same output (PASS, FAIL, PASS, FAIL in that order)
   * - both checks on the faulted copies and lists of ``build/spares22``
       and its list controls (24 runs)
     - the same PASS and FAIL lines as the logs of ``build/spares22``,
       except the new wording of ``spare_ties``

Still not checked
~~~~~~~~~~~~~~~~~

- The tie rules follow buffers and inverters only. A constant made by other
  logic, such as a gate with its inputs on ties, passes them. Such a gate
  is either an unlisted spare, which the unused rules fail, or a listed one
  whose own inputs fail.
- The floorplan check did not fail an input on an undriven net, directly
  or through repeaters, which the netlist check failed. Both checks now
  fail such an input (section Undriven inputs).
- ``scan_chains`` traces a flop's clock back through any cell's CLK or A
  pin, so it did not fail the ``logic`` clock fault, whose trace ran through
  an inverter and a ``clk`` flop. ``spare_clocks`` failed it.
- The new generators were run on the ECO'd database only.

Undriven inputs
---------------

The tie rule of ``spare_ties`` stopped with no finding at a net that
nothing drives, so a used spare input left on such a net passed the
floorplan check, directly or behind repeaters. The netlist check failed it.
This section closes that gap in the floorplan check.

Change to the script
~~~~~~~~~~~~~~~~~~~~

- ``spare_ties`` now fails a judged input of a used spare (any input of a
  used combinational spare, D of a used flop) whose net has no driver,
  directly or after the buffers and inverters that the rule already
  follows. A net counts as driven when an output or inout pin of a cell or
  a port other than an output is on it. An output port alone drives
  nothing.
- A direct fault reads ``used X/A on N, no driver``. A traced one reads
  ``used X/A on N, from M with no driver through B, C``, with the
  repeaters named from the input back, as in the tie wording.
- With a list, the item's text now reads ``the used spares' inputs and
  flop's D driven and on no tie, directly or through buffers and
  inverters``. Without the list it is unchanged, and so is every other
  rule and wording.
- ``scripts/check_spare_netlist.py`` was not changed.

Runs of the undriven faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All runs were made on the working tree at commit c5aecad with the script
as changed here. The inputs had the same SHA-256 as in Runs above. The copy
of the script as it stood is in ``build/spares24/orig`` (SHA-256
e3836163), and the logs are in ``build/spares24``. The new generator
``tests/faults/spare_used_undriven.tcl`` reconnects
``spare_x00_y01_e_nor_a/A`` and adds no cell::

   make --eval 'spare_fault: ; $(PNR_RUN) $(FAULT)' spare_fault FAULT=tests/faults/spare_used_undriven.tcl \
     FAULT_SOURCE=build/eco/flow/12_w1c.odb FAULT_DIR=build/spares24/faults/undriven_direct FAULT_MODE=direct
   make --eval 'fp: ; $(PNR_RUN) scripts/check_floorplan.tcl' fp GRADE=1000 CHECK_ROUTED=1 CHECK_IRQ=1 \
     CHECK_DEF=build/spares24/faults/undriven_direct/12_w1c.def CHECK_ODB=build/spares24/faults/undriven_direct/12_w1c.odb \
     START_DEF=build/flow/3_scan_swap.def CHECK_SPARES_USED=eco/spares_used.txt
   $PYTHON_EXE scripts/check_spare_netlist.py build/spares24/faults/undriven_direct/12_w1c.v --used eco/spares_used.txt

The ``buf`` mode ran the same way into ``build/spares24/faults/undriven_buf``,
and the floorplan check ran again on each copy with
``build/spares24/orig/check_floorplan.tcl``. The netlist check is
unchanged, so it ran once on each copy. The generator stopped with an error
on an empty ``FAULT_MODE`` and on ``tie`` (``FAULT_MODE 'tie' is neither
direct nor buf``) and wrote nothing.

.. list-table::
   :header-rows: 1

   * - fault
     - floorplan check
     - netlist check
     - floorplan check as it stood
   * - ``direct``: ``spare_x00_y01_e_nor_a/A`` on the new net
       ``spare_x00_y01_e_undriven``, taken off ``_02550_``
     - ``spare_ties``
     - ``used spare input on a tie``
     - CHECK PASS
   * - ``buf``: the same input on ``spare_x00_y01_e_buf_undriven``, the
       output of the unused ``spare_x00_y01_e_buf``, whose A moved from
       ``spare_x00_y01_e_low`` onto ``spare_x00_y01_e_undriven``
     - ``spare_ties`` (2 faults), ``spare_outputs``
     - ``loaded spare output``, ``used spare input on a tie``
     - ``spare_ties`` (the unused buffer's input only), ``spare_outputs``

Both runs with the changed script exited 1 (make 2). With the script as it
stood the ``direct`` copy passed every item (make 0). The failing lines
were::

   FAIL spare_ties: ... 1 faults {used spare_x00_y01_e_nor_a/A on spare_x00_y01_e_undriven, no driver}
   FAIL used spare input on a tie: spare_x00_y01_e_nor_a/A on spare_x00_y01_e_undriven, which nothing drives

   FAIL spare_ties: ... 2 faults {spare_x00_y01_e_buf/A on spare_x00_y01_e_undriven, not spare_x00_y01_e_tie_lo} {used spare_x00_y01_e_nor_a/A on spare_x00_y01_e_buf_undriven, from spare_x00_y01_e_undriven with no driver through spare_x00_y01_e_buf}
   FAIL spare_outputs: 614 combinational spares with their outputs open; 1 connected {spare_x00_y01_e_buf on spare_x00_y01_e_buf_undriven with 1 loads}, 6 used ones each driving a load, 0 driving none
   FAIL loaded spare output: spare_x00_y01_e_buf (BUFx2_ASAP7_75t_R) drives spare_x00_y01_e_nor_a/A (NOR2xp33_ASAP7_75t_R) on net spare_x00_y01_e_buf_undriven
   FAIL used spare input on a tie: spare_x00_y01_e_nor_a/A on spare_x00_y01_e_buf_undriven, undriven at spare_x00_y01_e_undriven through spare_x00_y01_e_buf (BUFx2_ASAP7_75t_R)

The script as it stood failed the ``buf`` copy with the first
``spare_ties`` fault alone, from the unused rules.

The port branch was tried on two more copies written by a probe script,
which is kept in ``build/spares24/probe.tcl`` and is not a generator. With
``spare_x00_y01_e_nor_a/A`` on the net of the input port ``s_axi_wstrb[0]``
both versions gave CHECK PASS, because a port drives that net. With the
input on a new net whose only other member is a new output port
``probe_output_only``, both versions failed ``pin_sides`` and
``pin_positions`` on the new port, and the changed script also failed::

   FAIL spare_ties: ... 1 faults {used spare_x00_y01_e_nor_a/A on probe_output_only, no driver}

Controls of the undriven rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The changed script and the copy ran on the same inputs, and the whole
logs were compared line by line. Apart from the first line, which names
the script that ran, they differed only as listed.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - 2.1 layout, no list
     - CHECK PASS, every line the same
   * - ECO'd layout, with the list
     - CHECK PASS, every line the same except the ``spare_ties`` PASS line,
       which gains ``driven and``. No count changed.
   * - ECO'd layout, no list
     - CHECK FAIL, every line the same
   * - 2.1 layout, with the list
     - CHECK FAIL, every line the same except the wording of
       ``spare_ties``. Its 12 faults keep their ``still on`` wording.
   * - the faulted copies of ``build/spares22`` and ``build/spares23``
       (10) and the four faulty lists of ``build/spares22``, each with its
       list
     - the same lines except the wording of ``spare_ties``. The PASS and
       FAIL lines of the copy on the six copies of ``build/spares23`` equal
       the logs there.

Not checked here
~~~~~~~~~~~~~~~~

- No fault put a used input on a net driven by an inout port alone. The
  input port and the output port were each tried once, on the probe copies.
- A trace still ends with no finding at a net with two or more drivers, a
  port beside its driver, or a driver that is neither a tie cell nor a
  repeater, as before.
- The new generator was run on the ECO'd database only.
