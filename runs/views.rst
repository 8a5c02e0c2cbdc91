Hand-off views of the routed block
==================================

The chip places and times ``dceg`` from a set of views of the routed
database. ``make views`` (``views.mk``) writes them into ``$(VIEWS_DIR)``
from ``$(FLOW_DIR)/11_final.odb`` and the committed constraints. Every view
that needs the layout tool has a session of its own, so ``make -j 4 views``
runs them side by side, with one thread each unless ``VIEW_THREADS`` says
otherwise. Three more targets judge the views: ``compare_views`` holds each
timing model to the flat timing of the block, ``check_handoff`` reads each
hand-off SDC without the sign-off installation, and ``check_views`` checks
all views against each other.

From release 2.0 the one layout is signed off at two speed grades, 850 MHz
(``clk`` 1,176 ps, ``axi_clk`` 2,352 ps) and 1,000 MHz (1,000 and 2,000 ps).
The constraints take the grade from ``GRADE``. The views and their checks
take the grades from ``VIEW_GRADES`` (``850 1000``), and make stops when
that list is empty or lacks a grade of the Makefile's ``GRADES``. Only the
hand-off SDC, its check and the comparison differ by grade (see "Two speed
grades" below).

The scripts were first run on a copy of the routed 8-lane database (in
``build/h2``, through a small makefile that included only ``tools/pnr.mk``,
``views.mk`` and the Makefile's ``clock_report`` recipe). Sections marked
"8-lane test run" keep those figures, since they explain choices that the
10-lane views inherit. The 10-lane figures come from ``make signoff`` on
commit 421e726 (the signed-off layout of ``runs/signoff_lanes10.rst``),
whose views were written by ``make -j 4 views`` inside it.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``dceg.lef``
     - abstract: outline, signal pins on M4 and M5, VDD and VSS on the M9
       straps, obstructions on M1 to M9
     - ``write_abstract_lef`` on the routed database (``flow/views.tcl``)
   * - ``dceg.v``
     - routed netlist without fillers
     - copy of the final stage's netlist
   * - ``dceg.gds``
     - merged layout
     - copy of the final GDS
   * - ``dceg.SS.spef``, ``dceg.TT.spef``, ``dceg.FF.spef``
     - routed parasitics
     - extraction, one session a corner (``flow/views.tcl``)
   * - ``dceg.MODE.GRADE.sdc`` (four: ``dceg.func.850.sdc``,
       ``dceg.func.1000.sdc``, ``dceg.shift.850.sdc``,
       ``dceg.shift.1000.sdc``)
     - constraints of each mode at each grade as plain SDC, with the grade's
       numbers and the reference pins of the port budgets named
     - ``scripts/handoff_sdc.tcl``, one session a mode and grade
   * - ``dceg.MODE.CORNER.lib`` (six)
     - timing model of each mode at SS, TT and FF, for both grades
     - ``write_timing_model``, one session a mode and corner
       (``flow/views.tcl``)
   * - ``dceg.clocks.rst``
     - per-sink-group clock report
     - ``scripts/clock_report.tcl`` at the first grade, written in the
       views' own folder
   * - ``dceg.compare.rst``
     - timing models against flat timing at each grade
     - ``make compare_views`` (``scripts/compare_views.tcl``)

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
parasitics. On the 8-lane test runs ``make -j 4 views`` took 31 to 45 s,
``compare_views`` 7 to 10 s, ``check_handoff`` 40 to 61 s with ``-j 2`` and
``check_views`` 6 s.

Hand-off constraints
--------------------

The project's constraints source sign-off's helper from ``/opt/signoff`` and
take the port budgets from ``at_mean_arrival``, which names the register
clock pin nearest the mean clock arrival. They also read the flow's
``clock_tree_built`` and ``scan_enable_free``. The chip has none of these,
so ``scripts/handoff_sdc.tcl`` writes a copy of each mode's file for the
routed block.

The script loads the routed database with the libraries and SPEF views of
SS, TT and FF and reads the project's file as sign-off does, with the trees
built and no free scan enable. It then runs the file again in a Tcl
interpreter of its own, in which every SDC command writes itself out as one
line and every object query stands for itself, while variables and
conditions run as Tcl. ``at_mean_arrival`` is answered by the helper in the
loaded session, and the pin that it chooses is written by name. The copy
keeps the comments above the commands that they explain and begins with a
note that names its generator, its sources and the two reference pins.

Before the copy is kept, the session reads it as a mode of its own and
writes both modes out with ``write_sdc``. The two lists must be equal line
for line. On the 10-lane block both copies passed::

   build/views/dceg.func.sdc: 77 lines, 1167 constraints as written out, the same as constraints/func.sdc

With all three corners loaded the helper chose
``g_lane[0].u_lane.e_count_next[11]$_SDFF_PP0_/CLK`` for ``clk`` and
``u_axi.data_q[26]$_SDFF_PP0_/CLK`` for ``axi_clk``. Loading several
corners only chooses these pins; no view is written in that session.
Sign-off reads one corner a session and can choose another pin at each
corner, so the hand-off budgets can differ from sign-off's by the spread
of arrivals around the register mean (a few ps, not measured here).

``make check_handoff`` then reads each copy in a fresh ``openroad -no_init``
session, with the kit's LEF and SS Liberty from ``$FLOW_HOME/platforms/asap7``
and the netlist and SPEF views. The session runs under ``env -i`` with
``PATH=/usr/bin:/bin``, which reaches no sign-off installation, after a
``grep`` for ``/opt/signoff`` in the file. It fails on an error, on any
warning while the file is read (an unmatched object gives one), on a line of
the file that ``read_sdc -echo`` did not echo, and on a defined
``at_mean_arrival``. It also prints what ``check_setup`` finds and the worst
slack at SS, neither of which it judges. On the 10-lane block::

   PASS func no sign-off on the path: PATH is /opt/sys:/usr/bin:/bin, signoff command not found
   PASS func objects: no warning while reading
   PASS func every line read: all 76 lines read
   PASS func no helper: at_mean_arrival and mean_clock_arrival are not defined
   note func check_setup: clean
   figure func SS: setup 100.6 ps, hold 27.5 ps worst slack with dceg.SS.spef
   PASS func handoff: 0 checks failed
   note shift check_setup: Warning: There are 2615 unconstrained endpoints.
   figure shift SS: setup 1162.9 ps, hold 41.6 ps worst slack with dceg.SS.spef
   PASS shift handoff: 0 checks failed

The open timer's SS setup slack (100.6 ps) lies 15 ps under sign-off's
(+115.8 ps): it reads the SPEF view, not sign-off's extraction. The 2,615
unconstrained endpoints of the shift mode are the registers behind
clock gates and the outputs that they drive. ``scan_en`` holds every gate's
test enable at 1 in that mode, and the open timer passes no edge through a
clock gate whose test enable is held at 1. Sign-off times these registers,
and ``doc/integration.rst`` warns of it.

Timing models
-------------

Each model is written in a session with one corner's libraries, the routed
database and that corner's SPEF, from the mode's hand-off copy without its
``set_driving_cell`` lines (``work/MODE.model.sdc``). The SPEF is read again
after the constraints, so that the output load is seen. Port delays do not
enter the model: a functional SS model written from the copy without its
``set_input_delay`` and ``set_output_delay`` lines was identical byte for
byte.

The functional models match those of the previous views to the last
digit, and the shift models add the chains. In the shift mode all eight
scan inputs have setup arcs and all eight scan outputs clock-to-output arcs,
while in the functional mode the scan outputs have none, since ``scan_en``
holds them low.

Models against flat timing
--------------------------

``scripts/compare_views.tcl`` times both sides of each mode and corner with
the same constraints: the clocks, case analysis, false paths, derates,
drivers and loads of the hand-off copy, every input and output at 0 ps from
each clock, and no uncertainty. The reset's ``set_max_delay
-ignore_clock_latency`` is left out on both sides, since a model can only
carry the recovery check against its clock pin. The flat side is the routed
database with the SPEF view of the corner. The model side is the Liberty
model of the mode and corner, instanced in a wrapper that takes its ports
from the netlist view, over the abstract. For every input and clock the
worst setup and hold slack is taken, and for every output and clock the
worst late and early slack. A difference is the model's arc minus the flat
one.

The first comparison left the derates off the wrapper, since the setup arcs
of the models contain them. The clock-to-output arcs then came out 18 to
24 ps short in the late and 16 to 23 ps long in the early analysis at SS,
which is 5% of their length: the model carries the derates in its setup and
hold arcs but none in its clock-to-output arcs. A cell derate at the top
applies to the delay arcs of the model and leaves its check arcs alone, so
the wrapper now takes the mode's derates as the top would.

.. list-table:: Functional mode, every arc but those of the two outputs below (8-lane test run, first comparison)
   :header-rows: 1

   * - arc kind
     - SS, wrapper without derates (ps)
     - SS, with derates (ps)
     - FF, without (ps)
     - FF, with (ps)
   * - setup (190 arcs)
     - -0.5 to +2.5
     - -0.1 to +2.7
     - -0.3 to +0.8
     - -0.1 to +0.9
   * - hold (187)
     - -0.8 to -0.1
     - -0.1 to +0.3
     - -0.5 to 0.0
     - -0.2 to +0.2
   * - clock to output, late (169)
     - -23.7 to -18.1
     - +0.2 to +0.6
     - -12.8 to -9.7
     - 0.0 to +0.3
   * - clock to output, early (169)
     - +16.1 to +23.2
     - -1.6 to +0.2
     - +8.7 to +12.7
     - -0.9 to +0.2

The bound is 5 ps either way (``COMPARE_BOUND``). It covers the 2.7 ps that
reading the models' tables between their points cost here, and a model with
a clock driver counted into every arc (about 25 ps on ASAP7) or without its
derates (about 20 ps at SS) still fails it. The shift mode gave the same
figures, and its scan ports stayed within 0.9 ps.

Two outputs fail at every corner in both modes::

   FAIL compare: 12 of 24 groups of mode, corner and arc kind have arcs beyond 5 ps or on one side only

.. list-table:: Arcs beyond the bound, functional mode (8-lane test run)
   :header-rows: 1

   * - output
     - late SS (ps)
     - early SS (ps)
     - late FF (ps)
     - early FF (ps)
   * - ``s_axi_wready``
     - +325.7
     - -16.7
     - +125.3
     - -8.6
   * - ``s_axi_rresp[1]``
     - +316.6
     - -12.6
     - +127.4
     - -4.8 (within)

Both are copies of another output in the RTL (``s_axi_wready`` of
``s_axi_awready``, ``s_axi_rresp[1]`` of ``s_axi_bresp[1]``), and synthesis
drives each through a buffer that hangs on the other port's net. The model
cannot know the load that the top will put on that other port, so it bounds
it: the late arc takes the largest load of its tables and the early arc the
smallest. In a flat session with 46.08 fF on ``s_axi_awready`` the late
arrival at ``s_axi_wready`` became 755.5 ps, which is the model's late arc
at that point with the 5% late derate, to within 4 ps. Both errors are
pessimistic, late and early, so the top cannot pass on them by mistake, but
the models do not match the block there and ``compare_views`` fails. The
10-lane synthesized netlist has the same two buffers.

Since commit ff9c56f the flow gives every output port a buffer of its own
(``buffer_ports -outputs`` in ``flow/cts.tcl``; the scan outputs keep the
AND gate and buffer that they had). Each output then has a driver that no
other port loads, and both arcs came within the bound.

10-lane comparison
------------------

On the 10-lane block every arc of every group lies within 1.2 ps, in both
modes at all three corners::

   PASS compare: every arc of all 24 groups of mode, corner and arc kind within 5 ps

.. list-table:: Worst difference of each group, model minus flat (10-lane block, commit 421e726)
   :header-rows: 1

   * - arc kind
     - arcs (func / shift)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - setup
     - 190 / 190
     - +1.0 at ``scan_in[5]``
     - +1.0
     - +1.1
   * - hold
     - 187 / 187
     - -0.9 at ``scan_in[5]``
     - -1.2
     - -1.2
   * - clock to output, late
     - 171 / 179
     - +0.9 at ``out_valid``
     - +0.6
     - +0.5 (shift, ``scan_out[1]``)
   * - clock to output, early
     - 171 / 179
     - +0.3
     - -0.3 (shift, ``scan_out[7]``)
     - +0.2

The remaining differences are those of reading the models' tables between
their points. The shift mode differs from the functional one only in its
eight scan outputs, which have arcs there, and matched to the same figures.

Checks
------

``make check_views`` runs ``scripts/check_views.py``, which reads the views
on their own and exits 1 on any miss:

- every view is present, and the netlist's module is ``dceg``
- the LEF's signal pins and the pins of all six Liberty files equal the port
  bits of the netlist, with the same directions, and the LEF has VDD and VSS
- the LEF's size equals the die of ``$(FLOW_DIR)/11_final.def``
- the GDS has the single top cell ``dceg``, which covers the die, and the
  clock report has its flop groups of ``clk`` and ``axi_clk``
- each hand-off SDC begins with a note that names its generator, its mode
  and its grade, holds only plain SDC commands with no Tcl variable outside
  braces and no ``GRADE``, names no ``/opt/signoff``, creates both clocks,
  keeps its drivers, and puts every reference pin on an instance of the
  netlist
- the clock periods and reset bound of each hand-off SDC equal those of the
  project's constraints read at its grade, and the two grades' files of a
  mode differ
- every Liberty file is library ``dceg_MODE_CORNER`` with cell ``dceg``, has
  ``clk`` and ``axi_clk`` as clock pins and setup arcs on the root, enable
  output and control-port inputs
- the shift models time all scan inputs and outputs, and the functional
  models no scan output
- the clock to output of ``out_valid`` falls from SS to TT to FF in each
  mode
- every SPEF file is of ``dceg`` and covers each net of the netlist with
  two or more pins
- the compare report covers every grade, mode, corner and arc kind, passes,
  and is newer than every model and hand-off SDC

On the 8-lane test run every item passed but the compare verdict::

   PASS func sdc reference pins: 2 reference pins on instances of the netlist: u_axi.break_step_q[17]$_SDFFE_PP0P_/CLK, u_out.g_beat[0].beat_q[102]$_SDFF_PP0_/CLK
   PASS shift SS lib chains: 8 of 8 scan inputs with a setup arc, 8 of 8 scan outputs with clock to output
   PASS func corners apart: out_valid clock to output SS 464.8, TT 330.2, FF 254.6 ps
   FAIL compare verdict: FAIL compare: 12 of 24 groups of mode, corner and arc kind have arcs beyond 5 ps or on one side only; worst +325.7 ps, func SS clock to output, late at s_axi_wready (axi_clk)
   FAIL views: 1 checks failed

On the 10-lane block the first run of the check failed the compare verdict
on a passing report::

   FAIL compare verdict: PASS compare: every arc of all 24 groups of mode, corner and arc kind within 5 ps; worst -1.2 ps, func TT hold at scan_in[5] (clk)

The reader of the report's table let the last row's result cell run on
into the verdict line below the table, so that row never read "within".
The table now ends at its first blank line (commit 0609774), and all 64
items passed::

   PASS lef size: SIZE 140.724 BY 89.640 um, die 140.724 x 89.640 um
   PASS func sdc reference pins: 2 reference pins on instances of the netlist: g_lane[0].u_lane.e_count_next[11]$_SDFF_PP0_/CLK, u_axi.data_q[26]$_SDFF_PP0_/CLK
   PASS func corners apart: out_valid clock to output SS 525.2, TT 368.1, FF 281.9 ps
   PASS SS spef nets: design dceg, 23851 nets, all 23847 netlist nets with two or more pins covered (45 with one pin)
   PASS views: 0 checks failed

With the same views and a copy of the report whose last row was marked
"beyond", the fixed check failed::

   FAIL compare verdict: PASS compare: every arc of all 24 groups of mode, corner and arc kind within 5 ps; worst -1.2 ps, func TT hold at scan_in[5] (clk)
   FAIL views: 1 checks failed

Failing cases
-------------

We linked the views into ``build/h2/views_bad`` and replaced both SDC files
by faulty copies: the functional one with ``source /opt/signoff/sdc.tcl``
above its clocks, the shift one with ``scan_in[9]`` in place of
``scan_in[7]`` and an invalid ``set_case_analysis 2 [get_ports scan_en]``
above its resets. ``check_views.py --views build/h2/views_bad`` exited 1
with, beside the compare verdict above::

   FAIL func sdc plain: 1 lines name /opt/signoff; first other than a plain command: source /opt/signoff/sdc.tcl

``make -k check_handoff`` on the same folder (with ``-o`` on both SDC files,
so that make kept them) failed both modes::

   FAIL func names the sign-off installation
   FAIL shift read: stopped: Error: dceg.shift.sdc, 65 STA-0451
   FAIL shift objects: 3 warnings, first: [WARNING STA-0366] port 'scan_in[9]' not found.
   FAIL shift every line read: 7 of 61 lines not read, first: # RESETS
   FAIL shift handoff: 3 checks failed

Run past its ``grep`` by hand, the functional session also failed on the
helper that the ``source`` line defines (``FAIL func no helper: defined:
at_mean_arrival mean_clock_arrival``). A scratch copy of
``scripts/handoff_sdc.tcl`` that wrote ``set_load 4`` in place of the
project's 3 stopped at its own comparison and kept no copy::

   the copy differs from constraints/func.sdc:
     project: set_load -pin_load 3.0000 [get_ports {out_valid}]
     copy:    set_load -pin_load 4.0000 [get_ports {out_valid}]

Not checked
-----------

- The models and the hand-off SDC at a top level. Nothing here instances
  the block in a chip.
- The shift mode's gated registers in an open-timer session, which times
  none of them (see above). The models of the shift mode were written by
  the layout tool, which does time them, and the compare covers their
  ports.
- The abstract against the layout, and the GDS beyond being a copy.
- Sign-off's own figures for the hand-off copies. ``check_handoff`` uses the
  SPEF views, not sign-off's extraction.

Release 1.1
-----------

The release run of commit 0a9a746 (``runs/release_1_1.rst``) wrote the views
of the 1.1 layout with the same scripts and judged them with the same
checks. The ports, pins and budgets are those of release 1.0, so only the
figures that follow the layout moved: the clock insertion delays (5 to
23 ps longer, ``doc/integration.rst``), the SRAM offsets of the clock report
and the arcs of the timing models. The models again matched flat timing in
all 24 groups of mode, corner and arc kind::

   PASS compare verdict: PASS compare: every arc of all 24 groups of mode, corner and arc kind within 5 ps; worst +1.2 ps, func FF setup at scan_in[5] (clk)
   PASS views: 0 checks failed

Both hand-off SDC files passed ``check_handoff`` (0 checks failed each).

Two speed grades
----------------

For release 2.0 the views serve both grades. The scripts were changed as
follows, and we tried them on the routed release 1.3 block (the ECO'd
layout with the ``irq`` port) before the 2.0 layout exists.

- ``scripts/handoff_sdc.tcl`` runs once a mode and grade, with ``GRADE`` in
  its environment, and stops at once without it. Both readings of the
  project's file, the session's own and the resolver's, see the same grade,
  so the copy ``dceg.MODE.GRADE.sdc`` holds that grade's numbers and no
  ``GRADE``. Its note names the mode, the grade and the two periods. The
  grade's section of the project's file writes nothing, and its label is
  dropped from the copy. The proof is unchanged: the copy, read as a mode
  of its own, writes out the same constraints line for line as the project's
  file read at that grade (``work/MODE.GRADE.project.sdc``).
- One set of timing models serves both grades. A model's arcs are times
  against its clock pins, and neither the period nor the port delays nor
  the reset bound enter them. The models are written from the first grade's
  copy, without drivers as before.
- The clock report is written once, at the first grade, since insertion
  delay, skew and the hold slack of same-edge paths do not follow the
  period. ``views.mk`` now runs ``scripts/clock_report.tcl`` itself into
  the views' work folder, because the Makefile's ``clock_report`` names its
  report after ``GRADE`` and writes it into ``$(FLOW_DIR)``.
- ``compare_views`` times every mode and corner at each grade, each side
  under that grade's hand-off SDC, and the report has a grade column
  (48 groups).
- ``check_handoff`` has a target a mode and grade
  (``check_handoff_func_1000`` and so on). Two items are new. The session
  must hold no ``GRADE``, which ``env -i`` ensures. The constraints that the
  session read, written out again, must equal the project's write-out at
  that grade, sorted, with numbers to 0.01 ps, and without
  ``set_driving_cell`` and ``set_timing_derate`` (see the failing runs below
  for why).
- ``check_views`` takes ``--grades`` and checks the items listed under
  "Checks" for every grade.

Runs on the release 1.3 block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The links in ``build/eco/final`` name the 1.3 block's files as
``11_final.*``. With the project's Makefile, ``-o`` on those links does not
stop make from resolving ``11_final.odb`` through the stage pattern rules.
The first runs through it rewrote ``build/eco/final/1_floorplan.sum`` that
way, and a dry run showed that synthesis would follow once its inputs
change. The
runs below therefore used a small makefile in ``build/h2_views`` that sets
``GRADES = 850 1000``, ``.SECONDARY`` and ``.DELETE_ON_ERROR`` and includes
only ``tools/pnr.mk`` and ``views.mk``::

   make -f build/h2_views/test.mk -j 4 views compare_views check_handoff check_views \
     FLOW_DIR=build/eco/final VIEWS_DIR=build/h2_views

From an empty folder this took 64 s, and every target passed::

   build/h2_views/dceg.func.1000.sdc: 90 lines, 1170 constraints as written out, the same as constraints/func.sdc at GRADE 1000
   build/h2_views/dceg.shift.850.sdc: 59 lines, 1170 constraints as written out, the same as constraints/shift.sdc at GRADE 850
   PASS func 1000 same as project: 956 constraints beside drivers and derates, the same as func.1000.project.sdc
   PASS func 1000 handoff: 0 checks failed
   PASS compare: every arc of all 48 groups of grade, mode, corner and arc kind within 5 ps
   PASS func 1000 sdc grade: axi_clk 2000, clk 1000 ps; reset bound 1000 ps
   PASS shift 850 1000 sdc apart: 1 commands of 1000 not in 850, first: set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n axi_rst_n}]
   PASS views: 0 checks failed

