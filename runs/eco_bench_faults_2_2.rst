Release 2.2 W1C test against faults in the shown clears
=======================================================

No mutant of sign-off's draws lies in the three shown flops of
``eco/rtl.patch`` or in their gated clears (``runs/eco_mutants_2_2.rst``).
Eight faults of that logic were written as patches in ``tests/faults/``,
and the W1C test of the patched bench ran on each. Every fault stopped at
a ``BENCH FAIL`` in both simulators, at 1.176 ns and at 1 ns, and the copy
without a fault passed. No fault survived. A ninth fault, in the
``ERROR_INFO`` record alone, followed (section A fault of ERROR_INFO
alone) and was caught as well, and two faults across two bits followed
after the test had gained cases with two bits set (section Faults across
two bits).

The faults
----------

Each patch begins with the line ``deliberate test bug`` and applies with
``patch -p1 -F0`` to ``rtl/dceg_seq.v`` of the patched copy, after the four
patches of the ECO. ``eco_order_record_dropped`` existed before and is used
as it was.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - patch
     - change
     - why it is plausible
   * - ``eco_order_record_dropped``
     - ``info_kept`` reads ``order_shown`` in place of
       ``order_clear_shown``, so the order error and its record are lost
       in the cycle after ``order_shown`` rises
     - the two signals sit on neighbouring lines and differ by one word
   * - ``eco_order_clear_ungated``
     - ``info_kept`` keeps the 2.1 term ``~order_clear``, so every W1C of
       bit 1 clears the bit and the ``ERROR_INFO`` record
     - the gated wire is added but the old line is left as it was
   * - ``eco_order_gated_by_sequence``
     - the order error's clear is gated by ``sequence_shown``
     - a copy of the other two bits' gated clears
   * - ``eco_order_shown_two_stages``
     - ``order_shown`` takes ``info_valid`` through an extra flop, so it
       holds the bit of two ``clk`` cycles earlier
     - an extra stage added for the read's load edge
   * - ``eco_sequence_clear_from_bit``
     - the sequence error's gated clear reads ``sequence_q`` in place of
       ``sequence_shown``
     - the plain bit is the usual term to gate a clear with
   * - ``eco_sequence_shown_two_stages``
     - ``sequence_shown`` as ``order_shown`` above
     - as above
   * - ``eco_break_shown_next``
     - ``break_shown`` loads the next value of ``break_q`` (its update
       expression) in place of ``break_q``
     - the update line is copied into the flop beside it
   * - ``eco_break_shown_two_stages``
     - ``break_shown`` as ``order_shown`` above
     - as above

A gated clear that reads the bit itself, a shown flop that loads the bit's
next value and a clear left ungated are the same logic, because
``q & ~(clear & q)`` is ``q & ~clear``. So ``eco_order_clear_ungated``,
``eco_sequence_clear_from_bit`` and ``eco_break_shown_next`` each give one
bit the behaviour of release 2.1, which differs from 2.2 only where the
core sets a clear bit at E. The extra stage differs only where the core
sets a clear bit at E - 1. ``eco_order_gated_by_sequence`` never clears
the order error in the W1C test, since only the bit under test is set
there, and ``eco_order_record_dropped`` loses it two ``clk`` cycles
after it is set.

The target
----------

``make eco_bench_faults`` (``eco_bench_faults.mk``) makes one folder for
the control and one for each fault under ``ECO_BENCH_FAULTS_DIR``
(default ``build/eco_bench_faults``). In each it runs
``scripts/eco_copy.sh`` with ``ECO_PATCHES``, applies the fault with
``patch -p1 -F0`` and fails on any offset, fuzz or rejected hunk, and
requires the copy's ``tests/cases`` to equal the project's. It then runs
the make targets ``regression_builds`` and ``regression`` on the copy's
file list, with the variables ``REGRESSION_TESTS=w1c``,
``REGRESSION_SEEDS=12`` (the seed of the design files),
``REGRESSION_STARTS=0``, ``REGRESSION_PERIOD_NS`` and
``REGRESSION_SELECT``, which defaults to both simulators. The copies are
built one after the other with 4 jobs. ``scripts/eco_bench_faults.py``
reads each folder's ``runs.csv`` and writes ``summary.rst``. The target
passes only if every control run passes and every fault run has the
verdict ``fail`` with a first failure that begins ``BENCH FAIL``. A fault
that passes, a patch that does not apply, a failed build, a missing run or
a time-out (60 s by default) fails the target and is named.

