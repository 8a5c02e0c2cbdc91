Release 1.3 at 1,000 MHz: the work list
=======================================

Before any layout change for the 1 GHz grade, the routed database of
release 1.3 was timed with the 2.0 constraints at both grades, to take the
work list from the paths themselves and not from a slack threshold at
850 MHz (finding F1 of ``doc/design_review.rst``).

Run
---

The database and parasitics are those of the release 1.3 run
(``build/eco/flow/12_irq.odb`` and ``12_irq.spef`` made by ``make
eco_layout`` at commit 1c85056, final DEF MD5 7b5051326f47604f, the same as
the release record), copied to ``build/release_1_3``. On the working tree of the 2.0 work, before commit 26c8738::

   make grade_timing GRADE=1000 TIMING_DIR=build/release_1_3 TIMING_STAGE=12_irq THREADS=4
   make grade_timing GRADE=850 TIMING_DIR=build/release_1_3 TIMING_STAGE=12_irq THREADS=4

``scripts/grade_timing.tcl`` reads ``constraints/func.sdc`` at the grade
with the clock tree built and ``scan_en`` held at 0, as sign-off reads the
functional mode, and the router's extraction of 1.3. It takes every
endpoint's worst setup path at SS and sorts it into a group: by the port
at its start or end where it has one, otherwise by its launch and capture
clocks. The router's extraction reads a little more pessimistic than
sign-off's: 1.3's worst setup slack at 850 MHz is +95.7 ps here and
+106.4 ps in sign-off.

Setup at SS by path group
-------------------------

.. list-table::
   :header-rows: 1

   * - path group
     - WNS at 850 MHz, ps
     - WNS at 1,000 MHz, ps
     - lost, ps
     - TNS at 1,000 MHz, ps
     - failing endpoints
     - endpoints under +50 ps
   * - within ``clk``
     - +95.7
     - **-80.3**
     - 176.0
     - -2,126.3
     - **79**
     - 312
   * - ``axi_clk`` to ``clk``
     - +107.0
     - **-69.0**
     - 176.0
     - -185.2
     - **4**
     - 4
   * - ``clk`` to ``axi_clk``
     - +395.8
     - +219.8
     - 176.0
     - 0
     - 0
     - 0
   * - within ``axi_clk``
     - +1,761.7
     - +1,409.7
     - 352.0
     - 0
     - 0
     - 0
   * - root input
     - +229.5
     - +123.9
     - 105.6
     - 0
     - 0
     - 0
   * - root output
     - +469.4
     - +363.8
     - 105.6
     - 0
     - 0
     - 0
   * - enable output, input ``out_ready``
     - +160.5
     - +81.8
     - 78.7
     - 0
     - 0
     - 0
   * - enable output, outputs
     - +188.3
     - +109.7
     - 78.6
     - 0
     - 0
     - 0
   * - control port input
     - +837.5
     - +644.3
     - 193.2
     - 0
     - 0
     - 0
   * - control port output
     - +1,024.8
     - +831.5
     - 193.3
     - 0
     - 0
     - 0
   * - ``irq``
     - +1,073.3
     - +880.1
     - 193.2
     - 0
     - 0
     - 0
   * - scan ports (functional mode)
     - +440.6
     - +317.6
     - 123.0
     - 0
     - 0
     - 0
   * - reset inputs (one core period)
     - +1,164.1
     - +988.1
     - 176.0
     - 0
     - 0
     - 0

Hold at 1,000 MHz is that of 850 MHz (+30.8 ps at SS, +6.4 ps at FF here),
since no hold check depends on the period. Each group loses what the plan
foresaw: a core period within ``clk`` and between the clocks, two within
``axi_clk``, the port's share of the period less its budget's change at the
ports.

The work list
-------------

Two groups fail, and no interface does.

1. Within ``clk``, 79 endpoints, WNS -80.3 ps: every failing path starts at
   a lane's state regfile (``g_lane[N].u_lane.u_state.u_macro/rdata_out``)
   and ends at the lane's next divider count (``e_count_next``) or its
   error and bypass flags. The worst, in lane 1: 475.4 ps to the regfile's
   output (235.6 ps of clock, 239.8 ps clock to output with the 10% derate of
   its typical-only view), then 786.4 ps in 16 cells, 15 of them RVT (AND4,
   OR3, AO32, a full adder's sum, OA332, AO221, OA222 twice, OA331, OR2 with
   14 loads), and 2.9 ps of wire. The capture flop sits behind the lane's
   pipeline clock gate and is clocked 3 ps after the regfile. Lanes 1 and 3
   are the worst; all ten lanes have endpoints under +50 ps.
2. ``axi_clk`` to ``clk``, 4 endpoints, WNS -69.0 ps: from the AXI phase
   toggle ``u_axi.toggle_q`` through the request arbitration of the memory
   access unit to the sequencer's descriptor address ``u_seq.desc_addr_q[2
   to 5]``: 840.8 ps in 19 RVT cells (XNOR2, OR3, AO331, OA331 with 7 loads,
   AO32, OA211, AO221) and 2.7 ps of wire, against one core period less
   55 ps of uncertainty between the clocks.

Both are chains of small RVT cells with short wires: cell choice (LVT and
SLVT), then sizing, is the first remedy, as the plan says; neither needs a
change of placement or RTL to start with. The ports keep at least 81.8 ps.
The full reports are in ``build/release_1_3/grade_timing_12_irq_*.rst``
and ``*_paths.rpt``; the worst path of each group is printed in full there.