All four hand-off SDC files passed ``check_handoff``, and ``check_views``
passed all 80 items. The worst difference of the comparison is +1.2 ps
(850 MHz, functional, FF, setup at ``scan_in[5]``). Arc by arc, the
differences at 1,000 MHz equal those at 850 MHz to within 0.01 ps, while
the slacks themselves move with the period.

.. list-table:: Worst slack at SS with the SPEF view, printed by check_handoff and not judged (release 1.3 block)
   :header-rows: 1

   * - mode
     - grade (MHz)
     - setup (ps)
     - hold (ps)
   * - func
     - 850
     - +101.4
     - +32.4
   * - func
     - 1000
     - -74.6
     - +32.4
   * - shift
     - 850
     - +1164.1
     - +39.4
   * - shift
     - 1000
     - +988.1
     - +39.4

The 1.3 layout was made for 850 MHz, so its functional setup slack at
1,000 MHz says nothing about the 2.0 layout. The shift mode's worst setup
path is bounded by the reset's ``set_max_delay``, which is one core
period, so it moves by the 176 ps between the periods.

We also held the new views to those of release 1.3 (``build/eco/views``).
The abstract, the SPEF files, the clock report and all six models are
identical byte for byte. The models written from the 1,000 MHz copies
(scratch sessions in ``build/h2_views/grade_models``) are identical byte
for byte to those written from the 850 MHz copies, which confirms that one
set serves both grades on this block. A clock report written at 1,000 MHz
was identical to the one at 850 MHz. The 850 MHz hand-off SDC differs from
release 1.3's only in the port budgets, which the constraints now derive
from the period (470.4, 650.328 and 1,060.752 ps in place of 470, 650 and
1,060 ps). The helper chose the same reference pins at both grades.

