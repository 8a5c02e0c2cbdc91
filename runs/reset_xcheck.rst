Reset from an unknown state in the netlists
===========================================

The sign-off simulations of the netlists start from random two-state values,
which cannot show an output that stays unknown after reset. ``make xcheck``
(``tools/sim.mk``) runs ``tb/netlist_reset_tb.sv`` on the routed netlist
(``build/flow/11_final.v``) and on the synthesized one
(``build/syn/dceg.v``) in four states, with every flop, latch and SRAM word
unknown at the start and the reset pins unknown until the tester drives them.

The bench applies the resets as the interface specification states: both
asserted together a quarter cycle after the start, held for 6 cycles of
``axi_clk``, then ``axi_rst_n`` released and ``rst_n`` a cycle later. Counted
in edges of each domain's own clock from the assertion, it checks at every
falling edge of ``clk``:

- ``root_ready``, ``out_valid`` and the five AXI ready and valid outputs are
  known from the 3rd edge.
- ``out_beat`` and ``scan_out`` are known from the 4th edge, and from then on
  every output is 0 while its domain is in reset.
- ``out_enable`` is known in every cycle with ``out_valid``, ``s_axi_bresp``
  with ``s_axi_bvalid``, and ``s_axi_rdata`` and ``s_axi_rresp`` with
  ``s_axi_rvalid``.

After reset it reads ``LANE_COUNT`` and ``STATUS`` (0x10 once the core has
left reset), writes all 512 descriptors and 1,024 state halves, reads two of
them back, runs three steps and takes their 12 beats, stops the sequencer
and reads ``STEP_COUNT`` and one divider's state.

Result
------

Both netlists pass, the routed one of 08:22 included, in about a second
each::

   RESET XCHECK PASS: outputs known from the 3rd edge of each reset, 15669 cycles checked, 12 beats
   build/flow/11_final.v took 1 s, exit 0
   RESET XCHECK PASS: outputs known from the 3rd edge of each reset, 15669 cycles checked, 12 beats
   build/syn/dceg.v took 1 s, exit 0

The first run checked ``out_beat`` from the 3rd edge with the handshake
outputs and failed on the routed netlist (``out_beat xx`` after the 3rd
edge), after which make stopped. The beat register is logic behind the port,
cleared by the second reset stage at the 4th edge, as the reset timing table
allows, so the bench now checks it from the 4th edge.

Broken synchronizer
-------------------

To see the check fail on a bad netlist, we took a copy of the routed
netlist with the RESETN pin of ``u_rst_axi.second`` left open::

   make -f tools/sim.mk xcheck_final SIM_DIR=build/ver2/sim_broken \
     XCHECK_FINAL=build/ver2/broken/11_final_reset.v

The synchronizer output stays unknown, and so does the control port::

   RESET XCHECK FAIL: control port handshake outputs 000xx at 5.880 ns
   RESET XCHECK FAIL: control port handshake outputs 000xx at 7.056 ns
   RESET XCHECK FAIL: control port outputs not 0 in reset at 8.232 ns
   ...
   RESET XCHECK FAIL: stopped after 20 faults in 38 cycles checked
   make: *** [tools/sim.mk:63: xcheck_final] Error 1

.. list-table::
   :header-rows: 1

   * - netlist
     - faults
     - result
   * - routed netlist
     - 0 in 15,669 cycles
     - pass, exit 0
   * - synthesized netlist
     - 0 in 15,669 cycles
     - pass, exit 0
   * - routed copy, ``u_rst_axi.second`` reset open
     - 20 in the first 38 cycles
     - fail, exit 1

Not checked
-----------

- A reset of one domain alone, and a reset in the middle of a step, which
  the RTL bench covers.
- Unknowns that only timing would bring. The run is at zero delay.
- Values. Apart from the register reads above, the bench checks that
  outputs are known, not that they are right.
