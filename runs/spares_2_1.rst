Spare groups and decaps (release 2.1)
=====================================

Release 2.1 adds spare groups and decaps to the 2.0 layout (specification,
section Spare cells and decoupling). The RTL, the synthesized netlist
(MD5 ``dc3f7bee9a4c4de2``), the floorplan, the pins and the SRAM places are
those of 2.0, and the global placement of 2.0 is the start of every run
below (its DEF is byte for byte the 2.0 one). Figures are the router's own
at SS and FF at 1,000 MHz unless marked as sign-off's. The 2.0 build is the
release build of commit 26c8738.

Run A1: first build
-------------------

Commit 2920fca, ``make gds`` with 8 threads. The spares were placed at
their points, left movable, and the decaps went in gap by gap in the final
stage, since the filler command stopped on a one-site gap that no decap
fills (DPL-0002).

- 62 groups on the 11 x 7 grid, 23 points with no room in their cell, 806
  cells of 71.4 um2 (2.26% of the standard-cell area at insertion), the
  farthest register 8.46 um from a group.
- Chains: 401 or 402 flops on ``clk`` and 145 on ``axi_clk``, against 393 or
  394 and 141 in 2.0.
- 15,489 decaps of 2,883.7 um2.

``make grade_timing GRADE=1000`` on the routed build against 2.0 was the
work list. Every group but one moved by less than 7 ps:

.. list-table::
   :header-rows: 1

   * - path group
     - 2.0 WNS (ps)
     - 2.1 A1 WNS (ps)
   * - within ``clk``
     - +36.1
     - +8.9
   * - ``axi_clk`` to ``clk``
     - +144.7
     - +156.6
   * - enable output input
     - +43.2
     - +36.6
   * - root port input
     - +168.2
     - +155.1
   * - scan port input
     - +342.3
     - +252.1
   * - hold at FF (whole mode)
     - +5.7
     - +5.7

The worst paths within ``clk`` now ran from the state regfiles of lanes 4
and 0 through the divider compare into ``e_count_next`` (15 levels, 9 RVT).
In 2.0 the same path had +145.1 ps with SLVT and LVT cells, because repair
had reached it at an earlier stage. In A1 the global-route repair left it at
+10.5 ps, which the routed extraction took to +8.9 ps. Sign-off's timing of
``dceg_1g`` on this build (``--only slack,electrical``) gave setup +13.4 ps
and hold +7.4 ps at FF, both passing.

Three faults came out of this build:

- ``make check_floorplan_routed``: ``spare_x02_y01``, moved 5.94 um off its
  point because of the lane 5 channel, ended 6.215 um off, 15 nm outside
  its grid cell. Detailed placement after insertion had moved spare cells
  by up to 0.86 um.
- Sign-off ``parasitics`` at both grades: the 124 tie nets of the groups
  had no wires. They were ``dont_touch``, and the router left them alone.
- Sign-off ``equiv``, ``power``, ``ir`` and the gate-level runs: the tie
  nets bore their tie cells' names (``spare_x00_y00_e_tie_hi``), and the
  netlist reader refused a cell with a wire's name.

Sign-off ``drc``, ``lvs``, ``routing`` and ``placement`` passed on this
filled layout at 850 MHz, the decaps included.

Run A2: a margin from the cell edge
-----------------------------------

In a copy (``build/flow_b``, 4 threads), a moved group kept 1.08 um from
its cell's edge. Two groups then found no room (``spare_x02_y01``,
``spare_x04_y01``), and the farthest register was 9.10 um from a group, over
the 9 um aimed at. Setup +23.3 ps. Dropped.

Run A3: groups held in place
----------------------------

Each group is now put on legal sites clear of the taps at insertion and
held ``FIRM``, so detailed placement legalizes the other cells around it.
All 62 groups came back, the farthest centre 6.00 um from its point, and
the routed floorplan check passed. Setup fell to +1.9 ps: the worst path,
lane 5's state regfile into ``e_count_next``, had +10.1 ps at global route
and lost 8 ps to the routed extraction.

Run A4: setup margin in repair
------------------------------

The repairs after the tree and on global routes had a setup margin of 0, so
the final slack was whatever the last 8 to 10 ps of extraction left. Both
now repair to 20 ps (``setup_margin`` in ``flow/settings.tcl``). The
tie nets were renamed ``GROUP_low`` and ``GROUP_high`` and are no longer
``dont_touch`` (commit 8cc7c95). The build in ``build/flow`` with 8 threads
gave the same figures as the 4-thread copy.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - A1
     - A3
     - A4 (2.1)
   * - setup at SS, global route (ps)
     - +13.1
     - +10.5
     - +10.1
     - +34.1
   * - setup at SS, routed (ps)
     - +36.1
     - +8.9
     - +1.9
     - +37.0
   * - hold at FF, routed (ps)
     - +5.7
     - +5.7
     - +8.7
     - +8.8
   * - hold cells (3 lists)
     - 1,004
     -
     -
     - 1,016
   * - spare groups
     - none
     - 62
     - 62
     - 62
   * - decaps
     - none
     - 15,489
     -
     - 15,575, 2,888.7 um2

On the routed A4 build the floorplan check counts 62 groups of 806 cells
and 71.4 um2, 2.12% of the 3,361.9 um2 of standard cells and 3.29% of the
24,533 placed cells (taps, fill and decaps left out of both), with the
farthest register 8.61 um from a group centre. The chains hold 401 or 402
flops on ``clk`` and 145 on ``axi_clk`` (2.0: 393 or 394 and 141), 58 and 4
spare flops more.

At A4 the tightest global-route area is 119% of what detailed routing can
fill, at x = 25.1 to 27.4 um, y = 4.6 to 6.8 um over lane 5's regfile, with
3.5% of the die over 100% and no overflow (2.0: 119% and 3.6%).
``make check_targets GRADE=1000`` gave 2.40% hold buffers, 2.3% SLVT,
insertion 282.3 and 291.0 ps and skew 46.4 ps at SS.

Not checked
-----------

- The 20 ps margin was not varied. Its cost is in the cell counts of the
  release record.
- Whether each moved group went to the nearest place with room is not
  checked after insertion. The floorplan check confirms that no point with
  room lacks a group.
