Release 2.2 bench: the STATUS clear rule
========================================

Release 2.2 keeps a sticky ``STATUS`` bit [3:1] that the core sets at the
``axi_clk`` edge E at which its W1C takes effect. The bench and model
changes are two patches that ``make eco_copy`` applies after
``eco/rtl.patch``, exactly and in this order:

- ``eco/bench.patch`` changes ``tb/dceg_tb.sv`` and adds the run
  ``+test=w1c +seed=12`` to ``design.json`` and ``design_1g.json`` of the
  copy. ``tests/cases/`` is unchanged.
- ``eco/model.patch`` changes ``tb/dceg_model.sv``.

Both were made with ``diff -u`` from two trees (``a/`` as frozen, ``b/``
changed), ``eco/model.patch`` in ``build/eco_bench/patch`` and the current
``eco/bench.patch`` in ``build/bench27``, and both apply with ``patch -p1
-F0``. The bench was written from the interface specification
(``doc/interface.rst``): the ``STATUS`` paragraphs with the table "W1C of a
sticky bit [3:1] taking effect at ``axi_clk`` edge E (release 2.2)", the
paragraph on a ``STATUS`` write whose response an AXI reset drops, "Where
requests meet" under Interrupt and the table "Requests that meet". The RTL
was read only to build the bad inputs below, and ``rtl/dceg_axi.v`` for the
cycle counts of the control port, which the interface leaves open.

Model
-----

The model holds bits [3:1] and ``ERROR_INFO`` as the core does after each
``clk`` edge (``sticky_edge``). A W1C that takes effect at E acts at
``clk`` edge E + 1 and clears a bit only if it was set just before E, which
the model keeps as the value at the last ``axi_clk`` edge. ``ERROR_INFO``
takes the lane and slot of an error found at an edge where the bit is
clear or is being cleared, and reads 0 after a clear with no new error. The
model also records the lowest faulty lane of every slot of a step
(``slot_error_lane``), because a W1C can meet a later fault of the same
step.

The model has no ``busy``, no ``irq`` and no AXI reset. The W1C test
takes the edge at which the core sets a bit from the design's reads
(``find_set_offset``), infers ``busy`` for the break's ``irq`` from the
design's ``STATUS`` reads of the case (``busy_at``), and expects ``irq`` 0
in a dropped-response case from the reset until ``IRQ_ENABLE`` is written
again. So reviews H2 (the break source waits for ``busy``) and H3 (the
dropped response) are held by the test's own expectations and the bench's
general interrupt model, not by ``eco/model.patch``.

The W1C test
------------

The interface does not say at which ``clk`` edge the core sets each bit,
so the test measures it first. For each bit it places a ``STATUS`` read at
each of the edges 0 to 9 after the cause (the accept, or for the order
error the accept plus the faulty slot), with accepts of both ``clk``
parities, and requires the bit to show from one edge on. Both releases
give the same offsets at both periods::

   W1C test: the core sets the order error 2 clk edges after the accept plus the faulty slot
   W1C test: the core sets the sequence error 1 clk edges after the accept
   W1C test: the core sets the break 1 clk edges after the accept

