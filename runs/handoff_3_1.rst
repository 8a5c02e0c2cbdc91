Hand-off views of release 3.1 against release 3.0
=================================================

Release 3.1 lays the RTL of 3.0 out again (``runs/lane_columns_3_1.rst``).
A chip that wired 3.0 takes the views of 3.1 together, and the
integration notes (``doc/integration.rst``, section Moving from release
3.0) say what changes for it. The views of both layouts were written by
``make -j 2 views`` and compared with the project's comparison scripts.
Below, ``<3.0>`` is a checkout of a77d53e (flow and RTL equal to the 3.0
release commit a5456f9) whose ``make gds THREADS=8`` gave the release
DEF (MD5 f15f8d55f7f134ba, first 16 digits here and below) and whose
views gave the release LEF (021c4aaad86c8516); ``<3.1>`` is the working
build of f5f623f (final DEF 3219065b76be005b, LEF 9bc6b89bc27a5b33),
which both sign-off levels passed (``runs/signoff.csv``).

Abstract
--------

::

   python3 scripts/lef_compare.py <3.0>/build/views/dceg.lef <3.1>/build/views/dceg.lef

It exited 0 (lines shortened at ``...``)::

   pins: 380 and 380, 0 differ
   obstruction layers: 15, differing: LVTN (615 lines only in the old, 590 only in the new), LVTP (...), M2 (274 lines only in the old, 287 only in the new), M3 (...), M4 (...), M5 (...), M6 (...), ...
   obstructions M2: 42.80 um2 more blocked, 34.48 um2 less; the added area within x 13.783 to 138.839 um, y 1.692 to 86.760 um
   obstructions M3: 137.02 um2 more blocked, 153.64 um2 less; the added area within x 2.664 to 140.652 um, y 1.687 to 86.909 um
   obstructions M4: 116.95 um2 more blocked, 111.24 um2 less; the added area within x 2.293 to 138.707 um, y 1.488 to 86.952 um
   obstructions M5: 295.99 um2 more blocked, 276.51 um2 less; the added area within x 2.592 to 138.696 um, y 0.180 to 86.963 um
   obstructions M6: 225.53 um2 more blocked, 227.91 um2 less; the added area within x 2.581 to 138.467 um, y 0.096 to 86.796 um
   obstructions M7: 716.94 um2 more blocked, 706.30 um2 less; the added area within x 2.752 to 138.336 um, y 2.677 to 86.392 um
   obstructions RVTN: 31.31 um2 more blocked, 24.95 um2 less; ...
   obstructions SLVTN: 16.56 um2 more blocked, 21.10 um2 less; ...
   lef_compare: PASS: same macro header and pins, obstructions differ

The macro header and all 380 ``PIN`` blocks are equal line for line, so
every pin keeps its layer and box. The obstructions of M1, M8 and M9 are
the same. Those of M2 to M7 and of the threshold-voltage layers moved with
the new routes over the whole block, and each layer blocks area that 3.0
left free, so a top whose checks passed with 3.0's LEF runs them again
with 3.1's. Cell placement up to the clock tree is that of 3.0; the clock
tree stage moved two cells and every later stage placed and routed anew.

Netlist and constraints
-----------------------

The netlist view declares the same 34 ports. Its cell instances (lines of
a standard cell or SRAM, taps included, counted with ``grep``) are 25,801
against 3.0's 25,810.

The hand-off SDC files keep every command and figure of 3.0 but the
reference pin of the port budgets, which is the clock pin of the register
nearest the mean clock arrival at every corner of the routed block:
``u_array.g_row[34].row_q[5]$_SDFF_PP0_/CLK`` for ``clk`` (3.0:
``g_lane[4].u_lane.w_line$_SDFF_PP0_/CLK``) and
``axi_port_reset$_DFF_P_/CLK`` for ``axi_clk`` (3.0:
``spare_x00_y00_e_flop/CLK``), in all four files. This is ``diff`` of
the two ``dceg.func.850.sdc``, read in full: every differing line is a
comment naming those pins or a ``set_input_delay`` or
``set_output_delay`` with ``-reference_pin``.

Timing models
-------------

::

   make lib_compare LIB_COMPARE_OLD=<3.0>/build/views LIB_COMPARE_NEW=<3.1>/build/views LIB_COMPARE_DIR=/var/cache/libcmp31

All six pairs passed: the same cell, pins and arcs (729 arcs in each func
model, 745 in each shift model), and every figure within the changes
below. The summary of the func model at SS::

   summary: 729 arcs in both; largest change -31.8702 ps (-31.8702 x 1ps) at root_step[20] <- clk setup_rising fall_constraint; arcs changed by more than 1 ps: 536 on pins axi_clk, clk, out_beat[0], ...
   summary: largest pin capacitance change +1.16338 x 1fF at scan_in[4] fall_capacitance; tables with a different index 1916; not compared: nothing
   lib_compare: PASS: same cells, pins and arcs; largest change -31.8702 ps

The largest change in the FF model is -18.83 ps and in the TT model
-24.37 ps, at the same arc; the shift models give the same figures. From
the listing of the func model at SS (``dceg.func.SS.txt``), sorted by
change, 3.1 minus 3.0:

.. list-table::
   :header-rows: 1

   * - arcs
     - range
     - largest increase at
   * - setup
     - -31.9 to +26.7 ps
     - ``out_ready`` (+26.7 ps), then ``scan_in[3]`` (+20.2 ps)
   * - hold
     - -25.6 to +29.5 ps
     - ``root_enable[43]``, ``root_step[20]`` and ``root_enable[13]`` (about +29.4 ps each)
   * - clock to output
     - -7.6 to +11.2 ps
     - ``out_enable[13]``
   * - clock tree paths
     - ``clk`` +2.4 ps (max), +3.2 ps (min); ``axi_clk`` under 0.2 ps
     -
   * - minimum period
     - ``clk`` +17.4 ps, ``axi_clk`` +3.8 ps
     -

The ``root_*`` inputs whose setup fell by about 31 ps are those whose hold
rose by about 29 ps. Sign-off at both levels passed on this layout, with
the port budgets met.

Not done
--------

Neither the 3.0 nor the 3.1 views were read into a chip top here; the
comparison is of the files alone. The SPEF and GDS views were not
compared beyond their being written by the same scripts from each layout.
