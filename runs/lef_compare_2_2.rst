Release 2.2 abstract against 2.1's
==================================

The 2.2 hand-off keeps the LEF of 2.1 byte for byte. ``make eco_views``
runs the view targets of views.mk with ``VIEW_LEF_KEEP`` set to the 2.1
abstract (``build/views/dceg.lef``, the make rule of 2.1's views). The
rule then writes the abstract of the ECO'd database with flow/views.tcl
into ``build/eco/views/work/written/dceg.lef``, runs
``scripts/lef_compare.py --covered`` on the two, and copies the 2.1 file
to ``build/eco/views/dceg.lef`` only if that passes. ``--covered`` fails
when the macro header (class, size, origin, site) or any ``PIN`` block
differs, or when any layer of the written abstract blocks area that 2.1's
leaves free, so that 2.1's LEF would no longer cover the ECO'd layout's
metal. ``make eco_views`` then runs the comparison again with
``--corner-report`` (fails when a layer blocks more area outside the
control corner that the ECO step reports) and ``cmp`` of the hand-off LEF
with 2.1's. For each layer whose obstruction lines differ the comparison
gives the area that the new abstract blocks and the old does not, the
area freed, and the box that holds the added area, computed exactly from
the rectangles in vertical slabs between every x edge of both files.

What the ECO does to keep the new metal inside 2.1's obstructions, the
keep-out on M2 to M6, is in ``runs/eco_w1c.rst``, section Keep-out.

The layout with the keep-out
----------------------------

Run on the working tree at commit 2217827 with the scripts as committed
next, after ``make eco_layout THREADS=8`` (12_w1c.def MD5
10342c28686c90f6) and ``make eco_views`` (``build/eco/views/work/lef_covered.txt``
and the lines of ``make eco_views``)::

   lef_compare: build/views/dceg.lef against build/eco/views/work/written/dceg.lef, macro dceg
   pins: 380 and 380, 0 differ
   obstruction layers: 15, differing: M3 (3 lines only in the old, 3 only in the new), M4 (3 lines only in the old, 2 only in the new)
   obstructions M3: 0.00 um2 more blocked, 0.09 um2 less
   obstructions M4: 0.00 um2 more blocked, 0.01 um2 less
   lef_compare: PASS: same macro header and pins, obstructions differ
   ...
   control corner: x 2.16 to 26.96 um, y 2.16 to 50.91 um
   lef_compare: PASS: same macro header and pins, obstructions differ
   eco_views: the hand-off LEF is 2.1's

The added area is 0 on every layer to the precision of the computation
(a slab counts where the extra span it blocks is taller than 1e-9 um),
so every shape of the ECO'd
layout lies inside 2.1's obstructions or pins, and the hand-off LEF,
MD5 6ab32e22166fa6ed (first 16 digits), is the 2.1 file. The written
abstract blocks 0.09 um2 less on M3 and 0.01 um2 less on M4. The old
wires of the rerouted nets may account for it, which was not traced;
2.1's LEF blocks that area still, which
keeps the top off it.

The layout without the keep-out
-------------------------------

The release run of ecc540a routed the ECO without the keep-out
(12_w1c.def MD5 f47c62043bccaf73). The same eco/eco.tcl of commit
2217827, run again on the start database with the router's
per-net layer range (``build/lefcmp28/old_eco``), gave that DEF again. Its
written abstract against 2.1's::

   scripts/lef_compare.py build/views/dceg.lef build/lefcmp28/old_eco/v/views/dceg.lef --covered
   obstruction layers: 15, differing: M3 (9 lines only in the old, 6 only in the new), M4 (12 lines only in the old, 11 only in the new), M5 (17 lines only in the old, 20 only in the new)
   obstructions M3: 0.72 um2 more blocked, 0.09 um2 less; the added area within x 11.862 to 12.636 um, y 25.205 to 26.131 um
   obstructions M4: 2.22 um2 more blocked, 0.00 um2 less; the added area within x 4.741 to 13.345 um, y 23.064 to 32.520 um
   obstructions M5: 11.21 um2 more blocked, 0.00 um2 less; the added area within x 4.008 to 13.104 um, y 22.115 to 32.531 um
   lef_compare: FAIL: M3 blocks area that build/views/dceg.lef leaves free; M4 blocks area that build/views/dceg.lef leaves free; M5 blocks area that build/views/dceg.lef leaves free

exit 1: its abstract blocked 14.15 um2 on M3 to M5 that 2.1's leaves
free, all within x 4.0 to 13.4 um, y 22.1 to 32.6 um, so its
views needed an abstract of their own. That is the case the keep-out and
``--covered`` now stop.

Bad inputs
----------

``scripts/lef_compare.py``, in ``build/lefcmp27`` (with the abstract of
the layout without the keep-out as the 2.2 abstract) and
``build/lefcmp28``:

.. list-table::
   :header-rows: 1
   :widths: 50 40 10

   * - input
     - result
     - exit
   * - ``--covered`` on the abstract of the layout without the keep-out
     - ``FAIL: M3 blocks area that build/views/dceg.lef leaves free; M4 ...; M5 ...``
     - 1
   * - ``--corner-report`` with the corner cut to x 2.16 to 12.00 um
     - ``FAIL: M3 blocks more area outside the control corner; M4 ...; M5 ...``
     - 1
   * - the report without its line ``control corner``
     - ``FAIL: ... has no line 'control corner: x ... um, y ... um'``
     - 2
   * - the 2.2 abstract with one M3 ``RECT`` made unreadable (``x37.908``)
     - ``FAIL: ..., M3: cannot read 'RECT  x37.908 25.709 52.83 26.381 ;'``
     - 2
   * - the 2.1 abstract against itself
     - ``PASS: same macro header and pins, same obstructions``
     - 0

``scripts/lef_keepout.py`` with the bands of eco/eco.tcl, in
``build/keepout_bad``; on the 2.1 abstract it writes the same file as the
ECO step (``build/eco/flow/12_w1c_keepout.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 50 40 10

   * - input
     - result
     - exit
   * - the 2.1 abstract with its first M5 ``RECT`` made unreadable (``x5.4``)
     - ``FAIL: build/keepout_bad/bad_rect.lef:16547: cannot read 'RECT  3.456 0 x5.4 0.052 ;'``
     - 2
   * - the 2.1 abstract without its M6 obstructions
     - ``FAIL: build/keepout_bad/no_m6.lef has no obstruction on M6``
     - 1
   * - a band with one value (``--band M4=0.072``)
     - ``FAIL: cannot read the band 'M4=0.072'``
     - 2

Not checked: a difference in a layer's obstructions outside ``OBS`` (the
pins are compared as whole blocks), via layers (the abstract has no
obstructions on cut layers, so the check reads none), and whether another
keep-out would have let the abstract stay line for line the same.
