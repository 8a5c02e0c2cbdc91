Release 2.2 abstract against 2.1's
==================================

``make eco_views`` runs ``scripts/lef_compare.py`` on the abstract of 2.1
(``build/views/dceg.lef``) and that of the ECO'd layout
(``build/eco/views/dceg.lef``). It fails when the macro header (class,
size, origin, site) or any ``PIN`` block differs. Obstructions may differ:
for each layer whose obstruction lines differ it gives the area that the
new abstract blocks and the old does not, the area freed, and the box
that holds the added area. With ``--corner-report`` it reads the control
corner from the ECO step's report (``build/eco/flow/12_w1c.rpt``) and
fails when any layer blocks more area outside it. The areas are computed
exactly from the rectangles, in vertical slabs between every x edge of
both files.

Run on the inputs of the release build (the 2.2 layout with the DEF MD5
of ``runs/release_2_2.rst``), on the working tree at commit 3e9eb85 with
the script as committed next::

   scripts/lef_compare.py build/views/dceg.lef build/eco/views/dceg.lef --corner-report build/eco/flow/12_w1c.rpt
   lef_compare: build/views/dceg.lef against build/eco/views/dceg.lef, macro dceg
   pins: 380 and 380, 0 differ
   obstruction layers: 15, differing: M3 (9 lines only in the old, 6 only in the new), M4 (12 lines only in the old, 11 only in the new), M5 (17 lines only in the old, 20 only in the new)
   obstructions M3: 0.72 um2 more blocked, 0.09 um2 less; the added area within x 11.862 to 12.636 um, y 25.205 to 26.131 um
   obstructions M4: 2.22 um2 more blocked, 0.00 um2 less; the added area within x 4.741 to 13.345 um, y 23.064 to 32.520 um
   obstructions M5: 11.21 um2 more blocked, 0.00 um2 less; the added area within x 4.008 to 13.104 um, y 22.115 to 32.531 um
   control corner: x 2.16 to 26.96 um, y 2.16 to 50.91 um
   lef_compare: PASS: same macro header and pins, obstructions differ

So the 2.2 abstract is not the same file as 2.1's: it blocks 14.15 um2
more in all, on M3 to M5 and all within x 4.0 to 13.4 um, y 22.1 to
32.6 um, inside the control corner and around wires of the 19 rerouted
nets, which span x 4.55 to 18.29 um and y 18.26 to 34.69 um
(``runs/eco_w1c.rst``). The rest of their wiring lies within 2.1's
obstructions. The other twelve
obstruction layers, M1, M2, M6 to M9 and the six threshold-voltage layers,
are equal line for line.

Bad inputs
----------

Each in ``build/lefcmp27``:

.. list-table::
   :header-rows: 1
   :widths: 50 40 10

   * - input
     - result
     - exit
   * - the report with the corner cut to x 2.16 to 12.00 um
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

Not checked: a difference in a layer's obstructions outside ``OBS`` (the
pins are compared as whole blocks), and whether the added area could have
been avoided by routing the ECO's nets elsewhere.
