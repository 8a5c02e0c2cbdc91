Closure at 1,000 MHz
====================

The work list of ``runs/grade_baseline.rst`` held two groups: 79 endpoints
within ``clk`` (WNS -80.3 ps, state regfile to the next divider count, 15 of
16 cells RVT) and 4 from ``axi_clk`` to ``clk`` (WNS -69.0 ps, the AXI phase
toggle through the request arbitration to the descriptor address, 19 RVT
cells). Both are chains of small cells with short wires, so the first two
runs changed the cells, not the placement or the RTL. Both runs start from
the 2.0 RTL (the 1.3 RTL with the interrupt in it), the pins of the 1.3
table and the SRAM places of 1.3, and build every layout stage with
``GRADE=1000``. Figures are the router's own (placement estimate, global
routes, or its extraction after routing) at SS with the 2.0 constraints.

Run S1: synthesis at 1,000 MHz
------------------------------

Synthesis read the constraints at ``GRADE=1000`` (on the working tree before commit 26c8738, ``make
gds`` with the synthesis grade set to the layout's).

- Synthesis: 19,918 cells and 2,900 registers, area 5,729.7 um2, the clock
  met by synthesis's own layout estimate with 8 ps to spare. The
  850 MHz netlist of the same RTL has 18,922 cells and 5,699.5 um2. Where
  in the logic the extra 996 cells stand was not analysed.
- Placement: half-perimeter wire length 298,503 um after global placement
  (release 1.3: 229,594 um), setup +51.9 ps at SS, so the extra logic was
  not needed for timing. Nets of 10 to 40 um rose from 4,704 to 5,885, and
  nets over 80 um doubled from 117 to 235 (counts over the design after placement repair, both releases).
- Clock tree: setup +38.4 ps at SS, hold +5.1 ps at FF.
- Global route: 119% in the tightest area and 12.4% of the die over 100%
  in the first route (release 1.3: 117% and 4.8%). After the repair on
  global routes (836 cells sized up, 480 hold buffers), the second route
  ended with an overflow of 5 tracks on 5 edges: at the mouth of lane 6's
  channel over its regfile's pin end (x = 57.0 to 58.1 um, y = 29.6 to
  31.9 um), just above that regfile (x = 63.8 um, y = 34.2 um) and under
  lane 2's regfile (x = 64.4 um, y = 58.1 um), all on horizontal edges. The
  stage stops on any overflow, so the run ended there.

Cause: the netlist, not the floorplan. 20% more wire through the same
channels and over the same regfile edges that the 1.1 routing-margin work
had found tight (``runs/read_path.rst``).

Run S2: synthesis at 850 MHz, layout at 1,000 MHz
-------------------------------------------------

Synthesis read the constraints at ``GRADE=850`` and every layout stage at
``GRADE=1000`` (``SYNTH_GRADE = 850`` in ``tools/synth.mk``), so that the
layout's repair chooses faster cells on the paths that need them, as the
plan puts cell choice first.

- Synthesis: 18,922 cells, 2,900 registers, area 5,699.5 um2.
- Placement: half-perimeter wire length 248,336 um, setup +56.2 ps at SS.
  Repair after placement resized 6,367 cells, 4,984 of them to a faster
  threshold flavour, and inserted 814 buffers.
- Clock tree: setup +42.6 ps at SS, hold +22.6 ps at SS and +5.7 ps at FF;
  518 hold buffers.
- Global route: no overflow; 119% in the tightest area (over lane 5's
  regfile at x = 28.5 um, y = 5.7 um) and 3.6% of the die over 100%. Repair
  on global routes resized 3,018 cells (1,507 to another flavour) and added
  486 hold buffers.
- Detailed route: 0 violations; antenna check 0.
- After extraction: setup +36.1 ps at SS and +223.1 ps at FF, hold +29.1 ps
  at SS and +5.7 ps at FF.

The same netlist and scripts built at 6 and at 8 threads gave the same
final DEF (MD5 40592725165aef60).

The work list after S2, by the paths that it named (router's extraction,
SS, 1,000 MHz):