The target writes nothing under ``ECO_DIR``. The Makefile must include
the new file, and it ran in a copy of the working tree at commit
af2bb27, with the faults, ``eco_bench_faults.mk`` and the script as
here and the line ``include eco_bench_faults.mk`` added after ``include
eco_proofs.mk`` (``build/benchfaults24/tree``)::

   make eco_bench_faults ECO_BENCH_FAULTS_DIR=build/faults_1.176
   make eco_bench_faults ECO_BENCH_FAULTS_DIR=build/faults_1.0 ECO_BENCH_FAULTS_PERIOD_NS=1.0
   eco_bench_faults: PASS: control passed, 8 of 8 faults stopped at a BENCH FAIL in every run (simulator verilator)

Both printed the PASS line. Earlier runs of the same files from the
working tree itself, which read the new file through the environment
variable ``MAKEFILES``, gave the same lines
(``build/benchfaults24/faults_1.176`` and ``faults_1.0``).

.. list-table:: Time, one run at a time
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - period
     - start (load)
     - end (load)
     - wall time
     - cases
   * - 1.176 ns
     - 00:58:07 (1.18)
     - 01:03:40 (2.46)
     - 333 s
     - 9
   * - 1 ns
     - 01:03:40 (2.46)
     - 01:09:05 (2.18)
     - 325 s
     - 9

Most of the time is the Verilator build, about 30 s a case.

Results
-------

At 1.176 ns (``build/benchfaults24/tree/build/faults_1.176/summary.rst``)
the first failure of each fault was:

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - fault
     - seconds, simulator and Verilator
     - first ``BENCH FAIL``
   * - ``eco_order_record_dropped``
     - 1.39, 0.16
     - ``irq 0 after axi_clk edge 15985, 1 expected (IRQ_ENABLE 0001,
       sources order 1, sequence 0, break 0, busy 1, invalid 0, core reset
       0) (test w1c, cycle 15987, time 18800000)``
   * - ``eco_order_clear_ungated``
     - 1.97, 0.25
     - ``W1C of the order error with the bit clear before E, set by the
       core at E: STATUS read at axi_clk edge 20225 (E + 6) gave 00000001,
       bits [3:1] 001 expected (test w1c, cycle 20270, time 23838000)``
   * - ``eco_order_gated_by_sequence``
     - 1.91, 0.25
     - ``irq 1 after axi_clk edge 16031, 0 expected (IRQ_ENABLE 0001,
       sources order 0, sequence 0, break 0, busy 0, invalid 0, core reset
       0) (test w1c, cycle 16033, time 18854000)``
   * - ``eco_order_shown_two_stages``
     - 2.22, 0.41
     - ``W1C of the order error with the bit clear before E, set by the
       core at E - 1: STATUS read at axi_clk edge 21041 (E + 6) gave
       00000003, bits [3:1] 000 expected (test w1c, cycle 21080, time
       24790000)``
   * - ``eco_sequence_clear_from_bit``
     - 2.53, 0.32
     - ``W1C of the sequence error with the bit clear before E, set by the
       core at E: STATUS read at axi_clk edge 25187 (E + 6) gave 00000001,
       bits [3:1] 010 expected (test w1c, cycle 25268, time 29715000)``
   * - ``eco_sequence_shown_two_stages``
     - 2.63, 0.27
     - ``W1C of the sequence error with the bit clear before E, set by the
       core at E - 1: STATUS read at axi_clk edge 26133 (E + 6) gave
       00000005, bits [3:1] 000 expected (test w1c, cycle 26214, time
       30828000)``
   * - ``eco_break_shown_next``
     - 2.98, 0.32
     - ``W1C of the break with the bit clear before E, set by the core at
       E: STATUS read at axi_clk edge 30791 (E + 6) gave 00000001, bits
       [3:1] 100 expected (test w1c, cycle 30866, time 36299000)``
   * - ``eco_break_shown_two_stages``
     - 3.34, 0.36
     - ``W1C of the break with the bit clear before E, set by the core at
       E - 1: STATUS read at axi_clk edge 31387 (E + 6) gave 00000009, bits
       [3:1] 000 expected (test w1c, cycle 31462, time 37000000)``

The time is in ps. Both simulators gave the same line for every fault
but ``eco_break_shown_two_stages``, where Verilator failed in the same
case at edge 31389 (cycle 31464, time 37002000), with the W1C placed one
``axi_clk`` cycle later. The bench draws its choices with ``$urandom``,
whose sequence is not the same in the two simulators. That is the likely
cause; it was not traced. At 1 ns (``faults_1.0`` beside it) every
fault failed at the same edge and cycle as at 1.176 ns in each simulator,
and the runs took 0.18 to 3.90 s.