Failing runs
~~~~~~~~~~~~

The first ``check_handoff`` run failed its new item in all four sessions::

   FAIL shift 850 same as project: first difference, project: set_clock_uncertainty -rise_from [get_clocks {axi_clk}] -rise_to [get_clocks {clk}]  -hold 30.0000; copy: set_clock_uncertainty -rise_from [get_clocks {clk}] -rise_to [get_clocks {axi_clk}]  -hold 30.0000

The two writers order the constraints differently. The layout tool's
session also had three corners loaded, so its ``set_driving_cell`` lines
name the library and its SRAM derates stand once a corner. We now sort both
lists and leave drivers and derates out, since neither follows the grade
and the copy's own session compares them in full. The next run failed only
at 850 MHz in the functional mode, on rounding::

   FAIL func 850 same as project: 111 of the project's not read, first: set_input_delay 1060.7520 -clock [get_clocks {axi_clk}] ...; 111 not the project's, first: set_input_delay 1060.7521 -clock [get_clocks {axi_clk}] ...

Numbers are now compared to 0.01 ps, and all four passed. The first
``check_views`` run passed every item and then stopped with a
``TypeError``, since a local name hid the function that prints the figures.
It exited 1, and it passed once the name was changed.

Each new or changed check was then run on bad inputs:

