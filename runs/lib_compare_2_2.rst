Timing models of release 2.2 against release 2.1
================================================

The six Liberty models of the ECO'd layout against those of 2.1, arc by
arc, to give the integration notes the amount by which each port's timing
moved (``doc/integration.rst``, section Timing models of 2.2 against 2.1).
Run on the working tree of commit 2bca419, with ``scripts/lib_compare.py``
and ``lib_compare.mk`` not yet committed and the include not yet in the
Makefile, so make read the include with ``-f``::

   make -f Makefile -f lib_compare.mk lib_compare LIB_COMPARE_DIR=build/libcmp24/lib_compare

It exited 0 in 2 s. The Makefile includes ``lib_compare.mk`` from the
commit that adds this record, so the same run is ``make lib_compare``, and
``make eco_views`` (part of ``make eco_checks`` and ``make signoff``) runs
it on the 2.1 and 2.2 views. A repeat with ``make lib_compare`` on the
same files gave the same summary lines.

The figures below are those of the models of the keep-out layout
(``runs/eco_w1c.rst``, section Keep-out): ``make eco_views`` in the
working build, on the working tree whose changes ed28b66 committed, ran
the target on them, and the release
run of 5be1597 (``runs/release_2_2.rst``) did so again. The listings are
in ``build/lib_compare``. MD5s, first 16 digits:

.. list-table::
   :header-rows: 1

   * - model
     - 2.1 (``build/views``)
     - 2.2 (``build/eco/views``)
   * - ``dceg.func.SS.lib``, ``TT``, ``FF``
     - ced1c3409de96342, 402122dd183b790c, ea9ffb05ad2416fc
     - 53e418243a42e7ce, 7f0a96cf6dfaf36c, 5f94a83a1a69c3f8
   * - ``dceg.shift.SS.lib``, ``TT``, ``FF``
     - c646d9d20cec1ba7, a03e248cb20e53be, b0f3887f01627fc9
     - ee9ccdad3654560f, cfcc5b4c3a6e5620, d46ed043b257da73

Results
-------

Every pair passed. Both files of a pair hold the same cell, pins, arcs and
table indices, and no pin capacitance, ``max_transition`` or
``max_capacitance`` differs. The summary lines of ``dceg.func.SS.lib``::

   summary: 729 arcs in both; largest change +0.61 ps (+0.61 x 1ps) at s_axi_rdata[4] <- axi_clk rising_edge sdf_cond=1'b1 cell_rise; arcs changed by more than 1 ps: 0
   summary: largest pin capacitance change 0 x 1fF; tables with a different index 0; not compared: nothing
   lib_compare: PASS: same cells, pins and arcs; largest change +0.61 ps

.. list-table::
   :header-rows: 1

   * - model
     - arcs
     - arcs changed
     - largest change
     - arcs over 1 ps
   * - func SS
     - 729
     - 539
     - +0.61 ps
     - 0
   * - func TT
     - 729
     - 542
     - +0.39 ps
     - 0
   * - func FF
     - 729
     - 538
     - +0.24 ps
     - 0
   * - shift SS
     - 745
     - 553
     - +0.61 ps
     - 0
   * - shift TT
     - 745
     - 556
     - +0.39 ps
     - 0
   * - shift FF
     - 745
     - 551
     - +0.24 ps
     - 0

In all six the largest change is the rise delay of the early
clock-to-output arc of ``s_axi_rdata[4]`` from ``axi_clk`` (the group with
``sdf_cond``, which the writer uses for early times). Its late arc (the
group without ``sdf_cond``) moved by +0.57 ps at SS, +0.35 ps at TT and
+0.24 ps at FF in both modes. Every arc of another pin moved by at most
0.21 ps (the early arc of ``s_axi_rdata[3]`` and the hold arc of
``out_ready``, at SS), and the setup and hold arcs by at most 0.21 ps
(``out_ready``). The ``minimum_period`` arcs of ``clk`` shortened by
0.024 to 0.079 ps and those of ``axi_clk`` lengthened by 0.002 to 0.003
ps. "Arcs changed" counts the arcs whose listing line gives a change
other than 0.

