Release 2.1
===========

Release 2.1 of ``dceg`` is commit 346a244. It adds spare groups and decaps
to the layout of release 2.0 and signs the one layout off again at 850 MHz
(``signoff/dceg.toml``, level ``dceg``) and 1,000 MHz
(``signoff/dceg_1g.toml``, level ``dceg_1g``). The layout runs are in
``runs/spares_2_1.rst``.

Run
---

On 2026-12-22, in a fresh clone of commit 346a244 with an empty build
folder and only ``PATH``, ``HOME``, ``FLOW_HOME`` and ``PDK_ROOT`` in the
environment::

   make signoff SIGNOFF_FLAGS=--release

This is synthesis and the flow to GDS, ``signoff run signoff/dceg.toml -j 8
--release``, ``signoff run signoff/dceg_1g.toml -j 8 --release``, the clock
report and target checks at each grade, the routed floorplan check with the
spare items, scan shift, the reset check on the routed and synthesized
netlists, the spare rules and the equivalence of the routed netlist with
the RTL, the views and their checks at both grades, and the proof against
release 1.3. Make ended with status 0 after 1,749 s. Both sign-off reports
have ``"release": true``. The result lines of each step, in the order of the
run (command echoes and the per-item lines between them left out)::

   SIGNOFF PASS dceg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dceg_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CHECK every target met
   CHECK every target met
   CHECK PASS: build/flow/11_final.def
   SCAN SHIFT PASS: 8 chains of 145 to 402 flops, at least 256 bits checked at each output
   RESET XCHECK PASS: outputs known from the 3rd edge of each reset, 15899 cycles checked, 12 beats
   RESET XCHECK PASS: outputs known from the 3rd edge of each reset, 15899 cycles checked, 12 beats
   spares: PASS
   PASS compare: every arc of all 48 groups of grade, mode, corner and arc kind within 5 ps
   PASS views: 0 checks failed
   prove_release: PROVED: release 1.3 (1c85056 with its eco/rtl.patch) and the checked-out RTL (rtl) equal after a reset of 6 axi_clk cycles, 144 ports compared (376 s, build/prove_release)

The two ``CHECK every target met`` lines are ``make check_targets`` at 850
and at 1,000 MHz. ``spares: PASS`` is the spare rules of ``make equiv`` on
the routed netlist (806 cells in 62 groups, 62 spare flops on the chains,
32 of them through repeaters), after which the equivalence checker proved
the netlist with its spares equal to the RTL in 6 s. Between the views and
the proof, each of the four hand-off SDC files passed its own check. The
log had 242 lines starting with ``PASS`` and none with ``FAIL``.

The routed floorplan check gave these spare lines::

   PASS spare_grid: 11 x 7 grid of 12.40 x 12.19 um, 85 points, 62 groups and 23 points without room in their cell; 23 groups moved off a point without room, the farthest centre 6.00 um from its point (spare_x02_y01); ...; 0 points with room and no group, 0 centres outside their cell, 0 groups or cells off the grid
   PASS spare_mix: 806 cells in 62 groups of 13 (aoi buf flop inv_l inv_r nand_l nand_r nor_a nor_b oai tie_hi tie_lo xor); 0 faults
   NOT JUDGED spare_size: 62 groups, 806 cells of 71.4 um2, 2.12% of the standard-cell area (3361.9 um2) and 3.29% of the 24533 placed cells (taps, fill and decaps left out of both)
   PASS spare_dont_touch: 744 combinational and tie spares dont_touch, spare flops free, read from the database build/flow/11_final.odb; 0 faults
   PASS spare_clocks: 62 spare flops, each on its region's clock (reached from its port through 7 to 10 buffers and no clock gate); 0 faults
   PASS spare_chain: 62 spare flops on a chain of their clock, SE on scan_en, QN to one scan input or scan-out only (32 through repeaters); 0 faults
   PASS spare_register_reach: 2900 registers, the farthest 8.61 um from a group centre (u_array.g_row\[39\].row_q\[8\]$_SDFF_PP0_), at most 9.0 um

