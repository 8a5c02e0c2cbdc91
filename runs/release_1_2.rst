Release 1.2
===========

Release 1.2 of ``dceg`` is commit 57dfe8c. Its RTL logic, constraints and
layout scripts are those of release 1.1 (commit 0a9a746). The read tap
moved to a file of its own, and the synthesized netlist reads byte for byte
as 1.1's. The release changes the testbench, the directed cases, the
interface specification's section on the state word, the regression target
and the records. Commits after it change only ``README.md`` and ``runs/``.

Run
---

On 2026-12-21, in a fresh clone of commit 57dfe8c with an empty build
folder::

   make signoff SIGNOFF_FLAGS=--release

This is synthesis, the flow to GDS, ``signoff run signoff/dceg.toml -j 8
--release``, the own clock report and target checks, scan shift, the reset
check from X, ``make -j 4 views compare_views``, ``check_handoff``,
``check_views`` and the proof against release 1.0. Make ended with status 0
after 1,122 s. Sign-off's report has ``"release": true``. Paths in the
lines below are given relative to the clone::

   PASS  bench        14 of 14 items passed, 317 s
   PASS  gatesim      20 of 20 items passed, 349 s
   PASS  drc          3 of 3 items passed, 362 s
   PASS  mutants      2 of 2 items passed, 369 s
   PASS  power        4 of 4 items passed, 455 s
   PASS  ir           2 of 2 items passed, 485 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dceg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CHECK every target met
   SCAN SHIFT PASS: 8 chains of 136 to 394 flops, at least 256 bits checked at each output
   RESET XCHECK PASS: outputs known from the 3rd edge of each reset, 15873 cycles checked, 12 beats
   PASS compare: every arc of all 24 groups of mode, corner and arc kind within 5 ps
   PASS func handoff: 0 checks failed
   PASS shift handoff: 0 checks failed
   PASS views: 0 checks failed
   prove_release: PROVED: releases 1.0 (702a169) and 1.1 (rtl) equal after a reset of 6 axi_clk cycles, 143 ports compared (509 s, build/prove_release)

The proof's message names the working tree's RTL as 1.1, since the script
compares release 1.0 with the checkout it runs in. Here that is the RTL of
release 1.2.

Every figure of sign-off's report equals release 1.1's, to the rounding of
``runs/signoff.csv``: setup +106.4 ps at SS, hold +6.9 ps at FF, 128.41 mW,
18,699 synthesized and 23,040 placed cells, 28,442 stock-class DRC markers
in the drawn windows, and the bench's stream times (18,705 and 20,684 ns).
The record check passed 20 of 20, so ``runs/signoff.csv`` stays as it is.
The final DEF has the same MD5 as release 1.1's (49720df5...), and so has
the synthesized netlist (e5b743c1...). The default mutant draw of this run
caught 30 of 30 and 20 of 20.

Continuous integration (``.ci/run`` in another fresh clone of 57dfe8c, with
an empty ``HOME``) passed all five steps in 182 s::

   failed steps: none
   5 passed, 0 failed

``signoff/pending`` holds one row of the project's own, which sign-off reads
and does not judge: the global route's tightest area of 117%, against the
goal of under 100% that the release 1.1 routing-margin change set itself
(``runs/read_path.rst``).

Views
-----

``make views`` wrote these into ``build/views`` of the clone. The first 16
hexadecimal digits of each file's SHA-256 identify the release's copy.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - SHA-256 (first 16 digits)
   * - abstract
     - ``dceg.lef``
     - 1390c939332498ed
   * - netlist
     - ``dceg.v``
     - 1667ff9540e04e03
   * - layout
     - ``dceg.gds``
     - 9de5568d87d28129
   * - parasitics at SS, TT, FF
     - ``dceg.SS.spef``, ``dceg.TT.spef``, ``dceg.FF.spef``
     - 7ee8b3a9c46d4fdf (all three: ASAP7 has one set of extraction rules)
   * - constraints, functional mode
     - ``dceg.func.sdc``
     - eff30f2ad8cafb0d
   * - constraints, shift mode
     - ``dceg.shift.sdc``
     - ef8f1be5e8fcb5cd
   * - timing models, functional mode
     - ``dceg.func.SS.lib``, ``dceg.func.TT.lib``, ``dceg.func.FF.lib``
     - 2196c207e55a9d28, a4b6bbaf4246ecf4, 6f3055940613d51a
   * - timing models, shift mode
     - ``dceg.shift.SS.lib``, ``dceg.shift.TT.lib``, ``dceg.shift.FF.lib``
     - d0c37804f313b32e, 73c3623e148b3b0b, 8e1a6381817642ca
   * - per-sink-group clock report
     - ``dceg.clocks.rst``
     - 7508fe0d2e22ba34
   * - models against flat timing
     - ``dceg.compare.rst``
     - 843966651b2f7516

Every view but the GDS has release 1.1's checksum. The GDS stores the time
at which it was written in its library and structure headers. Against a GDS
written from the same DEF in another build on the same day, all 5,291,993
records are equal but those 227 dates. A top that uses the 1.1 views takes
these unchanged.

Not checked
-----------

- The block in a chip: no top level instances the views.
- The SRAMs have typical-only views and no layout. Their timing at SS and
  FF, their power and the drop under them are estimates, and the GDS holds
  them as empty cells.
- The global route's tightest area stays at 117% against the goal of under
  100% (``runs/read_path.rst``).
- There is no LVS deck for ASAP7: sign-off traced the GDS's metal and vias
  to the cells' pins and extracted no device.
- DRC beyond sign-off's 36 drawn windows and the router's own check.
- The static drop was not analysed again for other bump phases.
- Glitch power: sign-off's activity comes from a run without cell delays.
- The testbench from a four-state start (``runs/regression.rst``).