.. list-table::
   :header-rows: 1

   * - bad input
     - run
     - result
   * - the 850 MHz functional copy in place of the 1,000 MHz one
       (``build/h2_views/bad_grade``)
     - ``make -k check_handoff`` with ``-o`` on the four SDC files
     - ``FAIL func 1000 same as project: 376 of the project's not read,
       first: create_clock -name axi_clk -period 2000.00 ...``, the other
       three passed
   * - the same folder
     - ``check_views.py --grades 850 1000``
     - ``FAIL`` on ``func 1000 sdc note``, ``func 1000 sdc grade`` (``axi_clk
       2352, clk 1176 ps; reset bound 1176 ps, the project's constraints at
       1000 give axi_clk 2000, clk 1000 ps; reset bound 1000 ps``), ``func
       850 1000 sdc apart`` and ``compare current``
   * - a GDS whose top cell is ``dceg_top``, a clock report cut to its
       title, a 1,000 MHz shift copy whose reset bound reads
       ``$::env(GRADE)`` in an ``expr``, and a compare report of the
       850 MHz tables only (``build/h2_views/bad_files``)
     - ``check_views.py --grades 850 1000``
     - ``FAIL`` on ``gds top cell``, ``clock report``, ``shift 1000 sdc
       plain``, ``shift 1000 sdc grade`` and ``compare groups`` (24 groups of
       1,000 MHz not covered)
   * - one 1,000 MHz functional SS arc (``out_valid``, late) 12 ps short in
       the model table (``build/h2_views/bad_compare``)
     - ``make compare_views`` with ``-o`` on the 24 tables
     - ``FAIL compare: 1 of 48 groups ...``, the arc listed under grade 1000
   * - no ``GRADE``
     - ``scripts/handoff_sdc.tcl`` with the make recipe's environment less
       ``GRADE``
     - stopped: ``GRADE is not set: the copy is written for one speed
       grade``, no copy written
   * - ``GRADE=1000`` in the clean session
     - the ``check_handoff_func_1000`` command with ``GRADE`` added to
       ``env -i``
     - ``FAIL func 1000 no grade given: GRADE is set``
   * - ``VIEW_GRADES=850``, ``VIEW_GRADES=``, and ``VIEW_GRADES=1000`` with the
       project's Makefile
     - ``make -n views``
     - make stopped on ``VIEW_GRADES is '850' and lacks grade 1000``,
       ``VIEW_GRADES is empty`` and ``lacks grade 850``

Not checked here
~~~~~~~~~~~~~~~~

- The views of the 2.0 layout, which is not yet routed. The same targets
  will run on ``build/flow``.
- Sign-off's own figures at 1,000 MHz for these copies.
- The project's Makefile on the ``build/eco/final`` links, for the reason
  above.