The layout without the keep-out, the release run of ecc540a, gave
smaller changes: 521 to 547 arcs changed, the largest +0.21 ps at SS,
+0.14 ps at TT and +0.09 ps at FF, on the same arc. The keep-out routes
the same 19 nets on other tracks, and the section below traces which of
their wires moves that arc.

Cause of the largest change
---------------------------

We timed the arc's paths on the hand-off views at SS, with the kit's SS
libraries and the SRAM views, ``dceg.v``, ``dceg.SS.spef`` and the
model's constraints (``work/func.model.sdc``) read as in
``flow/views.tcl``, and::

   report_checks -path_delay min -from [get_clocks axi_clk] -rise_to [get_ports {s_axi_rdata[4]}] -fields {input_pin slew cap fanout} -digits 3 -format full_clock_expanded

and the same with ``-path_delay max``, once on ``build/views`` and once
on ``build/eco/views``. Both layouts have the same path and cells, from
``clkbuf_4_0__f_axi_clk`` and ``clkbuf_leaf_7_axi_clk`` through
``u_axi.rdata_q[4]$_SDFF_PP0_``, ``_19419_`` and ``output5753``. The
early arrival rose from 429.936 to 430.512 ps and the late one from
491.581 to 492.144 ps, run again at commit 2aa329e with the same
figures. The model's tables give +0.61 and +0.57 ps because they are read
at their own load and slew points. None of the path's nets was
rerouted, and each keeps its resistance. Three of them gained
capacitance from rerouted wires on nearby tracks, and the cell delays that
follow account for the whole shift. The wire delays moved by less than
0.01 ps.

Reading the 2.2 parasitics of one net at a time over those of 2.1 gives
+0.38 ps of the early change to ``_00009_`` and +0.20 ps to the two clock
nets together. The hand-off SPEFs leave out every coupling capacitor
below 0.1 fF, so the only pair they show is ``clknet_leaf_7_axi_clk``
with ``_05521_`` (0.12 fF in 2.2). To name the other pairs, both
databases were extracted again with ``extract_parasitics
-ext_model_file $platform_dir/rcx_patterns.rules -coupling_threshold
0``. At the default threshold the same command rewrites both hand-off
SPEFs byte for byte, and at 0 it gives the same total for every net and
keeps each coupling capacitor. The wires beside the path nets were read
from ``build/flow/11_final.def`` and ``build/eco/flow/12_w1c.def``.

.. list-table::
   :header-rows: 1

   * - net on the path
     - total, 2.1 to 2.2 (fF)
     - rerouted neighbour, coupling in 2.2 (fF)
     - early arc
   * - ``_00009_`` (``u_axi.rdata_q[4]$_SDFF_PP0_`` QN)
     - 0.4066 to 0.4303
     - ``spare_x00_y02_e_flop_scan`` 0.029 (M2, next track, for
       0.25 um), ``w1c_order_clear_shown`` 0.009
     - +0.38 ps
   * - ``clknet_leaf_7_axi_clk``
     - 2.1213 to 2.1879
     - ``_05521_`` 0.121, from 0.006 (M3, next track, for 1.2 um)
     - +0.15 ps
   * - ``clknet_4_0__f_axi_clk``
     - 0.3478 to 0.3747
     - ``spare_x00_y02_e_flop_scan`` 0.023, ``_02550_`` 0.015,
       ``_05521_`` 0.008 (M4 and M5)
     - +0.04 ps

