Release 2.2 sign-off run
========================

Release 2.2 is commit ecc540a. The release run was made in a fresh clone of
that commit, with an empty build folder and only ``PATH``, ``HOME``,
``FLOW_HOME`` and ``PDK_ROOT`` in the environment::

   git clone /work/main rel25 && cd rel25 && ln -s /var/cache/rel25 build
   env -i PATH=... HOME=/root FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk \
     make signoff SIGNOFF_FLAGS=--release

It rebuilt synthesis and the 2.1 layout, signed it off at both grades with
the own checks of 2.1, then built the patched copy, its synthesis and the
ECO'd layout, signed that off at both grades and ran the own checks of
the ECO'd layout. It ended with exit 0 after 4,251 s (2026-12-23, 05:41 to
06:52). No other job ran on the machine in that time.

Commit ecc540a follows the third release run of 2.2 (commit 612480d,
section Earlier release runs). The RTL patch, the 2.1 design and the
layouts are those of 612480d. It changes:

- the W1C test of the patched bench (``eco/bench.patch``), which gained
  cases with a second sticky bit set, responses held for
  ``s_axi_bready`` until an AXI reset, and dropped W1Cs of bit 4
  (``runs/eco_bench_2_2.rst``); sign-off's bench, coverage and mutant
  checks of ``dceg_w1c`` and ``dceg_w1c_1g`` run it;
- four checks of the ECO script (``eco/eco.tcl``): a used spare flop's
  unconnected pin and its output's scan net, the antenna count, and a net
  rerouted without changed pins or left without a wire
  (``runs/eco_w1c.rst``, section Further checks of the ECO script);
- ``scripts/lef_compare.py``, which gives the area that each layer of the
  2.2 abstract blocks more or less than 2.1's and fails on growth outside
  the control corner (``runs/lef_compare_2_2.rst``);
- ``scripts/eco_timing_report.py``, which fails a used list that differs
  from the ECO step's mapping (``runs/eco_timing_faults_2_2.rst``).

The fault targets ``make eco_bench_faults`` and ``make eco_script_faults``
and the bench regressions are not part of ``make signoff``; they ran on
the working tree or a clone of it (``runs/eco_bench_faults_2_2.rst``,
``runs/eco_w1c.rst``, ``runs/eco_bench_2_2.rst``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS / TT / FF (ps)
     - hold (ps)
     - ECO goals
   * - ``dceg`` (2.1, 850 MHz)
     - SIGNOFF PASS, 29 passed, record 20 of 20
     - +147.4 / +254.4 / +309.7
     - +7.5
     - not an ECO level
   * - ``dceg_1g`` (2.1, 1,000 MHz)
     - SIGNOFF PASS, 29 passed, record 20 of 20
     - +42.1 / +175.7 / +231.0
     - +7.5
     - not an ECO level
   * - ``dceg_w1c`` (2.2, 850 MHz)
     - SIGNOFF PASS, 30 passed, record 20 of 20, frozen 13 of 13
     - +148.2 / +254.3 / +309.7
     - +7.4
     - cells added, removed, moved, resized 0; nets rerouted 19 (at most 20)
   * - ``dceg_w1c_1g`` (2.2, 1,000 MHz)
     - SIGNOFF PASS, 30 passed, record 20 of 20, frozen 13 of 13
     - +42.1 / +175.6 / +231.0
     - +7.4
     - the same

Sign-off's lines::

   SIGNOFF PASS dceg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dceg_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dceg_w1c: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dceg_w1c_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every frozen kind of both ECO levels reported 0 changes: ports, pins, pin
order, outline, placement, base layers, clock tree and the layers V6, M7,
V7, M8, V8 and M9.

Own checks
----------

Each of these passed, for 2.1 and then for the ECO'd layout (the
``eco_`` targets):

- target checks at 850 and 1,000 MHz (``CHECK every target met`` four
  times) and clock reports at both grades;
