Mutant survivors
================

Sign-off's mutant check (``signoff run signoff/dceg.toml --only mutants``)
draws 30 mutants over all modules and 20 in control logic. The bars are 26
of 30 and 14 of 20.

At 8 lanes
----------

On the first bench the check caught 26 of 30 and 18 of 20, with four
survivors:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - outcome
   * - ``rtl/reset_sync.v``: ``u_rst_axi.first`` never reset
     - caught now. The mutant releases the AXI reset one ``axi_clk`` edge
       early. The bench holds a register read across every release of
       ``axi_rst_n`` and requires it to be accepted at exactly the 6th edge.
   * - ``rtl/reset_sync.v``: ``u_rst_core_axi.second`` never reset
     - caught now. The mutant delays the core reset on the AXI side by one
       edge. ``core_reset`` reads STATUS and CONTROL at the 4th ``axi_clk``
       edge after ``rst_n`` falls and requires core-in-reset, state-invalid
       and a cleared run bit there.
   * - ``rtl/sram_sp_64x28.v``: lane 5 descriptor ``ce`` stuck at 1
     - survived at 8 lanes, caught at 10 lanes (below). The extra reads
       fall in idle cycles and no register loads them.
   * - ``rtl/dceg_lane.v``: lane 6 ``w_valid`` stuck at 1
     - survived at 8 lanes, caught at 10 lanes (below). The mutant holds
       the lane's pipeline clock gate open while idle.

While the reset checks were added, the bench was found to drive the reset
pins from class methods, which Verilator does not follow through logic
derived from them in the mutant build. The reset pins are now driven from
module processes.

The last 8-lane bench caught 29 of 30 and 19 of 20 in the clean rebuild of
commit 36b97d4. One other draw (``--seed 2``) was tried on an earlier bench
and caught 23 of 30; its survivors were not worked through one by one.

The two power-only survivors
----------------------------

