Release 1.3: the interrupt ECO
==============================

Release 1.3 adds the level interrupt ``irq`` and ``IRQ_ENABLE`` at 0x0020
to the routed release 1.2 database (commit 57dfe8c) as a functional ECO. The
frozen RTL, constraints and flow are unchanged, and make rebuilds the 1.2
database from them. The RTL, constraint, testbench and reset-check changes
are the patches in ``eco/``, which ``make eco_copy`` applies to
``build/eco/src``. ``make eco_layout`` runs ``eco/eco.tcl`` on
``build/flow/10_eco.odb``, the routed 1.2 database before fill, and writes
``build/eco/flow/12_irq.*``. The bench and the proofs have records of their
own (``runs/eco_bench.rst``, ``runs/eco_proofs.rst``).

What changed
------------

- Port ``irq`` on M5 at x = 14.700 um of the south edge, on a free track
  0.096 um from the next pin, among the control port's pins.
- 40 cells: the interrupt logic as synthesized alone (5 SDFHx1, 16 INVx1,
  4 AO21x1, 4 AO221x1, 3 AND4x1, 2 AND3x1 and one each of AND5x1, OR3x1,
  OA211x2, OAI22x1 and AO32x1) and the output buffer ``output_irq``
  (BUFx2). Four of the gates join the read word to the old D nets of
  ``u_axi.rdata_q[4:1]``, whose drivers stay as they were.
- The five flops on ``clknet_leaf_2_axi_clk`` (13 to 18 sinks) and in chain
  7 between ``u_axi.slverr_q`` and ``u_axi.state[1]`` (136 to 141 flops).
- Fill placed again over the whole die, as the frozen finish stage does.

Legalization, with every old cell locked, moved the new gates and flops
0.03 to 2.4 um from their starting points and the output buffer 3.4 um.
The combinational cells stand 0.6 to 14 um from the old cells that they
connect to, and the flops 12 to 22 um, between ``data_q`` near the pins and
the read-data and status flops.

Frozen figures
--------------

From the full sign-off run of ``signoff/dceg_irq.toml`` whose rows commit
6b720dc added to ``runs/signoff.csv`` (``--record``, SIGNOFF PASS, 29
passed). The release run (``runs/release_1_3.rst``) gave the same:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO
     - bound
   * - cells added
     - 40
     - at most 60
   * - cells moved, resized, removed
     - 0, 0, 0
     - 0
   * - nets rerouted
     - 78
     - at most 114
   * - ``frozen`` items
     - 15 of 15 (ports, netlist, clock tree, logic, placement, pins, pin
       order, outline, V6 and M7 to M9, listed)
     - every kind but ``base_layers``

76 nets had new or changed pins: 40 new and 36 old ones. The router also
rewired two untouched nets in the control corner, ``g_lane[8].u_tap/_045_``
and ``net284``. Signal wire length grew by 358.7 um, from 246,344.5 to
246,703.2 um. The added cells and changed wires span x = 4.98 to 19.10 um
and y = -2.16 to 33.85 um from the core's corner, inside the control corner
of 21.6 x 42.66 um (the negative value is the ``irq`` wire to its pin on the
die edge). Detailed routing left 6 spacing violations after its first pass
and 0 after the second.

Paths through the new cells
---------------------------

Worst slack in ps at the new and changed endpoints, from
``build/eco/flow/12_irq_timing.rpt``:

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup SS
     - hold SS
     - hold FF
   * - ``irq`` port
     - 1,074.1
     - 121.1
     - 54.6
   * - new flops, D
     - 745.4
     - 93.6
     - 19.1
   * - new flops, SI and SE (func, as sign-off reads it)
     - 2,151.3
     - 57.8
     - 16.6
   * - from the new flops
     - 1,074.1
     - 71.4
     - 24.4
   * - ``rdata_q[4:1]``, D
     - 447.3
     - 111.1
     - 30.6

The tables before and after repair are the same, because no path, slew,
capacitance or fanout limit missed after the first routing, so repair did
not run. In the layout's own constraints, with ``scan_en`` free, the SI and
SE endpoints read 420.7 ps of setup, a path that neither mode has. A
scratch run with a 40 ps hold margin forced the repair once: it added 84
hold buffers on the new nets alone, moved or resized no old cell and routed
clean. That run is not part of the release.

