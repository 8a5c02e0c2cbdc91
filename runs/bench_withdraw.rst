Requests withdrawn under the AXI reset
======================================

Up to commit ec81a7c the control port granted a request when it saw the
valids and carried it out in the next ``axi_clk`` cycle (state ACCEPT, with
the ready outputs high) without looking at the valids again at the edge
that ends that cycle, which is the real handshake. A master in reset drives
``s_axi_awvalid``, ``s_axi_wvalid`` and ``s_axi_arvalid`` low (AMBA AXI
protocol specification, Reset), so a master whose reset takes effect at the
edge after its ready rises withdraws the request, and the slave still did
it. Commit 817d84f carries out a request only if its valids are high at
that edge, and otherwise returns to idle with no effect and no response.
Its RTL differs from ec81a7c in ``rtl/dceg_axi.v`` alone.

The bench did not see the fault. Its monitor counted a request as taken
whenever a ready output was high at an edge, and it allowed both outcomes
for a write cut by an AXI reset. This note covers the bench changes that
catch it and the runs made with them.

Bench changes
-------------

- The monitor takes a transfer at an edge only when the ready output and
  the valids are high there. Window accesses that the SRAM check expects,
  register writes in the interrupt model, ``CONTROL`` run events, and the
  reads of ``STATUS``, ``IRQ_ENABLE`` and the counters all follow from such
  handshakes, so an SRAM access, a start or a cleared bit left by a
  withdrawn request fails the run.
- A new monitor check fails any ``s_axi_bvalid`` or ``s_axi_rvalid`` that
  no handshake owes, also during an AXI reset up to its 3rd edge, where
  the older response checks are off.
- A new test, ``withdraw``, runs 18 cases: the nine requests below, each
  withdrawn by a synchronous and by an asynchronous master. The
  synchronous master offers the request after an ``axi_clk`` edge,
  ``axi_rst_n`` falls before the next one (edge 1, where the readies rise),
  and the valids fall after edge 1, so edge 2 sees the readies high and
  the valids low. The asynchronous master drops the valids with
  ``axi_rst_n`` in the cycle in which the readies are already high. The
  reset is held for at least seven ``axi_clk`` cycles and released at one of two
  points of the cycle.
- The ``axi_reset`` test ends with the same 18 cases on its random forest.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - request
     - checked, besides no ``s_axi_bvalid`` or ``s_axi_rvalid`` from the
       request to the 6th edge after the release
   * - ``STATUS`` W1C of bits [4:1], with the three sticky bits set
       beforehand by steps
     - bits [3:1] still set when read after the reset, ``ERROR_INFO``
       unchanged
   * - ``CONTROL`` run
     - ``root_ready`` stays low (monitor), no step accepted, busy clear,
       ``CONTROL`` reads 0
   * - ``CONTROL`` single step
     - as for run
   * - ``BREAK_STEP`` write of the number of a step that the running
       sequencer accepts one ``clk`` edge after the withdrawn handshake,
       with ``break_enable`` set
     - ``STATUS.break`` clear once the sequencer has stopped,
       ``BREAK_STEP`` reads 0
   * - ``IRQ_ENABLE`` write of 0x1E, with the register at 0 and a source
       active
     - ``irq`` low throughout, ``IRQ_ENABLE`` reads 0
   * - descriptor write, last lane, slot 63
     - the word reads back as before (0x0333_3333)
   * - state write at 0x21F8 (lane 0, slot 63, half 0) of 0x600D_F00D
     - the word reads back as before (0x2222_2222)
   * - register read of ``LANE_COUNT``
     - the next read of it is answered as usual
   * - window read at 0x21F8
     - no SRAM access (monitor), the next read gives the word

The sign-off bench allows twelve runs, and ``design.json`` already lists
twelve (``signoff run ... --only design`` with a thirteenth entry for
``withdraw`` failed with ``bench/runs: 13 runs (at most 12)``). The cases
therefore reach sign-off through the ``axi_reset`` run
(``+test=axi_reset +seed=7``), and ``design.json`` and ``design_1g.json``
are unchanged. ``tools/sim.mk`` adds ``w1c`` and ``withdraw`` to the
regression's tests.

Before the mend
---------------

A copy of the working tree with ``rtl/dceg_axi.v`` taken from ec81a7c
(``build/before/src``) ran the new test::

   make regression REGRESSION_TESTS=withdraw REGRESSION_SEEDS=1-3 REGRESSION_STARTS="0 1 2" REGRESSION_DIR=build/regression_x REGRESSION_JOBS=4

All 18 runs failed, nine in the simulator and nine in Verilator, each at
the first case::

   FAIL: simulator withdraw seed 1 start 0: BENCH FAIL: STATUS W1C withdrawn by a synchronous master: response (bvalid 1, rvalid 0) to a request withdrawn under the AXI reset, AXI reset edge 2 (test withdraw, cycle 16227, time 19083000)
   FAIL: verilator withdraw seed 3 start 2: BENCH FAIL: STATUS W1C withdrawn by a synchronous master: response (bvalid 1, rvalid 0) to a request withdrawn under the AXI reset, AXI reset edge 2 (test withdraw, cycle 16227, time 19083000)

