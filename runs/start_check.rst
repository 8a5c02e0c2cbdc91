Start check with run cleared during the refetch
===============================================

The SRAM check of the testbench followed every refetch with a check that
``root_ready`` rises exactly three cycles later. The interface
specification (section SRAM activity) lets ``run`` be cleared in those
cycles: "If ``run`` is cleared before then, ``root_ready`` stays low and the
sequencer stops again." The check would have failed a correct block there,
as ``runs/bench_ten_lanes.rst`` noted. No run cleared ``run`` in those
cycles, so none had failed on it.

Cycle at which a clear takes effect
-----------------------------------

Cycle ``r`` is the first cycle of a start with ``root_ready`` high, and the
refetch reads in ``r - 3`` and ``r - 2``. From the interface specification:

- Commands change only the next value of ``root_ready`` (section
  Sequencer). A clear that the core acts on in cycle ``r - 1`` or earlier
  keeps ``root_ready`` low in ``r``. One that it acts on in ``r`` leaves
  ``root_ready`` high in ``r``, a step offered then is accepted, and
  ``root_ready`` is low from ``r + 1``.
- The core acts on a command from the AXI side in the first core cycle of
  an AXI cycle (section Clocks and resets).
- An AXI reset clears ``run`` when its logic loads the reset values, at the
  4th ``axi_clk`` edge after assertion (reset timing table). The core sees
  ``run`` clear from the cycle that starts at that edge.
- For a write to ``CONTROL`` the specification does not say which AXI cycle
  acts on it. We take the one that starts at the edge at which
  ``s_axi_awready`` is high, the edge of the transfer. A window access is
  served in that AXI cycle too, since it uses its SRAM in the cycle that
  ends at the next ``axi_clk`` edge. No result below depends on this
  choice, because no ``CONTROL`` write reaches a refetch (next section).

The bench now keeps, for every core cycle, whether a start is wanted:
``run`` as the core sees it, or a single-step command given while ``run``
was clear and not yet used by an accept. ``STATUS.break`` is left out,
because only an accepted step sets it, and none is accepted during a
refetch. After a refetch in cycle ``f`` (``r - 3``):

- If a start is still wanted in ``f + 2``, ``root_ready`` must be low in
  ``f + 2`` and high in ``f + 3``, as before.
- Otherwise it must be low in both, and the run records in which of
  ``f`` to ``f + 2`` the clear first took effect. The existing check that
  ``root_ready`` rises after a stop only three cycles after a refetch then
  holds it low until the next start. The test checks that ``busy`` clears
  and that no step is accepted.

Reaching the refetch
--------------------

A ``CONTROL`` write cannot clear ``run`` during a refetch of this block. The
port serves one transfer at a time, and a second write held on the port
behind the one that sets ``run`` is taken three AXI cycles later, when
``root_ready`` has already risen. A scratch copy of the bench
(``build/probe``) gave::

    PROBE run set at edge 5981, refetch in cycle 5983, root_ready in cycle 5986: 1, run clear taken at edge 5987

The AXI reset can clear ``run`` there, so the new section of the
``control`` run uses it. It first measures the two start latencies::

    refetch 2 cycles after the edge that sets run, 3 after the one that clears a breakpoint

A start by ``run`` therefore refetches in the second core cycle of an AXI
cycle and a start by a breakpoint clear (``STATUS.break`` written with
``run`` set) in the first. The run places the reset's 4th edge from these
latencies, so that ``run`` is clear from each of the three cycles in turn,
and then from ``r``:

.. list-table::
   :header-rows: 1
   :widths: 10 26 24 14 26

   * - round
     - start
     - 4th reset edge after the write
     - ``run`` clear from
     - expected
   * - 0
     - breakpoint clear
     - 2 clk edges
     - ``r - 3``
     - ``root_ready`` low, stopped
   * - 1
     - ``run`` set
     - 2 clk edges
     - ``r - 2``
     - ``root_ready`` low, stopped
   * - 2
     - breakpoint clear
     - 4 clk edges
     - ``r - 1``
     - ``root_ready`` low, stopped
   * - 3
     - ``run`` set
     - 4 clk edges
     - ``r``
     - ``root_ready`` high in ``r``, step accepted and delivered

A step is offered throughout each round. In rounds 0 and 1 the ports stop
at the edge that takes the start write, so it gets no response. The block
still acts on it, as the reset timing table allows a transfer to complete
up to the edge at which the ports stop. The run fails unless its cleared
starts cover all of ``r - 3`` to ``r - 1``, so a block that dropped such a
write would fail there and not pass untested. ``control`` seed 9 ends
with::

    SRAM accesses checked: 64480 walk reads, 12164 stage W writes, 2765 window accesses, 55 refetches (3 stopped by a clear of run)

Results
-------

Faulty blocks are copies of the RTL in ``build``, with one line of
``rtl/dceg_seq.v`` changed (``fault.diff`` beside each). "HEAD check" is the
new bench with the start check as it was (``build/oldcheck``). All runs
are ``control`` seed 9 in the simulator, from a zero start and from random
start 1 with the same results.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - block
     - bench at HEAD
     - HEAD check, new section
     - new bench
   * - correct
     - pass
     - fail, first cancelled start
     - pass
   * - ``root_ready`` rises after the refetch whatever ``run``
       (``build/f_ignore``)
     - pass
     - fail, by the step count of the new section
     - fail, in the start check
   * - ``root_ready`` one cycle late after a refetch (``build/f_late``)
     - fail
     - fail
     - fail

The HEAD check on the correct block::

    BENCH FAIL: root_ready not raised exactly in cycle 22005, 3 cycles after the refetch (test control, cycle 22007, time 25880000)

The new bench on ``f_ignore``, and the HEAD check on it::

    BENCH FAIL: root_ready raised in cycle 22005 after the refetch from cycle 22002, with run clear from cycle 22002 (test control, cycle 22007, time 25880000)
    BENCH FAIL: 1 steps accepted with run cleared from cycle r - 3 (test control, cycle 22121, time 26015000)

Every bench on ``f_late``::

    BENCH FAIL: root_ready not raised exactly in cycle 12286, 3 cycles after the refetch (test control, cycle 12288, time 14450000)

The ten runs of ``design.json`` pass in both simulators from a zero start
and from random starts 1 and 2 (``runs/core_reset_trace.rst``). They take
1.02 s together in Verilator, against 1.00 s at HEAD.

Not done
--------

- No write through the control port clears ``run`` during a refetch of
  this block, so the section clears it with the AXI reset alone. A block
  whose start latency lets a write arrive in time would be checked by the
  same rule, but no run covers that.
- The AXI cycle in which a ``CONTROL`` write acts is our reading, not a
  sentence of the specification.
- Mutants and gatesim were not run on the new bench.