Six faults fail at the ``STATUS`` read at E + 6 of a case in which the
core sets the bit at E or at E - 1, with the bit clear before E. The two
order faults that lose the bit are caught earlier, near edge 16000, by the
bench's general interrupt model, before the first W1C case.

Control
-------

The copy with only the ECO's patches passed at both periods in both
simulators, in 3.41 s and 0.40 s at 1.176 ns and in 4.05 s and 0.45 s at
1 ns. Its RTL is that of ``scripts/eco_copy.sh`` with the four patches
(``diff -r`` against ``build/benchfaults24/eco/src/rtl`` found no
difference).

The target on bad inputs
------------------------

Each of these was run from the working tree, with the new file read
through ``MAKEFILES``, at 1.176 ns in both simulators
(``build/benchfaults24/bad``). Each failed the target, and make exited
with 2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - result
   * - a fault that changes only a comment (``eco_comment_only``)
     - ``NOT CAUGHT: simulator: SURVIVED, the test passed``, and the same
       for Verilator
   * - ``eco_sequence_clear_from_bit`` with its hunk moved 4 lines
     - ``does not apply exactly to the patched copy``, with ``Hunk #1
       succeeded at 250 (offset -4 lines)`` in ``fault.log``
   * - the same patch without its first line
     - ``does not begin with 'deliberate test bug'``
   * - the same patch without the semicolon of its new line
     - ``the bench build failed``
   * - ``ECO_BENCH_FAULTS_TIMEOUT=1``
     - ``control: FAILED: simulator: timeout``, and the fault ``NOT
       CAUGHT: simulator: TIMEOUT, not a BENCH FAIL``
   * - ``ECO_PATCHES`` without ``eco/rtl.patch`` (the control is the 2.1
       RTL)
     - ``control: FAILED: ... BENCH FAIL: W1C of the order error with the
       bit clear before E, set by the core at E``, and the fault does not
       apply
   * - ``ECO_BENCH_FAULTS`` empty
     - ``eco_bench_faults: FAIL: ECO_BENCH_FAULTS names no fault``

A first version of the target gave the fault to ``scripts/eco_copy.sh``
with the ECO's patches. There the moved hunk applied without a message,
and the test then caught the fault. That script runs ``patch -s``, which
prints no offset, so its check for offsets never fires. A rejected hunk
still fails by the exit status, and ``-F0`` allows no fuzz. The target therefore applies the
fault itself. The four
ECO patches were applied by hand without ``-s`` to a fresh copy and gave
no offset or fuzz, so the copies made here are exact.

``scripts/eco_copy.sh`` was changed after these runs: it no longer runs
patch silently, and any line of patch's output other than the name of a
patched file fails the copy. On ``eco/rtl.patch`` with its hunk header moved
by 4 lines (``build/ecocopy24/rtl_shifted.patch``), the script as it stood
wrote the copy and exited 0, and the changed script exited 1::

   eco_copy: build/ecocopy24/rtl_shifted.patch does not apply exactly
   patching file rtl/dceg_seq.v
   Hunk #1 succeeded at 235 (offset -4 lines).

With the four ECO patches as committed, the changed script wrote a copy
equal to ``build/eco/src`` but for the fault files added to ``tests/faults``
since.

Repeat with the target in the Makefile
--------------------------------------

After ``include eco_bench_faults.mk`` joined the Makefile and
``scripts/eco_copy.sh`` was changed as above, plain ``make
eco_bench_faults`` ran once more from the working tree (commit 124de4f
with these files added, default work folder ``build/eco_bench_faults``) at
1.176 ns. It ended with::

   eco_bench_faults: PASS: control passed, 8 of 8 faults stopped at a BENCH FAIL in every run (simulator verilator)
   eco_bench_faults took 327 s

with the same first ``BENCH FAIL`` line for every fault and simulator as
in the table above.

A fault of ERROR_INFO alone
---------------------------

