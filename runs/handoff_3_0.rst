Hand-off views of release 3.0 against release 2.2
=================================================

A chip that wired release 2.2 takes the views of 3.0 together, and the
integration notes (``doc/integration.rst``, section Moving from release
2.2) say what changes for it. We rebuilt the 2.2 views from their commit
and compared the abstract and the timing models of the two releases with
the project's comparison scripts. The 3.0 side is the views of the
working build that both sign-off levels passed (LEF MD5 021c4aaad86c8516,
first 16 digits here and below). Below, ``<2.2>`` stands for the clone
of 5be1597 and ``<3.0>`` for the working copy that holds the 3.0 build.

The 2.2 views
-------------

In a clone checked out at 5be1597, with ``build`` a link to an empty
folder under ``/var/cache``::

   make eco_views THREADS=4 VIEW_JOBS=2     (FLOW_HOME and PDK_ROOT set)

The first call synthesized and laid out 2.1 again, ran the ECO stage and
then stopped::

   layout stage 12_w1c took 41 s
   make: *** No rule to make target 'build/flow/7_cts_hold_cells.txt', needed by 'build/eco/final/7_cts_hold_cells.txt'.  Stop.

The file was on disk by then. No rule of 5be1597 names the hold-cell
lists as outputs of their stages, and make most likely judged the link's
source from a listing of ``build/flow`` that it had read before the CTS
stage wrote it. The same command, called again, remade no stage and wrote
the views. By file times the layouts took about 4 minutes and the views
about 5. Both layouts are those of the releases:

.. list-table::
   :header-rows: 1

   * - file
     - MD5
     - release record
   * - ``build/flow/11_final.def``
     - 269351e1b855e401
     - 2.1
   * - ``build/eco/flow/12_w1c.def``
     - 10342c28686c90f6
     - 2.2
   * - ``build/eco/views/dceg.lef``
     - 6ab32e22166fa6ed
     - 2.2, the 2.1 file (``runs/lef_compare_2_2.rst``)
   * - ``build/eco/views/dceg.func.SS.lib``, ``TT``, ``FF``
     - 53e418243a42e7ce, 7f0a96cf6dfaf36c, 5f94a83a1a69c3f8
     - 2.2 (``runs/lib_compare_2_2.rst``)
   * - ``build/eco/views/dceg.shift.SS.lib``, ``TT``, ``FF``
     - ee9ccdad3654560f, cfcc5b4c3a6e5620, d46ed043b257da73
     - 2.2 (``runs/lib_compare_2_2.rst``)

The second call still ended in an error, at the comparison of the 2.2
models with 2.1's that ``make eco_views`` runs last::

   eco_views: the hand-off LEF is 2.1's
   lib_compare: FAIL: no Liberty file in build/views or build/eco/views
   make: *** [Makefile:430: eco_views] Error 1

``build/views`` held only the LEF of 2.1, which ``make eco_views``
needs, and none of its models. It is not part of this record.
Every other step of the call passed, among them the model check against
the flat timing (``PASS compare: every arc of all 48 groups ... within 5
ps``) and ``PASS views: 0 checks failed``.

Abstract
--------

::

   python3 scripts/lef_compare.py <2.2>/build/eco/views/dceg.lef <3.0>/build/views/dceg.lef

It exited 0 (lines shortened at ``...``)::

   pins: 380 and 380, 0 differ
   obstruction layers: 15, differing: LVTN (1888 lines only in the old, 1833 only in the new), LVTP (...), M2 (343 lines only in the old, 333 only in the new), M3 (...), M4 (...), M5 (...), M6 (...), M7 (...), RVTN (...), RVTP (...), SLVTN (...), SLVTP (...)
   obstructions M2: 58.51 um2 more blocked, 60.40 um2 less; the added area within x 0.031 to 140.675 um, y 1.926 to 86.490 um
   obstructions M7: 911.26 um2 more blocked, 1266.33 um2 less; the added area within x 3.392 to 138.464 um, y 1.525 to 85.995 um
   lef_compare: PASS: same macro header and pins, obstructions differ

