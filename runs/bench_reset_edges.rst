Core reset at exact axi_clk edges (release 2.1)
===============================================

Up to release 2.0 the bench let ``STATUS.core in reset`` read either value
at the 4th ``axi_clk`` edge after ``rst_n`` falls, so the model left it
unknown for one edge and treated state invalid as an unknown interrupt
source there. The table "Control port at each reset" in the interface
specification (section Clocks and resets) now gives one edge for each
change:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - event
     - edge of the change
     - first read that shows it (``s_axi_rvalid`` rises)
   * - ``rst_n`` falls: core in reset set
     - 3rd
     - 4th
   * - ``rst_n`` falls: state invalid set, ``CONTROL.run`` cleared
     - 4th
     - 5th
   * - ``rst_n`` rises: core in reset cleared
     - 5th
     - 6th

From release 2.1 the bench is no longer locked. The RTL is unchanged
since release 2.0 (``rtl/`` as in 26c8738), and only ``tb/dceg_tb.sv``
changed. The edges were taken from the interface specification, not from
the RTL.

Bench changes
-------------

- The model of the AXI side sets core in reset at the 3rd edge after
  ``rst_n`` falls, so that every ``STATUS`` read from the 4th edge on must
  show it set and every earlier one clear. Clearing at the 5th edge after
  ``rst_n`` rises was already exact. Within 10 edges of an AXI reset the
  two resets overlap, which the interface does not time, and the model
  still allows both values there until a read shows one.
- ``irq`` follows from the same model, so state invalid stops being a
  source exactly at the 3rd edge and ``irq`` falls at the 4th where that
  was its only source.
- ``core_reset`` has a new section after "AXI side of the core reset, at
  exact axi_clk edges". Each of its 20 rounds clears state invalid, starts
  the sequencer in the rounds that read ``CONTROL``, and asserts ``rst_n``
  at one of four points of the AXI cycle. It places one read with
  ``s_axi_rvalid`` at the 3rd, 4th or 5th edge after the fall (``STATUS``)
  or at the 4th or 5th (``CONTROL``), and after the release one ``STATUS``
  read at the 5th or 6th edge or a W1C of bit 4 whose ``s_axi_bvalid``
  rises at the 5th or 6th edge. The W1C at the 5th must leave state
  invalid set and the one at the 6th must clear it. Every pair of fall and
  rise cases runs once, and ``rst_n`` also rises at four points of the AXI
  cycle.
- Every run prints how many ``STATUS`` reads the monitor saw at those
  edges. The ``core_reset`` run of sign-off shows::

     STATUS reads at core reset edges: 4, 4, 6 at the 3rd, 4th, 5th after rst_n falls, 15, 13 at the 5th, 6th after it rises

Every check of the 2.0 bench stays. The new section adds 1,208 cycles to
``core_reset`` seed 6 (24,134 where it took 22,926 in Verilator).

Faulty copies
-------------

Two deliberate faults are kept as patches in ``tests/faults/``. Each was
applied with ``patch -p1`` to a copy of ``rtl/``, ``models/``, ``tb/`` and
``tests/`` in ``build/bench21/faults/NAME/new`` (the bench of this change)
and ``.../old`` (the 2.0 bench). The eleven runs of ``design.json`` were
run in the simulator from a zero start, and ``core_reset`` seed 6 also in
Verilator.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - patch
     - 2.0 bench
     - this bench, first failure (simulator, then Verilator)
   * - ``core_reset_late.patch``: core in reset set at the 4th edge after
       the fall, still cleared at the 5th after the release
     - 11 of 11 pass
     - ``core_reset`` fails, the other ten pass.
       ``irq 1 after axi_clk edge 14115, 0 expected (IRQ_ENABLE 1111,
       sources order 0, sequence 0, break 0, busy 0, invalid 1, core reset
       1)``; in Verilator the same at edge 14655
   * - ``control_run_early.patch``: a ``CONTROL`` read at the 4th edge after
       the fall shows run clear, while the core still sees run until the
       4th
     - 11 of 11 pass
     - ``core_reset`` fails, the other ten pass. ``CONTROL read 00000000
       with s_axi_rvalid at axi_clk edge 4 after rst_n falls, run 1
       expected`` (cycle 16444; cycle 17164 in Verilator)

In the late copy the fault also moves ``irq``, whose state invalid source
reads the same bit, and the ``irq`` check stops the run in an older section
of ``core_reset`` before any read reaches the 4th edge. A scratch copy of
the new bench that leaves ``IRQ_ENABLE`` at 0 after power-on
(``build/bench21/faults/core_reset_late/noirq``) passes on the unchanged
RTL and fails on the late copy at the first ``STATUS`` read of the new
section::

   BENCH FAIL: STATUS read at axi_clk edge 16319 gave 00000000, bit 5 cannot be 0 there (test core_reset, cycle 16321, time 19193000)

The section's own ``STATUS`` checks repeat the monitor's check of the
same read, which fails first, so their messages were not seen.

Runs
----

With the bench of commit 4c259fa in the working tree, before that commit,
and the RTL, models and cases of 26c8738::

   signoff run signoff/dceg.toml --only lock,design,bench -j 4 --out build/bench21/so850
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 22 s
   PASS  bench        15 of 15 items passed, 55 s

   signoff run signoff/dceg_1g.toml --only lock,design,bench -j 4 --out build/bench21/so1g
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 25 s
   PASS  bench        15 of 15 items passed, 62 s

   signoff run signoff/dceg.toml --only coverage -j 4 --out build/bench21/cov850
   PASS  coverage     3 of 3 items passed, 66 s
   lines     100 % (at least 90), 481 of 481 covered
   branches  100 % (at least 90), 229 of 229 covered

The bench regression passed 1,200 of 1,200 runs at each period
(``runs/regression.rst``, section Release 2.1). The three mutant draws on
commit 4c259fa (``runs/mutants.rst``, section Release 2.1) met both bars:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 28 28

   * - draw
     - all
     - control
     - survivors
     - release 2.0
   * - default
     - 30 of 30
     - 20 of 20
     - none
     - 30 of 30, 20 of 20, none
   * - ``--seed 2``
     - 29 of 30
     - 16 of 20
     - 24, 92, 94, 100, 108
     - the same
   * - ``--seed 3``
     - 29 of 30
     - 18 of 20
     - 18, 103, 107
     - 30 of 30, 18 of 20, 103 and 107

Survivor 18 is the redundant ``hold_count`` compare, which release 2.0's
draw proved equivalent and whose proof was not decided in this one.

The eleven runs of ``design.json`` in Verilator from a zero start, on the
2.0 bench and on this one (``build/bench21/compare``), differ only in
``core_reset``. The other ten give the same ``irq`` figures on both.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - ``core_reset`` seed 6, Verilator
     - 2.0 bench
     - this bench
   * - ``irq`` compared exactly after
     - 11,438 edges
     - 12,062 edges
   * - ``irq`` unknown after
     - 22 edges
     - 2 edges
   * - ``STATUS`` reads checked with ``irq``
     - 95
     - 167

Not checked
-----------

- Overlapping core and AXI resets, which the interface does not time. The
  model still allows both values of core in reset there.
- A W1C of bit 4 whose ``s_axi_bvalid`` rises at the 3rd or 4th edge after
  the fall has no round of its own. The model gives the result of each
  (cleared at the 3rd edge, ignored at the 4th, set at the 4th in both),
  but we did not count whether any run placed one there.
- The edges of the AXI reset in the same table were exact before and were
  not changed.
- The gate-level runs of sign-off (``gatesim``) were not part of this work.
