Mutant survivors of release 3.0
===============================

Sign-off's default draw catches every mutant of the 3.0 RTL and bench (30
of 30, 20 of 20, ``runs/release_3_0.rst``). The draws with ``--seed 2``
and ``--seed 3`` leave the survivors that releases 2.1 and 2.2 proved
inert, the same changes at the same places (``runs/eco_mutants_2_2.rst``,
``runs/mutant_proofs.rst``), with the seed-2 control numbers one higher.
Each was proved again on the 3.0 RTL unable to change a port or an SRAM
access after a reset. No test, design or draw was changed.

Draws
-----

On the working tree of 3122d1f (the RTL and bench of the release), one
after the other::

   signoff run signoff/dceg.toml --only lock,design,bench,coverage,mutants --seed 2 -j 6 --out build/signoff/mutants_seed2
   signoff run signoff/dceg.toml --only lock,design,bench,coverage,mutants --seed 3 -j 6 --out build/signoff/mutants_seed3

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
     - 26; 93, 95, 101, 108
   * - ``--seed 3``
     - 29 of 30 (1 proved equivalent)
     - 18 of 20
     - 18; 103, 107

The survivors, by the check's notes:

- 26: ``dceg_seq.v:144``, bit 1 of the reset value of ``u_seq.count``.
- 93, 95, 101 (seed 2) and 103, 107 (seed 3): ``dceg_read_tap.v:37``,
  ``load`` of lane 0's tap inverted for a register of another lane's tap.
- 108: ``dceg_lane.v:148``, ``a_is_node`` of lane 2 stuck at 1.
- 18: ``dceg_seq.v:168``, ``u_seq.hold_count[4]`` stuck at 1 in
  ``hold_count != 7'd0``.

None lies in ``dceg_axi``. Both draws meet the bars of 26 of 30 and 14 of
20. One mutant of the seed-2 control draw lies in the new handshake term,
91 (``dceg_axi.v:160``, ``write_q`` stuck at 1 as its select), and it was
caught by ``+test=workload``. The default draw has none there.

Proofs
------

``make prove_mutants`` with the check's own mutated netlists and
``MUTANT_RTL`` left at ``rtl``, three proofs at a time beside other runs::

   make -k -j 3 prove_mutants MUTANT_REPORT=build/signoff/mutants_seed2/mutants MUTANTS="none 93 95 101" MUTANT_COMPARE=pins
   make -k -j 3 prove_mutants MUTANT_REPORT=build/signoff/mutants_seed3/mutants MUTANTS="none 18 103 107" MUTANT_COMPARE=pins
   make -k -j 3 prove_mutants MUTANT_REPORT=build/signoff/mutants_seed2/mutants MUTANTS="26 108" MUTANT_COMPARE=access

26 and 108 change SRAM pins that are idle at the time, as 26 and 107 did in
2.2, so they are proved at every SRAM access rather than every pin. Every
proof ended PROVED (``build/mutant_proofs_3_0.log``)::

   prove_mutant: PROVED: the RTL (rtl) and mutant 93 (build/signoff/mutants_seed2/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (1134 s, build/prove_mutants/mutants_seed2/93_pins)
   prove_mutant: PROVED: the RTL (rtl) and the check's netlist with no mutant (build/signoff/mutants_seed2/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (1216 s, build/prove_mutants/mutants_seed2/none_pins)
   prove_mutant: PROVED: the RTL (rtl) and mutant 95 (build/signoff/mutants_seed2/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (1221 s, build/prove_mutants/mutants_seed2/95_pins)
   prove_mutant: PROVED: the RTL (rtl) and mutant 101 (build/signoff/mutants_seed2/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (1072 s, build/prove_mutants/mutants_seed2/101_pins)
   prove_mutant: PROVED: the RTL (rtl) and mutant 103 (build/signoff/mutants_seed3/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (877 s, build/prove_mutants/mutants_seed3/103_pins)
   prove_mutant: PROVED: the RTL (rtl) and mutant 18 (build/signoff/mutants_seed3/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (893 s, build/prove_mutants/mutants_seed3/18_pins)
   prove_mutant: PROVED: the RTL (rtl) and the check's netlist with no mutant (build/signoff/mutants_seed3/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (945 s, build/prove_mutants/mutants_seed3/none_pins)
   prove_mutant: PROVED: the RTL (rtl) and mutant 107 (build/signoff/mutants_seed3/mutants) equal at every port and SRAM pin after a reset of 6 axi_clk cycles, 144 ports compared (906 s, build/prove_mutants/mutants_seed3/107_pins)
   prove_mutant: PROVED: the RTL (rtl) and mutant 108 (build/signoff/mutants_seed2/mutants) equal at every port, SRAM enable and enabled SRAM access after a reset of 6 axi_clk cycles, 144 ports compared (1006 s, build/prove_mutants/mutants_seed2/108_access)
   prove_mutant: PROVED: the RTL (rtl) and mutant 26 (build/signoff/mutants_seed2/mutants) equal at every port, SRAM enable and enabled SRAM access after a reset of 6 axi_clk cycles, 144 ports compared (1564 s, build/prove_mutants/mutants_seed2/26_access)

The times are two to three times those of 2.2 because the release run and
the recording runs of sign-off shared the machine. The reasons why none of
the survivors can change a port or an SRAM access are those of release 2.1
(``runs/mutant_proofs.rst``, Survivors).