The macro header (class, size, origin, site) and all 380 ``PIN`` blocks
are equal line for line, so every pin keeps its layer and box, the M9
supply straps included. The obstructions of M1, M8 and M9 are the same.
Those of M2 to M7 and of the threshold-voltage layers moved with the new
placement and routing, over the whole block. The blocked area of each
layer, the area of the union of its ``RECT`` shapes computed in vertical
slabs as the script does, by a script outside the project, is:

.. list-table::
   :header-rows: 1

   * - layer
     - 2.2 (um2)
     - 3.0 (um2)
     - newly blocked in 3.0 (um2)
     - freed in 3.0 (um2)
   * - M2
     - 10,096.08
     - 10,094.19
     - 58.51
     - 60.40
   * - M3
     - 9,992.01
     - 9,818.98
     - 269.79
     - 442.81
   * - M4
     - 10,336.33
     - 10,097.09
     - 169.60
     - 408.84
   * - M5
     - 9,752.69
     - 9,478.46
     - 431.03
     - 705.26
   * - M6
     - 9,231.49
     - 8,992.66
     - 369.58
     - 608.41
   * - M7
     - 7,071.77
     - 6,716.70
     - 911.26
     - 1,266.33
   * - RVTN and RVTP, each
     - 3,105.76
     - 3,067.25
     - 149.80
     - 188.32
   * - LVTN and LVTP, each
     - 144.75
     - 145.75
     - 129.19
     - 128.19
   * - SLVTN and SLVTP, each
     - 29.95
     - 67.46
     - 66.03
     - 28.51

Every 3.0 layer blocks area that 2.2 left free, so 3.0's abstract does
not lie within 2.2's, and a top whose checks passed with 2.2's LEF must
run them again with 3.0's. The netlist view keeps the ports of 2.2 (the
same 34 declarations, 378 bits) with 24,359 instances against 24,553.

Timing models
-------------

The target of ``lib_compare.mk``, in a clone of the mainline, on the 2.2
views above and the 3.0 views of the working build::

   make lib_compare LIB_COMPARE_OLD=<2.2>/build/eco/views LIB_COMPARE_NEW=<3.0>/build/views LIB_COMPARE_DIR=/var/cache/h_old/lib_compare

It exited 2, after the script's exit 1 on each shift model. The summary of the
func model at SS::

   summary: 729 arcs in both; largest change +685.97 ps (+685.97 x 1ps) at out_enable[8] <- clk rising_edge sdf_cond=1'b1 rise_transition; arcs changed by more than 1 ps: 721 on pins axi_clk, axi_rst_n, clk, irq, ...
   summary: largest pin capacitance change -1.6977 x 1fF at scan_in[5] capacitance; tables with a different index 2139; not compared: nothing
   lib_compare: PASS: same cells, pins and arcs; largest change +685.97 ps

and of each shift model::

   lib_compare: FAIL: pin scan_out[6] same_signal: !out_enable[25] against !out_beat[0] (1 in all)

Both releases have the same cell, pins and arcs, 729 arcs in each func
model and 745 in each shift model. The shift models fail on one
attribute: the model names the output that carries the same signal as
``scan_out[6]``, and that follows the last flop of chain 6, which is
``u_out.enable_q[25]`` in 2.2 and ``u_out.beat_q[0]`` in 3.0.

The largest change the script gives is no real port delay. Eleven
``out_enable`` outputs (bits 8, 20, 39, 62, 63, 65, 85, 95, 96, 98 and
100) have a BUFx4 output buffer in 2.2 and a BUFx2 in 3.0, so their
``max_capacitance`` falls from 184.32 to 92.16 fF and their load index
ends at 92.16 fF. The script takes both tables at every point of either
index, and beyond 92.16 fF it extrapolates the 3.0 table. Within the
common range these pins' transition grows by up to 342.0 ps and their
delay by up to 154.8 ps at SS, at the 92.16 fF end.

