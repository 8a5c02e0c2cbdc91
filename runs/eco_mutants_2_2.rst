Mutant survivors of the release 2.2 patched copy
================================================

Sign-off judges the mutants of release 2.2 on the patched copy of the
frozen RTL (``make eco_copy``, ``build/eco/src``). Its ``--seed 2`` and
``--seed 3`` draws leave the survivors that release 2.1 proved inert, under
the numbers of the patched RTL. The proofs of ``runs/eco_bench_2_2.rst``
ended undecided on the patched copy, because the proof script still took
the 2.1 RTL as its reference. The script now takes the RTL that the draw
mutated, with a check that it is that RTL, and proved all seven survivors
and the seed-3 survivor 18 unable to change a port or an SRAM access after
a reset. No test, design or draw was changed.

Draws
-----

``make eco_copy`` found the copy up to date. The two draws ran one after
the other::

   signoff run signoff/dceg_w1c.toml --only mutants --seed 2 -j 4 --out build/mutants22/seed2
   signoff run signoff/dceg_w1c.toml --only mutants --seed 3 -j 4 --out build/mutants22/seed3

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 16 38

   * - draw
     - start (load)
     - end (load)
     - time
     - machine
   * - ``--seed 2``
     - 18:26:43 (8.19)
     - 18:29:09 (6.38)
     - 144 s
     - not idle, other runs shared it
   * - ``--seed 3``
     - 18:31:22 (0.82)
     - 18:33:17 (2.34)
     - 113 s
     - quiet at the start, the 5-minute load was 4.06 from earlier runs

The loads are the 1-minute figures of ``uptime``. Both draws passed. Every
input that ``report.json`` hashes (RTL, bench, model, netlists) was
unchanged when the proofs below ran.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - draw
     - all
     - control
     - survivors
   * - ``--seed 2``
     - 29 of 30 (2 proved equivalent)
     - 16 of 20 (1 proved equivalent)
     - 26, 92, 94, 100, 107
   * - ``--seed 3``
     - 29 of 30 (1 proved equivalent)
     - 18 of 20
     - 18, 103, 107