The ``axi_reset`` test of the same copy (Verilator, seeds 7, 1, 2 and 3)
fails earlier than its new cases, in its older rounds where the write
agent drops its valids on the AXI reset::

   BENCH FAIL: write response without a write handshake before it (test axi_reset, cycle 12033, time 14150000)

A scratch copy of that tree (``build/before/probe``) added plusargs that run
one case alone and that switch off the response checks, so that each
case's own check could be seen to fail on the old RTL. Verilator, seed 13,
1.176 ns:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - request
     - synchronous master
     - asynchronous master
   * - ``STATUS`` W1C
     - ``STATUS 00000010, sticky bits [3:1] cleared``
     - ``irq 0 after axi_clk edge 16227, 1 expected`` (the model's check,
       which fires before the read)
   * - ``CONTROL`` run, single step
     - ``root_ready high while the sequencer should be stopped``
     - the same
   * - ``BREAK_STEP``
     - ``STATUS read at axi_clk edge 16003 gave 00000018, bit 3 cannot be 1
       there``
     - the same at edge 16001
   * - ``IRQ_ENABLE``
     - passes: the response is the only trace, because ``irq`` is forced
       low from the 3rd edge
     - ``irq raised by a withdrawn IRQ_ENABLE write, AXI reset edge 2``
   * - descriptor, state write
     - ``lane 9 descriptor SRAM enabled in cycle 15923 (slot 63, write 1)
       outside a step, a start and a window access``, and the same for the
       state SRAM
     - the same two cycles earlier
   * - register read
     - passes: the response is the only trace
     - passes, as for the synchronous master
   * - window read
     - ``lane 0 state SRAM read in cycle 15913 (slot 63) outside a step, a
       start and a window access``
     - the same two cycles earlier

With only the test's own response check off, the monitor's new check
stopped the ``STATUS`` and register read cases of both masters (``write
response without a write handshake before it``, ``read response ...``).
With both on, the register cases fail on the response and the window
cases on the SRAM check, which comes first.

After the mend
--------------

On 817d84f with these changes:

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - run
     - ``clk`` period
     - result
   * - ``withdraw``, seeds 1 to 3, starts 0, 1, 2 (``build/regression_w1176``)
     - 1.176 ns
     - 18 of 18 pass (9 simulator, 9 Verilator), 13 s
   * - the same (``build/regression_w1000``)
     - 1.0 ns
     - 18 of 18 pass, 14 s
   * - full regression (``build/regression_1176``)
     - 1.176 ns
     - 1,440 of 1,440 pass (720 each), 1,666 s wall
   * - ``control`` again (``build/regression_1176_control``)
     - 1.176 ns
     - 120 of 120 pass, 112 s
   * - full regression (``build/regression_1000``)
     - 1.0 ns
     - 1,440 of 1,440 pass, 1,589 s wall

The full runs were::

   make regression REGRESSION_JOBS=4 REGRESSION_DIR=build/regression_1176
   make regression REGRESSION_JOBS=4 REGRESSION_PERIOD_NS=1.0 REGRESSION_DIR=build/regression_1000

Each takes the twelve tests of ``tools/sim.mk``, seeds 1 to 20 and starts
0, 1 and 2, in both simulators (1,440 runs), four at a time on a machine
that other jobs shared. The simulator compiles the bench for each run.
During the 1.176 ns regression the working tree held the bench of 817d84f
for a few seconds, while simulator runs of ``control`` were starting, so
some of those runs may have compiled the old bench. ``control`` was run
again, all 120 runs, with the tree unchanged.

Sign-off, run ``build/signoff/bench_check``::

   signoff run signoff/dceg.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench_check
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 97 s
   PASS  mutants      2 of 2 items passed, 225 s
   SIGNOFF PARTIAL dceg (not signed off): 5 passed; ...

Coverage was 489 of 489 lines and 233 of 233 branches. The mutants were
30 of 30 caught (2 proved equivalent, 1 set aside) and 20 of 20 in control
logic, with no survivor. No mutant of that draw lies in the new handshake
term of ``rtl/dceg_axi.v``.

Not covered
-----------

- A master that withdraws only one of ``s_axi_awvalid`` and
  ``s_axi_wvalid`` is not tried, since a master in reset drives both low.
  A fault that drops one of them from the handshake term would therefore
  pass the bench.
- For the ``IRQ_ENABLE`` write withdrawn by a synchronous master and for
  the register read, the missing response is the only check, because
  nothing else of those requests can be seen from outside.
- ``gatesim`` and the 1,000 MHz configuration (``signoff/dceg_1g.toml``)
  were not run, and no sign-off was run on the RTL before the mend.
