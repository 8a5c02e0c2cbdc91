Release 2.2 sign-off run
========================

Release 2.2 is commit 5be1597. The release run was made in a fresh clone of
that commit, with an empty build folder and only ``PATH``, ``HOME``,
``FLOW_HOME`` and ``PDK_ROOT`` in the environment::

   git clone /work/main rel26 && cd rel26 && ln -s /var/cache/rel26 build
   env -i PATH=... HOME=/root FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk \
     make signoff SIGNOFF_FLAGS=--release

It rebuilt synthesis and the 2.1 layout, signed it off at both grades with
the own checks of 2.1, then built the patched copy, its synthesis and the
ECO'd layout, signed that off at both grades and ran the own checks of
the ECO'd layout. It ended with exit 0 after 3,305 s (2026-12-23, 08:29 to
09:24). No other job ran on the machine in that time.

Commit 5be1597 follows the fourth release run of 2.2 (commit ecc540a,
section Earlier release runs). The RTL patch, the bench, the 2.1 design
and the mapping are those of ecc540a. It changes:

- the ECO's routing (``eco/eco.tcl``, section KEEP-OUT): blockages keep
  the router out of M2 to M6 inside the control corner wherever a band
  around the obstructions of the 2.1 abstract does not reach
  (``scripts/lef_keepout.py``), so that the 19 rerouted nets take other
  tracks and the abstract written from the result blocks nothing that
  2.1's leaves free (``runs/eco_w1c.rst``, section Keep-out);
- the 2.2 hand-off LEF, which is now 2.1's file, kept once the abstract
  written from the ECO'd database has its size and pins and blocks no area
  that 2.1's leaves free (``views.mk``, ``VIEW_LEF_KEEP``;
  ``scripts/lef_compare.py --covered``, ``runs/lef_compare_2_2.rst``);
- the ECO step's inputs, which now include the 2.1 abstract.