The seed-2 draw gives the counts and survivors of
``runs/eco_bench_2_2.rst``. The seed-3 draw has one more survivor, 18
(``dceg_seq.v:168``, ``u_seq.hold_count[4]`` stuck at 1 in
``hold_count != 7'd0``), which the earlier run counted as proved
equivalent. It is the redundant compare that release 2.1's seed-3
draw also left. Both draws meet the bars of 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - survivor
     - change
     - release 2.1 (``runs/mutant_proofs.rst``)
   * - seed 2, 26
     - ``dceg_seq.v:144``, bit 1 of the reset value of ``u_seq.count``
     - seed 2, 24
   * - seed 2, 92, 94, 100
     - ``dceg_read_tap.v:37``, ``load`` inverted for ``state_q`` of lane 1
       and ``match_q`` of lanes 4 and 8
     - the same numbers
   * - seed 2, 107
     - ``dceg_lane.v:148``, ``a_is_node`` of lane 2 stuck at 1
     - seed 2, 108
   * - seed 3, 18
     - ``dceg_seq.v:168``, ``hold_count[4]`` stuck at 1
     - seed 3, 18 of the 2.1 bench's draw
   * - seed 3, 103, 107
     - ``dceg_read_tap.v:37``, ``half_q`` of lanes 8 and 7
     - the same numbers

Sign-off's own proofs
~~~~~~~~~~~~~~~~~~~~~

Sign-off settled none of the eight in these two draws. Each mutant has two
proofs in the report, ``proofs/proofN.log`` (``dprove``) and
``proofs/spreadN.log`` (PDR under a CPU limit of 13 s).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - survivor
     - ``proofN.log``
     - ``spreadN.log``
   * - seed 2, 26
     - conflict limit (500) after 5 frames
     - asserted in frame 6
   * - seed 2, 92, 94, 100
     - ``NOT EQUIVALENT``, frames 17, 9 and 23
     - asserted in frames 23, 13 and 16
   * - seed 2, 107
     - frame limit (8)
     - asserted in frame 65
   * - seed 3, 18
     - frame limit (8), reached after 0.09 s
     - PDR stopped by its CPU limit of 13 s in frame 12
   * - seed 3, 103, 107
     - ``NOT EQUIVALENT``, frames 9 and 12
     - asserted in frame 23

The check starts from zeros with the SRAMs cut out, and its counterexamples
need no reset, so they do not kill a mutant. For 18 the ``dprove`` run ends
on its frame limit after 0.09 s, whatever the load. Only the PDR can settle
it, close to its limit (below).

Why the proofs stalled
----------------------

``scripts/prove_mutant.sh`` read its reference from ``rtl/``, the frozen
2.1 RTL, while the draws mutated ``build/eco/src/rtl``. Every proof of
``runs/eco_bench_2_2.rst`` therefore compared a 2.2 mutant with 2.1. The
two versions differ at the ports when a ``STATUS`` W1C of bits [3:1]
meets the setting of its bit, and ``make prove_eco_open`` found such a
difference in ``axi_clk`` cycle 14 (``runs/eco_proofs_2_2.rst``). A miter
with a real difference cannot be proved. ``dprove`` also found no
counterexample within the limit, as it found none in 2,400 s on
``prove_eco_open``, where only signal correspondence and PDR did.

The miter sizes show the wrong reference. The seed-2 miter with no mutant,
built again with ``rtl/`` as the reference in
``build/prove_mutants22/old_reference``, has 11,089 latches. That is 2.1's
11,083 and the three new flops on the mutated side only, two latches each
after the clock conversion. With the patched reference the miter has
11,095, so both sides have them.

The flops without reset were not the cause. Both resets are held low for
6 ``axi_clk`` cycles, which are 12 rising edges of ``clk``. ``rst_n``
clears the core synchronizer at once, the sampled, port and logic reset
stages load at edges 1 to 3, the sticky bits load 0 at edge 4 and the
shown flops copy them at edge 5. At the end of the unrolled window all
three hold 0 on both sides, and no state is left free. The netlist reset
check sees the flops known from the 5th edge (``runs/reset_check_2_2.rst``).
The window stays as it was. Note that a window that is too short can only
leave state free, which gives a false counterexample and never a false
proof.

Fix
---

The script takes ``--rtl DIR`` (default ``rtl``), and ``mutants.mk`` passes
``MUTANT_RTL`` (default ``rtl``). Before any work the script checks that
``DIR`` is the RTL of the draw. The ``.v`` files of ``DIR`` must be exactly
the files named on the ``read_slang`` line of the report's
``read_slang.ys``, by resolved path, and each must have the hash that the
draw's ``report.json`` gives it. Otherwise the run ends UNDECIDED with
exit 2.

This is sound for both releases. The reference is the RTL that the check
mutated, unchanged since the draw, and the proof with no mutant ties the
netlist to it. Nothing is assumed about the new flops, and the reset window
is the interface's shortest reset as before. With the default a 2.1 draw
runs as it did, and the 2.1 RTL can no longer be used against a 2.2 draw.

The script also reads the mutant's change for ``change.txt`` with a CSV
reader, because the run column is quoted and may hold commas. Before this
``change.txt`` of a caught mutant held part of its run. The file is not
read by the proof.

The new check was seen to fail on each bad input, and to pass on a good
one:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - input
     - message
   * - seed-2 draw of the patched copy with the default ``rtl``
     - ``the RTL (rtl) is not the RTL that the check read in
       build/mutants22/seed2/mutants, see read_slang.ys and report.json``
   * - a new 2.1 seed-2 draw (``build/mutants22/seed2_21``) with
       ``--rtl build/eco/src/rtl``
     - the same message for ``build/eco/src/rtl``
   * - a copy of the seed-2 report whose ``report.json`` gives
       ``dceg_read_tap.v`` another hash
     - the same message for that copy
   * - ``--rtl build/eco/src/nortl``
     - ``no Verilog in build/eco/src/nortl``
   * - the 2.1 draw with the default ``rtl`` and ``--time-limit 5``
     - passes the check and stops in the miter build at the limit

The 2.1 draw was made for this check with
``signoff run signoff/dceg.toml --only mutants --seed 2 -j 4 --out
build/mutants22/seed2_21``. It left the survivors of release 2.1 (24, 92,
94, 100 and 108).

Results
-------

The proofs ran as ``make -f mutants.mk prove_mutants`` with
``MUTANT_RTL=build/eco/src/rtl``, ``MUTANT_TIME_LIMIT=5400`` and
``MUTANT_DIR=build/prove_mutants22/final/seed2`` or ``seed3``, four at a
time, for example::

   make -f mutants.mk prove_mutants MUTANT_REPORT=build/mutants22/seed2/mutants MUTANT_RTL=build/eco/src/rtl \
     MUTANTS="92 94 100" MUTANT_DIR=build/prove_mutants22/final/seed2 MUTANT_TIME_LIMIT=5400

The standing proofs printed::

   prove_mutant: PROVED: the RTL (build/eco/src/rtl) and the check's netlist with no mutant (build/mutants22/seed2/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (580 s, build/prove_mutants22/final/seed2/none_pins)
   prove_mutant: PROVED: the RTL (build/eco/src/rtl) and the check's netlist with no mutant (build/mutants22/seed3/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (650 s, build/prove_mutants22/final/seed3/none_pins)
   prove_mutant: PROVED: the RTL (build/eco/src/rtl) and mutant 92 (build/mutants22/seed2/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (553 s, build/prove_mutants22/final/seed2/92_pins)
   prove_mutant: PROVED: the RTL (build/eco/src/rtl) and mutant 94 (build/mutants22/seed2/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (621 s, build/prove_mutants22/final/seed2/94_pins)
   prove_mutant: PROVED: the RTL (build/eco/src/rtl) and mutant 100 (build/mutants22/seed2/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (658 s, build/prove_mutants22/final/seed2/100_pins)
   prove_mutant: PROVED: the RTL (build/eco/src/rtl) and mutant 103 (build/mutants22/seed3/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (617 s, build/prove_mutants22/final/seed3/103_pins)
   prove_mutant: PROVED: the RTL (build/eco/src/rtl) and mutant 107 (build/mutants22/seed3/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (657 s, build/prove_mutants22/final/seed3/107_pins)
   prove_mutant: PROVED: the RTL (build/eco/src/rtl) and mutant 18 (build/mutants22/seed3/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (625 s, build/prove_mutants22/final/seed3/18_pins)
   prove_mutant: PROVED: the RTL (build/eco/src/rtl) and mutant 26 (build/mutants22/seed2/mutants) equal at every port, SRAM enable and enabled SRAM access after a reset of 6 axi_clk cycles, 144 ports compared (962 s, build/prove_mutants22/seed2/26_access)
   prove_mutant: PROVED: the RTL (build/eco/src/rtl) and mutant 107 (build/mutants22/seed2/mutants) equal at every port, SRAM enable and enabled SRAM access after a reset of 6 axi_clk cycles, 144 ports compared (637 s, build/prove_mutants22/seed2/107_access)

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - survivor
     - verdict
     - compared
     - time
   * - ``none``, seed 2 and 3
     - PROVED
     - every pin
     - 580 s, 650 s
   * - seed 2, 92, 94, 100
     - PROVED
     - every pin
     - 553 s, 621 s, 658 s
   * - seed 3, 103, 107
     - PROVED
     - every pin
     - 617 s, 657 s
   * - seed 3, 18
     - PROVED
     - every pin
     - 625 s
   * - seed 2, 26
     - PROVED
     - every access
     - 962 s
   * - seed 2, 107
     - PROVED
     - every access
     - 637 s

The reasons why none of them can change a port or an SRAM access are
those of release 2.1 (``runs/mutant_proofs.rst``, Survivors). The patch
touches only the sticky clears of ``dceg_seq``, which none of these
mutants reaches. Every proof closed in ``dprove`` by latch correspondence
(about 3 s) and induction of depth 1 (510 to 900 s), as in 2.1.

As in 2.1, 26 and 107 of seed 2 change SRAM pins that are idle at the
time, so the proof at every pin fails on them::

   prove_mutant: COUNTEREXAMPLE: the RTL (build/eco/src/rtl) and mutant 26 (build/mutants22/seed2/mutants) differ in axi_clk cycle 2 after the reset, with every port and SRAM pin compared, see abc.log (29 s, build/prove_mutants22/seed2/26_pins)
   prove_mutant: COUNTEREXAMPLE: the RTL (build/eco/src/rtl) and mutant 107 (build/mutants22/seed2/mutants) differ in axi_clk cycle 35 after the reset, with every port and SRAM pin compared, see abc.log (1955 s, build/prove_mutants22/seed2/107_pins)

These are the cycles of 2.1's 24 and 108. The first bounded check found 26,
and PDR found 107 after induction and interpolation left it undecided.

Failing runs
~~~~~~~~~~~~

The fixed script was run on two mutants of the new seed-2 draw that the
check caught (in ``stall`` seed 4). They are the changes of 2.1's 9 and 97,
under the same numbers::

   prove_mutant: COUNTEREXAMPLE: the RTL (build/eco/src/rtl) and mutant 9 (build/mutants22/seed2/mutants) differ in axi_clk cycle 8 after the reset, with every port and SRAM pin compared, see abc.log (672 s, build/prove_mutants22/seed2/9_pins)
   prove_mutant: COUNTEREXAMPLE: the RTL (build/eco/src/rtl) and mutant 97 (build/mutants22/seed2/mutants) differ in axi_clk cycle 5 after the reset, with every port, SRAM enable and enabled SRAM access compared, see abc.log (30 s, build/prove_mutants22/seed2/97_access)

Both give the cycle of release 2.1. For 9, induction left 736 latches and
interpolation disproved the property in frame 8.

The script with the default reference still proves a 2.1 survivor, here
92 of the new 2.1 draw::

   make -f mutants.mk prove_mutants MUTANT_REPORT=build/mutants22/seed2_21/mutants MUTANTS=92 MUTANT_DIR=build/prove_mutants22/final/seed2_21
   prove_mutant: PROVED: the RTL (rtl) and mutant 92 (build/mutants22/seed2_21/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (573 s, build/prove_mutants22/final/seed2_21/92_pins)

Time and load
~~~~~~~~~~~~~

All proofs ran on 2026-12-22 between 18:42 and 19:54, at most four at a
time. The 1-minute load at the start and end of each proof, the project's
proofs included, was 3.9 to 12.0. Two changes to the script came while the proofs
ran, and both touch only its output. The first names the RTL in the
summary line as given, where it had printed the resolved path under the
build link. The second is the CSV reader for ``change.txt``. The first
pass (``build/prove_mutants22/seed2`` and ``seed3``) proved ``none``, 92,
94, 100, 103, 107 and 18 before both changes, with the same verdicts in
650 to 697 s, and the standing lines above for those are from the second
pass in ``build/prove_mutants22/final``. The runs of 26, 107 and the
failing runs came between the two changes, and their lines are quoted from
the first pass.

Seed-3 draw on a quiet machine
------------------------------

The seed-3 draw was repeated twice after the proofs. In ``seed3_quiet_a``
the release run's ``prove_eco_open`` (20:03 to 20:16, one ABC process)
still ran beside it, so that run was not on an idle machine. Nothing else
ran beside ``seed3_quiet_b``. Two more draws, ``seed3_idle_c`` (``-j 4``)
and ``seed3_idle_d`` (``-j 1``, one mutant at a time), ran later with no
other job on the machine. The load was sampled every 10 s.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - run
     - time
     - load, start to end
     - 18
     - ``spread18.log``
   * - ``seed3`` (above)
     - 18:31 to 18:33
     - 0.82 to 2.34
     - survived
     - stopped in frame 12 at 11.14 s
   * - ``seed3_quiet_a``
     - 20:14 to 20:16
     - 1.14 to 3.26
     - proved equivalent
     - ``Property proved``, 11.78 s
   * - ``seed3_quiet_b``
     - 20:25 to 20:27
     - 0.03 to 2.64
     - survived
     - stopped in frame 12 at 10.92 s
   * - ``seed3_idle_c``
     - 21:42 to 21:44
     - 0.14 to 2.55
     - survived
     - stopped in frame 12 at 10.88 s
   * - ``seed3_idle_d``
     - 21:44 to 21:49
     - 1.04 to 2.21
     - survived
     - stopped in frame 12 at 10.64 s

The draw's own jobs account for most of the rise. The only run that
proved 18 was not on an idle machine, and all three draws on an idle
machine, one of them with one job at a time, left 18 as a survivor
(29 of 30 and 18 of 20). In ``seed3_quiet_a`` the PDR took another path
from its first frame on (frame 20 at 2.68 s, where the others were in
frame 12), and it closed in frame 64. All five draws of seed 3 read the
same ``mutated.v`` and ``proofs/proof.blif`` (same MD5). So on an idle
machine sign-off's own check does not settle 18 within its limit, and it
settled it once, beside another job. The project's proof settles it
(PROVED, 625 s above), and it is the one that decides 18. In ``seed3_quiet_a`` the all draw reaches 30 of 30 with 2 proved
equivalent and mutant 31 drawn in the place of 18 (caught), as in
``runs/eco_bench_2_2.rst``. The other draws of seed 3 give 29 of 30.

``seed3_quiet_a`` was written to ``/seed3_quiet``, because the command's
folder variable was empty, and moved to ``build/mutants22/seed3_quiet_a``
after the run, so its ``report.json`` names the first folder.

Draws on the bench that reads every edge
----------------------------------------

The W1C test was later changed to read ``STATUS`` and ``ERROR_INFO`` at
every edge the port allows (``runs/eco_bench_2_2.rst``). The three draws
were repeated on that bench, with the patched RTL unchanged::

   signoff run signoff/dceg_w1c.toml --only lock,design,bench,coverage,mutants -j 4 --out build/mutants23/default
   signoff run signoff/dceg_w1c.toml --only mutants --seed 2 -j 4 --out build/mutants23/seed2
   signoff run signoff/dceg_w1c.toml --only mutants --seed 3 -j 4 --out build/mutants23/seed3

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - survivors
   * - default
     - 30 of 30 (2 proved equivalent, 1 set aside by rule)
     - 20 of 20
     - none
   * - ``--seed 2``
     - 29 of 30
     - 16 of 20
     - 26, 92, 94, 100, 107
   * - ``--seed 3``
     - 29 of 30
     - 18 of 20
     - 18, 103, 107

Bench 16 of 16, coverage 486 of 486 lines and 229 of 229 branches. Each
draw's ``mutated.v`` has the same MD5 as the earlier draw of its seed, so
the survivors are the same mutants, and their proofs above hold for them.

Draws on the bench with a second sticky bit
-------------------------------------------

The W1C test then gained cases with a second sticky bit set, responses
held for ``s_axi_bready`` and a dropped W1C of bit 4
(``runs/eco_bench_2_2.rst``, section Two sticky bits, held responses and
bit 4). The three draws were repeated on that bench at commit 07314c0,
with the patched RTL unchanged, one after the other, while no other job
ran::

   signoff run signoff/dceg_w1c.toml --only mutants -j 4 --out build/mutants27/seeddefault
   signoff run signoff/dceg_w1c.toml --only mutants --seed 2 -j 4 --out build/mutants27/seed2
   signoff run signoff/dceg_w1c.toml --only mutants --seed 3 -j 4 --out build/mutants27/seed3
   signoff run signoff/dceg_w1c.toml --only lock,design,bench,coverage -j 4 --out build/mutants27/cov

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - survivors
   * - default
     - 30 of 30 (2 proved equivalent, 1 set aside by rule)
     - 20 of 20
     - none
   * - ``--seed 2``
     - 29 of 30 (2 proved equivalent)
     - 16 of 20 (1 proved equivalent)
     - 26, 92, 94, 100, 107
   * - ``--seed 3``
     - 29 of 30 (1 proved equivalent)
     - 18 of 20
     - 18, 103, 107

The default draw took 108 s. Bench 16 of 16, coverage 486 of 486 lines
and 229 of 229 branches. Each draw's ``mutated.v`` has the MD5 of the
draw of its seed on the bench before (a51f4300fd83, 229dbbc76902 and
1a38d67ffd9d), so the survivors are the same mutants, their changes as
listed in the mutants' tables, and their proofs above hold for them. The
new cases killed no survivor: every survivor is proved to change no port
and no SRAM access, so no test can.

What is not checked and open
----------------------------

- The proofs cover what 2.1's cover and no more (``runs/mutant_proofs.rst``,
  What is not proved). Only ``axi_clk`` at half of ``clk`` in phase and a
  reset of 6 ``axi_clk`` cycles on both ports are covered, and the SRAMs
  and the clock gate only as far as their models go.
- The counterexamples of 26 and 107 at every pin are cycles. The pins are
  inferred from the access proofs, as in 2.1.
- Release 2.1's reports are not in this build, so the guard's pass on a 2.1
  draw was shown on the new draw ``build/mutants22/seed2_21`` only.
- The default draw had no survivor and was not run again. The mutants that
  sign-off proved equivalent were not run.
- The survivors stay survivors in their draws' counts. Sign-off's count of
  the seed-3 draw changes from run to run with its PDR on 18, and every
  count meets the bars.