In the layout without the keep-out (the database of ecc540a's ECO,
rebuilt for ``runs/lef_compare_2_2.rst`` and extracted in the same way),
neither ``spare_x00_y02_e_flop_scan`` nor ``_05521_`` runs beside these
nets. ``_00009_`` gained only 0.007 fF there and
``clknet_leaf_7_axi_clk`` 0.022 fF, and the early arrival rose by
0.20 ps. Only SS was timed. The three SPEF views of each release are one
file (the kit has one set of extraction rules), so the same nets move the
arc at TT and FF. The scripts that split the SPEFs net by net and listed
the neighbouring wires were run outside the repository and are not kept;
the commands above give the path figures.

Failing inputs
--------------

Each was run as ``scripts/lib_compare.py build/views/dceg.func.SS.lib
BAD`` on copies made in the work folder from ``dceg.func.SS.lib`` of 2.2,
as the layout without the keep-out gave it.

.. list-table::
   :header-rows: 1

   * - input
     - exit
     - lines
   * - the late ``irq`` arc deleted
     - 1
     - ``FAIL arc irq <- axi_clk rising_edge: in old file only``
   * - ``s_axi_bready`` renamed ``s_axi_bready_n``
     - 1
     - ``FAIL pin s_axi_bready: in old file only``,
       ``FAIL pin s_axi_bready_n: in new file only``
   * - empty file
     - 2
     - ``lib_compare: FAIL: cannot compare: build/libcmp24/bad/empty.lib:
       0 library groups, one expected``
   * - first half of the file
     - 2
     - ``... truncated.lib: end of file: group timing from line 12698 is
       not closed``
   * - no file
     - 2
     - ``... [Errno 2] No such file or directory``
   * - one ``irq`` delay 5 ps larger, with ``--max-ps 1``
     - 1
     - ``lib_compare: FAIL: irq <- axi_clk rising_edge sdf_cond=1'b1
       cell_rise changed by +5 ps, above 1 ps (1 in all)``
   * - the real pair with ``--max-ps 0.1``
     - 1
     - ``... s_axi_rdata[4] <- axi_clk rising_edge sdf_cond=1'b1 cell_rise
       changed by +0.21 ps, above 0.1 ps (1 in all)`` (on the models of
       the layout without the keep-out)
   * - the shift model of 2.2 against the func model
     - 1
     - ``lib_compare: FAIL: library dceg_func_SS against dceg_shift_SS;
       ... (25 in all)``

Without ``--max-ps`` the copy with the 5 ps change passed and reported it
(``arc irq <- axi_clk rising_edge sdf_cond=1'b1: +5 ps``), since figures
are not judged by default. Two more copies tested the conversions. In one,
the load index of the ``irq`` output transition tables gained a point (20
fF) and its last point moved from 92.16 to 100 fF, with values to match.
Both ``irq`` arcs were reported with ``(index differs, interpolated)``,
their rise transitions differing by +4.07 ps at 20 fF, as computed by
hand (the copy also carries the 5 ps change above). The other copy,
written in ns, gave the same figures as the original.

The make target failed on a folder holding five of the six 2.2 models, one
of them the copy without the ``irq`` arc::

   lib_compare: FAIL: dceg.shift.FF.lib is in only one of build/views and build/libcmp24/views_partial
   dceg.func.SS.lib:
     lib_compare: FAIL: arc irq <- axi_clk rising_edge in old file only (1 in all)
   make: *** [lib_compare.mk:18: lib_compare] Error 1

On an empty folder it stopped with ``lib_compare: FAIL: no Liberty file in
build/views or build/libcmp24/views_empty`` (``Error 2``).

Not compared
------------

- The models' accuracy. ``dceg.compare.rst`` of each release holds the
  models against flat timing.
- The library's templates as such. Each table is compared at the index
  points that its template or its own index gives.
- Power and other non-timing groups. The models hold none, and the script
  lists any that it skips.
- Changes smaller than the 0.01 ps to which most table values are
  written, which the files cannot show.
- The LEF, netlist, SPEF and SDC views, which the release run checks
  (``runs/release_2_2.rst``).
