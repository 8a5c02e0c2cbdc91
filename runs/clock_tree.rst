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
the tap, and the feed buffer's size trims the last few ps. Each SRAM ends on
the tap that measured best.

Once the input ports had buffers of their own, the same scheme spread the
flops to -16.4/+30.7 ps, all of it in the SRAM step (the flops stood at
-4.2/+4.8 ps right after the tree). The feed buffers stood beside the SRAMs,
so every tap took up to 60 um of new wire and its whole subtree came late.
The feed buffer now stands beside the tap's load nearest the SRAM, and the
long wire belongs to the SRAM's own net.

Routing moves each SRAM clock by a few ps from the placement estimate, so
the ECO stage gives the buffers of an SRAM outside 22 to 38 ps at SS the next
threshold voltage of the same footprint (RVT if too early, SLVT if too late),
which needs no new wires. On the signed-off database it changed 5 buffers.

Flop spread
-----------

With a skew bound of 30 ps, setup repair after the tree spent the bound on
data paths, and the flops ended at -28.8/+21.2 ps around their median,
beyond the 20 ps that the specification allows. The bound is now 15 ps, and
every cell and net of the clock network is kept (``set_dont_touch``) through
repair.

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
     - BUFx4 beside the SRAM feeding BUFx16f
     - -14.3 / +11.5
     - 31.0 to 36.8
     - 12.6 to 17.8
     - 48.3 / 25.2
   * - current netlist, port buffers
     - as above
     - -16.4 / +30.7
     - not taken
     - not taken
     - 84.6 / 41.4
   * - feed beside the tap, routed, ECO trim
     - BUFx4 beside the tap feeding BUFx16f
     - -6.2 / +7.7
     - 24.7 to 36.9
     - 14.2 to 19.6
     - 44.6 / 26.4

The ``axi_clk`` tree is built alone at about 150 ps and then gets four
BUFx4 at its root, which brings its mean flop arrival to 255 ps against
262 ps for ``clk`` after routing. Insertion at SS is 269 ps for ``clk`` and
257 ps for ``axi_clk``, against 350 and 420 ps. The last row comes from
``build/flow/clock_report.rst`` on the extracted routed database that passed
sign-off.

At FF every SRAM lead shrinks to about half of its SS value, so a lead held
inside 20 to 40 ps at SS comes out at 14 to 20 ps at FF. The specification's
clock-tree section expects this, and the hold buffers at the SRAM inputs
cover it: hold is met at FF after routing (+7.0 ps in sign-off), with 814
hold cells in all, 2.5% of the standard-cell area.

Sign-off judges the clock-pin slew at the typical corner, which it passed at
23 ps. The SRAM offsets at the typical corner were not reported.
