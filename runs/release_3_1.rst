Release 3.1
===========

Release 3.1 of ``dceg`` is commit a30a517. It is a new layout of the RTL
of release 3.0, by a flow that holds each lane's read logic in its lane
column after the clock tree stage, the repair on global routes and the
routed repair too (``runs/lane_columns_3_1.rst``), signed off at 850 MHz
(``signoff/dceg.toml``, level ``dceg``) and 1,000 MHz
(``signoff/dceg_1g.toml``, level ``dceg_1g``). The RTL, synthesis script,
constraints, limits and SRAM models are those of 3.0.

Run
---

On 2026-12-24, in a fresh clone of commit a30a517 with an empty build
folder and only ``PATH``, ``HOME``, ``FLOW_HOME`` and ``PDK_ROOT`` in the
environment::

   make signoff SIGNOFF_FLAGS=--release

This is synthesis and the flow to GDS, both sign-off runs with
``--release``, the clock report and target checks at each grade, the
routed floorplan check, scan shift, the reset check on the routed and
synthesized netlists, the spare rules and the equivalence of the routed
netlist with the RTL, the views and their checks at both grades, and the
release proof against 2.2 with and without its valid rule. Make ended
with status 0 after 1,612 s. Both sign-off reports have ``"release":
true`` and their ``record`` check passed against ``runs/signoff.csv``.
The result lines, in the order of the run (the ``prove_port`` line
shortened at ``...``)::

   SIGNOFF PASS dceg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dceg_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CHECK every target met
   CHECK every target met
   CHECK PASS: build/flow/11_final.def
   SCAN SHIFT PASS: 8 chains of 145 to 402 flops, at least 256 bits checked at each output
   RESET XCHECK PASS: outputs known from the 3rd edge of each reset, shown flops from the 5th, 15899 cycles checked, 12 beats
   RESET XCHECK PASS: outputs known from the 3rd edge of each reset, shown flops from the 5th, 15899 cycles checked, 12 beats
   spares: PASS
   PASS compare: every arc of all 48 groups of grade, mode, corner and arc kind within 5 ps
   PASS views: 0 checks failed
   prove_port: PROVED: release 2.2 (5be1597 with its eco/rtl.patch) and the checked-out RTL (rtl) equal at the 25 outputs of dceg_axi after a reset of 4 axi_clk cycles, with every valid held up to the re...
   prove_release_open: PASS: counterexample without the valid rule

The two ``CHECK every target met`` lines are ``make check_targets`` at 850
and at 1,000 MHz, and ``CHECK PASS`` is the routed floorplan check, with
32 read nets at every lane boundary and across the drop::

   PASS read_cut_3_4: 32 read nets cross x = 100.95 um in the north row (at most 32)

``spares: PASS`` is the spare rules of ``make equiv`` on the routed
netlist, after which the equivalence checker proved the netlist with its
spares equal to the RTL. Each of the four hand-off SDC files passed its
own check. The log had 242 lines starting with ``PASS`` and none with
``FAIL``.