``eco_record_clear_ungated.patch`` keeps the lane and slot of ``ERROR_INFO``
with the release 2.1 term ``info_valid & ~order_clear`` in place of
``info_kept``, while the order error itself keeps the gated clear: the new
term was written into the bit's line but not into the record's two
conditions beside it. Where the bit is set in the ``clk`` cycle before the
clear acts, the bit stays set and the record is cleared. It joined
``ECO_BENCH_FAULTS`` after the runs above and ran alone with the control,
on the working tree at commit 99f1adb, at both periods::

   make eco_bench_faults ECO_BENCH_FAULTS=eco_record_clear_ungated ECO_BENCH_FAULTS_DIR=build/rf24/run
   make eco_bench_faults ECO_BENCH_FAULTS=eco_record_clear_ungated ECO_BENCH_FAULTS_DIR=build/rf24/run10 ECO_BENCH_FAULTS_PERIOD_NS=1.0

Both passed (58 s and 61 s), the control passing and the fault stopped in
both simulators at the same read, an ``ERROR_INFO`` read with ``STATUS``
as expected::

   BENCH FAIL: W1C of the order error with the bit clear before E, set by the core at E: ERROR_INFO read at axi_clk edge 20231 (E + 12) gave 80000000, 80000718 expected

Seeds 1 to 10
-------------

``scripts/eco_bench_faults.py`` took one run a simulator and stopped with
``holds two runs of simulator`` on a case with more seeds, so a run with
``ECO_BENCH_FAULTS_SEED=1-10`` failed at its summary although every run
had done as it should. The script now names a run by simulator, seed and
start, fails on a run named twice and judges every run. Seen on copies of
two cases (``build/rf24/bad`` and ``bad2``): a fault table with a row
repeated stopped with ``holds two runs of simulator, seed 1, start 0``, and
one with seed 5 of the simulator set to pass stopped with ``simulator, seed
5, start 0: SURVIVED, the test passed``; both exited 1. The default is now
seeds 1 to 10. On the working tree at commit fa575cf with these two
changes, at both periods::

   make eco_bench_faults ECO_BENCH_FAULTS_DIR=build/rf24/final_1.176
   make eco_bench_faults ECO_BENCH_FAULTS_DIR=build/rf24/final_1.0 ECO_BENCH_FAULTS_PERIOD_NS=1.0

Each passed (360 s and 370 s): the control passed all 20 runs (ten seeds
in two simulators) and each of the nine faults stopped at a ``BENCH FAIL``
in all 20, 180 fault runs a period. The first failing line of a fault was
the same for every seed in a simulator but for ``eco_break_shown_two_stages``,
which failed at ``axi_clk`` edge 31387, 31389 or 31391 by seed, in both
simulators and at both periods (``build/rf24/final_1.176`` and
``final_1.0``). The bench draws the phase of each dropped-response run
with ``$urandom_range(2)`` (``w1c_case(index, set_before[0], kind,
$urandom_range(2), 1)`` in the patched bench of that time, ``...,
$urandom_range(2), DROP_AT_STOP, 0, 0, 0)`` in the current one), so the
seed moves every
later case by whole ``axi_clk`` cycles; the same draw explains the
one-cycle difference between the two simulators in the table above, whose
``$urandom`` sequences differ.

Starts 0, 1 and 2
-----------------

``ECO_BENCH_FAULTS_STARTS`` (default 0) now gives the starts of the runs,
and ``scripts/eco_bench_faults.py`` takes the seeds and starts that the
target ran (``--seeds``, ``--starts``) and fails a case whose
``runs.csv`` lacks any of them in a selected simulator. Before, it failed
only a simulator with no run at all. Seen failing on a copy of two cases
with one row of a fault deleted (``build/ebf27_bad``)::

   eco_bench_faults: eco_break_shown_next: NOT CAUGHT: NOT RUN: build/ebf27_bad/eco_break_shown_next/bench/runs.csv lacks 1 runs, the first simulator, seed 2, start 0
   eco_bench_faults: FAIL: 1 of 1 faults not caught in every run: eco_break_shown_next

and with an unreadable seed list (``cannot read the seed list '1-x'``);
both exited 1. On the working tree at commit 3e9eb85 with these changes,
4 jobs, nothing else heavy on the machine at the start::

   make eco_bench_faults ECO_BENCH_FAULTS_STARTS="0 1 2" ECO_BENCH_FAULTS_DIR=build/ebf27_1176
   make eco_bench_faults ECO_BENCH_FAULTS_STARTS="0 1 2" ECO_BENCH_FAULTS_PERIOD_NS=1.0 ECO_BENCH_FAULTS_DIR=build/ebf27_1000
   eco_bench_faults: PASS: control passed, 9 of 9 faults stopped at a BENCH FAIL in every run (simulator verilator)

