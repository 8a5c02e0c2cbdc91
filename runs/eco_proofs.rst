Release 1.3 interrupt ECO: synthesis and proofs
================================================

Release 1.3 adds the level interrupt ``irq`` and the register
``IRQ_ENABLE`` at 0x0020 to the signed-off release 1.2 (commit 57dfe8c) as a
functional ECO. The frozen files stay as they are. ``make eco_copy`` applies
``eco/rtl.patch`` and ``eco/constraints.patch`` to a copy in
``build/eco/src``, where the patch adds ``rtl/dceg_irq.v``, the port in
``rtl/dceg.v`` and, in ``rtl/dceg_axi.v``, the read word of ``IRQ_ENABLE``
ORed at the inputs of ``rdata_q``.

We synthesized the patched copy, proved its netlist equal to the patched
RTL, and proved that the patched RTL behaves as release 1.2 at every port
of 1.2 for any traffic that writes nothing to 0x0020. All runs below were
made on 2026-12-21 with the patches as committed in c44060e, on the 15-core
build machine with other jobs running (load 2 to 11).

Synthesis
---------

``make eco_synth`` runs the frozen synthesis script unchanged, with
``build/eco/src`` as its working folder and ``build/eco/syn`` as its output
folder, so it reads the copy's ``rtl/*.v`` and ``constraints/func.sdc``. The
run keeps a record of every file it read, with its SHA-256 sum. The target
compares the RTL and SDC entries of that record with the copy's own files
and deletes the netlist if they differ. It runs again only when the sums of
the copy's RTL and SDC or of the script change, since ``eco_copy`` rewrites
every file of the copy.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - area (um2)
     - slack by the layout estimate
   * - release 1.2 (frozen RTL, same script)
     - 18,719
     - 2,895
     - 5,686.1
     - 9 ps
   * - release 1.3 (``build/eco/syn/dceg.v``)
     - 18,902
     - 2,900
     - 5,698.2
     - 6 ps

The five new registers are ``u_axi.u_irq.enable_q[4:1]`` and
``u_axi.u_irq.irq_q``. No register of release 1.2 was dropped or renamed.
The run took 5 s and read 14 RTL files and ``constraints/func.sdc`` of the
copy, with the sums of the copy's files. The same script run on the frozen
RTL gives a netlist that is byte for byte ``build/syn/dceg.v``.

The read check was seen to fail once. We ran the same synthesis in the
project root, where it reads the frozen RTL and SDC, and compared its
record with the copy by the target's own commands. The check found four
files that differ (``dceg.v``, ``dceg_axi.v``, ``func.sdc`` and the missing
``dceg_irq.v``) and exited with status 1.

Equivalence with the patched RTL
--------------------------------

``make eco_equiv`` runs the equivalence check of ``make equiv`` with the
reference taken from ``build/eco/src/rtl`` and the hints of the ECO
synthesis (``build/eco/syn/stages``). Only exit 0 passes.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - time
   * - ``build/eco/syn/dceg.v``
     - equivalent, exit 0. 174 output bits, 1,810 SRAM pins and 2,227
       points compared, 2,981 stores on each side
     - 4 s
   * - the same with the AND2 that drives ``u_irq.irq_q`` turned into an
       OR2 (``build/eco/syn/mutant/dceg_irq_gate.v``)
     - not equivalent, exit 1. The difference is reported at ``irq`` and the
       changed gate is named
     - 36 s

The ECO'd routed netlist is proved with::

   make eco_equiv EQUIV_NETLIST=build/eco/flow/12_irq.v

The hints of the ECO synthesis belong to its own netlist alone. The routed
netlist is the release 1.2 layout with the interrupt cells added, and with
those hints its proof ended with no answer (exit 2) after 389 s, because no
relation between the registers was found. Without hints it passed. The
target therefore gives hints by default only to the ECO synthesis netlist,
and ``EQUIV_HINTS`` on the command line sets them for any other.

.. list-table::
   :header-rows: 1

   * - netlist
     - hints
     - result
     - time
   * - ``build/eco/flow/12_irq.v`` (SHA-256 0343f36c...)
     - ECO synthesis
     - no answer, exit 2
     - 389 s
   * - the same
     - none (the default now)
     - equivalent, exit 0. 174 output bits, 1,810 SRAM pins and 2,227
       points compared, 2,981 stores on each side, 1,451 instances of the
       routed netlist dropped by the check
     - 7 s

