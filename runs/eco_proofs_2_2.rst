Release 2.2 STATUS clear: proof against the 2.1 RTL
===================================================

Release 2.2 changes the W1C rule of the sticky ``STATUS`` bits [3:1] with
``eco/rtl.patch``, which ``make eco_copy`` applies to a copy of ``rtl/`` in
``build/eco/src/rtl``. The patch touches ``dceg_seq`` alone. Each of the
three bits gets a ``clk`` flop with its value one cycle earlier, and the
bit's clear is gated by it. By "Derived-clock enable generator: architecture" (section "STATUS
clear fix (release 2.2, metal-only ECO)") and the specification (doc/specification.rst,
section "STATUS clear ECO (release 2.2)") the patched RTL must behave as the
2.1 RTL at every port for any traffic that writes no 1 to ``STATUS`` bits
[3:1], and without that assumption the proof must give a counterexample.

Both were proved with Yosys 0.69 and ABC. The patched RTL equals the 2.1 RTL
at all 144 compared ports after a reset, under the write rule below, and
without the rule the proof ends with a counterexample in ``axi_clk`` cycle
14 after the reset. All runs were made on 2026-12-22 on the 15-core build
machine, with other proofs running beside them.

Statement
---------

``make prove_eco`` runs ``scripts/prove_eco.sh``, which builds a miter of
``rtl/`` (the reference) and ``build/eco/src/rtl`` (the candidate) and
compares every output of ``dceg`` and every SRAM pin group, 144 ports in
all (14 outputs, ``irq`` and ``scan_out`` among them, and 130 SRAM pin
groups), cycle for cycle from the end of a reset in which both reset ports
are held low for 6 ``axi_clk`` cycles. The method is that of
``make prove_release`` (``runs/prove_release.rst``): the same SRAM cut,
clock-gate model, clocks, free start state and reset window. The harness is
``scripts/prove_eco_top.v`` and the miter script ``scripts/prove_eco.ys``.

Write rule
~~~~~~~~~~

A ``STATUS`` W1C takes effect when the control port accepts a write to
offset 0x0004 with ``s_axi_wstrb[0]`` set. Its bits [3:1] then reach the
core as the three clears. The proof assumes that no such write carries a 1
in bits [3:1]. The harness states this at the ports: at every step in which

