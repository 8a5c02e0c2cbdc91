Static drop of the first routed grid
====================================

The first whole sign-off of the routed block failed its static drop on both
rails, at the descriptor RAMs in the corners of the SRAM rows::

   fail drop/VDD: 8.4701 % (at most 3), 59.3 mV at g_lane[7].u_lane.u_desc.u_macro (112.939, 5.28)
   fail drop/VSS: 8.5813 % (at most 3), 60.1 mV at g_lane[3].u_lane.u_desc.u_macro (109.051, 79.944)

Sign-off puts 103 mW on the block, 101 mW of it in the SRAMs: the 2.0 and
3.5 mW that the specification gives for each SRAM come on top of what their
typical-only Liberty views draw at 850 MHz. The grid then had one 1.6 um M9
strap under each bump column and one 1.6 um M8 strap under each bump row,
both 40 um apart a rail, and the bump rows of VDD lay at y = 30 and 70 um,
those of VSS at 10 and 50 um. The south SRAMs of VDD and the north SRAMs of
VSS were 22 to 32 um of M7 away from their rail's nearest M8 strap.

We replayed sign-off's own drop analysis (its ir scripts with the same
instance powers) on copies of the routed database with other grids, and
judged each by the worst drop of each rail. A replay of the grid as built
gave sign-off's own figures to the hundredth of a point.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - as built: M8 and M9 1.6 um, 40 um a rail
     - 8.47%
     - 8.58%
   * - M8 1.6 um every 10 um a rail
     - 6.34%
     - 8.05%
   * - same, M9 4 um wide
     - 5.14%
     - 5.90%
   * - M8 2 um every 6 um a rail, M9 12 um wide
     - 3.22%
     - 2.57%
   * - M8 as above, three 2 um M9 straps a bump column, 8 VDD and 9 VSS bumps
     - 3.37%
     - 2.14%
   * - same, 9 VDD and 8 VSS bumps, VDD bump rows at the core edges
     - 2.71%
     - 2.61%
   * - same, on the next routed database (sign-off, third run)
     - 2.98%
     - 3.01%
   * - same, M7 0.8 um (sign-off, fourth run)
     - 2.71%
     - 2.78%
   * - same, M7 0.608 um every 2.7 um a rail
     - 2.50%
     - 2.42%

M9 cannot be wider than 2 um, since the deck's rule M9.W.5 counts against
it, so a bump column gets three straps 6.4 um apart, and a bump feeds each
strap of its rail under it. Wider M5 straps over the SRAMs changed the drop
by under 0.1 point. The bump phase is free within the specification's 40 um
pitch and half-pitch offset: with the phase of the last four rows every SRAM row
has bump rows of both rails over it. ``flow/pdn.tcl`` builds that grid from
``bump_origin`` in ``flow/settings.tcl``, and ``make bump_sources`` prints
the feed points for ``signoff/dceg.toml``.

The 0.8 um M7 straps passed the drop but broke the deck's rule M7.W.2
(43 markers, ``Max. horizontal width of M7 : 640nm``), and M7.W.3 bars
widths that are even multiples of 32 nm, so 0.608 um is the widest M7 strap.
The grid now has M7 pairs every 2.7 um, which takes 45% of M7. Global
routing used 8% of the rest, with no overflow, and detailed routing ended
clean.

M8 carries no signals, so the dense mesh costs no routing tracks. The drop
figures rest on the SRAMs' abstract power and are estimates.
