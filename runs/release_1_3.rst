Release 1.3
===========

Release 1.3 of ``dceg`` is commit 1c85056. It adds the level interrupt
``irq`` and ``IRQ_ENABLE`` at 0x0020 as a functional ECO on the routed
release 1.2 database. The frozen RTL, testbench, cases, constraints and flow
are release 1.2's, and the ECO's changes are the patches and the script in
``eco/`` (``runs/eco_interrupt.rst``). Commits after it change only
``README.md`` and ``runs/``.

Run
---

On 2026-12-21, in a fresh clone of commit 1c85056 with an empty build
folder and only ``PATH``, ``HOME``, ``FLOW_HOME`` and ``PDK_ROOT`` in the
environment::

   make signoff SIGNOFF_FLAGS=--release

This is synthesis and the frozen flow to GDS, ``signoff run
signoff/dceg.toml -j 8 --release`` with release 1.2's own checks and the
proof against release 1.0, then the patched copy, its synthesis, the ECO
stage, ``signoff run signoff/dceg_irq.toml -j 8 --release`` and the own
checks of the ECO'd block (``make eco_checks``). Make ended with status 0
after 2,041 s. Both sign-off reports have ``"release": true``. Paths in the
lines below are given relative to the clone, and one line is left out (see
after them)::

   SIGNOFF PASS dceg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CHECK every target met
   SCAN SHIFT PASS: 8 chains of 136 to 394 flops, at least 256 bits checked at each output
   RESET XCHECK PASS: outputs known from the 3rd edge of each reset, 15873 cycles checked, 12 beats
   PASS compare: every arc of all 24 groups of mode, corner and arc kind within 5 ps
   PASS views: 0 checks failed
   prove_release: PROVED: release 1.0 (702a169) and the checked-out RTL (rtl) equal after a reset of 6 axi_clk cycles, 143 ports compared (476 s, build/prove_release)
   eco_copy: eco/rtl.patch applied
   eco_copy: eco/constraints.patch applied
   eco_copy: eco/bench.patch applied
   eco_copy: eco/reset_check.patch applied
   PASS  frozen       15 of 15 items passed, 61 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dceg_irq: 30 passed; not applicable: antenna, rebuilt, levels, faults
   CHECK every target met
   PASS irq_pin: irq on the south edge at x = 14.700 um, s_axi_ pins from 8.172 to 23.724 um
   CHECK PASS: build/eco/flow/12_irq.def
   SCAN SHIFT PASS: 8 chains of 141 to 394 flops, at least 256 bits checked at each output
   RESET XCHECK PASS: outputs known from the 3rd edge of each reset, 15899 cycles checked, 12 beats
   PASS compare: every arc of all 24 groups of mode, corner and arc kind within 5 ps
   PASS views: 0 checks failed
   prove_eco: PROVED: release 1.2 (57dfe8c) and the patched RTL (build/eco/src/rtl) equal after a reset of 6 axi_clk cycles, with no write offered to 0x0020, 143 ports compared (496 s, build/prove_eco)

The line left out is that of the equivalence checker on the ECO'd netlist
against the patched RTL (``make eco_equiv``), which ended with exit 0 after
7 s, equivalent. It names the checker's own script, which stays in
``tools/``.

The reset check and the scan shift each ran on the routed and on the
synthesized netlist of their block, and the second ``RESET XCHECK`` line of
each block (not repeated above) is the synthesized netlist's.

Release 1.2's block
-------------------

The frozen flow rebuilt release 1.2's block exactly. The final DEF has the
MD5 of release 1.2 (49720df51fbdc0c9...), and so has the synthesized
netlist (e5b743c1cd8cc4de...). Every figure of ``dceg`` equals release 1.2's
to the rounding of ``runs/signoff.csv``, and its record check passed 20 of
20.

The ECO'd block
---------------

``dceg_irq`` passed every check that applies, ``frozen`` included, and its
figures equal those of the earlier full run whose rows commit 6b720dc
added to ``runs/signoff.csv`` (record 20 of 20). The ECO stage in the clone wrote a
DEF with the same MD5 as the working build (7b5051326f47604f...), as did
the synthesis of the patched copy (615dd4febc8c83d5...).

.. list-table::
   :header-rows: 1

   * - figure
     - ``dceg`` (1.2 block)
     - ``dceg_irq`` (ECO'd block)
   * - setup SS, TT, FF (func)
     - +106.4, +258.6, +308.0 ps
     - +106.4, +258.5, +308.5 ps
   * - hold SS, FF
     - +31.4, +6.9 ps
     - +31.5, +7.4 ps
   * - synthesized, placed cells
     - 18,699, 23,040
     - 18,882, 23,080
   * - cells added, moved, rerouted nets
     - none
     - 40, 0, 78
   * - coverage, lines and branches
     - 466 and 219, 100%
     - 481 and 229, 100%
   * - mutants (default draw)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - power, IR drop VSS
     - 128.41 mW, 2.14%
     - 128.42 mW, 2.14%
   * - stock-class DRC markers in the 36 windows
     - 28,442
     - 28,464

Hand-off views
--------------

``make eco_views`` wrote the views of the ECO'd block in
``build/eco/views``. The LEF has 378 pins, ``irq`` among them on M5 at
14.688 to 14.712 um of the south edge, and every Liberty model (both modes,
SS, TT and FF) has the pin ``irq`` with a rising-edge arc from ``axi_clk``.
MD5 of the views, first 16 digits:

.. list-table::
   :header-rows: 1

   * - view
     - MD5
   * - ``dceg.lef``
     - 7b4e911cc0c398a5
   * - ``dceg.v``
     - ae4a0cb2c403e991
   * - ``dceg.gds``
     - 881c743ba59dadfd
   * - ``dceg.func.SS.lib``, ``TT``, ``FF``
     - 7ca1d24060593f6f, a647f4d9a34810f4, fc72288b2148a7bd
   * - ``dceg.shift.SS.lib``, ``TT``, ``FF``
     - f6f1fba62c4f860a, 16fd8ba7f5d1d0ae, 5f1ead0dd3f3135b
   * - ``dceg.func.sdc``, ``dceg.shift.sdc``
     - 767f18a5f8bf8ea9, 27bc53ee0d1677c6
   * - ``dceg.SS.spef`` (TT and FF the same, one set of RC rules)
     - d701d54a94d1022e

The GDS of the views carries the date of its run, so its checksum changes
from run to run.

Not run in this record
----------------------

- The regression and the ``--seed 2`` and ``--seed 3`` mutant draws of the
  patched copy are not part of ``make signoff``. They ran on the committed
  bench patch (``runs/eco_bench.rst``).
- DRC beyond sign-off's 36 windows, as in the earlier releases.

Continuous integration
----------------------

``.ci/run`` in another fresh clone of 1c85056, with only ``PATH`` and
``FLOW_HOME`` in the environment and no ``HOME``, passed all seven steps in
185 s::

   === eco_copy passed in 0 s
   === eco_bench passed in 21 s
   failed steps: none
   7 passed, 0 failed

On this machine, ``.ci/run`` with ``FLOW_HOME`` unset and with
``FLOW_HOME=/nonexistent`` stopped with exit 1 before any step::

   FLOW_HOME must name the flow's installation (its Makefile and platforms/asap7); it is '/nonexistent'

A further clone of c06e135, which changes only the README and ``runs/``,
passed the same seven steps in 184 s.
