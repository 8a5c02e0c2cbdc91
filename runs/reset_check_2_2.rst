Reset from an unknown state with the release 2.2 shown flops
=============================================================

Release 2.2 adds three clk flops without reset to ``dceg_seq``:
``order_shown``, ``sequence_shown`` and ``break_shown``. Each holds its
sticky bit (``info_valid``, ``sequence_q``, ``break_q``) one clk cycle
earlier. The netlist reset check looks only at the block's outputs, and the
new flops reach them only through a W1C of their own bit. An unknown flop can
therefore hide behind a clear that the bench never writes, so the patched
copy's bench now looks at the flops themselves.

``eco/reset_check.patch`` is applied by ``make eco_copy`` after the RTL,
bench and model patches. It adds these checks to
``tb/netlist_reset_tb.sv`` of the patched copy, at every falling edge of
``clk`` and counted in clk edges from the assertion of ``rst_n``:

- The QN of every shown flop is known from the 5th edge on.
- While ``rst_n`` is low, from the 5th edge, every QN is 1 (its bit is 0).
- The flops become known exactly at the 5th edge. A flop that is known
  earlier does not follow its bit, which is unknown until the 4th edge.
- The PASS line is printed only if the flops were seen known at all.

The 5th edge follows from the reset path. ``rst_n`` clears the core
synchronizer at once, the sampled, port and logic reset stages load at edges
1 to 3, the three sticky bits load 0 at the 4th edge and the shown flops copy
them at the 5th.

Names in the two netlists
-------------------------

Synthesis keeps the RTL names. The layout ECO built the flops from spares
(``eco/spares_used.txt``). In both netlists QN is low when the bit is set.

.. list-table::
   :header-rows: 1

   * - flop
     - synthesized netlist
     - ECO'd layout (QN net)
   * - ``order_shown``
     - ``\u_seq.order_shown$_DFF_P_``
     - ``spare_x00_y02_e_flop`` (``spare_x00_y02_e_flop_scan``)
   * - ``sequence_shown``
     - ``\u_seq.sequence_shown$_DFF_P_``
     - ``spare_x00_y02_w_flop`` (``spare_x00_y02_w_flop_scan``)
   * - ``break_shown``
     - ``\u_seq.break_shown$_DFF_P_``
     - ``spare_x01_y01_w_flop`` (``spare_x01_y01_w_flop_scan``)

The bench reads each flop's QN pin by a hierarchical reference and chooses
the names by a macro. ``xcheck_final`` defines ``XCHECK_NETLIST_FINAL`` and
``xcheck_synth`` defines ``XCHECK_NETLIST_SYNTH`` (``tools/sim.mk``). With
neither, the bench fails at time 0. ``tb/netlist_reset_tb.sv`` itself reads
neither macro, so the 2.1 check is unchanged apart from the extra definition
on its command.

Commands
--------

``ECO_DIR`` puts the copy in a folder of its own, so that the netlists under
``build/eco`` are read as they stand and no rule of the ECO stage runs::

   make eco_copy ECO_DIR=build/reset22/eco
   make xcheck ECO_DIR=build/reset22/eco XCHECK_BENCH=build/reset22/eco/src/tb/netlist_reset_tb.sv \
     XCHECK_SYNTH=build/eco/syn/dceg.v XCHECK_FINAL=build/eco/flow/12_w1c.v SIM_DIR=build/reset22/sim

The 2.1 check on the frozen netlists. ``-o`` keeps make from rebuilding the
synthesis and layout stages in front of them::

   make -o build/flow/11_final.v -o build/syn/dceg.v xcheck SIM_DIR=build/reset22/sim21

Results
-------

Both release 2.2 netlists pass::

   RESET XCHECK PASS: outputs known from the 3rd edge of each reset, shown flops from the 5th, 15899 cycles checked, 12 beats
   build/eco/flow/12_w1c.v took 1 s, exit 0
   RESET XCHECK PASS: outputs known from the 3rd edge of each reset, shown flops from the 5th, 15899 cycles checked, 12 beats
   build/eco/syn/dceg.v took 1 s, exit 0

The 2.1 check passes with the same count as in the record "Release 2.1"::

   RESET XCHECK PASS: outputs known from the 3rd edge of each reset, 15899 cycles checked, 12 beats
   build/flow/11_final.v took 1 s, exit 0
   RESET XCHECK PASS: outputs known from the 3rd edge of each reset, 15899 cycles checked, 12 beats
   build/syn/dceg.v took 1 s, exit 0

Shown flop without a reset source
---------------------------------

