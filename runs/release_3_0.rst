Release 3.0
===========

Release 3.0 of ``dceg`` is commit a5456f9. It is a new layout of the RTL
with the ``STATUS`` clear rule of release 2.2 and the AXI handshake fix
(``doc/specification.rst``, sections STATUS clear and AXI handshake),
built by the locked flow and signed off at 850 MHz
(``signoff/dceg.toml``, level ``dceg``) and 1,000 MHz
(``signoff/dceg_1g.toml``, level ``dceg_1g``).

Run
---

On 2026-12-24, in a fresh clone of commit a5456f9 with an empty build
folder and only ``PATH``, ``HOME``, ``FLOW_HOME`` and ``PDK_ROOT`` in the
environment::

   make signoff SIGNOFF_FLAGS=--release

This is synthesis and the flow to GDS, both sign-off runs with
``--release``, the clock report and target checks at each grade, the
routed floorplan check, scan shift, the reset check on the routed and
synthesized netlists, the spare rules and the equivalence of the routed
netlist with the RTL, the views and their checks at both grades, and the
release proof against 2.2 with and without its valid rule. Make ended
with status 2 after 1,822 s, on the routed floorplan check alone. Both
sign-off reports have ``"release": true`` and their ``record`` check
passed 20 of 20 against ``runs/signoff.csv``. The result lines, in the
order of the run::

   SIGNOFF PASS dceg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dceg_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CHECK every target met
   CHECK every target met
   FAIL read_cut_3_4: 34 read nets cross x = 100.95 um in the north row (at most 32)
   CHECK FAIL: 1 checks failed on build/flow/11_final.def
   SCAN SHIFT PASS: 8 chains of 145 to 402 flops, at least 256 bits checked at each output
   RESET XCHECK PASS: outputs known from the 3rd edge of each reset, shown flops from the 5th, 15899 cycles checked, 12 beats
   RESET XCHECK PASS: outputs known from the 3rd edge of each reset, shown flops from the 5th, 15899 cycles checked, 12 beats
   spares: PASS
   PASS compare: every arc of all 48 groups of grade, mode, corner and arc kind within 5 ps
   PASS views: 0 checks failed
   prove_port: PROVED: release 2.2 (5be1597 with its eco/rtl.patch) and the checked-out RTL (rtl) equal at the 25 outputs of dceg_axi after a reset of 4 axi_clk cycles, with every valid held up to the reference's ready (8 s, build/prove_port/rule)
   prove_release_open: PASS: counterexample without the valid rule

The two ``CHECK every target met`` lines are ``make check_targets`` at 850
and at 1,000 MHz. ``spares: PASS`` is the spare rules of ``make equiv`` on
the routed netlist, after which the equivalence checker proved the
netlist with its spares equal to the RTL. Each of the four hand-off SDC
files passed its own check. The log had 241 lines starting with ``PASS``
and one with ``FAIL``, the read cut above. Every other item of the routed
floorplan check passed, the pins on their 1.3 boxes and the spare items
among them.

The read cut fails by two short nets of lane 3's state SRAM read logic,
``net5048`` (driven by ``rebuffer5168``, which timing repair added after
placement) and ``_19321_``, whose load ``_34558_`` reaches 0.11 um past
the boundary between the columns of lanes 3 and 4. The placed layout has
32 nets at every boundary (``make check_floorplan``). The nets were named
by a copy of ``scripts/check_floorplan.tcl`` that prints each cut's nets,
which was not kept.