Each case then places the step's accept and the W1C so that the core sets
the bit at E, at E - 1 or at E + 1 (the clear's cycle), with the bit clear
or already set before E. The sequence error is set by a wrong step number
in a run, the break by single steps onto ``BREAK_STEP`` and the order error
by two faulty nodes (lane 4 slot 6 for the earlier set, lane 7 slot 24 for
the case), all other nodes being invalid. Only the bit under test is
enabled in ``IRQ_ENABLE``. After the case the model is replayed over every
``clk`` edge and compared with:

- ``STATUS`` and ``ERROR_INFO`` reads at every ``axi_clk`` edge from
  E - 12 to E + 36 at which the control port can load a read while the W1C
  takes effect at E (table below). Each run of a case reads twice before
  E, at E - 12 - 2p and E - 6 - 2p, and every three AXI cycles from
  E + 6 + 2p until 12 edges after the step's last cycle, where p is 0, 1
  or 2 in the three runs of the case. The order error has six runs, and
  runs 3 to 5 swap ``STATUS`` and ``ERROR_INFO``, so that both registers
  are read at every free edge. For the other bits every read in the window
  is of ``STATUS``, and one ``ERROR_INFO`` read follows the last. Every
  read is compared with the model. The test records the edges read for
  each of the 18 cases (bit, bit clear or set before E, set edge) and
  fails at its end if any free edge of the window went unread in a case,
  naming the edges.
- ``irq`` after every ``axi_clk`` edge of the case. The break's source is
  the bit while ``busy`` is clear, so ``irq`` is held to the bit and to
  ``busy`` as the case's ``STATUS`` reads show it, with ``busy`` set from
  2 ``clk`` edges after every accept. Between a read that finds ``busy``
  clear and one that finds it set, ``busy`` is clear up to the start
  command and unknown after it. Between a read that finds it set and one
  that finds it clear it is unknown. Over such a span ``irq`` may change
  once, and it is compared exactly at the edges on either side. Every
  start command of a break case is followed by a ``STATUS`` read at the
  first edge that the port allows, 6 ``clk`` edges after the command, and
  where the bit is set before E, the stop of the earlier step is found by
  reads of the case every three AXI cycles. Each such span is therefore
  two ``axi_clk`` edges long.
- For each bit and each of the six cases, a W1C whose response an AXI
  reset drops. The reset is placed so that the slave takes the write at
  its 3rd edge, which is E. ``irq`` must be 0 from E until ``IRQ_ENABLE``
  is written again, and ``STATUS`` and ``ERROR_INFO`` are read after the
  reset. The reset asserts before E - 4 and the port takes nothing until
  it is over, so these runs keep a single ``STATUS`` read at E - 8 - 2p
  before E and are not counted for the window.

The port serves one transfer at a time. A read granted at an ``axi_clk``
edge loads its data at the next one, where ``s_axi_arready`` is high, and
its response is taken at the following edge at the earliest. In
``rtl/dceg_axi.v`` the transfer then returns to idle, and the next request
is granted only at the edge after that. A register transfer that loads or
takes effect at edge L therefore holds the port from L - 2 to L + 2, and
the next one loads at L + 6 at the earliest. Around the W1C this leaves:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - edge
     - read loaded there
   * - E - 12 to E - 6
     - yes, in every case
   * - E - 4, E - 2
     - no, because the read would still hold the port at E - 2, where the
       W1C must be granted. The W1C would take effect at E + 2 or later
   * - E
     - no, the W1C takes effect there
   * - E + 2, E + 4
     - no, because the W1C's response is taken at E + 2 at the earliest
       and the next request is granted at E + 4
   * - E + 6 to E + 36
     - yes, in every case

An odd number of ``clk`` edges from E is not an ``axi_clk`` edge, and no
read loads there. From the interface alone (one transfer at a time, a
register read loaded where ``s_axi_arready`` is high, a write taking
effect where ``s_axi_bvalid`` rises) only E - 2, E and E + 2 follow. E - 4
and E + 4 rest on the idle edge of the RTL. Two copies of the bench in
``build/bench23/bad`` confirmed both ends on the patched RTL. A read loaded
at E - 4 moved the W1C::

   BENCH FAIL: write to 0004 taken at edge 20221, 20219 planned

and a read offered in the same cycle as the W1C loaded at E + 6::

   BENCH FAIL: read offered with the W1C at edge 20219 loads at 20225 (E + 6)

A seed-12 run in the simulator holds 72 cases and 18 with the response
dropped. It compares ``irq`` after 5,936 ``axi_clk`` edges, holds it to
one change at 66 more, and checks 1,008 reads (Verilator, whose draws
differ: 5,939 edges in 35,316 cycles). The bench before this change compared
5,112 edges and left 759 edges of the break cases unchecked or held to one
change, among them every edge from the start command to 2 ``clk`` edges
after the accept. The run takes 35,310 ``clk`` cycles in the simulator, 3.4 s, and 0.4 s in
Verilator at either period.

The new checks were each seen to fail once on a bad input, in copies in
``build/bench23/bad``:

- With one run of each case, the window check stopped with ``W1C of the
  order error with the bit clear before E, set by the core at E: no STATUS
  read at E - 10, E - 8, E - 6, E + 8, E + 10, E + 12, E + 14, E + 16,
  E + 20, E + 22, E + 24, E + 26, E + 28, E + 32, E + 34, E + 36``.
- With an RTL copy whose break source sees ``busy`` rise four AXI cycles
  late, and the bench's general interrupt checks turned off, the test
  stopped with ``W1C of the break with the bit set before E, set by the
  core at E: irq 1 after axi_clk edge 32635 (E - 24), 0 expected``. The
  bench before this change passed that copy with the same checks off.
  With them on, both benches stop at the general interrupt model first.
- With an RTL copy whose break source drops for one AXI cycle two cycles
  after ``busy`` falls, and the general checks off, it stopped with ``W1C
  of the break with the bit clear before E, set by the core at E: irq
  changed twice from axi_clk edge 30839 (E + 54) to 30843 (E + 58), while
  busy changes once``.

The bench's own interrupt model was not exact for one case that the test
drives. It set the order error once a step, at the first faulty slot, so a
W1C between two faults of one step left it clear while the second fault set
the bit again. The first run failed there on the patched RTL::

   BENCH FAIL: irq 1 after axi_clk edge 24273, 0 expected (IRQ_ENABLE 0001, sources order 0, sequence 0, break 0, busy 1, invalid 0, core reset 0)

A W1C of the order error now takes every later fault of the step in flight
into account: the bit is set again for certain where the fault's window
starts after the clear, and is unknown until a read where it only ends
after it. That model is the same for both releases. The 2.1 bench had the
same gap, but none of its tests clears the order error inside a step with a
later fault. The patched bench passed the ten tests of release 2.1 on the
2.1 RTL, seeds 1 to 5 from starts 0, 1 and 2 in both simulators (300 of
300, ``build/eco_bench/bench22_rtl21``).

The 2.1 RTL fails the test
--------------------------

The patched bench was run against ``rtl/`` (release 2.1) with the file
list of ``tb/dceg.f`` and the copy's bench and model
(``build/bench23/fail21``), in the simulator and in Verilator at 1.176 ns
and at 1 ns. The first case in which the releases differ fails in all
four runs, after 1.9 to 2.2 s in the simulator and 0.2 to 0.3 s in
Verilator::

   BENCH FAIL: W1C of the order error with the bit clear before E, set by the core at E: STATUS read at axi_clk edge 20225 (E + 6) gave 00000001, bits [3:1] 001 expected

The run stops at its first failure, so copies of the bench in
``build/bench23/fail21/v`` left out cases to show the others. Starting at
the sequence error, at the break, with the dropped cases only, and with
the read checks turned off (so that ``irq`` is compared first), at
1.176 ns::

   BENCH FAIL: W1C of the sequence error with the bit clear before E, set by the core at E: STATUS read at axi_clk edge 20299 (E + 6) gave 00000001, bits [3:1] 010 expected
   BENCH FAIL: W1C of the break with the bit clear before E, set by the core at E: STATUS read at axi_clk edge 20215 (E + 6) gave 00000001, bits [3:1] 100 expected
   BENCH FAIL: W1C of the order error with the bit clear before E, set by the core at E, response dropped by an AXI reset: STATUS read at axi_clk edge 20263 (E + 44) gave 00000010, bits [3:1] 001 expected
   BENCH FAIL: W1C of the order error with the bit clear before E, set by the core at E: irq 0 after axi_clk edge 20221 (E + 2), 1 expected

A further copy left out only the cases with the bit clear before E and
set at E, and its window check for them. It passed on the 2.1 RTL at
1.176 ns and at 1 ns (60 cases and 15 with the response dropped, 862
reads), as the specification expects, because the releases differ only
where the core sets a clear bit at E.

The measurement of the set edges was seen to fail once on a bad input, in
a copy of the earlier bench run on the patched RTL, and its code is
unchanged since. With the read at offset 5 inverted, it stopped with
``order error shown by a read 3 clk edges after its cause but not by one 5
after``.

Regression
----------

``make eco_regression`` (ECO part of ``tools/sim.mk``) runs ``make
eco_copy``, copies the patched copy to its own folder and runs the
regression of ``tools/sim.mk`` on that snapshot with the ``w1c`` test
added. The bench reads its cases from the project's ``tests/cases/``; no
patch changes them, and the recipe stops where the snapshot's differ. It
ran with the copy of the current patches in a folder of its own, while
other work shared the machine::

   make eco_regression ECO_DIR=build/bench23/eco ECO_REGRESSION_DIR=build/bench23/regression_1.176 REGRESSION_PERIOD_NS=1.176 REGRESSION_JOBS=4
   1320 runs in 584 s wall, 4 jobs: 1320 pass

   make eco_regression ECO_DIR=build/bench23/eco ECO_REGRESSION_DIR=build/bench23/regression_1.0 REGRESSION_PERIOD_NS=1.0 REGRESSION_JOBS=4
   1320 runs in 576 s wall, 4 jobs: 1320 pass

That is 11 tests, seeds 1 to 20, starts 0, 1 and 2, in the simulator and
in Verilator, 60 runs a test in each.

.. list-table:: ``w1c``, seconds a run over its 60 runs
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - period
     - simulator, mean
     - simulator, range
     - Verilator, mean
     - Verilator, range
   * - 1.176 ns
     - 3.5
     - 3.2 to 4.2
     - 0.4
     - 0.4 to 0.7
   * - 1 ns
     - 3.7
     - 3.3 to 4.8
     - 0.5
     - 0.4 to 0.7

The bench before this change took 3.5 s and 0.5 s at 1.176 ns, and 3.9 s
and 0.6 s at 1 ns, on average.

Coverage and sign-off groups
----------------------------

::

   signoff run signoff/dceg_w1c.toml -D eco=build/bench23/eco --only lock,design,bench,coverage -j 4 --out build/bench23/signoff_w1c_cov
   PASS  lock, design (14 of 14), coverage (3 of 3), bench (16 of 16)
   lines     100 % (at least 90), 486 of 486 covered
   branches  100 % (at least 90), 229 of 229 covered

   signoff run signoff/dceg_w1c_1g.toml -D eco=build/bench23/eco --only lock,design,bench -j 4 --out build/bench23/signoff_w1c_1g_bench
   PASS  lock, design (14 of 14), bench (16 of 16)

Both ran the twelve runs of the copy's design files, ``w1c`` included,
with the current patches. The bench before this change gave the same
figures.

Mutants
-------

The three draws ran one after the other on the patched copy, with nothing
else heavy on the machine. They were made with the bench before the reads
around E and the break's ``busy`` marks were added (``build/eco_bench/eco``).
They were repeated later with the current ``eco/bench.patch``
(``runs/eco_mutants_2_2.rst``, section Draws on the bench that reads every
edge), which gives the figures that the README quotes: the default draw 30
of 30 and 20 of 20, and the same survivors of seeds 2 and 3. The seed-3
draws of the current bench give 29 of 30 where this one gave 30 of 30,
because sign-off's own proof leaves 18 undecided in them (same record).
The first draws were::

   signoff run signoff/dceg_w1c.toml -D eco=build/eco_bench/eco --only mutants -j 4 --out build/signoff/w1c_mut_default
   signoff run signoff/dceg_w1c.toml -D eco=build/eco_bench/eco --only mutants --seed 2 -j 4 --out build/signoff/w1c_mut_seed2
   signoff run signoff/dceg_w1c.toml -D eco=build/eco_bench/eco --only mutants --seed 3 -j 4 --out build/signoff/w1c_mut_seed3

.. list-table::
   :header-rows: 1
   :widths: 16 26 22 36

   * - draw
     - all
     - control
     - survivors
   * - default
     - 30 of 30 (2 proved equivalent, 1 set aside)
     - 20 of 20
     - none
   * - ``--seed 2``
     - 29 of 30 (2 proved equivalent)
     - 16 of 20 (1 proved equivalent)
     - 26, 92, 94, 100, 107
   * - ``--seed 3``
     - 30 of 30 (2 proved equivalent)
     - 18 of 20
     - 103, 107

Every draw meets the bars of 26 of 30 and 14 of 20. The survivors are the
mutants that survived release 2.1 (``runs/mutants.rst``), under the
numbers of this RTL:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - survivor
     - change
     - release 2.1
   * - seed 2, 26
     - ``rtl/dceg_seq.v:144``, bit 1 of the reset constant of
       ``u_seq.count``
     - seed 2, 24
   * - seed 2, 92, 94, 100
     - ``rtl/dceg_read_tap.v:37``, ``load`` inverted for ``state_q`` of
       lane 1 and ``match_q`` of lanes 4 and 8
     - the same numbers
   * - seed 2, 107
     - ``rtl/dceg_lane.v:148``, ``a_is_node`` of lane 2 stuck at 1
     - seed 2, 108
   * - seed 3, 103, 107
     - ``rtl/dceg_read_tap.v:37``, ``half_q`` of lanes 8 and 7
     - the same numbers

The redundant compare of release 2.1's seed-3 draw (18) was not left as a
survivor this time. No draw placed a mutant in the three new flops or
their gated clears. Mutants on the lines that the patch changed were
drawn four times (``sequence_fault`` inverted, the kept term inverted or
stuck at 1, ``info_kept`` stuck at 1) and all were caught.

Release 2.1 proved each of these unable to change a port or an SRAM
access after a reset (``runs/mutant_proofs.rst``), but that proof was made
on the 2.1 RTL. The same proofs ran on the mutated netlists of these
draws, four at a time, while other work kept the machine at a load of 6 to
7::

   make -j 3 prove_mutants MUTANT_REPORT=build/signoff/w1c_mut_seed2/mutants MUTANTS="92 94 100" MUTANT_COMPARE=pins MUTANT_DIR=build/eco_bench/prove/seed2
   make prove_mutants MUTANT_REPORT=build/signoff/w1c_mut_seed3/mutants MUTANTS="103" MUTANT_COMPARE=pins MUTANT_DIR=build/eco_bench/prove/seed3
   prove_mutant: UNDECIDED: proof passed the time limit (3600 s), see abc.log

All four ended undecided at the time limit of 3,600 s, where release 2.1's
took 785 to 943 s. Bounded model checking found no difference in 23
frames, which is no proof. The miters have six more latches than in 2.1,
the three new flops in each copy, which have no reset. The proofs of 26
and 107 of seed 2 (access) and 107 of seed 3 (pins) were started after
them and stopped after six minutes, unfinished. With those proofs the
seven survivors were neither killed nor proved inert; the correction below
proves them all. They stay survivors
in their draws' counts, which meet the bars, and no test, design or draw
was changed for them.

Correction: these proofs compared the 2.2 mutants with the 2.1 RTL, which
the script took as its reference, and not with the patched copy that the
draws mutated. The miters had the three new flops on the mutated side only
(six latches after the clock conversion), and a miter of two RTLs that
differ on the W1C rule cannot be proved. With the reference of the draw
all survivors are proved (``runs/eco_mutants_2_2.rst``).

Mainline: W1C of bit 4 as the core reset asserts
------------------------------------------------

No directed W1C of ``STATUS`` bit 4 took effect at the 3rd or 4th
``axi_clk`` edge after ``rst_n`` falls. ``core_reset`` in the mainline
bench (``tb/dceg_tb.sv``, not a patch) now has four rounds that place the
W1C there, with the bit clear and with it set before the reset. The
specification makes the W1C at the 3rd edge take effect and the one at the
4th be ignored, and the reset sets the bit at the 4th edge in both, so the
read that follows (``s_axi_rvalid`` at the 6th or 7th edge) must find core
in reset and state invalid set, and so must a read after the reset ends.
The bench's interrupt model already followed both edges. On the 2.1 RTL::

   make regression REGRESSION_TESTS=core_reset REGRESSION_DIR=build/eco_bench/main_core_reset REGRESSION_JOBS=4
   120 runs in 48 s wall, 4 jobs: 120 pass

   make regression REGRESSION_TESTS=core_reset REGRESSION_DIR=build/eco_bench/main_core_reset_1g REGRESSION_PERIOD_NS=1.0 REGRESSION_JOBS=4
   120 runs in 50 s wall, 4 jobs: 120 pass

``eco/bench.patch`` was made against this bench, so the copy has the
rounds too. The rounds were seen to fail on a copy of the RTL in which the
reset sets state invalid only at its first edge and a W1C in the same
cycle wins (``build/eco_bench/bit4_bad``), with the rounds moved to the
start of the test in a copy of the bench::

   BENCH FAIL: STATUS read at axi_clk edge 6053 gave 00000020, bit 4 cannot be 0 there

This is the read of round 1 (W1C at the 4th edge), judged by the bench's
model of every ``STATUS`` read. In the bench as committed, an earlier check
of the same test catches that RTL first. A copy in which only the W1C wins
over the reset's set was not caught by the rounds, because the reset sets
the bit again at the next edge and no read can land between, and it was
caught by the later W1C at the end of the reset. So the rounds add the
edges to the directed set, but no mutant was found that only they catch.

Two sticky bits, held responses and bit 4
-----------------------------------------

Every case above writes 1 to the bit under test alone and raises only
that bit's source, so no case has two sticky bits set at once. Copies of
the RTL whose sequence error clear also passes while the break shows, or
whose break clear also passes while the order error shows
(``runs/eco_bench_faults_2_2.rst``, section Faults across two bits),
passed the test as it stood. The dropped cases covered only a write taken
at the 3rd edge of the AXI reset, and none of them wrote bit 4. Three
groups of cases now follow the window check in ``+test=w1c``. The cases
above keep their order and their draws, so they read the same edges as
before.

Second bit set before E. For each ordered pair, a second bit Y is set in
a step of its own before the case begins, and the bit under test X then
takes three of its cases:

- clear before E, set by the core at E (X shown 0 at E)
- clear before E, set by the core at E - 1 (X shown 1)
- set before E and again at E (X shown 1)

Each runs once with the W1C writing X alone and once with X and Y
together, 36 cases a run, each with one phase drawn at random. The bench
raises Y as follows, with Y's source off again for the case's own step:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Y
     - step that sets it
   * - order error
     - a single step through the first fault (lane 4, slot 6), which
       leaves ``ERROR_INFO`` at 0x8000_0406
   * - sequence error
     - a run of two steps in which the second skips two numbers, then a
       stop
   * - break
     - a single step onto ``BREAK_STEP`` with ``break_enable`` set

The block is stopped and ``STATUS`` is read before the case begins. The
model starts from both bits and ``ERROR_INFO`` as the bench expects them
there and clears Y at E + 1 where the W1C writes it. The reads of
``STATUS`` (bits [3:1], so Y as well as X) and ``ERROR_INFO``, and
``irq`` after every ``axi_clk`` edge, are compared with the model as in
the cases above. Only X is enabled in ``IRQ_ENABLE``.

Every pair can be raised. A set break holds ``run`` off, so the sequence
error under a set break cannot come from a run, and a single step taken
from the stopped state is a start, whose step is not checked. For that pair X's
steps are taken on single step commands, each written while the step
before it is in flight. The sequencer then never stops between them (it
stops once the last step has written its state back and no step is due,
interface specification, section Sequencer), and the skipped number sets
the sequence error at the chosen edge. The ``phase`` test issues single
steps in flight in the same way. X set at E + 1 stays set whatever its
clear does, and X set before E and again at E - 1 is shown as 1 at E like
the third case above, so those cases were left out to hold the run time.

Response waiting for ``s_axi_bready``. For each bit and each of its six
cases, the W1C is taken at E as usual but with ``s_axi_bready`` low, so
``s_axi_bvalid`` rises at E and waits. The AXI reset asserts after E, with
its 3rd edge drawn from E + 6 to E + 16. The bench requires
``s_axi_bvalid`` high up to that edge and low after it. The interface
(``STATUS``, paragraph on a write whose response an AXI reset drops) has
this write take effect at E as any write, so the model is that of the
cases above. ``irq`` is compared from E to the reset's 3rd edge and must
be 0 from there until ``IRQ_ENABLE`` is written again. ``STATUS`` and
``ERROR_INFO`` are read twice before E as in the cases above, and after
the reset as in the dropped cases.

Bit 4 in a dropped write. For each bit, one case with the handshake at the
3rd edge of the AXI reset (bit clear before E, set at E) writes 1 to bit 4
as well. It starts with state invalid left set by the reset of the case
before, and its read before E must show the bit set. The same paragraph
of the interface has the clear overridden one edge later, so every
``STATUS`` read after the reset must show state invalid set. The bench's
model of every ``STATUS`` read expects the same.

A seed-12 run in the simulator at 1.176 ns (``build/bench27/b``) holds the
72 cases above, 36 with a second bit, 18 with the response waiting for
``s_axi_bready`` and 21 dropped at the 3rd edge, 3 of them with bit 4. It
compares ``irq`` after 10,074 ``axi_clk`` edges, holds it to one change at
112 more, and checks 1,626 reads, where the bench before this change
gave 5,936, 66 and 1,008. The run takes 49,804 ``clk`` cycles, where it
took 35,310. At 1 ns it gives the same figures. Verilator gives 10,081,
116 and 1,627 in 49,826 cycles at both periods, because its draws differ.

Seen to fail once
~~~~~~~~~~~~~~~~~

Each new check was run on a bad input, in copies under ``build/bench27``
with the final bench, seed 12, at 1.176 ns in the simulator. Copies of
the bench that leave out the cases above (and the window check) reach the
new cases first.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - first failure
   * - ``eco_sequence_gated_by_break`` and ``eco_break_gated_by_order``
     - see ``runs/eco_bench_faults_2_2.rst``, both caught by the cases
       with a second bit and in no case before
   * - RTL whose clears to the core are issued when the write's response
       is taken, bench with only the last two groups, its general
       ``STATUS`` and ``irq`` checks off (``bad_wait_clear``)
     - ``W1C of the order error with the bit clear before E, set by the
       core at E - 1, response waiting for bready dropped by an AXI reset:
       STATUS read at axi_clk edge 20405 (E + 50) gave 00000012, bits [3:1]
       000 expected``
   * - RTL whose port flops take the AXI reset one edge early, bench with
       only the held responses (``bad_port_early``)
     - ``response to the W1C held for bready withdrawn before the 3rd edge
       of the AXI reset``
   * - RTL whose W1C of bit 4 is held through the AXI reset and wins over
       it, bench with only the last two groups (``bad_invalid``)
     - ``STATUS read at axi_clk edge 23771 gave 00000002, bit 4 cannot be
       0 there``, the general check, in a read that waits for the stop
   * - the same, with the bench's general ``STATUS`` check off
       (``bad_invalid_g``)
     - ``W1C of the order error with the bit clear before E, set by the
       core at E, state invalid set before E and written 1, response
       dropped by an AXI reset: STATUS read at axi_clk edge 23777 after the
       AXI reset gave 00000002, state invalid set expected``

The 2.1 RTL with the final bench (``build/bench27/fail21``) fails at the
same first case as before, in both simulators and at both periods::

   BENCH FAIL: W1C of the order error with the bit clear before E, set by the core at E: STATUS read at axi_clk edge 20225 (E + 6) gave 00000001, bits [3:1] 001 expected

A copy that leaves out the cases above fails at the first case with a
second bit, and one that also leaves out those at the first held
response (simulator, 1.176 ns)::

   BENCH FAIL: W1C of the order error with the bit clear before E, set by the core at E, the sequence error set before E and left out of the W1C: ERROR_INFO read at axi_clk edge 20359 (E + 8) gave 00000000, 80000718 expected
   BENCH FAIL: W1C of the order error with the bit clear before E, set by the core at E, response waiting for bready dropped by an AXI reset: STATUS read at axi_clk edge 20267 (E + 48) gave 00000010, bits [3:1] 001 expected

Runs
~~~~

The W1C test alone, seeds 1 to 10 and starts 0, 1 and 2 in both
simulators, then the whole patched regression (11 tests, seeds 1 to 20,
starts 0, 1 and 2), each at both periods, one after the other, in a clone
of commit 3e9eb85 with the patches of this section::

   make eco_regression REGRESSION_TESTS=w1c ECO_REGRESSION_TESTS=w1c REGRESSION_SEEDS=1-10 REGRESSION_PERIOD_NS=1.176 REGRESSION_JOBS=4 ECO_REGRESSION_DIR=build/bench27/w1c_1.176
   60 runs in 54 s wall, 4 jobs: 60 pass

   make eco_regression REGRESSION_TESTS=w1c ECO_REGRESSION_TESTS=w1c REGRESSION_SEEDS=1-10 REGRESSION_PERIOD_NS=1.0 REGRESSION_JOBS=4 ECO_REGRESSION_DIR=build/bench27/w1c_1.0
   60 runs in 52 s wall, 4 jobs: 60 pass

   make eco_regression REGRESSION_PERIOD_NS=1.176 REGRESSION_JOBS=4 ECO_REGRESSION_DIR=build/bench27/full_1.176
   1320 runs in 635 s wall, 4 jobs: 1320 pass

   make eco_regression REGRESSION_PERIOD_NS=1.0 REGRESSION_JOBS=4 ECO_REGRESSION_DIR=build/bench27/full_1.0
   1320 runs in 707 s wall, 4 jobs: 1320 pass

``ECO_REGRESSION_TESTS`` names the tests of the run and overrides
``REGRESSION_TESTS``, which alone would give ``w1c`` twice. Other work
shared the machine, with a 1-minute load of 1.6 to 4.6 at the start of
each run, so the times below vary more than before.

.. list-table:: ``w1c``, seconds a run
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - runs
     - simulator, mean
     - simulator, range
     - Verilator, mean
     - Verilator, range
   * - regression, 1.176 ns (60 runs)
     - 5.2
     - 4.7 to 7.3
     - 0.6
     - 0.5 to 1.0
   * - regression, 1 ns (60 runs)
     - 6.5
     - 5.2 to 9.5
     - 0.6
     - 0.5 to 1.0
   * - W1C alone, 1.176 ns (30 runs)
     - 6.5
     - 5.0 to 9.2
     - 0.6
     - 0.5 to 0.9
   * - W1C alone, 1 ns (30 runs)
     - 6.1
     - 5.2 to 9.0
     - 0.8
     - 0.6 to 1.0

The cycle count grew by 41 %, and the simulator's mean time a ``w1c`` run
in the regression at 1.176 ns from 3.5 s (section Regression) to 5.2 s,
under different loads. The design files are unchanged, and their run is
still ``+test=w1c +seed=12``.

Not checked and open
--------------------

- The runs above judge the patched RTL only. Gate-level simulation and
  the layout groups of the ECO'd layout ran in sign-off
  (``runs/release_2_2.rst``).
- The mainline change was first run on ``core_reset`` alone. The full
  mainline regression was repeated later: 1,200 of 1,200 at 1.176 ns
  (532 s) and at 1.0 ns (518 s), four jobs (``runs/runs.csv``, row
  ``regression_2_2_mainline``).
- The regression ran starts 0, 1 and 2. The four-state start from unknown
  values was not run; ``interrupt`` from that start fails at cycle 55
  (``unknown read response``) on both RTLs, as before this change.
- The W1C test measures the set edges rather than taking them from the
  specification, which gives none. A change of the set edges that moved
  all cases alike would pass the test, though the other tests' windows
  would still bound them.
- No read can load at E - 4, E - 2, E + 2 or E + 4, so the bit there is
  seen through ``irq`` only. For the break, ``busy`` is set around E and
  holds ``irq`` at 0, so no check sees the break bit at those edges. Its
  value shows only in the reads from E + 6 on.
- The runs whose W1C an AXI reset takes at its 3rd edge read ``STATUS``
  once before E (at E - 8 to E - 12) and then only after the reset, and are
  not held to the window from E - 12 to E + 36. Those whose response waits
  for ``s_axi_bready`` read twice before E and none from E to the reset,
  since the waiting response holds the port. There the bits show through
  ``irq`` alone, and for the break ``busy`` holds it at 0.
- The cases with a second bit run once each, with a drawn phase, and are
  not held to the window. Only X is enabled in ``IRQ_ENABLE``, so Y shows
  in the ``STATUS`` reads (and ``ERROR_INFO`` for the order error) but
  not in ``irq``. Y is always set long before E, so no case has both bits
  change near E, and none has all three bits set. X set at E + 1, and X
  set before E and again at E - 1, are not combined with a second bit.
- The W1C with bit 4 dropped at the 3rd edge is seen only by its result
  after the reset, because no read can load between the 3rd and the 4th
  edge. Bit 4 was not written in a W1C whose response waits for
  ``s_axi_bready``, and its source is not enabled in these cases.
- For the break, two ``axi_clk`` edges after each start command and two
  where ``busy`` falls are held to one change of ``irq`` rather than to a
  value, because no read can land closer. The edge at which ``busy`` falls
  is not compared across the runs of a case.
- The three mutant draws, the bench and coverage groups were run again
  with the current bench: the default draw 30 of 30 and 20 of 20, the
  same survivors of seeds 2 and 3, coverage 486 of 486 lines and 229 of
  229 branches (``runs/eco_mutants_2_2.rst``, section Draws on the bench
  with a second sticky bit). The release run's ``gatesim`` of
  ``dceg_w1c`` and ``dceg_w1c_1g`` ran ``+test=w1c +seed=12`` of the
  current bench on the synthesized and the routed netlists
  (``runs/release_2_2.rst``). The regressions and fault runs above ran on
  the RTL only.
- No mutant of the draws lies in the new flops. Their function is covered
  by the 2.1 RTL runs above, which behave as the gated clears removed.
- The proofs of the survivors on this RTL were first undecided, because
  they took the 2.1 RTL as their reference. With the patched RTL as
  reference every survivor was proved to change no port or SRAM access
  (``runs/eco_mutants_2_2.rst``).
