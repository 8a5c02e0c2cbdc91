Lane columns held after placement (layout of release 3.1)
========================================================

Goal of the release 1.1 routing-margin change: at most 32 read nets, the
width of the read word, cross each lane boundary of the routed layout.
The routed layout of release 3.0 had 34 at the boundary of lanes 3 and 4
(``runs/release_3_0.rst``). This record gives where the two came from, the
change of the flow, and the layout it gave. The RTL, the synthesis script,
the constraints, the limits and the SRAM models are unchanged; the locked
files are equal to the lock's copies.

Before: the 3.0 layout, stage by stage
--------------------------------------

``make gds THREADS=8`` in a checkout of 9b210ad (flow and RTL equal to
a5456f9) with ``build`` a link to an empty ``/var/cache/dceg-build25``
remade the release layout: synthesized netlist MD5 70ee70902b5a39b6 and
final DEF f15f8d55f7f134ba (first 16 digits here and below), those of
the release record. The floorplan check was then run on the DEF and
database of each stage after placement, with ``CHECK_DEF`` and
``CHECK_ODB`` set to the stage's files and ``CHECK_ROUTED`` unset, read
for its ``read_cut`` items:

.. list-table::
   :header-rows: 1

   * - stage
     - ``read_cut_3_4``
     - every other boundary and the drop
   * - ``6_place_repair``
     - 32
     - 32
   * - ``7_cts``
     - 34 (FAIL)
     - 32
   * - ``8_global_route``, ``9_route``, ``10_eco``, ``11_final``
     - 34 (FAIL)
     - 32

``make check_floorplan_routed`` on that build::

   FAIL read_cut_3_4: 34 read nets cross x = 100.95 um in the north row (at most 32)
   CHECK FAIL: 1 checks failed on build/flow/11_final.def

The clock tree stage runs timing and hold repair after the tree and
legalizes; the lane-column move of ``flow/lane_columns.tcl`` ran only in
placement and its repair. In the 3.0 ``7_cts.def`` lane 3's ``_34558_``
(OA332x1, a cell of lane 3's state-SRAM read logic) stands at x = 100.548
um, reaching 0.11 um past the boundary at 100.95 um, so its two input nets
cross it. Nothing after the tree moved it back.

The change
----------

``flow/cts.tcl``, ``flow/global_route.tcl`` and ``flow/eco.tcl`` source
``flow/lane_columns.tcl`` after their last legalization, as placement and
its repair do, and the three stages list it among their inputs in the
Makefile. The script finds each lane's members again from the netlist, so
cells that a repair added to a lane's read logic are members too, moves
those in the ``PLACED`` state that lie outside their column into it and
legalizes. In the routed repair it runs while the unchanged cells are
``LOCKED``, so only new and resized cells can move, and a moved cell's
nets are among those routed again.

After: commit f5f623f
---------------------

``make gds THREADS=8`` on the same build folder redid the stages from
``7_cts`` on (1 min 45 s). Placement is unchanged (``6_place_repair.def``
de08c8dcad2f76f3 in both). The logs::

   7_cts.log:          lane columns, round 1: 2 cells moved in
   7_cts.log:          lane columns, round 2: 0 cells moved in
   8_global_route.log: lane columns, round 1: 0 cells moved in
   10_eco.log:         ECO: no setup or hold miss, nothing changed

The moved cells, from the ``COMPONENTS`` of the two ``7_cts.def``:
``_34558_`` from x = 100.548 to 98.172 um (lane 3, north row) and
``_34666_`` (INVx1) from x = 87.750 to 85.590 um (lane 7, south row, the
boundary of lanes 7 and 8 at 87.88 um); legalization shifted two neighbours
of the south cell by 0.054 um. The clock report of the stage
(``7_cts_clocks.rpt``) is unchanged line for line, and hold repair added
533 cells in both.

``make check_floorplan_routed``::

   CHECK PASS: build/flow/11_final.def

with 32 read nets at every lane boundary and across the drop, and
``make check_floorplan`` on the placed design passes as before.

.. list-table:: Layout figures, release 3.0 build against this build
   :header-rows: 1

   * - figure
     - 3.0 (f15f8d55f7f134ba)
     - this build (3219065b76be005b)
   * - ``read_cut_3_4`` routed
     - 34
     - 32
   * - global route after repair: tightest area
     - 118% at (25.1, 11.4) (27.4, 13.7) um, 7.1% of the die over 100%
     - 117% at (26.2, 11.4) (28.5, 13.7) um, 7.3% of the die over 100%
   * - global route: overflow, wire length
     - 0, 326,026 um
     - 0, 325,951 um
   * - setup WNS at SS, 1,000 MHz, on global routes / after the routed stage
     - +41.7 / +50.0 ps
     - +30.9 / +32.6 ps
   * - hold WNS at FF on global routes / after the routed stage
     - +5.0 / +4.8 ps
     - +5.0 / +4.7 ps
   * - router and antenna check
     - 0 violations
     - 0 violations

The layout stages' figures are the flow's estimates from
``8_global_route_timing.rpt`` and ``10_eco.rpt``. The two moved cells
change the global and detailed routes of the whole die, which moved the
worst setup slack of the layout stages by 17 ps; sign-off's figures are
in ``runs/release_3_1.rst``.