The whole block, by sign-off, before (release 1.2) and after:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - ECO
   * - setup SS, TT, FF (func)
     - +106.4, +258.6, +308.0 ps
     - +106.4, +258.5, +308.5 ps
   * - hold SS, TT, FF
     - +31.4, +13.4, +6.9 ps
     - +31.5, +15.6, +7.4 ps
   * - setup SS (shift)
     - +1,164.3 ps
     - +1,164.3 ps
   * - insertion ``axi_clk`` SS, skew
     - 278.3 ps, 1.4 ps
     - 282.5 ps, 5.6 ps

The new flops are clocked about 4.6 ps after the ``axi_clk`` mean, which
moves the mean that the port budgets count from. That gave the worst FF
hold (input ``s_axi_wdata[14]``) 0.5 ps more.

Checks of the ECO'd block
-------------------------

- Sign-off of ``signoff/dceg_irq.toml``: SIGNOFF PASS, 29 passed, with
  ``frozen`` 15 of 15, ``equiv`` and ``rtl`` against the patched copy's
  synthesis and RTL, ``lvs``, ``drc``, ``gatesim`` and the record rows.
- ``make eco_check_targets``: every target met. ``make eco_clock_report``.
- ``make eco_check_floorplan`` on the routed DEF: ``irq`` at 14.700 um,
  between the ``s_axi_`` pins at 8.172 and 23.724 um. Utilization is printed
  and not judged on a routed DEF.
- ``make eco_scan_sim``: 8 chains, chain 7 with 141 flops.
- ``make eco_xcheck``: the patched reset check passes on the ECO'd and on
  the synthesized netlist.
- ``make eco_equiv EQUIV_NETLIST=build/eco/flow/12_irq.v EQUIV_HINTS=``:
  equivalent to the patched RTL in 7 s.
- ``make eco_views``: the views of the ECO'd block, 378 pin bits in LEF and
  netlist, every model arc within 5 ps of flat timing, both hand-off SDCs
  read clean.

Each own check of the ECO was seen to fail on a bad input:

- The stage's control-corner check with a corner of 15 x 30 um
  (``ECO_CORNER_UM="15 30"``): exit 1, ``30 added cells or changed wires lie
  outside the control corner``.
- The stage's chain check on a chain report with chain 3 altered, and its
  netlist reader on an interrupt netlist with one port renamed: both stop
  the stage.
- ``irq_pin`` of the floorplan check on the release 1.2 DEF: ``FAIL irq_pin:
  no pin irq``.
- The scan shift with the 1.2 chain report against the ECO netlist: 2,889
  flops in the report against 2,894 in the netlist, fails.
- The patched reset check on a netlist with ``irq`` inverted: fails.
- The equivalence checker on the routed netlist with one new AND3 turned
  into an OR3: exit 1.

What failed on the way
----------------------

- The router refuses a new pin on a dont_touch net, and the tree and repair
  leave clock and scan-enable nets so. The script lifts the mark for each
  connection alone.
- The first control-corner check counted from the core's corner and failed
  on the ``irq`` wire, which ends on the die edge below the core. The
  corner now reaches the die's edges.
- An early ``eco_copy`` ran while ``eco/bench.patch`` was still empty. The
  script deletes the copy before it patches, so the copy held only the RTL
  and constraint patches until it was made again.
- The equivalence checker on the routed ECO netlist with the ECO
  synthesis's stages as hints gave no answer after 389 s. Without hints it
  proves the netlist in 7 s, so ``eco_equiv`` gives hints to the
  synthesized netlist alone.

Not checked
-----------

- DRC with a deck beyond sign-off's ``drc`` (36 windows of the die). The
  router's own check reads 0 violations.
- The small synthesis of the interrupt logic had no port budgets, so its
  gates were chosen for area. Every new path has hundreds of ps to spare.
- The ``irq`` flop takes core status across the clocks with no
  synchronizer, as the ``STATUS`` read does; the two clocks are related.
- The tightest new hold is 16.6 ps at FF, on the chain-7 link into
  ``u_axi.u_irq.enable_q[1]``.

Pictures
--------

The control corner before and after the ECO (``make eco_picture``), x = 0
to 32 um and y = 0 to 36 um of the die, new cells in green and
``rdata_q[4:1]`` in yellow:

.. image:: ../doc/eco_corner_before.png
   :width: 45%

.. image:: ../doc/eco_corner_after.png
   :width: 45%
