Release 1.3 bench: the interrupt output
=======================================

Release 1.3 adds the level interrupt ``irq`` and the register
``IRQ_ENABLE`` at 0x0020. The frozen files of release 1.2 stay as they are,
so the bench changes are the third patch of the ECO, ``eco/bench.patch``,
which ``make eco_copy`` applies after the RTL and constraint patches. It
changes ``tb/dceg_tb.sv``, ``tb/dceg_model.sv``, ``design.json`` (the run
``+test=interrupt +seed=11``) and ``tests/cases/`` (the case
``interrupt_sources`` with its generator lines). The bench reads its cases
from ``+cases=DIR``, ``tests/cases/`` by default, because sign-off runs it
from the project's root and the new case exists only in the copy. The bench
was written from the interface specification and the interrupt
specification of release 1.3. The RTL was read for port names, and later to
trace the failures below.

How irq is checked
------------------

The bench checks ``irq`` at every rising edge of ``axi_clk`` in every test.
The model keeps, for every STATUS bit that feeds a source and for each bit of
``IRQ_ENABLE``, the values that a register read at the coming edge can
return. ``irq`` after edge k must be the OR of the enabled sources as a read
at edge k sees them. The enable and the AXI-side bits change at known edges.
A bit held in the core changes at a ``clk`` edge within a window, and a read
inside the window may return either value:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bit
     - edge at which it may change (A is the accept edge of the step)
   * - ``IRQ_ENABLE``
     - the ACCEPT edge of the write (with ``s_axi_wstrb[0]``), cleared at
       the 4th edge of an AXI reset
   * - order error
     - A + slot + 2 to A + slot + 6, for the first faulty slot of the step
   * - sequence error, break
     - A to A + 4
   * - busy
     - 1 from the accept, falls from A + 54 to A + 58 when the sequencer
       must stop. After a start command it is unknown until ``root_ready``
       rises, and after run is cleared with no step in flight until a read
   * - W1C of bits 1 to 3
     - the first core cycle after the ACCEPT edge. Where a set window of the
       same bit is still open, the result is unknown until a read
   * - state invalid
     - set at the 4th edge of either reset, cleared by a W1C while core in
       reset reads 0
   * - core in reset
     - either value for a read at the 4th ``axi_clk`` edge after ``rst_n``
       falls, 1 from the 5th, 0 from the 6th edge after ``rst_n`` rises

``irq`` must be 0 from the 3rd edge of an AXI reset until the logic leaves
it. Where no enabled source is unknown, ``irq`` is compared exactly. Where
one is, the bench compares ``irq`` at every STATUS read, with the value that
the read returns, and requires that ``irq`` change at most once while a
single source is unknown. Every STATUS read is also checked against the
model, and a bit the model could not tell is taken from the read. Every read
of ``IRQ_ENABLE`` is compared with the model at the edge that takes it, and
``s_axi_rdata`` must be 0 from the 4th edge of an AXI reset until the logic
leaves it.

In the nine tests of release 1.2, ``power_on`` now writes ``IRQ_ENABLE`` =
0x1E, so ``irq`` follows the errors, breakpoints and resets that each test
drives. Over the eleven sign-off runs in Verilator, ``irq`` was compared
exactly after 181,771 edges and was unknown after 523, 296 of them in
``directed`` and 193 in ``interrupt``.

The interrupt test
------------------

``+test=interrupt`` loads ``interrupt_sources``, in which node 453 reads
node 451 of its own row and so sets the order error in lane 3, slot 45. It
covers:

- ``IRQ_ENABLE`` reads 0 after reset, keeps bits [4:1] only, ignores writes
  without ``s_axi_wstrb[0]``, and 0x0024 to 0x003C still read 0. Other
  registers are read with the enable set.
- Each source alone, enabled and not enabled, the enable cleared, and a W1C.
  State invalid follows power-on, the order error a single step, the
  sequence error a jump in the step numbers, and the break a breakpoint.
- E3: with ``BREAK_STEP`` set and the break enabled, a window read while
  step B runs answers SLVERR with ``irq`` low. When ``irq`` rises, a window
  read presented in the next AXI cycle is taken at the first edge and
  answers OKAY with the right word. A single step taken with the break set
  keeps ``irq`` low while it runs.
- A read and a write of ``IRQ_ENABLE`` presented together, four times. The
  write is served first and the read returns its bits [4:1].
- A W1C of the sequence error moved by one AXI cycle per trial around the
  steps of a stream, in which every step sets the bit again (below).
- A core reset with the order error and the break enabled and set. Both
  clear and ``irq`` falls, and state invalid raises it after the reset.
- E1: the core reset held 50 AXI cycles with bit 4 enabled and a W1C of
  bit 4 inside it. ``irq`` stays low through the reset and rises after
  exactly the 6th ``axi_clk`` edge after ``rst_n`` rises. It falls after a
  W1C.
- ``IRQ_ENABLE`` written two AXI cycles before to two after the edge at
  which bit 4 becomes a source, as the core reset ends. ``irq`` rises one
  AXI cycle after the later of the two, and ``IRQ_ENABLE`` is read during
  the release.
