Release 2.0
===========

Release 2.0 of ``dceg`` is commit 26c8738. It folds the interrupt of
release 1.3 into the RTL and signs off one layout at two speed grades:
850 MHz (``signoff/dceg.toml``, level ``dceg``) and 1,000 MHz
(``signoff/dceg_1g.toml``, level ``dceg_1g``). The 1 GHz work list and its
closure are in ``runs/grade_baseline.rst`` and ``runs/grade_closure.rst``.

Run
---

On 2026-12-22, in a fresh clone of commit 26c8738 with an empty build
folder and only ``PATH``, ``HOME``, ``FLOW_HOME`` and ``PDK_ROOT`` in the
environment::

   make signoff SIGNOFF_FLAGS=--release

This is synthesis and the flow to GDS, ``signoff run signoff/dceg.toml -j 8
--release``, ``signoff run signoff/dceg_1g.toml -j 8 --release``, the clock
report and target checks at each grade, the routed floorplan check, scan
shift, the reset check on the routed and synthesized netlists, the
equivalence of the routed netlist with the RTL, the views and their checks
at both grades, and the proof against release 1.3. Make ended with status 0
after 1,883 s. Both sign-off reports have ``"release": true``. The result
lines of each step, in the order of the run (command echoes and the
per-item lines between them left out)::

   SIGNOFF PASS dceg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dceg_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CHECK every target met
   CHECK every target met
   CHECK PASS: build/flow/11_final.def
   SCAN SHIFT PASS: 8 chains of 141 to 394 flops, at least 256 bits checked at each output
   RESET XCHECK PASS: outputs known from the 3rd edge of each reset, 15899 cycles checked, 12 beats
   RESET XCHECK PASS: outputs known from the 3rd edge of each reset, 15899 cycles checked, 12 beats
   PASS compare: every arc of all 48 groups of grade, mode, corner and arc kind within 5 ps
   PASS views: 0 checks failed
   prove_release: PROVED: release 1.3 (1c85056 with its eco/rtl.patch) and the checked-out RTL (rtl) equal after a reset of 6 axi_clk cycles, 144 ports compared (429 s, build/prove_release)

The two ``CHECK every target met`` lines are ``make check_targets`` at 850
and at 1,000 MHz. Between the views and the proof, each of the four
hand-off SDC files passed its own check (``PASS func 850 handoff: 0 checks
failed`` and so on). The equivalence checker proved the routed netlist
equal to the RTL in 8 s with the synthesis stages as hints; its own line
names its script, which stays in ``tools/``. The log had 231 lines starting
with ``PASS`` and none with ``FAIL``.

The clone's synthesized netlist (MD5 dc3f7bee9a4c4de2...) and final DEF
(40592725165aef60...) are those of the working build on which
``runs/signoff.csv`` was recorded, and both record checks passed 20 of 20.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dceg`` (850 MHz)
     - ``dceg_1g`` (1,000 MHz)
   * - setup at SS (func), worst path
     - +118.1 ps, ``out_ready`` to ``u_out.stall_q[4]``
     - +39.4 ps, the same path
   * - hold (both modes, SS and FF)
     - +6.6 ps at FF, ``s_axi_wdata[4]`` to ``u_axi.data_q[4]``
     - the same
   * - throughput, latency
     - 56 cycles, 15.18 M steps/s; 59 cycles
     - 56 cycles, 17.86 M steps/s; 59 cycles
   * - power in the workload, IR drop VSS
     - 128.46 mW, 2.14%
     - 150.73 mW, 2.51%
   * - synthesized, placed cells
     - 18,902 (sign-off's count), 23,610
     - the same layout
   * - insertion ``clk``, ``axi_clk`` at SS; skew ``clk``
     - 276.3, 277.7 ps; 49.6 ps
     - the same tree
   * - hold buffers, SLVT
     - 2.41% of cell area, 3.0% of cells
     - the same layout
   * - control-port read path at SS
     - +395.8 ps
     - +219.8 ps
   * - coverage, lines and branches
     - 481 and 229, 100%
     - the same RTL and bench
   * - mutants (default draw)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - stock-class DRC markers in the 36 windows
     - 27,852
     - 27,852

The die is 140.724 x 89.640 um in both reports, and every pin is at its
release 1.3 place (``pin_positions`` of the routed floorplan check).

Hand-off views
--------------

``make views`` wrote one set of views for both grades in ``build/views``.
MD5 of the views, first 16 digits:

.. list-table::
   :header-rows: 1

   * - view
     - MD5
   * - ``dceg.lef``
     - 97fb99818d631fc1
   * - ``dceg.v``
     - db92d2d961f759ed
   * - ``dceg.gds``
     - b9e1ba5a3664ae40
   * - ``dceg.func.SS.lib``, ``TT``, ``FF``
     - bd07e9bf9f11dbb0, a28abe33f3d5c2a4, 858ab6e511c0b2d7
   * - ``dceg.shift.SS.lib``, ``TT``, ``FF``
     - 6c5bc2d7cc6c4c3d, deb18097a3579a88, deb79644fc62bf27
   * - ``dceg.func.850.sdc``, ``dceg.func.1000.sdc``
     - cac6e82b7c2f9580, 1c479ed66c02a4fc
   * - ``dceg.shift.850.sdc``, ``dceg.shift.1000.sdc``
     - 061fb97b80b67f2d, ae243ed269582a15
   * - ``dceg.SS.spef`` (TT and FF the same, one set of RC rules)
     - 73d6e84e62d9fbd9

The GDS of the views carries the date of its run, so its checksum changes
from run to run.

Not run in the release run
--------------------------

The bench regression (``make regression``, 1,200 of 1,200 on the working
tree with the same RTL and bench, ``runs/runs.csv``), the mutant draws with
``--seed 2`` and ``--seed 3`` (``runs/mutants.rst``) and the 1 GHz baseline
(``runs/grade_baseline.rst``) are not part of ``make signoff``.
