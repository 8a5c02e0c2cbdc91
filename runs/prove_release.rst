Sequential equivalence of the RTL with release 1.3
==================================================

Release 1.3 (commit 1c85056) kept the frozen release 1.2 RTL in ``rtl/`` and
added the interrupt as ``eco/rtl.patch``. Release 2.0 folds that patch into
``rtl/``: ``rtl/dceg_irq.v`` is new, and ``rtl/dceg.v`` and
``rtl/dceg_axi.v`` carry the ``irq`` port and the read word of
``IRQ_ENABLE``. ``make prove_release`` proves that the checked-out RTL
behaves as release 1.3's patched RTL at every port, ``irq`` included, after
a reset. Later changes to ``rtl/`` for timing must keep this proof.

The proof uses open tools only (Yosys 0.69 with its built-in
``read_slang``, and ABC as ``yosys-abc``).

Result
------

Every port of ``dceg`` behaves the same in the checked-out RTL and in
release 1.3, cycle for cycle, after both reset ports have been held low for
6 cycles of ``axi_clk``. The proof is unbounded. The checked-out RTL was
``rtl/`` of the working tree on top of commit 4df27dc with the patch folded
in, which ``diff -r`` showed identical to the reference that the script
built. ``make prove_release`` printed::

   prove_release: PROVED: release 1.3 (1c85056 with its eco/rtl.patch) and the checked-out RTL (rtl) equal after a reset of 6 axi_clk cycles, 144 ports compared (331 s, build/prove_release)

We also ran it in a fresh clone of 4df27dc, into which the working tree's
``rtl/`` and the four proof scripts had been copied, with no build folder
and no ECO target run. ``bash scripts/prove_release.sh ../clone_run``
printed::

   prove_release: PROVED: release 1.3 (1c85056 with its eco/rtl.patch) and the checked-out RTL (rtl) equal after a reset of 6 axi_clk cycles, 144 ports compared (324 s, ../clone_run)

Both proofs closed in ``dprove`` by latch correspondence followed by
fraiging, with no induction step needed.

.. list-table::
   :header-rows: 1

   * - stage
     - latches
     - AND nodes
     - inputs
     - outputs
   * - miter
     - 11,083
     - 157,331
     - 9,112
     - 1
   * - reset window unrolled
     - 11,084
     - 169,070
     - 9,242
     - 1
   * - one frame per ``axi_clk`` cycle
     - 5,806
     - 297,666
     - 36,968
     - 4
   * - after latch correspondence
     - 4,287
     - 141,246
     -
     -

The reference
-------------

The script builds the reference in its work folder on every run, from git
alone:

- ``eco/rtl.patch`` is read from commit 1c85056 (``git show``).
- ``rtl/`` and the other files that the patch names (``design.json`` and
  ``tb/dceg.f``) are taken from the same commit (``git archive``).
- The patch is applied with ``patch -p1 -F0``, so no fuzz is allowed. Its
  log must hold one ``patching file`` line for each file that the patch
  names and nothing else. An offset, a reject, a prompt or a missing file
  leaves the run UNDECIDED.

