State the bench never loaded
===========================

The ``core_reset`` run with seed 20 failed in the simulator from random
start 1 and passed from a zero start::

    BENCH FAIL: lane 3 state write of slot 11 (data 00b0000000000000, mask 00f0000000000000) in cycle 14 of a step, data 0060000000000000 under mask 00f0000000000000 expected (test core_reset, cycle 17237, time 20270000)

Random starts 2 and 3 fail at the same write with other data. In Verilator
the run passes from reset seeds 0, 1 and 2, which leave other content in
that word.

Cause
-----

The section "access in the first cycle after the core reset ends" writes a
random word into a random descriptor in rounds 2 and 3. At 19.825 us lane 3
slot 11 took ``0xf3e3bbe``, a valid mux, and its state word was not
written. The slot held a stateless node when the forest was loaded, and
``load_memories(0)`` writes state only for dividers and muxes, so that word
had not been written since power-on. The last three steps of the run then
predicted the mux from a model state of 0, while the state SRAM held its
power-on content. No reset clears the state memory and no document gives
its content at power-on, so the bench predicted from a value it had never
written or read. The RTL is right.

Fix
---

We made these changes in ``tb/dceg_tb.sv``:

- The rewrite in that section now loads a random state word when the new
  descriptor is a divider or a mux, as software must before it runs.
- Every start goes through ``prepare_start``: ``start_run``,
  ``single_step``, and the starts that the ``control`` run writes itself
  (a start presented with a window read, a breakpoint cleared with ``run``
  set, and the timed starts of ``runs/start_check.rst``). Before the start
  it reads back both halves of every valid divider and mux at a node
  position whose state the bench has not fully written or read, and takes
  them into the model. Where every such node is known it issues no access,
  so no start that is checked at exact edges moves. The run prints the
  number of halves read back.
- A new directed case, ``state_reload``, rewrites descriptors into muxes and
  dividers between steps, first with their state loaded and then without
  (``tests/cases/README.rst``). Nodes 2 and 5 sit in slot 0, whose state a
  start reads ahead, and nodes 3 and 505 keep the state they powered up
  with, which the bench reads back. The case runs in ``directed`` after
  ``toggle_bypass``, and ``design.json`` keeps its ten runs.

With the rewrite left unloaded in a scratch copy, the read-back alone makes
seed 20 pass from random starts 1 and 2 and reports the node::

    rewrite of lane 3 slot 11 into a stateful node f3e3bbe, state not loaded
    state halves read back before a start: 2

Results
-------

"Old" is the bench at HEAD. For the ``state_reload`` rows it is the bench at
HEAD with the case's section and the three tasks it calls pasted in
(``build/old_case``). A zero or random start of the simulator sets every
flop and SRAM word of the block to 0 or to random values
(``tools/README.rst`` names the simulator). Verilator is built with unique X
values and run with reset seeds 0 (zeros), 1 and 2. Logs are in
``build/logs``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - start
     - old bench
     - new bench
   * - ``core_reset`` seed 20, simulator
     - zero, random 1, random 2
     - pass, fail, fail
     - pass, pass, pass
   * - ``core_reset`` seed 20, Verilator
     - seeds 0, 1, 2
     - pass, pass, pass
     - pass, pass, pass
   * - ``directed`` seed 10, simulator
     - zero, random 1, random 2
     - pass, fail, fail
     - pass, pass, pass
   * - ``directed`` seed 10, Verilator
     - seeds 0, 1, 2
     - pass, fail, fail
     - pass, pass, pass
   * - all ten runs of ``design.json``, both simulators
     - zero, random 1, random 2
     - not repeated
     - 60 of 60 pass

The new bench also passes seed 20 from random start 3. The old bench fails
the new case at node 3, the mux that keeps its power-on
state, in random start 1 of the simulator::

    BENCH FAIL: lane 3 state write of slot 0 (data 0080000000003bec, mask 00f0000000000000) in cycle 3 of a step, data 0000000000000000 under mask 00f0000000000000 expected (test directed, cycle 16891, time 19863000)

The new bench reads 4 halves back in ``directed`` (nodes 3 and 505) and
none in the other nine runs.

A block that keeps the old word
-------------------------------

To see the case fail on a bad block, we changed a copy of
``rtl/dceg_lane.v`` in ``build/f_kept``. Each lane keeps the slot-0 word of
the walk read in cycle 52 and gives it to stage P for slot 0 in the next
step, once a walk has read one. The refetch of a start still reads the
SRAM, so the SRAM activity check sees nothing wrong, but a word written
while stopped does not reach the step. The new bench fails in ``directed``
at the first step of ``state_reload`` (the case starts in cycle 16194),
from a zero start and from random starts 1 and 2::

    BENCH FAIL: lane 2 state write of slot 0 (data 0000000000000000, mask 000000000000ffff) in cycle 3 of a step, data 0000000000000001 under mask 000000000000ffff expected (test directed, cycle 16489, time 19390000)

The bench at HEAD catches this block too, later: in ``directed`` at cycle
25561 (``mux_switchover``) and in ``control`` at cycle 21043. With the new
bench ``axi_reset`` and ``control`` fail as well, and the other seven runs
pass.

Sign-off
--------

``signoff run signoff/dceg.toml --only lock,design,bench,coverage -j 4``
(``build/so_fn``) passed: lines 100% (466 of 466) and branches 100% (219 of
219). The ten runs take 1.02 s together in ``build/so_bench``, against
1.00 s at HEAD (``build/so_bench_head``).

Not done
--------

- Mutants and gatesim were not run on the new bench.
- The four-state start of the simulator is no start for this bench: it
  reads SRAM words before writing them and stops at power-on with
  ``unknown read response``, at HEAD as now.
- The interface specification did not say that the state memory's content
  is unknown at power-on, nor that software loads the state word after it
  rewrites a descriptor into a divider or mux. It now does (section State
  word), and the bench follows that rule.