So the ECO'd layout, its GDS, parasitics, timing models and hand-off SDC
differ from ecc540a's; its cells, connections and netlist do not. The
fault targets ``make eco_bench_faults`` and ``make eco_script_faults`` and
the bench regressions are not part of ``make signoff``; they ran on the
working tree or a clone of it (``runs/eco_bench_faults_2_2.rst``,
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
     - +147.5 / +253.6 / +309.8
     - +7.6
     - cells added, removed, moved, resized 0; nets rerouted 19 (at most 20)
   * - ``dceg_w1c_1g`` (2.2, 1,000 MHz)
     - SIGNOFF PASS, 30 passed, record 20 of 20, frozen 13 of 13
     - +42.1 / +174.9 / +231.1
     - +7.6
     - the same

The slacks are the figures of each level's ``report.json`` in
``build/signoff`` (mode ``func``; hold at FF, the least of both modes).
Sign-off's lines::

   SIGNOFF PASS dceg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dceg_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dceg_w1c: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dceg_w1c_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every frozen kind of both ECO levels reported 0 changes: ports, pins, pin
order, outline, placement, base layers, clock tree and the layers V6, M7,
V7, M8, V8 and M9. Sign-off's default mutant draw caught 30 of 30 and 20
of 20 at every level. Power (128.6 mW at 850 MHz, 150.9 mW at 1,000 MHz)
and static drop (2.14% and 2.51%, worst rail) are those of 2.1 to the
figures given.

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
  (2.1: 5 s; 2.2, against the patched RTL with the used list: 13 s);
- views, the models against flat timing (every arc within 5 ps, worst
  +1.4 ps, 850 MHz func FF setup at ``scan_in[4]``, for each release),
  the hand-off SDC checks of both modes at both grades, and
  ``check_views``; for 2.2 also ``lef_compare --covered`` on the written
  abstract (``PASS``, 0 um2 outside 2.1's on every layer, 0.09 um2 less
  on M3 and 0.01 um2 less on M4), the same comparison with the control
  corner, ``eco_views: the hand-off LEF is 2.1's``, and ``lib_compare:
  PASS: same cells, pins and arcs`` for all six Liberty models, the
  largest change +0.61 ps at SS, +0.39 ps at TT and +0.24 ps at FF
  (``runs/lib_compare_2_2.rst``);
- ``make prove_release``: the 2.1 RTL equal to release 1.3's patched RTL
  at 144 ports (281 s);
- ``make prove_eco``: the patched RTL equal to 2.1 at 144 ports under the
  rule that no write sets ``STATUS`` bits [3:1] (521 s), and
  ``make prove_eco_open``: a counterexample without the rule in
  ``axi_clk`` cycle 14, step 2 of 4 (844 s);
- the ECO's start check against ``eco/start.md5`` (silent when it passes);
- ``make eco_timing_report``, which wrote ``runs/eco_timing_2_2.rst``, and
  ``eco_diff: PASS: 13 registers changed, 3 new, 0 not explained, 0 spare
  flags`` (192 s), which wrote ``doc/eco_mapping_2_2.rst``. After the run
  ``git status`` in the clone was clean, so both generated files came out
  byte for byte as committed.

Reproduction
------------

The final DEFs equal those of the working build:
``build/flow/11_final.def`` MD5 269351e1b855e401 (the 2.1 release's) and
``build/eco/flow/12_w1c.def`` MD5 10342c28686c90f6, that of the
``make eco_layout`` run with the keep-out (``runs/eco_w1c.rst``). The GDS
files give the digests with times zeroed of ``scripts/gds_digest.py``:
dc805e2536a44b9053a5646325045806 for 2.1 (the same as every earlier run)
and 2e68cc2ba2ef26c11361618b7b22c801 for 2.2, the same as the working
build (``runs/eco_gds_2_2.rst``). The plain MD5 of a GDS file is not
reproducible, because the file holds the time at which it was written
(``runs/gds_digest.rst``).

The ECO stage starts only from that layout: ``eco/start.md5`` holds the
MD5 of ``11_final.def`` (the 2.1 release record's), ``11_final.odb`` and
``11_final.spef`` as the first run rebuilt them, and make stops before the ECO when the frozen flow's folder holds
other files. On a copy of the folder with one blank line added to the
DEF, ``make build/startcheck/eco/12_w1c.sum ECO_START_DIR=build/startcheck
ECO_FLOW=build/startcheck/eco`` stopped with::

   md5sum: WARNING: 1 computed checksum did NOT match
   ECO start: build/startcheck does not hold the released 2.1 layout of eco/start.md5

(that check was run on an earlier working tree; the rule and
``eco/start.md5`` are unchanged since).

Hand-off views
--------------

The views of the ECO'd layout are in ``build/eco/views``, those of 2.1 in
``build/views``. The 2.1 views of this run equal the 2.1 release record's
(``runs/release_2_1.rst``) but for the GDS, whose digest with times zeroed
is equal. The 2.2 views equal those of the working build
(``make eco_views`` on the working tree whose changes ed28b66 committed). MD5, first 16 digits:

.. list-table::
   :header-rows: 1

   * - view
     - 2.2 (``build/eco/views``)
   * - ``dceg.lef``
     - 6ab32e22166fa6ed, 2.1's file
   * - ``dceg.v``
     - 1b2b5c4aa22ff4d4, the same as ecc540a's
   * - ``dceg.gds``
     - digest with times zeroed 2e68cc2ba2ef26c11361618b7b22c801
   * - ``dceg.SS.spef``, ``TT``, ``FF`` (one extraction)
     - df4f5ebc83f79cf4 each
   * - ``dceg.func.SS.lib``, ``TT``, ``FF``
     - 53e418243a42e7ce, 7f0a96cf6dfaf36c, 5f94a83a1a69c3f8
   * - ``dceg.shift.SS.lib``, ``TT``, ``FF``
     - ee9ccdad3654560f, cfcc5b4c3a6e5620, d46ed043b257da73
   * - ``dceg.func.850.sdc``, ``dceg.func.1000.sdc``
     - ce091a1f70d0fd92, 340fa5e967ae0f17
   * - ``dceg.shift.850.sdc``, ``dceg.shift.1000.sdc``
     - b6be0282a898b90b, 69f1a5a1c5be1b8e

Not part of this run: the bench regressions of both releases, the mutant
draws other than sign-off's default and the mutant proofs, which ran on the
working tree (``runs/eco_bench_2_2.rst``, ``runs/eco_mutants_2_2.rst``) on
the bench and RTL of this commit.

Earlier release runs
--------------------

The fourth release run of 2.2, in a fresh clone of ecc540a on 2026-12-23,
ended with exit 0 after 4,251 s (05:41 to 06:52) with no other job on the
machine, and gave the same four verdicts as the run above. Its ECO was
routed without the keep-out, so its 2.2 figures differ: setup +148.2 /
+254.3 / +309.7 ps at 850 MHz and +42.1 / +175.6 / +231.0 ps at 1,000 MHz,
hold +7.4 ps, 19 nets rerouted, 12_w1c.def MD5 f47c62043bccaf73, GDS
digest 6fca6a5da68a4c7f647e3e585cd1f42b, and a 2.2 abstract of its own
(MD5 913fdb549f18e639) that blocked 14.15 um2 more than 2.1's on M3 to M5
(``runs/lef_compare_2_2.rst``). Its 2.1 figures, DEF and views equal
those above. Its ``prove_release`` took 322 s, ``prove_eco`` 677 s,
``prove_eco_open`` 1,133 s and ``eco_diff`` 224 s, and the equivalence
checks 7 s and 20 s. Commit ecc540a had added, after the third run, the
W1C test cases with a second sticky bit set, responses held for
``s_axi_bready`` and dropped W1Cs of bit 4, four checks of the ECO
script, the area comparison of the abstracts, and the used-list check of
the timing record.


The third release run of 2.2, in a fresh clone of 612480d on 2026-12-23,
ended with exit 0 after 3,512 s (01:22 to 02:21) with no other job on the
machine, and gave the same four verdicts, slacks, frozen items, ECO goals,
final DEFs, views and GDS digests as the fourth run. Its ``prove_release``
took 286 s, ``prove_eco`` 641 s, ``prove_eco_open`` 951 s and
``eco_diff`` 193 s, and the equivalence checks 5 s and 16 s. Its bench was
the W1C test before the two-bit cases, and its ECO script, abstract
comparison and timing record lacked the checks listed at the top.

The second release run of 2.2, in a fresh clone of 3fad0a6 on
2026-12-22, ended with exit 0 after 3,384 s (22:44 to 23:41) with no other
job on the machine, and gave the same four verdicts, slacks, frozen items,
ECO goals, final DEFs, views and GDS digests as the fourth run. Its
``prove_release`` took 287 s, ``prove_eco`` 592 s, ``prove_eco_open``
910 s and ``eco_diff`` 174 s. Its own checks were those above but for the
undriven-input rule of the floorplan check and ``lib_compare``.

The first release run of 2.2, in a fresh clone of 2613fdd, ended with exit
0 after 3,118 s, with the same four verdicts, slacks, frozen items, ECO
goals and final DEFs as the later runs. Commit 3fad0a6 then added the W1C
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