- An AXI reset with ``irq`` high from the order error. ``irq`` falls,
  ``IRQ_ENABLE`` reads 0 after it, ``irq`` stays low for 20 AXI cycles,
  and the order error raises it again once enabled.
- A read of ``IRQ_ENABLE`` and a write of it held across the release of an
  AXI reset. Both are taken at the 6th edge, the read returns 0 and the
  write takes effect.
- E4: a read of ``IRQ_ENABLE`` = 0x1E waiting with ``s_axi_rready`` low,
  then an AXI reset. ``s_axi_rdata`` is 0 from the 4th edge of the reset on.

The core acts on a W1C in the first core cycle after its ACCEPT edge, so a
W1C can meet a set only where the set falls in the middle of an AXI cycle.
That depends on the clk parity of the accept. The test runs the W1C sweep
at both parities and requires the gaps to fall by one edge a trial. At one
parity exactly, one trial must leave no gap. A W1C one AXI cycle earlier
must then leave a gap of one edge, and the next trial must clear the bit
until the next step::

   W1C of the sequence error, steps accepted at clk parity 1: gaps of 3 2 1 0 27 26 25 24 23 22 axi_clk edges
   W1C of the sequence error, steps accepted at clk parity 0: gaps of 4 3 2 1 28 27 26 25 24 23 axi_clk edges

At parity 0 the set lands on an ``axi_clk`` edge. A W1C whose ACCEPT cycle
ends at that edge clears the new error, and ``irq`` falls. The interface
specification now states the cycle of a W1C exactly: the core clears bits
[3:1] in the ``clk`` cycle after the edge at which ``s_axi_bvalid`` rises,
so a bit set at that edge is cleared and leaves no trace in ``STATUS`` or on
``irq``. This is the behaviour of release 1.2, which the ECO keeps, and the
bench checks it as specified.

Faulty copies
-------------

Each copy is ``build/eco/src`` with one edit to ``rtl/dceg_irq.v``, run in
the simulator from a zero start with the final bench
(``build/bench_work/faulty``):

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - copy
     - runs failed
     - first failing line of ``+test=interrupt +seed=11``
   * - ``irq`` one cycle late (a second flop)
     - 11 of 11
     - ``irq 0 after axi_clk edge 325, 1 expected (IRQ_ENABLE 1111,
       sources order 0, sequence 0, break 0, busy 0, invalid 1, core reset
       0)``
   * - break source without ``~busy``
     - 2 of 11 (``control``, ``interrupt``)
     - ``irq 1 after axi_clk edge 16899, 0 expected (IRQ_ENABLE 0100,
       sources order 0, sequence 0, break x, busy 1, invalid 0, core reset
       0)``
   * - read word ungated
     - 11 of 11
     - ``read of 0008 gave 0000341e, 0000340a expected``

With ``IRQ_ENABLE`` left at 0 in the older tests, as in the first version
of the patch, the late and the break copies passed all ten runs of release
1.2. The ungated copy then failed only ``axi``.

Regression
----------

``make eco_regression`` (``tools/sim.mk``) runs ``eco_copy``, takes a
snapshot of the copy into ``build/eco/regression/src``, and runs the
``regression`` target on it with the interrupt test added. The snapshot
keeps the runs' sources fixed while other work rewrites the copy. We ran it
with ``REGRESSION_JOBS=4``, on the final patch: 10 tests, seeds 1 to 20,
starts 0, 1 and 2, in the simulator and in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - simulator
     - start 0
     - start 1
     - start 2
     - longest run
   * - the simulator
     - 200 of 200
     - 200 of 200
     - 200 of 200
     - 8.6 s (``directed``)
   * - Verilator
     - 200 of 200
     - 200 of 200
     - 200 of 200
     - 1.0 s (``directed``)

All 1200 runs passed in 552 s. The copy's ``tb/pending`` is not created,
since no failure stays. Start x was not run. From unknown values the bench
of release 1.2 already fails at its first window read
(``runs/regression.rst``).

Failures on the way
~~~~~~~~~~~~~~~~~~~

Three failures came up while the bench was written. None came from the
design, though the third needed a reading of the specification:

- ``STATUS read at axi_clk edge 16779 gave 00000004, bit 0 cannot be 0
  there``. The model took ``root_ready`` high as busy at any time, also
  just after a CONTROL write that cleared run. It now does so only after a
  start command.
- ``STATUS read at axi_clk edge 19875 gave 00000010, bit 5 cannot be 0
  there``. The model cleared core in reset one edge late. Window accesses
  are taken again at the 6th edge after ``rst_n`` rises, so a read there
  finds the core out of reset. The RTL also sets the bit for a read at the
  4th edge after ``rst_n`` falls, where the interface's "set from the 4th
  axi_clk edge" allows either reading. The model allows both values there.
- ``no W1C landed in the cycle that sets the sequence error again``. This
  was the single sweep at parity 0, explained above.

