Global route of the placed block
================================

The first global route of the tree stage's database, with the platform's
flat adjustment of 0.25 on M2 to M7, stopped at an overflow of 63 tracks on
60 gcell edges, all of them horizontal::

   M4              230186         84629           36.77%             2 /  0 / 30
   M5              270415         41175           15.23%             0 /  0 /  0
   M6              180535         68668           38.04%             1 /  0 / 28
   M7              164675         23240           14.11%             0 /  0 /  0

The router's summary line gave the same 60 gcell edges over the adjusted
capacity by 63 tracks, each of them with free tracks left.

The congestion report puts the edges in two columns of the middle band, at
x = 42 to 48 um (above and beside the lane 4 regfile) and at x = 78 um, on
M4 and M6. The horizontal layers carry the array's read ports and the
grid's M6 straps, while the vertical M5 and M7 run at half their load. We
kept 0.25 on the pin layers M2 and M3 and gave M4 to M7 an adjustment of
0.10. That routed clean on the earlier netlist.

On the current netlist the same setting left 1 track after the first route
and 2 after hold repair, each on M6 beside a regfile's east edge
(x = 50.2 um and 77.5 um, y = 12 to 20 um)::

   comment: capacity:8 usage:9 congestion:1
   bbox = (77.5200, 12.5400) - (78.0900, 13.1100) on Layer -

In the south row a lane's regfile nearly abuts the next lane's descriptor
RAM, and nets between the neighbouring lanes cross over the regfile, where
M6 is the only horizontal layer. M6 now keeps its whole capacity. The
repaired design is routed again from scratch rather than incrementally, since
an incremental route takes no rounds against congestion.

.. list-table::
   :header-rows: 1

   * - netlist
     - adjustments
     - overflow, first route
     - overflow after repair
   * - 06:37
     - 0.25 on M2 to M7
     - 63
     - not run
   * - 06:37
     - 0.25 on M2 and M3, 0.15 on M4 to M7
     - 4
     - not run
   * - 06:37
     - 0.25 on M2 and M3, 0.10 on M4 to M7
     - 0
     - 0
   * - current
     - 0.25 on M2 and M3, 0.10 on M4 to M7
     - 1
     - 2
   * - current
     - as above, M6 0.0
     - 0
     - 0

The tightest area left is 119% of what detailed routing can fill, over 4% of
the die. Detailed routing ended with 0 violations after 6 iterations in
12 s, and the router found no antenna violation.