To give the integrator a figure at a usual operating point, we took each
table of both models at 20 ps transition and 3 fF load (the point of the
view checks' figures), with the interpolation of ``scripts/lib_compare.py``
called from a script outside the project. The largest change of each kind
of arc at SS, 3.0 minus 2.2:

.. list-table::
   :header-rows: 1

   * - arc kind
     - arcs over 10 ps
     - range
     - largest at
   * - setup
     - 51 of 190
     - -66.8 to +279.1 ps
     - ``s_axi_arvalid`` (+279.1), ``s_axi_awvalid`` (+203.4), ``s_axi_wvalid`` (+201.6)
   * - hold
     - 62 of 187
     - -66.1 to +78.8 ps
     - ``s_axi_wvalid`` (+78.8), ``s_axi_awvalid`` (+73.8), ``scan_in[6]`` (-66.1)
   * - clock to output, func
     - 188 of 344
     - -51.1 to +28.2 ps
     - ``out_enable[25]`` (-51.1), ``out_enable[56]`` (-48.1)
   * - clock to output, shift
     - 202 of 360
     - -51.1 to +153.8 ps
     - ``scan_out[3]`` (+153.8), ``scan_out[6]`` (+61.7)
   * - clock tree path
     - 1 of 4
     - -10.5 to -5.5 ps
     - ``axi_clk`` ``max_clock_tree_path`` (-10.5)

The setup and hold arcs of the three AXI valids grow because each valid
now also gates the request's effect at the handshake (``rtl/dceg_axi.v``).
At TT and FF the same arcs lead with smaller figures (``s_axi_arvalid``
setup +201.4 and +151.9 ps). The view checks give the worst arc of each
interface at the same point:

.. list-table::
   :header-rows: 1

   * - func SS, 20 ps, 3 fF
     - 2.2
     - 3.0
   * - root: worst setup, clock to output
     - ``root_valid`` 85.7 ps, ``root_ready`` 407.1 ps
     - ``root_valid`` 125.6 ps, ``root_ready`` 402.1 ps
   * - enable output
     - ``out_ready`` 71.9 ps, ``out_enable[25]`` 454.8 ps
     - ``out_ready`` 85.0 ps, ``out_enable[127]`` 440.2 ps
   * - control port
     - ``s_axi_awaddr[12]`` 156.2 ps, ``s_axi_rdata[13]`` 474.7 ps
     - ``s_axi_arvalid`` 344.4 ps, ``s_axi_rdata[9]`` 458.9 ps
   * - scan
     - ``scan_in[3]`` 5.9 ps
     - ``scan_in[5]`` 30.9 ps

Clock arrival
-------------

From ``dceg.clocks.rst`` of each release, at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - 2.2
     - 3.0
   * - ``clk`` flop median, latest sink
     - 273.6 ps, 282.3 ps
     - 267.3 ps, 279.9 ps
   * - ``axi_clk`` flop median, latest sink
     - 288.5 ps, 291.0 ps
     - 277.8 ps, 280.0 ps
   * - worst SRAM-to-flop hold slack, SS / FF
     - 129.5 / 160.9 ps
     - 143.8 / 162.5 ps

Scan chains
-----------

``5_scan_chains.rpt`` of 2.1 (which 2.2 keeps) gives 401 or 402 flops on
chains 0 to 6 and 145 on chain 7, and that of 3.0 gives 402 on each of
chains 0 to 6 and 145 on chain 7. The last flop differs on every chain
and the first on five of the eight, so the chains are stitched anew and
no pattern of 2.2 carries over.

Not checked
-----------

- The GDS, SPEF and netlist views of the two releases were not compared
  beyond their MD5s (all differ) and the netlist's ports.
- The hand-off SDC files were not compared. The constraints, the flow
  settings and ``signoff/*.toml`` of both levels are unchanged from 5be1597.
- The 20 ps, 3 fF figures come from a script that is not part of the
  project and was not checked on a bad input.