``s_axi_awvalid & s_axi_wvalid & (s_axi_awaddr[13:2] == 12'h001) & s_axi_wstrb[0]``

holds, ``s_axi_wdata[3:1]`` is taken to 0 before it reaches both sides.
Neither design is changed, and all other inputs stay free.

This covers exactly the traffic in which no write with one of those bits set
takes effect. The port loads ``s_axi_wdata`` only at an edge at which it
grants a request, and loads 0 in a reset. No read is granted while a write
is offered, so the data of an offered ``STATUS`` write enters the design
only if that write is accepted. A write that is offered with bits [3:1] set
and never accepted therefore acts as the same write with those bits 0,
which the rule lets through. An accepted write whose response an AXI reset
drops still takes effect, and the rule excludes it too. Writes of bit 4 or
of 0 to bits [3:1], reads of ``STATUS`` and all other traffic are free.
``--any-writes`` drops the rule.

Results
-------

.. list-table::
   :header-rows: 1

   * - target
     - result
     - exit
     - time
   * - ``make prove_eco``
     - PROVED, 144 ports compared
     - 0
     - 668 s
   * - ``make prove_eco_open`` (``--any-writes``)
     - COUNTEREXAMPLE, ``axi_clk`` cycle 14 after the reset, step 2 of 4;
       the target passes
     - 1 (target 0)
     - 971 s

The lines printed were::

   prove_eco: PROVED: release 2.1 (rtl) and the patched RTL (build/eco/src/rtl) equal after a reset of 6 axi_clk cycles, with no 1 written to STATUS bits [3:1], 144 ports compared (668 s, build/prove_eco/assumed)
   prove_eco: COUNTEREXAMPLE: release 2.1 (rtl) and the patched RTL (build/eco/src/rtl) differ in axi_clk cycle 14 after the reset, at step 2 of 4, with any traffic, see abc.log (971 s, build/prove_eco/open)
   prove_eco_open: PASS: counterexample without the STATUS write rule

An earlier run of ``make prove_eco`` with the same proof gave the same
verdict in 784 s. The proof is unbounded. It closed in ``dprove`` by latch
correspondence and induction of depth 1 (603 s of the 645 s in ABC).

.. list-table::
   :header-rows: 1

   * - stage
     - latches
     - AND nodes
     - inputs
   * - miter
     - 11,089
     - 157,367
     - 9,115
   * - reset window unrolled
     - 11,090
     - 169,112
     - 9,245
   * - one frame per ``axi_clk`` cycle (4 outputs)
     - 5,809
     - 297,699
     - 36,980
   * - after latch correspondence
     - 8,639 (after forward retiming)
     - 251,800
     -

The counterexample
~~~~~~~~~~~~~~~~~~

Without the rule ``dprove`` found no answer. The first run of
``prove_eco_open`` used the engine of the constrained proof and stopped at
its 2,400 s limit as UNDECIDED, and the target failed. Induction hardly
reduces this miter (5,712 latches before depth-1 induction and 5,650 after
its 922 s, in a second run), so the engines behind it start from a large
model. The engines below were tried on the same folded miter
(``build/prove_eco/try``).

.. list-table::
   :header-rows: 1

   * - engine after folding
     - result
     - time
   * - ``dprove`` with its first bounded check raised to 1,000,000
       conflicts and 24 frames
     - no difference in 3 frames (99 s), then no answer by the limit
     - 2,400 s
   * - ``bmc3``
     - no difference in 9 frames, stopped at its limit
     - 2,300 s
   * - ``dprove`` without induction
     - undecided (PDR stopped at its 60 s default)
     - 106 s
   * - ``&scorr``, then ``bmc3``
     - stuck in frame 7, stopped
     - 35 min
   * - ``&scorr``, then ``pdr``
     - ``Output 1 of miter "(null)" was asserted in frame 14``
     - 822 s
   * - ``dprove``, default settings, 7,200 s limit
     - no answer, induction done (922 s) and stopped in the steps
       after it
     - 55 min

The script therefore runs signal correspondence (``&scorr``) and then PDR
in the mode without the rule. Both are complete for this question. PDR
checks its own counterexample against the model it solved, and the script
takes the run as UNDECIDED if ABC reports a counterexample that fails that
check. The constrained mode keeps ``dprove``.

ABC gives the counterexample as a frame of the folded model, with no port
names, and no trace with port names was recovered. Its kind follows from the
two results together. The run without the rule differs from the
constrained one only in traces with a ``STATUS`` write that carries a 1 in
bits [3:1], and the constrained miter has no counterexample, so every
counterexample of the open run writes such a bit. Cycle 14 leaves time,
for example, for a ``CONTROL`` write that starts the sequencer with the
break enabled, a step whose number matches ``BREAK_STEP``, and a ``STATUS``
write of bit 3 whose clear reaches the core in the ``clk`` cycle after the
break is flagged, which is a case that the new rule changes. Which bit and
which traffic the found trace holds was not read out.

Two attempts at a trace with port names failed. ABC's ``bmc3`` on the
unfolded miter (``miter.aig`` of the open run, no other transformation,
``bmc3 -F 90``) needs about 80 steps of the formal clock to reach that
cycle. It passed frame 57 at 149 s and was still in frame 59 after 20
minutes, when it was stopped. The equivalence checker on the synthesized netlist of the
patched copy against the 2.1 RTL ended with no answer and no trace after
1,039 s (``tools/README.rst``). The directed W1C test of the bench, run on
the 2.1 RTL, is the port-level trace of the difference: it reads
``STATUS`` and watches ``irq`` (``runs/eco_bench_2_2.rst``).

Faulty copies
-------------

``make prove_eco_faults`` applies each fault patch of ``tests/faults`` to a
copy of the RTL that its proof reads (``build/prove_eco_faults``), with no
offset or fuzz, and passes only when the proof ends with a counterexample.
Each patch begins with the line ``deliberate test bug``. The run below was
``make -j 4 prove_eco_faults``, with exit 0.

.. list-table::
   :header-rows: 1

   * - fault, applied to
     - result
     - exit
     - time
   * - ``eco_order_record_dropped.patch``, patched copy. ``info_kept``
       reads ``order_shown`` in place of ``order_clear_shown``, so
       ``ERROR_INFO`` drops its record one ``clk`` cycle after an order
       error with no write at all
     - COUNTEREXAMPLE, cycle 11, step 2 of 4 (interpolation after
       induction)
     - 1
     - 691 s
   * - ``write_ready_on_read.patch``, patched copy. ``s_axi_awready`` and
       ``s_axi_wready`` rise after a read grant as well
     - COUNTEREXAMPLE, cycle 133, step 1 of 4 (simulation of the reduced
       model, so not the first cycle at which the sides differ)
     - 1
     - 661 s
   * - ``slverr_reset_high.patch`` and ``write_ready_on_read.patch``,
       ``rtl/``, with ``prove_release``
     - COUNTEREXAMPLE (``runs/prove_release.rst``)
     - 1
     - 25 s, 661 s

Other bad inputs, each run once:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
     - exit
     - time
   * - ``rtl/`` given as the patched RTL
     - UNDECIDED, the candidate does not differ from the reference, refused
       before any work
     - 2
     - 0 s
   * - ``--time-limit 60``
     - UNDECIDED, proof passed the time limit
     - 2
     - 60 s
   * - first ``make prove_eco_open``, with ``dprove``
     - UNDECIDED, proof passed the time limit; the target failed
     - 2
     - 2,400 s

A fault in the gating of a clear alone, such as a clear gated by the wrong
flop, is no bad input for the constrained proof. With no clear written, the
gated clears are 0 in both designs whatever their gating. Such faults are
left to the patched bench's directed test and to the equivalence of the
netlists with the patched RTL.

What was not checked
--------------------

- No port-level trace of the counterexample was recovered, as above.
- The rule acts at every step of the proof (a quarter of an ``axi_clk``
  period), also inside the reset window, and the argument that it excludes
  only writes that take effect rests on the RTL of the control port and on
  the proof's model of its clock gate.
- The new flops have no reset. The proof starts every flop from a free
  value, so it holds for any start value of them, but only after the
  6-cycle reset window.
- Everything that ``runs/prove_release.rst`` lists as outside the release
  proof: the scan chains beyond ``scan_out``, other clock relations, resets
  shorter than 6 ``axi_clk`` cycles, the SRAMs and the clock gate beyond
  their models, and values of ``LANES`` other than 10.
- The netlists, the ECO'd layout and the new W1C rule against the
  specification. The proof shows only that nothing else changed.