- the routed floorplan check (``CHECK PASS`` on ``build/flow/11_final.def``
  and, with ``eco/spares_used.txt``, on the ECO'd layout);
- scan shift through all eight chains (``SCAN SHIFT PASS``) on both
  routed netlists;
- the four-state reset check on the routed and synthesized netlists, the
  2.2 ones with the shown flops known from the 5th edge;
- equivalence of the routed netlist with the RTL, after the spare rules
  (2.1: 7 s; 2.2, against the patched RTL with the used list: 20 s);
- views, the models against flat timing (every arc within 5 ps, worst
  +1.4 ps), the hand-off SDC checks of both modes at both grades, and
  ``check_views``; for 2.2 also ``lef_compare: PASS: same macro header and
  pins, obstructions differ`` (M3 to M5) and ``lib_compare: PASS: same
  cells, pins and arcs`` for all six Liberty models, the largest change
  +0.21 ps at SS, +0.14 ps at TT and +0.09 ps at FF;
- ``make prove_release``: the 2.1 RTL equal to release 1.3's patched RTL
  at 144 ports (322 s);
- ``make prove_eco``: the patched RTL equal to 2.1 at 144 ports under the
  rule that no write sets ``STATUS`` bits [3:1] (677 s), and
  ``make prove_eco_open``: a counterexample without the rule in
  ``axi_clk`` cycle 14, step 2 of 4 (1,133 s);
- the ECO's start check against ``eco/start.md5`` (silent when it passes);
- ``make eco_timing_report``, which wrote ``runs/eco_timing_2_2.rst``, and
  ``eco_diff: PASS: 13 registers changed, 3 new, 0 not explained, 0 spare
  flags`` (224 s), which wrote ``doc/eco_mapping_2_2.rst``. After the run
  ``git status`` in the clone was clean, so both generated files came out
  byte for byte as committed.

Reproduction
------------

The final DEFs equal those of the working build and of the earlier runs:
``build/flow/11_final.def`` MD5 269351e1b855e401 (the 2.1 release's) and
``build/eco/flow/12_w1c.def`` MD5 f47c62043bccaf73
(``runs/eco_gds_2_2.rst``). The GDS files give the
digests with times zeroed of ``scripts/gds_digest.py``:
dc805e2536a44b9053a5646325045806 for 2.1 and
6fca6a5da68a4c7f647e3e585cd1f42b for 2.2, the same as the working build
and the earlier runs.
The plain MD5 of a GDS file is not reproducible, because the file holds
the time at which it was written (``runs/gds_digest.rst``).

The ECO stage starts only from that layout: ``eco/start.md5`` holds the
MD5 of ``11_final.def`` (the 2.1 release record's), ``11_final.odb`` and
``11_final.spef`` as the first run rebuilt them, and make stops before the ECO when the frozen flow's folder holds
other files. On a copy of the folder with one blank line added to the
DEF, ``make build/startcheck/eco/12_w1c.sum ECO_START_DIR=build/startcheck
ECO_FLOW=build/startcheck/eco`` stopped with::

   md5sum: WARNING: 1 computed checksum did NOT match
   ECO start: build/startcheck does not hold the released 2.1 layout of eco/start.md5

Hand-off views
--------------

The views of the ECO'd layout are in ``build/eco/views``, those of 2.1 in
``build/views``. The 2.1 views of this run equal the 2.1 release record's
(``runs/release_2_1.rst``) but for the GDS, whose digest with times zeroed
is equal. The 2.2 views equal those of the earlier runs. MD5, first 16
digits:

.. list-table::
   :header-rows: 1

   * - view
     - 2.2 (``build/eco/views``)
   * - ``dceg.lef``
     - 913fdb549f18e639
   * - ``dceg.v``
     - 1b2b5c4aa22ff4d4
   * - ``dceg.gds``
     - digest with times zeroed 6fca6a5da68a4c7f647e3e585cd1f42b
   * - ``dceg.SS.spef``, ``TT``, ``FF`` (one extraction)
     - 3b91d725905ba1f5 each
   * - ``dceg.func.SS.lib``, ``TT``, ``FF``
     - efcb7ec1735c4a03, c8202b56d0a874e5, db9f368f0c345f9e
   * - ``dceg.shift.SS.lib``, ``TT``, ``FF``
     - 024570fe7504397b, 792866f379ffb904, 3b17190019ccee1a
   * - ``dceg.func.850.sdc``, ``dceg.func.1000.sdc``
     - 9d7d12dca0a61d12, 162fc32fe4a56a39
   * - ``dceg.shift.850.sdc``, ``dceg.shift.1000.sdc``
     - 92063078a6cb17f3, 46329da2219fd6ac

Not part of this run: the bench regressions of both releases, the mutant
draws other than sign-off's default and the mutant proofs, which ran on the
working tree (``runs/eco_bench_2_2.rst``, ``runs/eco_mutants_2_2.rst``).

Earlier release runs
--------------------

The third release run of 2.2, in a fresh clone of 612480d on 2026-12-23,
ended with exit 0 after 3,512 s (01:22 to 02:21) with no other job on the
machine, and gave the same four verdicts, slacks, frozen items, ECO goals,
final DEFs, views and GDS digests as the run above. Its ``prove_release``
took 286 s, ``prove_eco`` 641 s, ``prove_eco_open`` 951 s and
``eco_diff`` 193 s, and the equivalence checks 5 s and 16 s. Its bench was
the W1C test before the two-bit cases, and its ECO script, abstract
comparison and timing record lacked the checks listed at the top.

The second release run of 2.2, in a fresh clone of 3fad0a6 on
2026-12-22, ended with exit 0 after 3,384 s (22:44 to 23:41) with no other
job on the machine, and gave the same four verdicts, slacks, frozen items,
ECO goals, final DEFs, views and GDS digests as the run above. Its
``prove_release`` took 287 s, ``prove_eco`` 592 s, ``prove_eco_open``
910 s and ``eco_diff`` 174 s. Its own checks were those above but for the
undriven-input rule of the floorplan check and ``lib_compare``.

The first release run of 2.2, in a fresh clone of 2613fdd, ended with exit
0 after 3,118 s, with the same four verdicts, slacks, frozen items, ECO
goals and final DEFs as the runs above. Commit 3fad0a6 then added the W1C
test's reads at every edge the port allows (``eco/bench.patch``), the
spare rules for a used flop's clock and for ties through repeaters, the
reset check's spare names from ``eco/spares_used.txt``, the ECO's start
check against ``eco/start.md5``, and two own checks in ``make
eco_checks``: the timing record (``make eco_timing_report``) and the
mapping from the netlists (``make eco_diff``). The other work on the machine in
that time was one mutant proof job (at most 8 threads) and, from 20:14 to
20:16, one seed-3 mutant draw with four jobs (``seed3_quiet_a`` in
``runs/eco_mutants_2_2.rst``). Its ``prove_release`` took 295 s,
``prove_eco`` 530 s and ``prove_eco_open`` 762 s.