Sign-off
--------

``signoff/dceg_irq.toml`` needed no change::

   signoff run signoff/dceg_irq.toml --only lock,design,bench -j 4 --out build/signoff/eco_bench

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 16 s
   PASS  bench        15 of 15 items passed, 34 s

The eleven runs took 2.1 s together in sign-off's Verilator build, against
the limit of 40 s.

Mutants
-------

We ran the three draws one after the other, with the bench of the final
patch less two comment and dead-code edits:

::

   signoff run signoff/dceg_irq.toml --only lock,design,bench,mutants -j 4 --out build/signoff/eco_bench_mutants
   signoff run signoff/dceg_irq.toml --only lock,design,bench,mutants -j 4 --seed 2 --out build/signoff/eco_bench_mutants_seed2
   signoff run signoff/dceg_irq.toml --only lock,design,bench,mutants -j 4 --seed 3 --out build/signoff/eco_bench_mutants_seed3

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - draw
     - all (bar 26)
     - control (bar 14)
     - survivors
   * - default
     - 30 of 30
     - 20 of 20
     - none (mutant 8, a reset value of ``u_root.enable_reg``, set aside
       by the check's rule)
   * - ``--seed 2``
     - 29 of 30
     - 16 of 20
     - 24, 92, 94, 100, 108
   * - ``--seed 3``
     - 30 of 30
     - 18 of 20
     - 103, 107

The ``--seed 2`` and ``--seed 3`` draws were run again on the committed
patch (commit 5b95ffc, ``--out build/signoff/eco_final_mutants_seed2`` and
``_seed3``) and gave the same counts and survivors. The default draw runs in
every full sign-off.

Four mutants fell in ``rtl/dceg_irq.v`` (10 and 107 of the default draw,
10 of seed 2 and 7 of seed 3), and all four were caught. The check names
``interrupt`` as the failing run of eight mutants, among them
``clear_break_q`` inverted, ``~break_clear`` stuck at 0 and ``strb_q[0]``
stuck at 1. The survivors are the ones of release 1.2's draws, in RTL that
the ECO does not touch:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - change
   * - seed 2, 24, ``rtl/dceg_seq.v:144``
     - reset value of ``u_seq.count`` 2 instead of 0
   * - seed 2, 92, 94, 100, ``rtl/dceg_read_tap.v:37``
     - load enable inverted for ``state_q`` of lane 1 and ``match_q`` of
       lanes 4 and 8
   * - seed 3, 103, 107, the same line
     - load enable inverted for ``half_q`` of lanes 8 and 7
   * - seed 2, 108, ``rtl/dceg_lane.v:148``
     - ``a_is_node`` stuck at 1 in lane 2

Lockstep comparison
~~~~~~~~~~~~~~~~~~~

We rebuilt release 1.2's comparison (``runs/mutants.rst``) on the copy in
``build/bench_work/lockstep``, not committed. The unchanged RTL drives the
ports and the bench's SRAM records, the mutated copy runs beside it, and at
every ``clk`` edge from the first release of ``rst_n`` every output
(``irq`` included), ``read_q`` and the pins of all 20 SRAMs are compared.
The state copied into the mutated copy at time 0 now includes
``u_irq.enable_q`` and ``u_irq.irq_q``. Each mutant ran the 33 runs of
release 1.2 and ``interrupt`` with seeds 11, 34 and 35, each from random
starts 1 and 2, in the simulator:

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - mutant
     - bench runs passed
     - port differences
     - SRAM access differences
     - idle SRAM pin differences
   * - 24
     - 72 of 72
     - 0
     - 0
     - every run
   * - 92, 94, 100, 103, 107
     - 72 of 72 each
     - 0
     - 0
     - none, ``read_q`` equal
   * - 108
     - 72 of 72
     - 0
     - 0
     - 12 runs
   * - none
     - 72 of 72
     - 0
     - 0
     - none

None of the seven changes a port, a register read or an SRAM access over
these runs, so none gets a new test. The reasons of ``runs/mutants.rst``
still hold. The comparison was seen to fail on the break copy without
``~busy``. It gave 1,860 port differences, all on ``irq``, in 14 of the 72
runs (every ``control`` and ``interrupt`` run), such as ``irq 1 for 0``
at edge 16900 of ``interrupt`` seed 35.

Not checked
-----------

- Start x, and the lockstep pairs from a zero start and in Verilator.
- ``irq`` between two ``axi_clk`` edges. A glitch is not seen.
- The exact edge at which a step sets its sticky bits, and at which busy
  rises or falls. The bench allows the windows above, checks ``irq``
  against the STATUS reads inside them, and counts the changes of ``irq``
  only while one source alone is unknown.
- Overlapping core and AXI resets. Core in reset is left unknown then,
  which makes state invalid as a source unknown until a read.
- The gate-level runs. Sign-off's ``gatesim`` on the ECO netlist was not
  part of this work.
- The meeting of a W1C and a set at parity 0 is accepted as described
  above, and is left for the specification's owners to settle.