.. list-table::
   :header-rows: 1

   * - endpoint
     - 1.3 at 1,000 MHz, ps
     - S2, ps
     - data path cells now (RVT, LVT, SLVT)
   * - ``g_lane[1].u_lane.e_count_next[11]`` from lane 1's regfile
     - -80.3
     - +142.6
     - 6, 3, 11
   * - ``g_lane[1].u_lane.e_count_next[4]`` from lane 1's regfile
     - -80.1
     - +155.7
     - 6, 3, 10
   * - ``g_lane[3].u_lane.e_count_next[4]`` from lane 3's regfile
     - -69.8
     - +148.4
     - 8, 3, 5
   * - ``u_seq.desc_addr_q[5]`` (worst path now from ``root_valid``)
     - -69.0
     - +168.2
     - 6, 4, 1
   * - ``u_seq.desc_addr_q[2]`` (worst path now from ``root_valid``)
     - -41.5
     - +186.3
     - 6, 3, 1

By path group (``make grade_timing`` on the final database at each grade):

.. list-table::
   :header-rows: 1

   * - path group
     - 1.3 at 1,000 MHz
     - S2 at 1,000 MHz
     - S2 at 850 MHz
   * - within ``clk``
     - -80.3 (79 failing)
     - +36.1 (8 under +50)
     - +212.1
   * - ``axi_clk`` to ``clk``
     - -69.0 (4 failing)
     - +144.7
     - +320.7
   * - ``clk`` to ``axi_clk``
     - +219.8
     - +199.1
     - +375.1
   * - within ``axi_clk``
     - +1,409.7
     - +1,303.7
     - +1,655.7
   * - root input
     - +123.9
     - +168.2
     - +273.8
   * - enable output, input ``out_ready``
     - +81.8
     - +43.2 (2 under +50)
     - +121.9
   * - enable output, outputs
     - +109.7
     - +177.4
     - +256.1
   * - control port input
     - +644.3
     - +630.7
     - +823.9
   * - control port output
     - +831.5
     - +845.0
     - +1,038.3
   * - ``irq``
     - +880.1
     - +897.7
     - +1,091.0

The worst path within ``clk`` is now the sequencer's step-count compare
(``u_seq.last_step_q[1]`` to ``u_seq.sequence_q``, 25 cells, 13 of them
SLVT), and the lanes' descriptor-to-``e_a_value`` paths follow at +40 ps.

Sign-off timing of the S2 layout at 1,000 MHz (``signoff run
signoff/dceg_1g.toml --only sdc,constrained,exceptions,slack,clocks,electrical``
on the S2 build): all six checks pass, setup +39.4 ps, hold +6.6 ps.

Own targets at 1,000 MHz (``make check_targets GRADE=1000``): hold buffers
1,004 cells, 2.41% of the cell area; SLVT 710 of 23,610 cells (3.0%);
insertion 276.3 ps (``clk``) and 277.7 ps (``axi_clk``) at SS; skew
49.6 ps and 3.1 ps at SS; the control-port read path +219.8 ps at SS.

Decision: S2 is the layout of release 2.0. No third attempt was needed, no
SRAM moved and no RTL changed for timing.

The constraints without a grade
-------------------------------

Both SDC files stop with a message when ``GRADE`` is missing or names no
grade. Each was read in the router on the S2 database by a short script
(``read_sdc`` inside ``catch``, printing the message), at commit 2cb1f64::

   GRADE unset, func.sdc:  Error: func.sdc, 21 GRADE is not set: give the speed grade, 850 or 1000 (MHz)
   GRADE unset, shift.sdc: Error: shift.sdc, 12 GRADE is not set: give the speed grade, 850 or 1000 (MHz)
   GRADE=900, func.sdc:    Error: func.sdc, 26 GRADE is '900': the speed grades are 850 and 1000 (MHz)
   GRADE=900, shift.sdc:   Error: shift.sdc, 17 GRADE is '900': the speed grades are 850 and 1000 (MHz)
   GRADE=1000, both:       read without error

The Makefile stops in the same way on ``GRADE=900`` before any tool runs.
