Clock tree with the SRAMs on the register tree
==============================================

The tree stage (``flow/cts.tcl``) builds LVT trees on the placed design with
the 24 SRAM clock pins taken off ``clk``, hangs each SRAM back on the
register tree, delays the ``axi_clk`` root to the core tree's mean arrival,
and repairs setup and hold. Figures below are late arrivals of the rising
edge at SS on placement estimates, from ``build/flow/7_cts_clocks.rpt``,
unless marked as routed. The first four runs used the placed netlist of
06:37 and the last the current one. SRAM figures rest on the typical-only
SRAM views and are estimates.

SRAM taps
---------

The first run hung each SRAM on the tree net nearest its target through one
BUFx4, with the buffer delay guessed at 15 ps. The leads came out far apart::

   clk      ss  insertion  308.6 ps  skew  64.4 ps  flop median  296.1 ps, -16.0/+12.4 ps
   clk      ss    g_lane\[5\].u_lane.u_state.u_macro          51.9 to  52.0 ps ahead
   clk      ss    g_lane\[7\].u_lane.u_desc.u_macro           24.6 to  24.6 ps ahead

A timing report of one regfile showed why. Its clock pins weigh 25 fF each,
so the buffer took 72 ps with a 115 ps slew at the pins::

     2   50.97  114.91   71.75 1459.51 ^ sram_clock1818/Y (BUFx6f_ASAP7_75t_L)

We then measured each SRAM's buffer delay in every round instead of guessing
it, and estimated a tap from its load nearest the buffer, which counts the
wire of long trunks. Rounds still swung between 14 and 38 ps of error,
because resizing a heavy SRAM buffer moved the flops on its tap by up to
10 ps. The SRAM now gets a BUFx16f beside its pins, fed by a small BUFx4 from
the tap. The small input leaves the tap's flops where the tree put them, and
the feed buffer's size trims the last few ps. Each SRAM ends on the tap that
measured best.

Flop spread
-----------

With a skew bound of 30 ps, setup repair after the tree spent the bound on
data paths, and the flops ended at -28.8/+21.2 ps around their median,
beyond the 20 ps of the plan. The bound is now 15 ps, and every cell and net
of the clock network is kept (``set_dont_touch``) through repair.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM buffers
     - flops around median, SS (ps)
     - SRAM lead, SS (ps)
     - SRAM lead, FF (ps)
     - clk skew SS / FF (ps)
   * - first
     - one BUFx4, guessed delay
     - -16.0 / +12.4
     - 24.6 to 52.0
     - 9.9 to 33.7
     - 64.4 / 44.7
   * - measured delay, bound 30 ps
     - one BUFx12
     - -28.8 / +21.2
     - 35.2 to 47.2
     - 15.3 to 26.4
     - 68.4 / 37.3
   * - two stages, bound 15 ps, tree kept
     - BUFx4 feeding BUFx16f
     - -14.3 / +11.5
     - 31.0 to 36.8
     - 12.6 to 17.8
     - 48.3 / 25.2
   * - current netlist
     - BUFx4 feeding BUFx16f
     - -9.1 / +8.1
     - 28.9 to 38.9 (routed)
     - 12.1 to 16.9 (routed)
     - 45.9 / 23.9

The ``axi_clk`` tree is built alone at about 150 ps and then gets four
BUFx4 at its root, which brings its mean arrival to 264 ps against 259 ps for
``clk``. Insertion at SS is 268 ps for ``clk`` and 266 ps for ``axi_clk``,
against 350 and 420 ps.

At FF every SRAM lead shrinks to about 0.45 of its SS value, so a lead held
inside 20 to 40 ps at SS comes out at 12 to 17 ps at FF. That is the case the
plan foresaw, and the hold buffers at the SRAM inputs cover it: hold is met
at FF after routing (+5.3 ps), with 978 hold cells in all, 3.1% of the
standard-cell area.

Not checked here: the tree at the typical corner, where sign-off judges the
clock-pin slew.