The clone's synthesized netlist (MD5 70ee70902b5a39b6, first 16 digits
here and below) and final DEF (f15f8d55f7f134ba) are those of the working
build on which ``runs/signoff.csv`` was recorded, and the GDS digest with
the times zeroed, 646b0b70678558a8ebbbecfa506093eb
(``scripts/gds_digest.py``), is that of the working build too.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dceg`` (850 MHz)
     - ``dceg_1g`` (1,000 MHz)
     - release 2.2 (850, 1,000 MHz)
   * - setup at SS (func), worst path
     - +140.6 ps, ``out_ready`` to ``u_out.stall_q[9]``
     - +54.0 ps, lane 2's state SRAM read to
       ``g_lane[2].u_lane.e_count_next[0]``
     - +147.5, +42.1 ps
   * - hold (both modes, SS and FF)
     - +6.8 ps at FF, ``u_array.g_row[25].row_q[1]`` to the scan input of
       ``u_array.g_row[50].row_q[2]``
     - the same
     - +7.6 ps
   * - throughput, latency
     - 56 cycles, 15.18 M steps/s; 59 cycles
     - 56 cycles, 17.86 M steps/s; 59 cycles
     - the same
   * - power in the workload, IR drop VSS
     - 128.6 mW, 2.14%
     - 150.9 mW, 2.51%
     - 128.6 and 150.9 mW, 2.14% and 2.51%
   * - synthesized, placed cells
     - 18,953 (sign-off's count), 24,339
     - the same layout
     - 18,789, 24,533
   * - cell area (no taps, fill or decaps)
     - 3,344.4 um2
     - the same layout
     - 3,361.9 um2
   * - insertion ``clk``, ``axi_clk`` at SS; skew ``clk``
     - 279.9, 280.0 ps; 50.2 ps
     - the same tree
     - 282.3, 291.0 ps; 46.4 ps
   * - hold buffers, SLVT
     - 2.37% of cell area, 5.5% of cells
     - the same layout
     - 2.40%, 2.3%
   * - control-port read path at SS
     - +353.3 ps
     - +177.3 ps
     - +404.1, +228.1 ps
   * - spare groups, decaps
     - 62 groups of 806 cells, all free; 15,429 decaps of 2,915.7 um2
     - the same layout
     - 9 spares used; 15,575 decaps
   * - global route
     - overflow 0, tightest area 118% with 7.1% of the die over 100%
     - the same layout
     - 119%, 3.5%
   * - coverage, lines and branches
     - 489 and 233, 100%
     - the same RTL and bench
     - 486 and 229
   * - mutants (default draw)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - the same

Hand-off views
--------------

``make views`` wrote one set of views for both grades in ``build/views``.
MD5 of the views, first 16 digits:

.. list-table::
   :header-rows: 1

   * - view
     - MD5
   * - ``dceg.lef``
     - 021c4aaad86c8516
   * - ``dceg.v``
     - 8dec11e6f42aebd8
   * - ``dceg.gds``
     - 80e206ca621156f4 (holds its write time; see the digest above)
   * - ``dceg.SS.spef``, ``TT``, ``FF``
     - 7f6446a970d538cd (one set of RC rules serves every corner)
   * - ``dceg.func.SS.lib``, ``TT``, ``FF``
     - eef2d9da8289d2bb, 7ec5af063ccfc315, 9dbc13f134fc58a7
   * - ``dceg.shift.SS.lib``, ``TT``, ``FF``
     - b914ef122e38e4b6, 4bed024acb7b8fdb, 97853b8bc315a1fe
   * - ``dceg.func.850.sdc``, ``dceg.func.1000.sdc``
     - 388b42436356befe, 111e557f6cf3bf75
   * - ``dceg.shift.850.sdc``, ``dceg.shift.1000.sdc``
     - e2fa317ca9f58898, cf3226a984d75f78

The LEF is the one that ``runs/handoff_3_0.rst`` compared with 2.2's.
``compare_views`` found every arc of the 48 groups within 5 ps (worst
-1.1 ps, 850 MHz func TT hold at ``scan_in[6]``).

Not in this run
---------------

- The bench regression, the mutant draws with ``--seed 2`` and ``--seed
  3`` and the survivor proofs ran on the working tree of the same RTL and
  bench (``runs/bench_withdraw.rst``, ``runs/mutants_3_0.rst``).
- The release proof's faults (``make prove_release_faults``) and the
  whole-design attempt (``runs/prove_release_3_0.rst``).
- The comparison with the views of 2.2 (``runs/handoff_3_0.rst``).
- An earlier run of the same make target in a fresh clone of b8cd10f,
  with ``--record`` added, stopped both sign-off runs at once, since
  sign-off writes the record only in a run of its own; its own checks gave
  the same lines as above.