They took 610 s and 700 s (the second beside the ECO script's fault runs).
The control passed all 60 runs a period (seeds 1 to 10, starts 0, 1 and
2, both simulators) and each fault stopped at a ``BENCH FAIL`` in all 60,
540 fault runs a period. The summaries were written again with the
script as changed above, with the same PASS lines. The random starts
changed no first failing line: each fault failed at the same line for
every start of a seed and simulator. That is what the resets at the start
of the test would give if they clear all state that a start draws; it was
not traced further.

Faults across two bits
----------------------

The W1C test set only one bit a case. ``eco_order_gated_by_sequence``
reads the other bit's shown flop in place of its own, so the order error
is never cleared while it alone is set, and the bench's general interrupt
model catches that. A clear that ORs another bit's flop into its own
differs only in a case where both bits are set, and no case had that. Two
such faults were added once the test had cases with a second bit set
before E (``runs/eco_bench_2_2.rst``, section Two sticky bits, held
responses and bit 4).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - patch
     - change
     - why it is plausible
   * - ``eco_sequence_gated_by_break``
     - ``sequence_clear_shown`` is ``sequence_clear & (sequence_shown |
       break_shown)``, so with the break set a W1C of bit 2 clears a
       sequence error that the core sets at E
     - both flops sit in the same block, and an OR of the shown flops
       reads like a test of "some bit shows"
   * - ``eco_break_gated_by_order``
     - ``break_clear_shown`` also ORs in ``order_shown``, whose
       declaration moves up beside the other two flops so that it
       precedes its use
     - the order error's flop, added last and further down, is joined to
       the gated clears of the other two

The W1C test as it stood passed both faults, seed 12, in both simulators
(``build/bench27/old_eco_sequence_gated_by_break`` and
``old_eco_break_gated_by_order``, whose logs kept only the last run of
each simulator), and ``make eco_bench_faults`` on a clone of commit
3e9eb85, the bench before the new cases, with the two faults and seed 12
shows it at both periods (section The old bench on the cross-bit faults
below). With the new cases, each is caught
at the first case of its pair in which the bit under test is clear before
E and set at E, with the W1C writing that bit alone. The first failure for
seed 1, start 0, at 1.176 ns:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - fault
     - first ``BENCH FAIL``
   * - ``eco_sequence_gated_by_break``
     - ``W1C of the sequence error with the bit clear before E, set by the
       core at E, the break set before E and left out of the W1C: STATUS
       read at axi_clk edge 40499 (E + 8) gave 00000009, bits [3:1] 110
       expected (test w1c, cycle 40574, time 47715000)`` in the simulator,
       and the same case at edge 40505 (E + 8) in Verilator
   * - ``eco_break_gated_by_order``
     - ``W1C of the break with the bit clear before E, set by the core at
       E, the order error set before E and left out of the W1C: STATUS
       read at axi_clk edge 42371 (E + 8) gave 00000003, bits [3:1] 101
       expected (test w1c, cycle 42440, time 49910000)`` in the simulator,
       and the same case at edge 42379 (E + 10) in Verilator

The read finds the bit under test cleared (``00000009`` is busy and the
break, ``00000003`` busy and the order error), where the model keeps it.
Every seed and start failed in the same case. The edge moves with the
seed, since the phase of each case is drawn, and it is the same for the
three starts of a seed and at both periods.

All eleven faults then ran with seeds 1 to 10 and starts 0, 1 and 2, on
a clone of commit 3e9eb85 with the patches and faults of this section and
``eco_bench_faults.mk`` with ``ECO_BENCH_FAULTS_STARTS`` but the summary
script of that commit, one period after the other. Copies of the two
folders judged again in ``/tmp`` with the script that requires every seed
and start gave the same PASS lines; the committed target with all eleven
faults ran as well (section The committed target below)::

   make eco_bench_faults ECO_BENCH_FAULTS_DIR=build/bench27/faults_1.176 ECO_BENCH_FAULTS_STARTS="0 1 2" ECO_BENCH_FAULTS_JOBS=4
   eco_bench_faults: PASS: control passed, 11 of 11 faults stopped at a BENCH FAIL in every run (simulator verilator)
   eco_bench_faults took 794 s

   make eco_bench_faults ECO_BENCH_FAULTS_DIR=build/bench27/faults_1.0 ECO_BENCH_FAULTS_PERIOD_NS=1.0 ECO_BENCH_FAULTS_STARTS="0 1 2" ECO_BENCH_FAULTS_JOBS=4
   eco_bench_faults: PASS: control passed, 11 of 11 faults stopped at a BENCH FAIL in every run (simulator verilator)
   eco_bench_faults took 691 s

That is 60 runs a case (ten seeds, three starts, two simulators), 660
fault runs a period. The control passed all 60 at each period, in 5.2 to
8.1 s in the simulator and 0.6 to 0.9 s in Verilator at 1.176 ns, and in
5.1 to 7.9 s and 0.6 to 0.9 s at 1 ns. The nine earlier faults gave the
same first line as in the sections Results and A fault of ERROR_INFO alone
in every run of a simulator, but for ``eco_break_shown_two_stages``, whose
edge moved between 31387, 31389 and 31391 with the seed, in the same case
as before. They are all caught before the new cases begin.

The old bench on the cross-bit faults
-------------------------------------

On a clone of commit 3e9eb85, whose W1C test had no case with a second
bit, with the two cross-bit fault patches added, seed 12, both
simulators::

   make eco_bench_faults ECO_BENCH_FAULTS="eco_sequence_gated_by_break eco_break_gated_by_order" ECO_BENCH_FAULTS_SEED=12 ECO_BENCH_FAULTS_PERIOD_NS=1.176 ECO_BENCH_FAULTS_DIR=build/old_1.176
   eco_bench_faults: eco_sequence_gated_by_break: NOT CAUGHT: simulator, seed 12, start 0: SURVIVED, the test passed (4.22 s)
   eco_bench_faults: eco_sequence_gated_by_break: NOT CAUGHT: verilator, seed 12, start 0: SURVIVED, the test passed (0.45 s)
   eco_bench_faults: eco_break_gated_by_order: NOT CAUGHT: simulator, seed 12, start 0: SURVIVED, the test passed (3.57 s)
   eco_bench_faults: eco_break_gated_by_order: NOT CAUGHT: verilator, seed 12, start 0: SURVIVED, the test passed (0.52 s)
   eco_bench_faults: FAIL: 2 of 2 faults not caught in every run: eco_sequence_gated_by_break eco_break_gated_by_order

and the same four SURVIVED lines and the FAIL line at 1 ns
(``build/old_1.0``), the control passing in both. So both faults pass the
bench before the two-bit cases and are caught by the current one.

The committed target
--------------------

``make eco_bench_faults`` as committed at 744b8e8, with the eleven faults
and the summary script that requires every seed and start, ran at both
periods side by side with 4 jobs each (with the ECO script's fault runs
beside them for part of the time)::

   make eco_bench_faults ECO_BENCH_FAULTS_STARTS="0 1 2" ECO_BENCH_FAULTS_DIR=build/ebf27b_1176
   make eco_bench_faults ECO_BENCH_FAULTS_STARTS="0 1 2" ECO_BENCH_FAULTS_PERIOD_NS=1.0 ECO_BENCH_FAULTS_DIR=build/ebf27b_1000
   eco_bench_faults: PASS: control passed, 11 of 11 faults stopped at a BENCH FAIL in every run (simulator verilator)

They took 833 s and 825 s. Each gave the control's 60 runs passing and
660 fault runs stopped at a ``BENCH FAIL``.

Not run and open
----------------

- No fault survived, so no other test and no regression was run on the
  faults.
- Only the W1C test was run, with seed 12 and start 0 in the table above,
  seeds 1 to 10 with start 0 in the section Seeds 1 to 10, and seeds 1 to
  10 with starts 0, 1 and 2 in the sections Starts 0, 1 and 2 and Faults
  across two bits. Start x and the other tests of the bench were not run
  on the faults.
- The faults of the table above all change the bit, since the record and
  the order error share ``info_kept``, and they were caught by the bit
  (``STATUS`` or ``irq``). The ninth fault (section A fault of ERROR_INFO
  alone) changes ``ERROR_INFO`` alone.
- Of the six ways to OR another bit's shown flop into a clear, two are
  faults of ``ECO_BENCH_FAULTS``. The other four (the order error's clear
  with the sequence error's or the break's flop, the sequence error's with
  the order error's, the break's with the sequence error's) were run once
  as scratch copies (``build/bench27/x_*``, seed 12, simulator, 1.176 ns)
  and each stopped at the first case of its pair with the bit clear before
  E and set at E. They are not in ``tests/faults``.
- The faults were not run on a netlist, and sign-off's mutant draws were
  not repeated.
- The runs above were made with ``scripts/eco_copy.sh`` as it stood,
  which missed an offset; the ECO's patches applied exactly there, as
  shown above, and the script now fails on an offset.
