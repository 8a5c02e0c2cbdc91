Formal proofs of the mutant survivors
=====================================

Sign-off's mutant check left seven survivors on release 2.0: 24, 92, 94,
100 and 108 of the ``--seed 2`` draw, and 103 and 107 of the ``--seed 3``
draw. The RTL of release 2.1 is that of release 2.0, so they stand for
release 2.1 too. ``runs/mutants.rst`` gives what each one changes and the
lockstep runs in which none of them moved a port or an SRAM access.

We read each one against the RTL and the interface specification and found
no sequence of inputs under which it changes a port or an SRAM access. We
then proved each one equal to the unchanged RTL after a reset, with open
tools only (Yosys 0.69 with its built-in ``read_slang``, and ABC as
``yosys-abc``). The mutated side is the check's own netlist
(``mutated.v`` of the draw's report) with the mutant number made a
constant, so no copy of the RTL is made by hand. Every survivor stays a
survivor in its draw's count and is listed with its proof below.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 12 30 40 18

   * - mutant
     - change
     - why no port or SRAM access can differ
     - proof
   * - seed 2, 24
     - ``rtl/dceg_seq.v:144``, bit 1 of the reset value of ``u_seq.count``
       inverted, so the count resets to 2
     - After a core reset the sequencer is stopped, and it leaves that state
       only through the refetch, which sets the count to 0. While stopped
       the count reaches only the descriptor and state read addresses and
       ``p_slot``. The lanes take the window address whenever a window
       access enables an SRAM, and ``p_slot`` is used only with ``p_valid``.
     - every port and SRAM access. The pin-level proof fails on idle
       addresses.
   * - seed 2, 92, 94, 100
     - ``rtl/dceg_read_tap.v:37``, the load enable inverted for
       ``state_q`` of lane 1 (92) and ``match_q`` of lanes 4 (94) and 8
       (100)
     - A start is taken only in the first core cycle of an AXI cycle, and
       the request fields change only at ``axi_clk`` edges. The tap that
       loads in every other cycle therefore holds the start's values from
       the next edge on, and ``read_q`` takes the row chain two edges after
       the start. A core reset in between resets both taps and drops the
       access.
     - every port and SRAM pin
   * - seed 3, 103, 107
     - the same line, for ``half_q`` of lanes 8 (103) and 7 (107)
     - as for 92
     - every port and SRAM pin
   * - seed 2, 108
     - ``rtl/dceg_lane.v:148``, ``a_is_node`` of lane 2 stuck at 1
     - During a walk ``p_slot`` is 0 to 51, so a parent index of 512 or
       more can be placed only in row 51, where lane 2 has no node, and
       the order check ignores it. With ``p_valid`` low the bypass flags of
       stage E may differ, but a stage W that writes was loaded from a stage
       E that was loaded with ``p_valid`` high. At the pins the only trace
       is the state SRAM's write data while ``wen`` is low.
     - every port and SRAM access. The pin-level proof fails on idle write
       data.

Results
-------

Each proof compares 144 ports. They are the 14 outputs of ``dceg`` and the
130 pin groups of the 20 SRAMs. The standing proofs printed::

   prove_mutant: PROVED: the RTL and mutant 92 (build/signoff/mutants_seed2/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (785 s, build/prove_mutants/mutants_seed2/92_pins)
   prove_mutant: PROVED: the RTL and mutant 94 (build/signoff/mutants_seed2/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (858 s, build/prove_mutants/mutants_seed2/94_pins)
   prove_mutant: PROVED: the RTL and mutant 100 (build/signoff/mutants_seed2/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (943 s, build/prove_mutants/mutants_seed2/100_pins)
   prove_mutant: PROVED: the RTL and mutant 103 (build/signoff/mutants_seed3/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (825 s, build/prove_mutants/mutants_seed3/103_pins)
   prove_mutant: PROVED: the RTL and mutant 107 (build/signoff/mutants_seed3/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (822 s, build/prove_mutants/mutants_seed3/107_pins)
   prove_mutant: PROVED: the RTL and mutant 24 (build/signoff/mutants_seed2/mutants) equal at every port, SRAM enable and enabled SRAM access after a reset of 6 axi_clk cycles, 144 ports compared (1272 s, build/prove_mutants/mutants_seed2/24_access)
   prove_mutant: PROVED: the RTL and mutant 108 (build/signoff/mutants_seed2/mutants) equal at every port, SRAM enable and enabled SRAM access after a reset of 6 axi_clk cycles, 144 ports compared (944 s, build/prove_mutants/mutants_seed2/108_access)

The runs were split over several calls of the form below, with up to four
proofs at a time. These calls give the same proofs::

   make -f mutants.mk prove_mutants MUTANTS="92 94 100"
   make -f mutants.mk prove_mutants MUTANT_REPORT=build/signoff/mutants_seed3/mutants MUTANTS="103 107"
   make -f mutants.mk prove_mutants MUTANTS="24 108" MUTANT_COMPARE=access

The check's netlist with no mutant on was proved equal to the RTL in both
reports (``MUTANTS=none``). This ties each report's netlist to ``rtl/``::

   prove_mutant: PROVED: the RTL and the check's netlist with no mutant (build/signoff/mutants_seed2/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (834 s, build/prove_mutants/mutants_seed2/none_pins)
   prove_mutant: PROVED: the RTL and the check's netlist with no mutant (build/signoff/mutants_seed3/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (812 s, build/prove_mutants/mutants_seed3/none_pins)

Every proof closed in ``dprove`` in the same way. Latch correspondence took
about 5 s, and induction of depth 1 then proved the retimed miter in 720 to
1,210 s. The table gives the sizes in the runs of ``none`` (pin compare)
and 24 (access compare) of the seed-2 draw.

.. list-table::
   :header-rows: 1

   * - stage
     - latches, pins
     - AND nodes, pins
     - latches, access
     - AND nodes, access
   * - miter
     - 11,083
     - 154,896
     - 11,083
     - 158,056
   * - reset window unrolled
     - 11,084
     - 166,635
     - 11,084
     - 169,797
   * - one frame per ``axi_clk`` cycle
     - 5,806
     - 292,484
     - 5,806
     - 302,004
   * - after latch correspondence and fraiging
     - 8,472
     - 236,624
     - 8,482
     - 239,761

Idle pins of 24 and 108
~~~~~~~~~~~~~~~~~~~~~~~

Mutants 24 and 108 do change SRAM pins, but only pins that the SRAM
ignores at that time. The proof at every pin was run on both and fails::

   make -f mutants.mk prove_mutants MUTANTS="24 108"
   prove_mutant: COUNTEREXAMPLE: the RTL and mutant 24 (build/signoff/mutants_seed2/mutants) differ in axi_clk cycle 2 after the reset, with every port and SRAM pin compared, see abc.log (34 s, build/prove_mutants/mutants_seed2/24_pins)
   prove_mutant: COUNTEREXAMPLE: the RTL and mutant 108 (build/signoff/mutants_seed2/mutants) differ in axi_clk cycle 35 after the reset, with every port and SRAM pin compared, see abc.log (2623 s, build/prove_mutants/mutants_seed2/108_pins)

For 24 the first bounded check of ``dprove`` found the difference
(``Output 3 of miter "(null)" was asserted in frame 2``). This fits the
first edge after the core logic leaves reset, at which the mutant loads the
descriptor read address 3 for 1 and the state read address 2 for 0 with
both enables low. For 108, induction up to depth 4 and interpolation left it
undecided, and PDR found the difference in 9 s (``Networks are NOT
EQUIVALENT``, ``Output 3 of miter "(null)" was asserted in frame 35``).

ABC reports a counterexample as a cycle, not as a pin. The proof at every
access of the same mutant passes, and it compares every port and every
enable at every step. A difference can therefore lie only on an address,
mask or write data pin whose enable is low. The lockstep runs of
``runs/mutants.rst`` name the pins. They are the idle descriptor and state
read addresses in every lane for 24, and bits 55 to 52 of lane 2's state
write data with ``wen`` low for 108.

Failing runs
------------

The proof was run on two mutants of the seed-2 draw that the check caught
in ``phase`` seed 8, and found each one::

   make -f mutants.mk prove_mutants MUTANTS=9 MUTANT_DIR=build/prove_mutants/faults_seed2
   prove_mutant: COUNTEREXAMPLE: the RTL and mutant 9 (build/signoff/mutants_seed2/mutants) differ in axi_clk cycle 8 after the reset, with every port and SRAM pin compared, see abc.log (953 s, build/prove_mutants/faults_seed2/9_pins)

   make -f mutants.mk prove_mutants MUTANTS=97 MUTANT_COMPARE=access MUTANT_DIR=build/prove_mutants/faults_seed2
   prove_mutant: COUNTEREXAMPLE: the RTL and mutant 97 (build/signoff/mutants_seed2/mutants) differ in axi_clk cycle 5 after the reset, with every port, SRAM enable and enabled SRAM access compared, see abc.log (35 s, build/prove_mutants/faults_seed2/97_access)

Mutant 9 loads the inverted address bit 2 into lane 0's ``half_q``, so a
window read of lane 0's state word returns the other half on
``s_axi_rdata``. Induction left 742 latches unproved and interpolation
found the difference (``Property DISPROVED in frame 8 using
interpolation``). Mutant 97 holds ``chosen & request_state`` at 1 for
one lane's ``u_mem.state_wen_q`` (lane 6 in the lockstep runs), so that
lane's state SRAM is write-enabled in every cycle in which the captured
request is a write. The first bounded check found it. This run shows that the
access compare sees an enable.

The script's own checks were each seen to fail once on a bad input. Every
one ended as UNDECIDED with exit 2:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - message
   * - mutant 149, which ``mutants.csv`` does not list
     - ``mutant 149 is not listed once in build/signoff/mutants_seed2/mutants/mutants.csv``
   * - a copy of the seed-2 report in ``build/prove_mutants/bad_report``
       whose select module falls back to mutant 0 instead of 150
     - ``the signoff_select module of build/prove_mutants/bad_report/mutants/mutated.v is not in its known form``
   * - a report folder that does not exist
     - ``no mutated.v in build/signoff/mutants_seed2/missing``
   * - ``--work doc/prove_tmp``
     - ``work folder doc/prove_tmp lies inside the repository``, before
       any work
   * - ``--compare full``
     - ``compare must be pins or access, not 'full'``
   * - mutant 92 with ``--time-limit 60``
     - ``proof passed the time limit (60 s), see abc.log``

Release 2.1 draws
-----------------

The draws on the release 2.1 bench (``build/bench21/mut_seed2`` and
``mut_seed3``, see ``runs/mutants.rst``) hold the same ``mutated.v`` as the
release 2.0 reports, byte for byte (``cmp``), so each number is the same
mutant and the proofs above hold for them too. Their seed-3 draw has one
more survivor, 18 (``rtl/dceg_seq.v:168``, ``u_seq.hold_count[4]`` stuck at
1 in ``hold_count != 7'd0``), whose proof in the check ran out of frames.
It is the redundant compare described in ``runs/mutants.rst`` under release
1.2, and it was proved at every pin from that report::

   make -f mutants.mk prove_mutants MUTANT_REPORT=build/bench21/mut_seed3/mutants MUTANTS=18 MUTANT_DIR=build/prove_mutants/bench21_seed3
   prove_mutant: PROVED: the RTL and mutant 18 (build/bench21/mut_seed3/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (798 s, build/prove_mutants/bench21_seed3/18_pins)

Method
------

Mutated netlist
~~~~~~~~~~~~~~~

``mutated.v`` holds the flat module ``dceg`` with every mutant of the draw
behind one bit of a select bus, and a module ``signoff_select`` that sets
the bit named by the plusarg ``+signoff_mutant=N``. The script takes the
lines before ``signoff_select`` and adds ``scripts/prove_mutant_select.v``,
which sets only bit N (no bit for ``none``). It first holds the select
module to its exact text, with the bus width that the file declares, and
stops if the file holds any other module or instantiates the select more
than once. The mutant must be listed in the report's ``mutants.csv``. The
report folders are only read.

SRAMs
~~~~~

Both sides read ``scripts/prove_mutant_pins.v`` or
``scripts/prove_mutant_access.v`` for the two macros. Each passes the pins
to a black box of its own (``scripts/prove_mutant_boxes.v``), and the
design is cut at the 20 boxes as in the release proof
(``runs/prove_release.rst``). The read data becomes an input that both
sides share, and every other pin a compared output.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - macro
     - compared at every step
     - compared while enabled, and 0 otherwise
   * - ``fakeram7_64x28``
     - ``clk``, ``ce_in``, ``we_in``
     - ``addr_in`` under ``ce_in``, ``wd_in`` under ``ce_in`` and ``we_in``
   * - ``fakeregfile_64x64``
     - ``rclk``, ``wclk``, ``ren_in``, ``wen_in``
     - ``raddr_in`` under ``ren_in``, and ``waddr_in``, ``wdata_in`` and
       ``wmask_in`` under ``wen_in``

The table is the access compare. The pin compare passes every pin straight
through. The access compare keeps the shared read data sound, because the
models in ``models/`` read and write only while enabled and hold their read
data otherwise. The whole write data is compared under ``wen_in``, not only
its masked bits, which is stricter than the macro needs.

Clocks, reset and engine
~~~~~~~~~~~~~~~~~~~~~~~~

The harness and the clock-gate model are those of the release proof
(``scripts/prove_release_top.v``, ``scripts/prove_release_cells.v``).
``axi_clk`` runs at half of ``clk`` in phase, every flop and latch starts
from a free value, and both resets are held low for 6 ``axi_clk`` cycles.
From then on every input, both resets and ``scan_en`` included, is free at
every half cycle of ``clk``. ABC unrolls the reset window, folds one
``axi_clk`` cycle into one frame and runs ``dprove``. The only change is
``-T 1200`` for the PDR at the end of ``dprove``, which has a minute by
default. A mutant can leave registers that differ for good, such as the
count of 24, and PDR was what found the idle difference of 108.

Running the proofs
------------------

``mutants.mk`` holds the target ``prove_mutants``. It runs
``scripts/prove_mutant.sh`` once for each mutant, so ``make -j`` runs them
side by side. Each proof is one process.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``MUTANT_REPORT``
     - ``build/signoff/mutants_seed2/mutants``
     - the draw's report folder
   * - ``MUTANTS``
     - ``92 94 100``
     - mutant numbers, or ``none``
   * - ``MUTANT_COMPARE``
     - ``pins``
     - ``pins`` or ``access``
   * - ``MUTANT_DIR``
     - ``build/prove_mutants/`` and the draw's folder name
     - work folders, one for each mutant and compare
   * - ``MUTANT_TIME_LIMIT``
     - 3600
     - seconds for one proof

The script is::

   scripts/prove_mutant.sh REPORT_DIR MUTANT|none [--compare pins|access] [--work DIR] [--reset-cycles N] [--time-limit SECONDS] [--pdr-limit SECONDS]

From release 2.2 the script also takes ``--rtl DIR`` (``MUTANT_RTL`` in
``mutants.mk``, default ``rtl``), the RTL that the draw mutated, and checks
it against the draw's ``read_slang.ys`` and ``report.json`` before any work
(``runs/eco_mutants_2_2.rst``). The runs above used the default.

It exits 0 only for PROVED, 1 for COUNTEREXAMPLE and 2 for UNDECIDED. The
last covers a time-out, a tool failure, a missing or changed input, sides
whose outputs differ and a proof that ends without an answer. ABC prints
``NOT EQUIVALENT`` after a proof attempt and ``not equivalent`` when its
first bounded check finds the difference, and both count as a
counterexample. The first run of 24 at every pin stopped as UNDECIDED
because the script knew only the first form, and the script was changed
before the runs above. Each work folder keeps the inputs, ``yosys.log``,
``miter.aig``, ``abc.log`` and ``change.txt`` with the mutant's line from
``mutants.csv``.

Time
----

The miter took about 30 s and 720 MB in every run. The runs were made on
2026-12-22 on the 15-core build machine, four proofs at a time, while other
jobs kept the load at 2 to 19. The proofs of 92, 24 (access) and ``none``
of seed 2 were run a second time with the final script, and the lines above
are from those runs. The first runs gave 838 s, 1,484 s and 888 s with the
same verdicts. The other runs used a script that differs from the final one
only in how the default work folder is named before the first message,
which make never uses because it always gives ``--work``.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - 92, 94, 100, 103, 107 at every pin
     - PROVED
     - 785 to 943 s
   * - 24 and 108 at every access
     - PROVED
     - 1,272 s and 944 s
   * - ``none`` of each report at every pin
     - PROVED
     - 834 and 812 s
   * - 24 at every pin
     - COUNTEREXAMPLE
     - 34 s
   * - 108 at every pin
     - COUNTEREXAMPLE
     - 2,623 s
   * - 9 at every pin, 97 at every access
     - COUNTEREXAMPLE
     - 953 s and 35 s

The slowest standing proof took 1,272 s against the limit of 3,600 s.

What is not proved
------------------

- Only ``axi_clk`` at half of ``clk`` in phase is covered, after a reset of
  6 ``axi_clk`` cycles on both reset ports. The 20 ps offset between the
  clock pins, timing and glitches are outside the proof.
- The SRAMs and the clock gate are covered only as far as their models and
  the clock-gate model of the release proof go. SRAM contents are assumed
  equal on both sides at the end of the reset.
- The proof covers the check's netlist, not the RTL text of each mutant.
  The proof with no mutant ties that netlist to ``rtl/``.
- The counterexamples of 24 and 108 at every pin are cycles. The pins are
  inferred from the access proofs and named from the lockstep runs, not
  from the counterexample.
- The default draw has no survivor and was not run. The mutants that the
  check proved equivalent or set aside were not run, nor was any proof
  repeated on a quiet machine.