The clone's synthesized netlist (MD5 70ee70902b5a39b6, first 16 digits
here and below, that of 3.0) and final DEF (3219065b76be005b) are those of
the working build on which ``runs/signoff.csv`` was recorded, and the GDS
digest with the times zeroed, 0db089ccc5dbd75b1606f66978e1504d
(``scripts/gds_digest.py``), is that of the working build too.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dceg`` (850 MHz)
     - ``dceg_1g`` (1,000 MHz)
     - release 3.0 (850, 1,000 MHz)
   * - setup at SS (func), worst path
     - +129.7 ps, ``out_ready`` to ``u_out.stall_q[9]``
     - +37.4 ps, ``u_seq.last_step_q[1]`` to ``u_seq.sequence_q``
     - +140.6, +54.0 ps
   * - setup at TT, FF (func)
     - +238.0, +294.6 ps
     - +159.4, +216.0 ps
     - +244.7, +299.1; +166.0, +220.5 ps
   * - hold (both modes, SS and FF)
     - +6.9 ps at FF, ``u_array.g_row[25].row_q[1]`` to the scan input of
       ``u_array.g_row[50].row_q[2]``
     - the same
     - +6.8 ps, the same path
   * - throughput, latency
     - 56 cycles, 15.18 M steps/s; 59 cycles
     - 56 cycles, 17.86 M steps/s; 59 cycles
     - the same
   * - power in the workload; IR drop VDD, VSS
     - 128.6 mW; 1.71%, 2.14%
     - 150.9 mW; 2.01%, 2.51%
     - the same
   * - synthesized, placed cells
     - 18,953 (sign-off's count), 24,330
     - the same layout
     - 18,953, 24,339
   * - cell area (no taps, fill or decaps)
     - 3,345.2 um2
     - the same layout
     - 3,344.4 um2
   * - insertion ``clk``, ``axi_clk`` at SS; skew ``clk`` at SS
     - 281.4, 280.1 ps; 50.1 ps
     - the same tree
     - 279.9, 280.0 ps; 50.2 ps
   * - hold buffers, SLVT
     - 2.38% of cell area (966 cells), 5.2% of cells (1,256)
     - the same layout
     - 2.37%, 5.5%
   * - control-port read path at SS
     - +410.5 ps
     - +234.5 ps
     - +353.3, +177.3 ps
   * - read nets across lane boundaries, routed
     - 32 at every boundary and across the drop
     - the same layout
     - 34 at lanes 3 and 4
   * - spare groups, decaps
     - 62 groups of 806 cells, all free; 15,426 decaps of 2,915.0 um2
     - the same layout
     - 62, all free; 15,429 decaps
   * - global route
     - overflow 0, tightest area 117% with 7.3% of the die over 100%
     - the same layout
     - 118%, 7.1%
   * - LVS opens, DRC
     - 0 of 25,033 nets open, 0 shorts; ``drc`` 0 violations beyond the
       stock classes
     - the same
     - 0 of 25,042
   * - coverage, lines and branches
     - 489 and 233, 100%
     - the same RTL and bench
     - the same
   * - mutants (default draw)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - the same

The setup and hold figures are those of the sign-off reports
(``report.json`` and ``timing/func/*/setup.rpt``, ``hold.rpt``); the
clock, hold-buffer, SLVT and read-path figures of
``build/flow/check_targets_850.rpt`` and ``check_targets_1000.rpt``; the
read cuts and spares of ``check_floorplan_routed.rpt``; the decaps of
``11_final_decaps.rpt``; the global route of
``logs/8_global_route.log``. The worst setup path at 1,000 MHz moved from
lane 2's state SRAM read (3.0) to the sequence check's compare of the step
number; both are inside the core.

Hand-off views
--------------

``make views`` wrote one set of views for both grades in ``build/views``.
MD5 of the views, first 16 digits:

.. list-table::
   :header-rows: 1

   * - view
     - MD5
   * - ``dceg.lef``
     - 9bc6b89bc27a5b33
   * - ``dceg.v``
     - 0d6aa202f63c2c28
   * - ``dceg.gds``
     - 05f991b79a3a5f59 (holds its write time; see the digest above)
   * - ``dceg.SS.spef``, ``TT``, ``FF``
     - 5bd81af889a134ef (one set of RC rules serves every corner)
   * - ``dceg.func.SS.lib``, ``TT``, ``FF``
     - b2739c64af56803c, 34e9fff96857b621, 7be95565b6102eaf
   * - ``dceg.shift.SS.lib``, ``TT``, ``FF``
     - 9464152528ee86bb, 395f313e95d3adaa, 44d1cef68c60e960
   * - ``dceg.func.850.sdc``, ``dceg.func.1000.sdc``
     - a9f0d5d83d5cbb54, 68a185110c2843aa
   * - ``dceg.shift.850.sdc``, ``dceg.shift.1000.sdc``
     - 61cc0ca1770ce5ee, ab04396e12df6755

These are the views that ``runs/handoff_3_1.rst`` compared with 3.0's.
``compare_views`` found every arc of the 48 groups within 5 ps (worst
-1.0 ps, 850 MHz func FF hold at ``scan_in[6]``).

Not in this run
---------------

- The bench regression, the mutant draws with ``--seed 2`` and ``--seed
  3`` and their survivor proofs: the RTL and bench are those of 3.0, on
  which they ran (``runs/bench_withdraw.rst``, ``runs/mutants_3_0.rst``).
  They were not run again.
- The release proof's faults and the whole-design attempt
  (``runs/prove_release_3_0.rst``), on the same RTL.
- The comparison with the views of 3.0 (``runs/handoff_3_1.rst``).

An earlier run of the same target in a fresh clone of 08abdb8, the
commit before the integration notes, the README and the pending row's
figures of 3.1, gave the same result lines, the same 242 ``PASS`` lines
and no ``FAIL``, the same netlist, DEF, GDS digest and views but the GDS
view's write time, and ended with status 0 after 1,674 s. The run above
was made on a30a517 so that the release commit holds the pending row that
sign-off reads with its 3.1 figures.