``tests/faults/shown_flop_no_reset.py`` writes a copy of a netlist in which
one shown flop takes its own QN as D. It finds the flop by its RTL name or by
its spare in ``eco/spares_used.txt``, so it works on both netlists::

   python3 tests/faults/shown_flop_no_reset.py build/eco/flow/12_w1c.v build/reset22/faults/break/12_w1c.v break
   python3 tests/faults/shown_flop_no_reset.py build/eco/syn/dceg.v build/reset22/faults/break/dceg.v break
   make -k xcheck ECO_DIR=build/reset22/eco XCHECK_BENCH=build/reset22/eco/src/tb/netlist_reset_tb.sv \
     XCHECK_SYNTH=build/reset22/faults/break/dceg.v XCHECK_FINAL=build/reset22/faults/break/12_w1c.v \
     SIM_DIR=build/reset22/faults/break/sim

The same was run for ``order`` and ``sequence``. Every faulted copy fails at
the first check, with the X in the bit of the faulted flop (order, sequence,
break from the left)::

   spare_x01_y01_w_flop/D takes its own QN (spare_x01_y01_w_flop_scan) in place of _05467_
   RESET XCHECK FAIL: shown flops' QN 11x at 5.880 ns
   RESET XCHECK FAIL: shown flops' QN 11x in reset, 111 expected at 5.880 ns
   ...
   RESET XCHECK FAIL: stopped after 20 faults in 15 cycles checked
   make: *** [tools/sim.mk:69: xcheck_final] Error 1

The unpatched bench (``XCHECK_BENCH=tb/netlist_reset_tb.sv``) passes all six
faulted copies with 15,899 cycles checked, which confirms that the outputs
alone do not show these faults.

.. list-table::
   :header-rows: 1

   * - netlist
     - bench
     - result
   * - ECO'd layout, ``build/eco/flow/12_w1c.v``
     - patched copy
     - pass, 0 faults in 15,899 cycles
   * - synthesized 2.2, ``build/eco/syn/dceg.v``
     - patched copy
     - pass, 0 faults in 15,899 cycles
   * - routed 2.1, ``build/flow/11_final.v``
     - frozen
     - pass, 0 faults in 15,899 cycles
   * - synthesized 2.1, ``build/syn/dceg.v``
     - frozen
     - pass, 0 faults in 15,899 cycles
   * - each 2.2 netlist with one shown flop fed from its own QN (3 flops)
     - patched copy
     - fail, QN unknown from the 5th edge, 20 faults in 15 cycles
   * - the same six faulted copies
     - frozen
     - pass, 0 faults in 15,899 cycles

Wrong or missing netlist kind
-----------------------------

Three runs of ``xcheck_final`` or ``xcheck_synth`` with the patched bench
show how a wrong setup ends:

- ``XCHECK_KIND=NONE`` on the ECO'd layout defines neither macro. The run
  fails with ``RESET XCHECK FAIL: netlist kind not stated, so the shown flops
  are not found at 0.000 ns``.
- ``XCHECK_KIND=FINAL`` on the synthesized netlist stops at elaboration,
  because the spare names are not in that netlist, and make reports an
  error.
- The routed 2.1 netlist (``build/flow/11_final.v``) holds the spares
  unused, with a constant D. The run fails with ``RESET XCHECK FAIL: shown
  flops known at edge 1, ahead of the bits they follow at 1.176 ns``.

Spare names from the list of used spares
----------------------------------------

The patch first named the three spare flops of the layout in the bench.
From the commit after the 2.2 release run, ``make eco_xcheck`` takes the
spare of each shown bit from ``eco/spares_used.txt`` (the line whose use
begins with ``order shown:``, ``sequence shown:`` or ``break shown:``) and
passes it to the bench as ``SHOWN_ORDER_FLOP``, ``SHOWN_SEQUENCE_FLOP`` and
``SHOWN_BREAK_FLOP``, and stops when a bit has no spare or more than one.
Each flop's known edge is now checked on its own, where before the three
were checked together, so one wrong flop among two right ones was missed.
The synthesized netlist keeps the names of the patched RTL.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make eco_xcheck``
     - both netlists ``RESET XCHECK PASS: outputs known from the 3rd edge
       of each reset, shown flops from the 5th, 15899 cycles checked``
   * - list with ``spare_x00_y00_e_flop`` (unused, ``axi_clk``) for the
       order bit; with the old joint check this run passed
     - ``RESET XCHECK FAIL: shown flop 2 (2 order, 1 sequence, 0 break)
       known at edge 1, ahead of its bit``
   * - list without the break flop
     - ``eco_xcheck: build/xcheck23/spares_used_nobreak.txt names 0 spares
       for 'break shown'``, before any simulation
   * - ``xcheck_final`` with no spare names given
     - ``RESET XCHECK FAIL: the spares of the shown flops are not named``

Not checked
-----------

- The values of the shown flops after the reset. The bench checks that they
  are known and 0 in reset, not that they follow their bits. Equivalence with
  the patched RTL (``make eco_equiv``) covers that and was not run here.
- A second core reset during a run. The bench asserts each reset once, from
  the unknown start.
- Unknowns that only timing would bring. The run is at zero delay.