Only ``reference/rtl/*.v`` is read by the proof. Neither ``build/eco`` nor
any make target of the ECO is used, so the proof works in a fresh clone
that holds the history of 1c85056. A shallow clone without that commit is
refused. ``--reference DIR`` reads the ``*.v`` files of another folder
instead, and the messages then name that folder.

Running the proof
-----------------

``make prove_release`` runs::

   scripts/prove_release.sh [WORK_DIR] [--reference DIR] [--rtl DIR] [--release NAME] [--reset-cycles N] [--time-limit SECONDS]

The candidate is ``rtl/`` unless ``--rtl`` gives another folder.
``--release NAME`` labels the candidate as that release in the messages.
The script works in ``build/prove_release`` by default and refuses a folder
that resolves inside the repository. It prints one summary line, which
names the reference, the candidate and the work folder.

.. list-table::
   :header-rows: 1

   * - exit
     - verdict
   * - 0
     - PROVED, the only pass
   * - 1
     - COUNTEREXAMPLE
   * - 2
     - UNDECIDED, which covers a reference that cannot be built exactly, a
       time-out (2,400 s by default), a tool failure, a missing file, outputs
       that differ between the two sides and a proof that ends without an
       answer

The work folder holds ``reference/`` and ``candidate/`` with their file
lists ``reference.f`` and ``candidate.f``, the compared outputs of each
side (``ports_reference.txt``, ``ports_candidate.txt``), the patch and its
log (``reference.patch``, ``reference_patch.log``), ``yosys.log``,
``miter.aig`` and ``abc.log``.

The files are ``scripts/prove_release.sh``, ``scripts/prove_release.ys``
(miter and AIG), ``scripts/prove_release_top.v`` (clocks, reset window and
mismatch output) and ``scripts/prove_release_cells.v`` (clock-gate model).

Method
------

Miter
~~~~~

Both sides are read whole with ``dceg`` as top and ``LANES`` = 10. The
miter shares every input and compares every output, so the 14 output ports
of ``dceg`` (``irq`` and ``scan_out`` among them) and 130 SRAM pin groups
are compared, 144 ports in all. The script stops as UNDECIDED if the two
sides do not have the same outputs. Undefined values in the RTL become free
inputs at every step, so the result holds however synthesis resolves them.

SRAMs
~~~~~

We cut each of the 20 macro instances at its pins. Its read data
(``rd_out`` or ``rdata_out``) becomes an input shared by both sides that
may change at any step, and its other pins (clocks, enables, addresses,
write data and mask) become compared outputs. This is sound because both
sides instantiate the same macro at the same path, and a macro's read data
depends only on its contents and the history of its own pins. While the
pins agree, the two macros stay in the same state and return the same
data, and the proof covers every sequence of read data, that one included.
It assumes that the SRAM contents and read registers are equal on both
sides at the end of the reset window. Nothing resets them, and the proof
holds for any such contents.

The models in ``models/`` are read only for their port lists. They keep a
pin record in SystemVerilog (a package with a queue) that Yosys cannot
elaborate.

Clock gates
~~~~~~~~~~~

``rtl/clock_gate.v`` instantiates the kit's ``ICGx1_ASAP7_75t_R``. The proof
uses a behavioural model of it in ``scripts/prove_release_cells.v``: a latch
that passes ``ENA | SE`` while ``CLK`` is low, and ``GCLK = CLK & latch``.
The kit's own cell view is not read, so the gates are covered only as far as
this model matches the cell.

Clocks
~~~~~~

One formal clock drives the whole miter, and each of its steps is half a
``clk`` period. A two-bit counter in the harness gives ``clk`` = 0101 and
``axi_clk`` = 0110 over each four steps, so ``axi_clk`` rises with every
other rise of ``clk`` and has a 50% duty cycle. ``clk2fflogic`` moves every
flop, the asynchronous flops of the reset synchronizers and the clock-gate
latches onto the formal clock. Inputs may change at every step, twice per
``clk`` period.

Reset
~~~~~

Every flop and latch of both sides starts from a free value of its own
(``write_aiger -zinit``). Both reset ports are held low for the first 6
``axi_clk`` cycles (12 ``clk`` cycles, 24 steps), the shortest assertion the
interface specification allows, while all other inputs are free. Outputs
are compared from the first step after this window. From then on both reset
ports are free again, so a reset may be asserted at any step.

Engine
~~~~~~

ABC runs ``tempor -F 24``, which unrolls the reset window into the initial
state and checks its 24 steps by BMC, then ``phase -F 4``, which folds the
four steps of one ``axi_clk`` period into one frame with four outputs, and
then ``dprove``. A counterexample is reported as an ``axi_clk`` cycle after
the window.

Time and limit
--------------

``read_slang`` runs on 4 threads and ABC on one. The machine has 15 cores
and carried other jobs during the runs. The reference, miter and AIG took
about 15 s in every run, and the peak memory of the proof was 690 MB.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
     - load during the run
   * - release 1.0 proof on the build machine, records of releases 1.1 to
       1.3 and of this proof
     - PROVED or COUNTEREXAMPLE
     - 374 to 509 s
     - 2 to 11 where recorded
   * - release 1.0 proof, one run in a fresh clone (its log is not among
       the records)
     - PROVED
     - 1,065 s
     - not known
   * - this proof, ``make prove_release``
     - PROVED
     - 331 s
     - 0.2 at the start, 10 at the end
   * - this proof in a fresh clone
     - PROVED
     - 324 s
     - 8 to 12
   * - this proof on the faulty copy below
     - COUNTEREXAMPLE
     - 764 s
     - 10 to 15

Latch correspondence alone took 294 to 302 s in each of the three runs of
this proof. The counterexample run took longer because ``dprove`` went on
to induction (418 s) before interpolation found the difference.

The slowest run seen of either proof took 1,065 s. We therefore raised the
default limit from 1,800 s to 2,400 s, more than twice that time and about
three times the slowest run of this proof. We also ran ABC once with
``&scorr`` ahead of ``dprove`` on the same miter. It proved equivalence in
251 s under a load of about 15. That gain is too small to replace an engine
whose failing run is on record, so the engine is unchanged.

Checks seen to fail
-------------------

Each bad input below was run once and failed as it should.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
     - exit
     - time
   * - copy of ``rtl/`` in which the break source of ``dceg_irq`` is
       ``break_hit | ~busy`` instead of ``break_hit & ~busy``
     - COUNTEREXAMPLE, ``axi_clk`` cycle 7 after the window
     - 1
     - 764 s
   * - clone in which 1c85056 is replaced (``git replace``) by a commit
       whose ``rtl/dceg.v`` has two more comment lines at the top
     - UNDECIDED, patch not applied exactly
     - 2
     - 0 s
   * - shallow clone (depth 1)
     - UNDECIDED, 1c85056 not in the history
     - 2
     - 0 s
   * - ``--time-limit 60`` with ``--reference`` set to a copy of the
       reference RTL
     - UNDECIDED, proof passed the time limit
     - 2
     - 60 s
   * - work folder inside the repository (``doc/prove_tmp``)
     - UNDECIDED, refused before any work
     - 2
     - 0 s

The faulty copy was ``build/prove_release_fault/irq_break/rtl``, and the
run printed::

   bash scripts/prove_release.sh build/prove_release_fault/run_irq_break --rtl build/prove_release_fault/irq_break/rtl
   K-step (K= 1,I=102):  Latches =   520. Nodes =  11114. Time =   418.15 sec
   Property DISPROVED in frame 7 using interpolation.  Time =     0.46 sec
   Networks are NOT EQUIVALENT.  Time =   744.79 sec
   Output 1 of miter "(null)" was asserted in frame 7.
   prove_release: COUNTEREXAMPLE: release 1.3 (1c85056 with its eco/rtl.patch) and the RTL (build/prove_release_fault/irq_break/rtl) differ in axi_clk cycle 7 after the reset, see abc.log (764 s, build/prove_release_fault/run_irq_break)

ABC gives no trace with port names. The changed gate drives only
``irq_q``, so the difference is on ``irq``, after a write has set bit 3 of
``IRQ_ENABLE`` while the sequencer is idle and no break is flagged. The changed patch printed::

   prove_release: UNDECIDED: eco/rtl.patch does not apply exactly to 1c85056, see reference_patch.log (0 s, ../offset_run)

and its ``reference_patch.log`` held ``Hunk #1 succeeded at 40 (offset 2
lines).`` and the same for hunk 2.

Counterexamples of the first bounded check
------------------------------------------

``dprove`` begins with a bounded check of 20 frames. When that check finds
the difference, ABC prints ``Networks are not equivalent.`` in lower case,
and the upper-case ``NOT EQUIVALENT`` only after a later engine. The script
took only the upper-case form, so a difference found in the first frames
after the reset ended as UNDECIDED (``no proof``). It now takes both forms,
as ``scripts/prove_mutant.sh`` does. Nothing else in the script changed.

We showed it on a copy of ``rtl/`` with
``tests/faults/slverr_reset_high.patch``, in which ``slverr_q`` of the
control port resets to 1, so that ``s_axi_bresp`` and ``s_axi_rresp`` show
SLVERR from the reset on. ``make prove_release_fault_slverr_reset_high``
(``eco_proofs.mk``) applies the patch to the copy, runs the script on it
with ``--rtl`` and passes only on a counterexample. The bounded check found
the difference in the first frame (``Output 0 of miter "(null)" was asserted
in frame 0``) and printed the lower-case form. The same copy was given to
the script of commit 984cb54, run from a clone of that commit.

.. list-table::
   :header-rows: 1

   * - script
     - result
     - exit
     - time
   * - before the change (984cb54)
     - ``prove_release: UNDECIDED: no proof (exit 0), see abc.log``
     - 2
     - 15 s
   * - after the change
     - ``prove_release: COUNTEREXAMPLE: ... differ in axi_clk cycle 0 after
       the reset``
     - 1
     - 25 s

The second fault of that target, ``tests/faults/write_ready_on_read.patch``
(``s_axi_awready`` and ``s_axi_wready`` also rise after a read is granted),
lies beyond the bounded check. ``dprove`` found it by simulation after
induction, with the upper-case form (``NOT EQUIVALENT after simulation``,
frame 35), in 661 s. Both runs were made with ``make -j 4
prove_eco_faults``, together with the two faults of ``runs/eco_proofs_2_2.rst``.

What is not proved
------------------

- The scan chains. Both sides tie ``scan_out`` low and leave ``scan_in``
  unused, and only that is compared. The stitched chains differ between
  layouts by design.
- The netlists. The equivalence checker proves the synthesized and routed
  netlists against the RTL (``make equiv``), and this proof does not
  replace that.
- Other clock relations. Only ``axi_clk`` at half of ``clk``, in phase, is
  covered. The 20 ps offset between the clock pins, timing and glitches are
  outside the proof.
- The reset window itself, and resets shorter than 6 ``axi_clk`` cycles.
- The SRAM macros and the clock-gate cell beyond their models, and SRAM
  contents that differ between the sides at the end of reset.
- Values of ``LANES`` other than 10.
- Release 1.3's interrupt against the specification. The proof shows only
  that the RTL keeps release 1.3's behaviour.
- The counterexample is reported as an ``axi_clk`` cycle of the folded
  model, not as a trace with port names.

Earlier proofs
--------------

Releases 1.1 to 1.3 were proved against release 1.0 (``rtl/`` of 702a169)
by the same method, with 143 ports compared (13 outputs and 130 SRAM pin
groups). Release 1.1 had moved the control port's read word into a read
tap per lane (``dceg_read_tap``), and the equivalence checker's comparison
of the 1.1 netlist with the 1.0 RTL had ended without an answer after
1,945 s, which is why this proof was written. That proof closed by latch
correspondence (192 s) and 1-step induction (202 s), 410 s in all.

The script of that time named its work files after the two releases
(``release_1.0/``, ``ports_1.1.txt``) and its messages differed from the
present ones. The lines below are from the old script, with the folders
left out. For release 1.1 it printed::

   prove_release: PROVED: releases 1.0 (702a169) and 1.1 (...) equal after a reset of 6 axi_clk cycles, 143 ports compared (410 s, ...)

and on a copy in which lane 2 ended a row chain, so that the words of lanes
3 and 4 never reached ``north_word``::

   prove_release: COUNTEREXAMPLE: releases 1.0 (702a169) and 1.1 (...) differ in axi_clk cycle 8 after the reset, see abc.log (465 s, ...)

A changed reset value of one tap's ``match_q`` was proved equal (420 s), as
it must be, because every access loads the taps before ``read_q`` takes the
chains.