The clone's synthesized netlist (MD5 dc3f7bee9a4c4de2..., that of 2.0) and
final DEF (269351e1b855e401...) are those of the working build on which
``runs/signoff.csv`` was recorded, and both record checks passed 20 of 20.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dceg`` (850 MHz)
     - ``dceg_1g`` (1,000 MHz)
     - release 2.0 (850, 1,000 MHz)
   * - setup at SS (func), worst path
     - +147.4 ps, ``out_ready`` to ``u_out.stall_q[22]``
     - +42.1 ps, ``u_seq.last_step_q[1]`` to ``u_seq.sequence_q``
     - +118.1, +39.4 ps
   * - hold (both modes, SS and FF)
     - +7.5 ps at FF, ``scan_in[6]`` to the scan input of
       ``g_lane[9].u_lane.w_count_next[1]``
     - the same
     - +6.6 ps
   * - throughput, latency
     - 56 cycles, 15.18 M steps/s; 59 cycles
     - 56 cycles, 17.86 M steps/s; 59 cycles
     - the same
   * - power in the workload, IR drop VSS
     - 128.58 mW, 2.14%
     - 150.88 mW, 2.51%
     - 128.46 and 150.73 mW, 2.14% and 2.51%
   * - synthesized, placed cells
     - 18,902 (sign-off's count), 24,533
     - the same layout
     - 18,902, 23,610
   * - cell area (no taps, fill or decaps)
     - 3,361.9 um2
     - the same layout
     - 3,288.5 um2
   * - insertion ``clk``, ``axi_clk`` at SS; skew ``clk``
     - 282.3, 291.0 ps; 46.4 ps
     - the same tree
     - 276.3, 277.7 ps; 49.6 ps
   * - hold buffers, SLVT
     - 2.40% of cell area, 2.3% of cells
     - the same layout
     - 2.41%, 3.0%
   * - control-port read path at SS
     - +404.0 ps
     - +228.0 ps
     - +395.8, +219.8 ps
   * - spare groups, decaps
     - 62 groups of 806 cells, 15,575 decaps of 2,888.7 um2
     - the same layout
     - none
   * - coverage, lines and branches
     - 481 and 229, 100%
     - the same RTL and bench
     - the same
   * - mutants (default draw)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - the same
   * - stock-class DRC markers in the 36 windows
     - 27,710
     - 27,710
     - 27,852

The die is 140.724 x 89.640 um in both reports, every pin is at its release
1.3 place (``pin_positions`` of the routed floorplan check), and the SRAMs
stand where 2.0 put them. Sign-off's ``placement``, ``routing``, ``drc`` and
``lvs`` passed at both grades on the filled layout, decaps included.

Hand-off views
--------------

``make views`` wrote one set of views for both grades in ``build/views``.
The netlist view holds the spares and no decaps or fillers. MD5 of the
views, first 16 digits:

.. list-table::
   :header-rows: 1

   * - view
     - MD5
   * - ``dceg.lef``
     - 6ab32e22166fa6ed
   * - ``dceg.v``
     - c46584933434cb96
   * - ``dceg.gds``
     - edc0b5c8c003ba01
   * - ``dceg.func.SS.lib``, ``TT``, ``FF``
     - ced1c3409de96342, 402122dd183b790c, ea9ffb05ad2416fc
   * - ``dceg.shift.SS.lib``, ``TT``, ``FF``
     - c646d9d20cec1ba7, a03e248cb20e53be, b0f3887f01627fc9
   * - ``dceg.func.850.sdc``, ``dceg.func.1000.sdc``
     - 7ed9de69536a3cba, 9c63895b8e112698
   * - ``dceg.shift.850.sdc``, ``dceg.shift.1000.sdc``
     - 7a3dfba08b5b1c32, eaa8fc85da87c005

The MD5 of ``dceg.gds`` holds the time at which the file was written, so
no rebuild can match it. The digest with the times zeroed,
dc805e2536a44b9053a5646325045806 (``scripts/gds_digest.py``,
``runs/gds_digest.rst``), is reproduced by every rebuild, the 2.2 release
run's included, and every other view above was rebuilt byte for byte
there (``runs/release_2_2.rst``).

``compare_views`` found every arc of the 48 groups within 5 ps (worst
+1.4 ps, 850 MHz func FF setup at ``scan_in[4]``).

Not in this run
---------------

- The mutant draws with ``--seed 2`` and ``--seed 3``, the bench
  regression and the survivor proofs ran on the working tree of the same
  RTL and bench (``runs/mutants.rst``, ``runs/regression.rst``,
  ``runs/mutant_proofs.rst``).
- The faults of the floorplan check and the spare rules
  (``runs/check_spares.rst``, ``runs/equiv_spares.rst``).