Both survivors only cost power, so no port shows them. The SRAM models in
``models/`` are the project's own bench-side models, and sign-off, the
gate-level runs of ``tools/sim.mk`` and gatesim all use them. Each model
now logs its enabled edges, and the regfile also logs each edge without a
write at which its write pins differ from the edge before, into a package
of its own (``fakeram7_64x28_pins``, ``fakeregfile_64x64_pins``). Reads and
writes behave as before. The testbench reads the logs and holds them to the
rules of the interface specification (``doc/interface.rst``, section "SRAM
activity"):

- A descriptor chip enable outside a step's walk (cycles 1 to 52), the
  refetch of a start (cycles ``r - 3`` and ``r - 2``) and an OKAY window
  access fails. Stuck ``ce`` is caught at the first idle edge after
  power-on, when the bench matches the SRAMs to their lanes:
  ``descriptor SRAM unit 5 enabled in cycle 47 (slot 1) with no window
  access to match``.
- A move of the state SRAM's write address, data or mask between two edges
  without a write fails unless the later edge ends cycle 2 to 55 of a step.
  The stage W registers drive these pins and are clocked through the
  lane's pipeline gate, so a gate held open moves them after the step:
  ``lane 6 state SRAM write pins moved without a write in cycle 5989,
  outside cycles 2 to 55 of a step``.

The clock gate's cell model comes with sign-off, so its closure is seen only
through the registers behind it, which is what the second rule does.

Both failures above are from sign-off's mutant runs on the final bench
(``build/h1/so_mut``, mutants 10 and 91). Every other check that the work
at 10 lanes added was seen to fail on a bad input; see
``runs/bench_ten_lanes.rst``.

At 10 lanes
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - draw
     - all
     - control
     - survivors
   * - default
     - 30 of 30
     - 20 of 20
     - none (the stuck ``ce`` and ``w_valid`` of 8 lanes are drawn again
       as mutants 10 and 91, and caught)
   * - ``--seed 2``
     - 28 of 30
     - 18 of 20
     - 22, 31, 91, 106 (listed below as weaknesses)

Both were run on the final bench with ``-j 6``. The seed-2 draw first
caught 17 of 20: mutant 90 (``u_seq.step_first_cycle`` inverted for
``last_step_q``) delays ``LAST_STEP`` by one cycle and survived. The
interface specification now states the cycle in which ``LAST_STEP`` and
``STEP_COUNT`` change and the edge at which a register read samples, and
the bench checks every read of the two registers against that edge.
``control`` reads them at edges 0 to 5 after an accept, and mutant 90 now
fails there: ``LAST_STEP read at the axi_clk edge 2 cycles after an accept
gave 0000024d, 0000024e expected``.

Weaknesses
~~~~~~~~~~

The four survivors of the seed-2 draw change nothing that a port, a
register, an SRAM access or a stated rule shows. Each was also built by
hand into a copy of the RTL, and every bench run passed on it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - reason
   * - 22, ``rtl/dceg_seq.v:144``: reset value of ``u_seq.count`` 2
       instead of 0
     - The count is used only in the refetch and step states, and a start
       sets it to 0 before either. Until then it only moves the SRAM
       address pins while no SRAM is enabled (descriptor slot 3 instead of
       1, state slot 2 instead of 0). Idle address values are not part of
       the interface, so no rule covers them.
   * - 31 and 91, ``rtl/dceg_mem_access.v:65``: ``op_half`` and
       ``op_state`` load in every cycle except the start
     - Both copy the AXI side's captured address, which holds from the
       request's grant until its response, so they hold the right value
       whenever the read data is formed. An AXI reset that clears the
       address also clears the read data and the response in the core.
   * - 106, ``rtl/dceg_lane.v:148``: ``a_is_node`` stuck at 1 in lane 2
     - It would let roots 512 to 519 count as row 51 in lane 2, but lane 2
       has no node in row 51 and the order check ignores empty positions.
       In lanes 0 and 1 the same fault is caught by the ``last_row`` case.

Release 1.1: read taps
----------------------

In release 1.1 the control port's read word is formed in the lanes. Each
lane has a read tap (``dceg_read_tap``, instance ``g_lane[k].u_tap``) that
loads the access's lane match, state flag and half when the memory-access
unit starts, selects the lane's word and ORs it into a chain along its SRAM
row. ``read_q`` takes the OR of the two chain ends. The unit's own
``op_lane``, ``op_state`` and ``op_half`` registers are gone.

We ran both draws on commit 9117a7d, in a fresh clone with an empty build
folder, one after the other on 2026-12-21. Each wrote its report into a
folder outside the clone, written ``OUT`` here::

   signoff run signoff/dceg.toml --only mutants -j 4 --out OUT/mut11_default
   signoff run signoff/dceg.toml --only mutants -j 4 --seed 2 --out OUT/mut11_seed2

Both passed, and every bench run passed with no mutant on. The items of
``report.json``, default draw first::

   PASS  mutants      2 of 2 items passed, 40 s
   all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

   PASS  mutants      2 of 2 items passed, 92 s
   all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control  80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - draw
     - all, 1.0
     - all, 1.1
     - control, 1.0
     - control, 1.1
     - survivors at 1.1
   * - default
     - 30 of 30
     - 30 of 30
     - 20 of 20
     - 20 of 20
     - none
   * - ``--seed 2``
     - 28 of 30
     - 29 of 30
     - 18 of 20
     - 16 of 20
     - 23, 92, 94, 100, 108

The bars are 26 of 30 and 14 of 20, so both draws meet them, the seed-2
control draw by two mutants. Mutant 8 of the default draw (reset value of
root enable bit 52) was set aside by the check's rule and redrawn.

The new logic is drawn five times. Mutant 5 of the default draw (lane 7,
``state_half[15]`` stuck at 1) fails the workload run with ``read of 2e04
gave a236fbc0, a2367bc0 expected``. Mutant 9 of the seed-2 draw (lane 0,
``half_q`` loads the inverted address bit 2) fails the phase run with ``read
of 20fc gave 00040000, 1b3b0000 expected``. Mutants 92, 94 and 100 survive.
All twelve mutants in ``dceg_mem_access`` were caught or, for one (29 of the
default draw), proved equivalent.

Survivors
~~~~~~~~~

None of the five changes anything that a port, a register or a stated SRAM
rule shows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 24 16

   * - survivor
     - why it survives
     - what could catch it
     - listed as
   * - 23, ``rtl/dceg_seq.v:144``: reset value of ``u_seq.count`` 2
       instead of 0
     - A start sets the count to 0 before the refetch and the step states
       use it. Until the first start after a core reset it only moves the
       idle SRAM address pins (descriptor slot 3 instead of 1, state read
       slot 2 instead of 0) and ``p_slot``, which nothing uses while
       ``p_valid`` is low and the pipeline gate is closed.
     - a rule on the address of an SRAM that is not enabled. The interface
       leaves idle addresses free, and we keep it so.
     - weakness
   * - 92, 94, 100, ``rtl/dceg_lane.v:391``: the load enable inverted for
       ``state_q`` of lane 1 (92) and for ``match_q`` of lanes 4 (94) and
       8 (100)
     - The tap then loads in every cycle but the start. Its inputs come
       from the AXI side's captured address, which changes only at an
       ``axi_clk`` edge. A start falls in the first core cycle of an AXI
       cycle, whose closing edge is not an ``axi_clk`` edge, so the late
       load takes the same values one edge later, still a cycle before
       ``read_q`` samples the chain. Between accesses the tap follows the
       captured address, but ``read_q`` loads only when an access finishes.
     - nothing outside the tap. Only its own flops and the row chain
       differ, which costs power and nothing else.
     - weakness
   * - 108, ``rtl/dceg_lane.v:148``: ``a_is_node`` stuck at 1 in lane 2
     - Roots 512 to 519 then fall in row 51, where lane 2 has no node, so
       no order check and no active node sees them. The only trace is in
       the stage E and W registers that the pipeline gate loads after the
       last row, which reach the state SRAM's write data pins while ``wen``
       is low. The bench's write-pin rule passed on them in every run. In
       lanes 0 and 1
       the same fault is caught by the ``last_row`` case.
     - nothing at the ports. Lane 2 has no node in row 51.
     - weakness

The check's own analysis neither proved nor set aside any of the five. Its
logs report a difference in its own model and print no trace
(``proofs/proof92.log``: ``Networks are NOT EQUIVALENT``, ``asserted in
frame 18``; ``proofs/spread23.log``: ``asserted in frame 6``). We did not
follow these traces. With ``clk`` and ``axi_clk`` in their stated phase and
the resets as the interface gives them, we find no path from any of the
five to a port.

We built each survivor by hand into a renamed copy of the RTL and ran it
beside the unchanged RTL under the locked bench in the simulator. The
unchanged copy drives the ports and the bench's SRAM records. Every output,
every SRAM pin of both copies and ``read_q`` were compared at each ``clk``
edge, from the release of the first reset on. We ran the ten bench runs and
23 more with other seeds (random 11 to 14, axi 15 to 17, core_reset 18 to
20, axi_reset 21 to 23, phase 24 to 26, control 27 to 29, stall 30 and 31,
workload 32, directed 33), each mutant from two random starts. The pair
with no mutant ran each of the 33 runs once, the ten bench runs from start
1 and the others from start 2:

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 16 38

   * - mutant
     - runs passed
     - port differences
     - SRAM access differences
     - idle SRAM pin differences
   * - 23
     - 64 of 66
     - 0
     - 0
     - every run, descriptor address 3 for 1 and state read address 2 for
       0 until the first start
   * - 92, 94, 100
     - 64 of 66 each
     - 0
     - 0
     - none, and ``read_q`` equal in every cycle
   * - 108
     - 64 of 66
     - 0
     - 0
     - 12 runs, lane 2 state write data (the mux bits [55:52]) with
       ``wen`` low
   * - none
     - 32 of 33
     - 0
     - 0
     - none

The locked bench alone, on each mutated copy from one random start, passed
32 of the same 33 runs. The comparison was seen to fail on two faults that
the bench catches. A tap whose match stays 0 in lane 3 gave port
differences in all ten bench runs, and the bench alone failed with ``read
of 2618 gave 00000000, 42fb0a35 expected``. Lane 5's descriptor ``ce``
stuck at 1 gave SRAM access differences, and the bench alone failed with
``descriptor SRAM unit 5 enabled in cycle 45 (slot 1) with no window access
to match``. The two copies and the scripts that build them are kept outside
the repository.

Against release 1.0
~~~~~~~~~~~~~~~~~~~

The default draw is unchanged at 30 of 30 and 20 of 20. The seed-2 draw
lands mostly where it did at 1.0:

- 22 of 1.0 is 23 now (``u_seq.count`` reset value) and 106 of 1.0 is 108
  now (``a_is_node`` in lane 2). Both survive for the same reasons as
  before.
- 31 and 91 of 1.0, ``op_half`` and ``op_state`` at
  ``rtl/dceg_mem_access.v:65``, are gone with those registers. No mutant of
  ``dceg_mem_access`` survives in either draw.
- The same fault now falls on the taps' load enable, three times in the
  control draw (92, 94, 100, all on one line of ``rtl/dceg_lane.v``). The
  draw names a register and a lane for each, so the ten taps offer 30 such
  places where the unit offered three. This is why the control figure fell
  from 18 to 16 of 20.
- 90 (``LAST_STEP`` one cycle late), which the 1.0 bench was extended for,
  is caught again by the control run.

Not checked
~~~~~~~~~~~

- The run ``+test=core_reset +seed=20``, which is not a bench run of the
  release, fails in the simulator from every random start tried (1, 2 and
  3) with ``lane 3 state write of slot 11 (data 00b0000000000000, mask
  00f0000000000000) in cycle 14 of a step, data 0060000000000000 under mask
  00f0000000000000 expected``. It fails in the same way on the RTL of
  release 1.0 and passes from a zero start and in Verilator (zero and random
  starts). The written bits change with the start state, so that state
  reaches this write. It has since been traced to the bench, which
  predicted a rewritten mux from a state word that it had never written or
  read, and fixed there (``runs/core_reset_trace.rst``). It is the run that
  did not pass in the table above.
- Only the default and the seed-2 draws were run. Other seeds may draw more
  of the 30 tap load enables into the control draw, which is two mutants
  above its bar.

``tb/pending`` is unchanged. Both items pass in both draws, and a row under
which nothing fails has to be removed, so none of the survivors is listed.

Release 1.2
-----------

On the bench of commit 18aba5e two mutants of the ``--seed 2``
and ``--seed 3`` draws changed behaviour that the interface specification
rules on and still passed every bench run:

- 20 of the seed-2 draw, ``rtl/dceg_lane.v:157``: in lane 3,
  ``index_b[2]`` stuck at 0 in ``index_b >= row_base``. A parent B in the
  same row whose index has bit 2 set then looks like a node of an earlier
  row, so the order error is lost (node 500 reads as 496 in row 50). The
  section "each lane alone" of the ``directed`` run draws the other lane at
  random, and in Verilator it never drew one of those nodes for lane 3.
- 109 of the seed-3 draw, ``rtl/dceg_mem_access.v:91``: the reset value of
  ``u_mem.state_wen_q`` inverted. It enables lane 1's state SRAM in every
  cycle of a core reset, with a mask of 0, so nothing is written. The bench
  did not match SRAM records in a window around a core reset.

Bench changes
~~~~~~~~~~~~~

The interface specification lists the cycles in which each SRAM may be
enabled ("SRAM activity") and allows no other. While the core logic is in
reset none of them can occur, because the step in flight is dropped,
``run`` is cleared and window accesses wait ("Resets of one domain
alone"). The bench now fails any descriptor or state SRAM enable in a cycle
that ends between the 5th ``clk`` edge after ``rst_n`` falls and the 6th
edge after it rises, which is the span given in "Clocks and resets". Moves
of the write pins stay allowed there, as "Pipeline clock gate" states.

The ``directed`` run has a new section after "each lane alone". In rows 1,
50 and 51 every lane with a node gets a parent A and then a parent B at the
lowest and at the highest other node of the row, and each step must raise
the order error in that lane and slot. The first nodes of rows 50 and 51
(500 and 510) set every index bit from 1 to 8, and row 1 keeps the high
bits clear. The section adds 84 steps, so the run takes 188 steps and
80,942 cycles where it took 104 and 71,986.

Each new check was first seen to fail on a hand-made copy of the RTL in the
build folder. The messages are the same as in the sign-off runs below:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - copy
     - run
     - message
   * - 109, lane 1's ``state_wen_q`` reset to 1
     - ``phase`` seed 8 and ``core_reset`` seed 6, simulator
     - ``state SRAM unit 1 (lane 1) enabled in cycle 7355 (slot 0) with the
       core logic in reset`` (phase), the same at cycle 6171 (core_reset)
   * - 20, lane 3's ``index_b & 10'h3FB`` in the row-start compare
     - ``directed`` seed 10, Verilator
     - ``no order error for same-row parent B (node 500) in lane 3 slot
       50``

In the simulator the copy of 20 already fails in "each lane alone"
(``STATUS 00000000, 00000002 expected``), because the simulator draws
other random lanes than Verilator. Sign-off runs the bench in Verilator.
The report does not name the lane of 109. We took lane 1 from its failing
message.

With the change (commit b92cf15) every test of the bench passed with seeds 1
to 20 from a zero start and random starts 1 and 2, in the simulator and in
Verilator (``make regression REGRESSION_JOBS=6``, 1080 runs, all pass).
This covers the ten bench runs of ``design.json``. Sign-off's bench and
coverage checks passed
(``signoff run signoff/dceg.toml --only lock,design,bench,coverage -j 4
--out OUT/wtmut_cov1``, with ``OUT`` a folder outside the repository)::

   PASS  bench        14 of 14 items passed, 61 s
   PASS  coverage     3 of 3 items passed, 61 s
   lines     100 % (at least 90), 466 of 466 covered
   branches  100 % (at least 90), 219 of 219 covered

The ``directed`` run took 0.82 s in that check's Verilator build, against
the limit of 40 s.

Draws
~~~~~

We ran the three draws on commit 18aba5e and again on commit b92cf15, in
the worktree, one after the other. On 18aba5e the bench file was put back
to its state at that commit for the three runs::

   signoff run signoff/dceg.toml --only mutants -j 4 --out OUT/mut14_default
   signoff run signoff/dceg.toml --only mutants -j 4 --seed 2 --out OUT/mut14_seed2
   signoff run signoff/dceg.toml --only mutants -j 4 --seed 3 --out OUT/mut14_seed3
   signoff run signoff/dceg.toml --only mutants -j 4 --seed 3 --out OUT/mut14_seed3_quiet

The runs on 18aba5e went to ``OUT/mut14_before_default``,
``_before_seed2`` and ``_before_seed3``. All passed. The items of
``report.json`` on b92cf15, for the default draw, the seed-2 draw and the
seed-3 draw of ``mut14_seed3_quiet``::

   PASS  mutants      2 of 2 items passed, 83 s
   all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

   PASS  mutants      2 of 2 items passed, 168 s
   all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control  80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

   PASS  mutants      2 of 2 items passed, 78 s
   all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 12 38

   * - draw
     - all, 18aba5e
     - all, b92cf15
     - control, 18aba5e
     - control, b92cf15
     - survivors at b92cf15
   * - default
     - 30 of 30
     - 30 of 30
     - 20 of 20
     - 20 of 20
     - none
   * - ``--seed 2``
     - 28 of 30
     - 29 of 30
     - 16 of 20
     - 16 of 20
     - 23, 92, 94, 100, 108
   * - ``--seed 3``
     - 29 of 30
     - 29 of 30
     - 17 of 20
     - 18 of 20
     - 31, 104, 108

Mutant 20 now fails ``directed`` and mutant 109 fails ``phase``, with the
messages above. The bars are 26 of 30 and 14 of 20, so every draw meets
them.

The first seed-3 run on b92cf15 (``OUT/mut14_seed3``) ran while
lockstep runs used two more cores. It caught as many (29 of 30 and 18 of
20) but left another survivor in the all draw: 17 (``rtl/dceg_seq.v:168``,
``u_seq.hold_count[4]`` stuck at 1 in ``hold_count != 7'd0``), and 31 was
not drawn. The check proves 17 equivalent in about 10 s on a quiet machine
(``proofs/proof17.log`` of ``mut14_before_seed3``: ``Property proved. Time
= 10.23 sec``), and under load its proof ran out of time, so 31 was not
drawn in its place. We count the ``mut14_seed3_quiet`` run, made while no
other run was going.

Survivors
~~~~~~~~~

None of the survivors changes a port, a register read or an SRAM access.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - survivor
     - what it changes and why it survives
     - could catch it
     - listed as
   * - seed 2, 23, ``rtl/dceg_seq.v:144``: reset value of ``u_seq.count`` 2
       instead of 0
     - A start sets the count to 0 before the refetch and step states use
       it. From each core reset to the next start it only moves idle SRAM
       address pins (descriptor slot 3 instead of 1, state read slot 2
       instead of 0).
     - a rule on idle addresses, which the interface leaves free
     - weakness
   * - seed 2, 92, 94, 100, ``rtl/dceg_read_tap.v:37``: load enable
       inverted for ``state_q`` of lane 1 (92) and ``match_q`` of lanes 4
       (94) and 8 (100)
     - The tap loads in every cycle but the start. Its inputs come from the
       AXI side's captured address, which moves only at an ``axi_clk``
       edge, and a start never ends on one, so the tap holds the right
       value one edge later, a cycle before ``read_q`` takes the chain.
     - nothing outside the tap
     - weakness
   * - seed 3, 104, 108, the same line: load enable inverted for
       ``half_q`` of lanes 8 and 7
     - As for 92. The half select follows the same captured address.
     - nothing outside the tap
     - weakness
   * - seed 2, 108, ``rtl/dceg_lane.v:148``: ``a_is_node`` stuck at 1 in
       lane 2
     - Roots 512 to 519 then fall in row 51, where lane 2 has no node. The
       only trace is in the stage E and W registers after the last row,
       which reach the state SRAM's write data while ``wen`` is low, in
       cycles where the write-pin rule allows a move.
     - nothing at the ports
     - weakness
   * - seed 3, 31, ``rtl/dceg_lane.v:223``: ``logic_reset`` stuck at 0 for
       ``e_phase`` of lane 8
     - See below.
     - a rule on write data while ``wen`` is low, which the interface
       does not make
     - weakness

Mutant 31 leaves lane 8's ``e_phase`` out of the core reset. The pipeline
clock gate is open during reset, so the register takes the phase bits of
whatever the state SRAM last read, where the unchanged RTL loads 0. After
reset the gate closes and the value is held until the first step. At the
first open edge of that step ``w_phase`` takes it, while ``w_valid`` takes
the reset ``e_valid`` of 0, so the state SRAM is not written. At the next
edge ``w_phase`` takes the phase of slot 0 and the stale value is gone. For
one cycle the write data pins carry a mux phase computed from the stale
value with ``wen`` low, and that cycle is cycle 2 of a step, in which the
pins may move. Only phases 2 and 3 show, because with ``w_line`` and
``w_current`` both 0 phase 1 returns to 0. No write, read or port sees the
value, so no bench can catch the mutant under the present interface.

Lockstep comparison
~~~~~~~~~~~~~~~~~~~

The comparison of release 1.1 was rebuilt in the build folder
(``build/lockstep``, not committed). A wrapper named ``dceg`` takes the
place of the block under the unchanged bench. It holds the unchanged RTL
with its top renamed, which drives the ports and the bench's SRAM records,
and a copy with the mutation in which every module is renamed and the SRAM
models keep their behaviour without pin records. Both copies draw their
random start from their own instance names, so at time 0 the wrapper copies
every variable of the unchanged copy into the mutated one (1,906 registers
and SRAM words, listed from the VCD header of one run). From the first
release of ``rst_n`` on, at each rising ``clk`` edge, it compares every
output, ``read_q`` and the pins of all 20 SRAMs as they stand before the
edge. An enable that differs, or an address, mask or masked write data that
differs while enabled, counts as an access difference. Any other pin
difference counts as idle.

Each mutant ran the ten bench runs and 23 more with other seeds (random 11
to 14, axi 15 to 17, core_reset 18 to 20, axi_reset 21 to 23, phase 24 to
26, control 27 to 29, stall 30 and 31, workload 32, directed 33), each from
random starts 1 and 2, in the simulator:

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 42

   * - mutant
     - runs passed
     - port differences
     - SRAM access differences
     - idle SRAM pin differences
   * - 23 (seed 2)
     - 66 of 66
     - 0
     - 0
     - every run, descriptor address 3 for 1 and state read address 2 for
       0, from each core reset to the next start
   * - 92, 94, 100 (seed 2)
     - 66 of 66 each
     - 0
     - 0
     - none, and ``read_q`` equal in every cycle
   * - 104, 108 (seed 3)
     - 66 of 66 each
     - 0
     - 0
     - none, and ``read_q`` equal in every cycle
   * - 108 (seed 2)
     - 66 of 66
     - 0
     - 0
     - 12 runs, lane 2 state write data (mux bits [55:52]) with ``wen`` low
   * - 31 (seed 3)
     - 66 of 66
     - 0
     - 0
     - 16 runs (every core_reset and phase run), lane 8 state write data
       bit 55 with ``wen`` low, at 65 single edges in all
   * - 17 (first seed-3 run)
     - 66 of 66
     - 0
     - 0
     - none
   * - none
     - 66 of 66
     - 0
     - 0
     - none

"Runs passed" is the bench's verdict on the unchanged copy. Sign-off's own
runs of every survivor passed the bench alone in Verilator. The comparison
was seen to fail on two faults that the bench catches, over the ten bench
runs from random start 1. The bench alone ran on each fault in the
``workload`` run from the same start. A tap whose match stays 0 in lane 3
gave port differences in all ten, and the bench alone failed with ``read of
2618 gave
00000000, 42fb0a35 expected``. Lane 5's descriptor ``ce`` stuck at 1 gave
SRAM access differences in all ten, and the bench alone failed with
``descriptor SRAM unit 5 enabled in cycle 45 (slot 1) with no window access
to match``.

Mutant 17 is redundant logic. ``hold_state`` stays in the step state only
while ``count`` is below 55, and ``hold_count`` is then ``count + 1``. A
step enters that state with a count of 1 at its accept, so ``hold_count``
is never 0 there and the compare that the mutant breaks is always true.

Not checked
~~~~~~~~~~~

- The lockstep runs used random starts 1 and 2 in the simulator. The zero
  start, the four-state start and Verilator were not compared. From a
  four-state start the bench fails at its first window read
  (``runs/regression.rst``).
- Pins were compared at rising ``clk`` edges only. A pin that moves and
  returns between two edges is not seen.
- The mutated copies were made by hand from the report's descriptions.
  ``logic_reset`` stuck at 0 was written as the reset branch taking the
  normal next value, and the lane of 109 comes from its failing message.
  We did not compare the copies with the check's own mutated netlist.
  Release 2.0 below runs that netlist itself, and its results for the same
  faults agree with the table above.
- Whether mutant 17 is proved or survives depends on the load of the
  machine, since its proof takes about as long as the check allows.
- Mutant 8 of the default draw, which the check set aside by its rule
  and redrew, was not looked at.
- Only the three draws above were run.
- The lockstep scripts are not in the repository. They call the simulator
  by its own command line. From release 2.0 the comparison is committed
  (``make lockstep``).

``signoff/pending`` is unchanged. Both items pass in every draw, so no
survivor is listed there.

Release 2.0
-----------

Release 2.0 puts the interrupt into the RTL (``rtl/dceg_irq.v``) and locks
the bench (``tb/dceg_tb.sv``, ``tb/dceg_model.sv``, ``tests/cases/``). The
three draws ran on that RTL and bench as
``signoff run signoff/dceg.toml --only mutants``, once with the default
draw and once each with ``--seed 2`` and ``--seed 3``. The items of their
``report.json``, default draw first::

   all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

   all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control  80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

   all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - draw
     - all
     - control
     - survivors
   * - default
     - 30 of 30
     - 20 of 20
     - none
   * - ``--seed 2``
     - 29 of 30
     - 16 of 20
     - 24, 92, 94, 100, 108
   * - ``--seed 3``
     - 30 of 30
     - 18 of 20
     - 103, 107

Every draw meets the bars of 26 of 30 and 14 of 20. In the seed-3 draw,
``hold_count[4]`` stuck at 1 (17 of release 1.2, now 18) was proved
equivalent this time, and the ``e_phase`` fault of lane 8 (31 of release
1.2) was not drawn.

Survivors
~~~~~~~~~

Every survivor survived release 1.2 too, some under another number (23 of
the seed-2 draw is now 24, and 104 and 108 of the seed-3 draw are 103 and
107). The reasons given there still hold.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - survivor
     - change
     - what differs in the comparison below
   * - seed 2, 24
     - ``rtl/dceg_seq.v:144``: bit 1 of the reset constant of
       ``u_seq.count`` inverted, so the count resets to 2
     - ``u_seq.count``, ``desc_addr_q``, ``state_addr_q`` and ``p_slot_q``
       in every run, and every lane's idle descriptor address (3 for 1) and
       idle state read address (2 for 0)
   * - seed 2, 92, 94, 100
     - ``rtl/dceg_read_tap.v:37``: ``load`` inverted for ``state_q`` of lane
       1 (92) and ``match_q`` of lanes 4 (94) and 8 (100)
     - only that tap flop. ``u_mem.read_q`` and ``u_axi.rdata_q`` never
       differ.
   * - seed 3, 103, 107
     - the same line, for ``half_q`` of lanes 8 (103) and 7 (107)
     - only that tap flop, as for 92
   * - seed 2, 108
     - ``rtl/dceg_lane.v:148``: ``a_is_node`` of lane 2 stuck at 1
     - ``e_a_bypass`` and ``w_a`` of lane 2 in 26 runs, and in 12 of them
       the lane's state write data with ``wen`` low (bits 55 to 52, such as
       ``0060000000002051`` for ``00a0000000002051`` in ``random`` seed 3)

Lockstep comparison
~~~~~~~~~~~~~~~~~~~

The comparison is now committed in ``tests/lockstep/`` and runs as
``make lockstep`` (``tests/lockstep/README.rst``). It takes the mutated copy
from the check itself: ``mutated.v`` of the draw's report, with the mutant
turned on by the check's plusarg ``+signoff_mutant=N``. No copy is made by
hand. A wrapper named ``dceg`` holds the unchanged RTL, which drives the
ports and the bench's SRAM records, and that netlist, whose SRAM models keep
no records. At time 0 the wrapper copies all 570 registers and the words of
all 20 SRAMs of the unchanged copy into the mutated one. The netlist has no
register names, so the script pairs its registers with the flip-flops of the
check's ``rtl.json`` by order, and stops unless width, reset kind and clocks
agree. From the first release of ``rst_n``, at every rising ``clk`` edge,
it compares every output, every register pair and the pins of all 20 SRAMs.
An enable that differs, or an address, mask or masked write data that
differs while enabled, is an access difference, and any other pin
difference is idle. The edges of every SRAM clock pin are counted in both
copies and compared once a cycle.

Each survivor and the netlist with no mutant on ran the 11 bench runs of
``design.json`` and 25 more (random 11 to 14, axi 15 to 17, core_reset 18
to 20, axi_reset 21 to 23, phase 24 to 26, control 27 to 29, stall 30 and
31, workload 32, directed 33, interrupt 34 and 35), each from random starts
1 and 2, in the simulator::

   make lockstep LOCKSTEP_REPORT=build/signoff/mutants_seed2/mutants LOCKSTEP_MUTANTS="none 24 92 94 100 108"
   make lockstep LOCKSTEP_REPORT=build/signoff/mutants_seed3/mutants LOCKSTEP_MUTANTS="none 103 107"

Both ended with ``LOCKSTEP PASS``, the first after 432 runs in 1,423 s and
the second after 216 runs in 624 s, six at a time. Each row below covers
2,270,176 compared ``clk`` edges:

.. list-table::
   :header-rows: 1
   :widths: 16 11 11 11 18 33

   * - mutant
     - runs passed
     - port differences
     - SRAM access differences
     - idle SRAM pin differences
     - register differences
   * - seed 2, 24
     - 72 of 72
     - 0
     - 0
     - 72 runs, 1,060,354 edges
     - 72 runs, 1,068,366 edges
   * - seed 2, 92
     - 72 of 72
     - 0
     - 0
     - 0
     - 72 runs, 304,452 edges, ``g_lane[1].u_tap.state_q`` only
   * - seed 2, 94
     - 72 of 72
     - 0
     - 0
     - 0
     - 72 runs, 25,370 edges, ``g_lane[4].u_tap.match_q`` only
   * - seed 2, 100
     - 72 of 72
     - 0
     - 0
     - 0
     - 72 runs, 12,948 edges, ``g_lane[8].u_tap.match_q`` only
   * - seed 2, 108
     - 72 of 72
     - 0
     - 0
     - 12 runs, 31,662 edges
     - 26 runs, 189,264 edges
   * - seed 2, none
     - 72 of 72
     - 0
     - 0
     - 0
     - 0
   * - seed 3, 103
     - 72 of 72
     - 0
     - 0
     - 0
     - 72 runs, 537,906 edges, ``g_lane[8].u_tap.half_q`` only
   * - seed 3, 107
     - 72 of 72
     - 0
     - 0
     - 0
     - 72 runs, 537,906 edges, ``g_lane[7].u_tap.half_q`` only
   * - seed 3, none
     - 72 of 72
     - 0
     - 0
     - 0
     - 0

"Runs passed" is the bench's verdict on the unchanged copy. The SRAM words
were also equal at the end of every run, and no run differed at its first
edge. Over these runs no survivor changes a port or an SRAM access.

Failing runs
~~~~~~~~~~~~

The comparison was seen to fail on five mutants of the same reports that
the check caught, each over the 11 bench runs from random start 1::

   make lockstep LOCKSTEP_REPORT=build/signoff/mutants_seed2/mutants LOCKSTEP_MUTANTS="9 12 97" \
     LOCKSTEP_RUNS=design LOCKSTEP_STARTS=1 LOCKSTEP_DIR=build/lockstep/faults_seed2 LOCKSTEP_NAME=faults_seed2
   make lockstep LOCKSTEP_REPORT=build/signoff/mutants_seed3/mutants LOCKSTEP_MUTANTS="3 12" \
     LOCKSTEP_RUNS=design LOCKSTEP_STARTS=1 LOCKSTEP_DIR=build/lockstep/faults_seed3 LOCKSTEP_NAME=faults_seed3

Both ended with ``LOCKSTEP FAIL`` in every run and make stopped. The check
caught each of the five in ``phase`` seed 8.

.. list-table::
   :header-rows: 1
   :widths: 12 34 14 14 26

   * - mutant
     - change
     - port differences
     - SRAM access differences
     - first difference in ``phase`` seed 8
   * - seed 2, 9
     - ``u_axi.addr_q[2]`` inverted in the load of lane 0's ``half_q``
     - 11 runs, 11,172 edges
     - 0
     - edge 66: ``s_axi_rdata f2e67613 for 742af21d``
   * - seed 2, 12
     - lane 9's descriptor SRAM clock pin stuck at 1
     - 11 runs, 134,672 edges
     - 11 runs, 32,820 edges
     - a missing clock edge at lane 9's descriptor SRAM from edge 16
   * - seed 2, 97
     - ``chosen & request_state`` stuck at 1 for ``u_mem.state_wen_q``
     - 8 runs, 83,718 edges
     - 11 runs, 214,271 edges
     - edge 291: lane 6 state SRAM ``wen 1`` for ``wen 0``
   * - seed 3, 3
     - bit 1 of lane 3's tap word stuck at 1 in the row chain
     - 11 runs, 61,951 edges
     - 0
     - edge 66: ``s_axi_rdata 742af21f for 742af21d``
   * - seed 3, 12
     - lane 0's descriptor ``ce`` stuck at 0
     - 11 runs, 137,711 edges
     - 11 runs, 35,059 edges
     - edge 53: lane 0 descriptor SRAM ``ce 0`` for ``ce 1``

The harness's own checks were each seen to fail once on a bad input:

- With the copy at time 0 removed from the generated file, the netlist with
  no mutant on began ``workload`` seed 1 with ``385 registers and 1280 SRAM
  words`` apart and differed on ``s_axi_rdata`` at 200 edges, and the run
  failed.
- With two 4-bit registers of lane 0 (``e_a_lane`` and ``e_b_lane``)
  swapped in a copy of ``rtl.json``, the pairs were accepted, but the
  netlist with no mutant on differed on both at 7,765 edges, and the run
  failed.
- With one ``always`` block taken out of a copy of ``mutated.v``, the script
  stopped with ``569 registers in the netlist, 570 in rtl.json``, and with a
  missing report folder it stopped on the missing ``mutated.v``.

Not checked
~~~~~~~~~~~

- The comparison ran from random starts 1 and 2 in the simulator. The zero
  start (``LOCKSTEP_STARTS=0``), the four-state start and Verilator were not
  run. The check itself runs the bench in Verilator.
- Ports, registers and SRAM pins are compared at rising ``clk`` edges only,
  and SRAM clock edges once a cycle. A pin that moves and returns between
  two edges is not seen.
- The register pairs rest on the order in which the check writes its
  netlist. Width, reset kind and clocks are checked, and the pair with no
  mutant on showed no difference in any of its 144 runs. A change of the
  check's netlist writer could break the order.
- The clock gates' latches are not copied, since their state lies in the
  cell model's primitive. ``clk`` starts low, so they are transparent from
  time 0 and follow the copied registers.
- The bench alone was not run on the five failing mutants here. That they
  are caught rests on the check's ``mutants.csv``.
- The default draw has no survivor and was not compared. The mutants that
  the check proved equivalent or set aside were not compared.
- Only the three draws above were run.

``signoff/pending`` is unchanged. Both items pass in every draw.

Release 2.1
-----------

From release 2.1 the bench is not locked. Its first change holds the core
reset to the exact ``axi_clk`` edges of the interface specification
(``runs/bench_reset_edges.rst``). The RTL is that of release 2.0. The three
draws ran on commit 4c259fa, one after the other, with ``-j 4``::

   signoff run signoff/dceg.toml --only mutants -j 4 --out build/bench21/mut_default
   signoff run signoff/dceg.toml --only mutants --seed 2 -j 4 --out build/bench21/mut_seed2
   signoff run signoff/dceg.toml --only mutants --seed 3 -j 4 --out build/bench21/mut_seed3

The items of their ``report.json``, default draw first::

   all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

   all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control  80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - draw
     - all
     - control
     - survivors
   * - default
     - 30 of 30
     - 20 of 20
     - none
   * - ``--seed 2``
     - 29 of 30
     - 16 of 20
     - 24, 92, 94, 100, 108
   * - ``--seed 3``
     - 29 of 30
     - 18 of 20
     - 18, 103, 107

Every draw meets the bars of 26 of 30 and 14 of 20. The default and
seed-2 draws and the control draw of seed 3 give the figures and survivors
of release 2.0, so the reasons given there still hold.

The new survivor 18 of the seed-3 draw is ``rtl/dceg_seq.v:168``,
``u_seq.hold_count[4]`` stuck at 1 in ``hold_count != 7'd0``. It is the
redundant compare described under release 1.2 (17 there). Release 2.0's
draw proved it equivalent. In this draw its proof
(``proofs/proof18.log`` of ``mut_seed3``) ended with ``Reached limit on the
number of timeframes (8).``, the bench did not catch it, and the check
counted it as a survivor. No test can catch a redundant compare. The draws
ran while other runs kept the machine at a load of 10 to 13. The seed-3
draw was not repeated on a quiet machine.

Only these three draws were run. The lockstep comparison was not repeated
for this bench. ``signoff/pending`` is unchanged.

Proofs of the survivors
~~~~~~~~~~~~~~~~~~~~~~~

Every survivor of the release 2.0 draws was proved unable to change a port
or an SRAM access after a reset (``make prove_mutants``, record in
``runs/mutant_proofs.rst``). The proofs use the check's own ``mutated.v``,
which the release 2.1 draws hold unchanged. Each mutant stays a survivor in
its draw's count.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - survivor
     - proof
     - result
   * - seed 2, 92, 94, 100 and seed 3, 103, 107
     - every port and SRAM pin
     - proved, 785 to 943 s
   * - seed 2, 24 and 108
     - every port and SRAM enable, and address, mask and write data while
       enabled
     - proved, 1,272 s and 944 s. Idle pins differ, and the proof at every
       pin fails (cycle 2 for 24, cycle 35 for 108)
   * - seed 3 of release 2.1, 18
     - every port and SRAM pin
     - proved, 798 s

The proof was seen to fail on the caught mutants 9 and 97 of the seed-2
draw.