Proof against release 1.2
-------------------------

Statement
~~~~~~~~~

``make prove_eco`` runs ``scripts/prove_eco.sh``, which proves with Yosys
and ABC that the patched RTL equals release 1.2's RTL (``rtl/`` of 57dfe8c),
cycle for cycle, at every output of release 1.2 after both reset ports have
been held low for 6 ``axi_clk`` cycles. ``irq`` is not compared. The method
is that of the release proof (``runs/prove_release.rst``): the same SRAM
cut, clock-gate model, clocks, free start state, reset window and ABC
script.

The proof assumes one thing about the inputs. After the reset window, no
step offers a write to word address 0x0020, that is, never

``s_axi_awvalid & s_axi_wvalid & (s_axi_awaddr[13:2] == 12'h008)``

An AXI-Lite master holds an offered write until it is accepted, and the
control port accepts a write only in a cycle where it is offered, so this
is the traffic that writes nothing to 0x0020. Reads of 0x0020 and writes of
every other address remain free.

The rule is a constraint of the harness (``scripts/prove_eco_top.v``), and
neither design is changed. Where the free inputs would offer such a write,
the harness takes ``s_axi_awvalid`` low before it reaches both designs. Every
input sequence that obeys the rule passes unchanged and no other reaches
the designs, so the reachable states of the miter are exactly those of
allowed traffic. ``--any-writes`` drops the constraint.

Result
~~~~~~

``make prove_eco`` printed (paths relative to the repository)::

   prove_eco: PROVED: release 1.2 (57dfe8c) and the patched RTL (build/eco/src/rtl) equal after a reset of 6 axi_clk cycles, with no write offered to 0x0020, 143 ports compared (501 s, build/prove_eco)

An earlier run of the script with its default arguments gave the same
verdict in 500 s.

The 143 compared ports are the 13 outputs of release 1.2 (``scan_out``
among them) and 130 pin groups of the 20 SRAM instances. The patched RTL
had one output more, ``irq``, which the script requires and takes off
before the miter is built. The proof is unbounded. It closed by 1-step
induction after latch correspondence.

.. list-table::
   :header-rows: 1

   * - stage
     - latches
     - AND nodes
     - inputs
   * - miter
     - 11,071
     - 157,234
     - 9,102
   * - reset window unrolled
     - 11,072
     - 168,961
     - 9,232
   * - one frame per ``axi_clk`` cycle
     - 5,800
     - 297,579
     - 36,928
   * - after latch correspondence
     - 4,292
     - 141,354
     -

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - miter and AIG (Yosys, 4 threads)
     - 11 s
   * - latch correspondence
     - 256 s
   * - induction
     - 226 s
   * - whole script (limit 1,800 s)
     - 501 s

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each bad input below was run once. The faulty RTL copies are in
``build/prove_eco/faults``. Exit 0 (PROVED) is the only pass, 1 is a
counterexample, and 2 (UNDECIDED) covers a time-out, a tool failure, a
missing file and a proof that ends without an answer.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
     - exit
     - time
   * - the patched RTL without the constraint (``--any-writes``)
     - COUNTEREXAMPLE, ``axi_clk`` cycle 9 after the window
     - 1
     - 546 s
   * - patched RTL in which ``rdata_next`` defaults to 0 instead of
       ``rdata_q``, so the read data is not held while ``s_axi_rready`` is
       low
     - COUNTEREXAMPLE, ``axi_clk`` cycle 7 after the window
     - 1
     - 578 s
   * - ``--time-limit 60`` on the patched RTL
     - UNDECIDED, proof passed the time limit
     - 2
     - 60 s
   * - the frozen ``rtl/`` given as the patched RTL
     - UNDECIDED, no ``dceg_irq.v``, refused before any work
     - 2
     - 0 s

The commands and their last lines were (paths relative to the
repository)::

   bash scripts/prove_eco.sh build/prove_eco/demo_any_writes --any-writes
   Property DISPROVED in frame 9 using interpolation.  Time =     0.57 sec
   Networks are NOT EQUIVALENT.  Time =   531.03 sec
   Output 1 of miter "(null)" was asserted in frame 9.
   prove_eco: COUNTEREXAMPLE: release 1.2 (57dfe8c) and the patched RTL (build/eco/src/rtl) differ in axi_clk cycle 9 after the reset, with any traffic, see abc.log (546 s, build/prove_eco/demo_any_writes)

   bash scripts/prove_eco.sh build/prove_eco/demo_rdata_hold --rtl build/prove_eco/faults/rdata_hold/rtl
   Property DISPROVED in frame 7 using interpolation.  Time =     0.47 sec
   Networks are NOT EQUIVALENT.  Time =   563.12 sec
   Output 1 of miter "(null)" was asserted in frame 7.
   prove_eco: COUNTEREXAMPLE: release 1.2 (57dfe8c) and the patched RTL (build/prove_eco/faults/rdata_hold/rtl) differ in axi_clk cycle 7 after the reset, with no write offered to 0x0020, see abc.log (578 s, build/prove_eco/demo_rdata_hold)

ABC reports the counterexample only as a frame of the folded model, with
no port names. Its kind follows from the two results together. A run
without the constraint differs from the constrained one only in traces that
offer a write to 0x0020 after the window, and the constrained miter has no
counterexample, so every counterexample of the first run writes 0x0020.
The read word is the only new term that reaches a port of release 1.2,
and it is non-zero only in the cycle that loads a read of 0x0020, so the
difference shows on ``s_axi_rdata`` after such a read. We tried to recover
the trace with port names by a plain BMC of the unfolded miter (``bmc3 -S
24 -F 72 -T 1400``). It found no difference up to step 58 and stopped at
its time limit before step 60, where cycle 9 begins, so no such trace was
recovered.

A read word ORed one bit too high (``{26'd0, irq_read_word, 2'b0}``, so
that bits 5 to 2 carry it) is no bad input for this proof. It was proved
equal (530 s, exit 0), as it must be, because ``enable_q`` stays 0 when
0x0020 is never written and the read word is then 0. Faults of that kind
are left to the equivalence check of the netlist against the patched RTL
and to the testbench.

Label of the release proof
--------------------------

``scripts/prove_release.sh`` named the checked-out RTL "1.1" in its
messages whatever the release. It now names it "the checked-out RTL", or
"the RTL" when a folder is given with ``--rtl`` (``--rtl-1.1`` was still
taken then; release 2.0 dropped it), or "release NAME" with ``--release NAME``. Its checks, files and
exit codes are unchanged. The call of ``make prove_release``, with the
work folder ``build/prove_eco/prove_release``, printed on the release 1.2
RTL (paths relative to the repository)::

   prove_release: PROVED: release 1.0 (702a169) and the checked-out RTL (rtl) equal after a reset of 6 axi_clk cycles, 143 ports compared (469 s, build/prove_eco/prove_release)

The work folder still holds ``release_1.1/`` and ``ports_1.1.txt``,
because ``scripts/prove_release.ys`` names them.

What was not checked
--------------------

- The ECO'd routed netlist beyond the one version above. It is rebuilt by
  its own target, and ``make eco_equiv EQUIV_NETLIST=build/eco/flow/12_irq.v``
  must be run again on the final one. The 1,451 dropped instances were not
  examined one by one. The release 1.2 routed netlist shows the same count.
- Traffic that writes 0x0020. The interrupt itself and the read of
  ``IRQ_ENABLE`` are covered only by the equivalence of the netlist with the
  patched RTL and by the testbench, not by a proof against a specification.
- ``irq``, which has no counterpart in release 1.2.
- The constraint is slightly stronger than "nothing is written to 0x0020".
  It also excludes a write to 0x0020 that is offered and then dropped at a
  reset before it is accepted, and it holds at every step of the proof (a
  quarter of an ``axi_clk`` period), not only at the clock edges.
- Everything that ``runs/prove_release.rst`` lists as outside the release
  proof: the scan chains beyond ``scan_out`` tied low, other clock
  relations, resets shorter than 6 ``axi_clk`` cycles, the SRAMs and the
  clock gate beyond their models, and values of ``LANES`` other than 10.
- Timing of ``irq`` beyond the synthesis estimate, and every layout and
  sign-off step of the ECO.
