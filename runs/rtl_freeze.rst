RTL freeze
==========

We declare the RTL frozen at 8 lanes, with the outline below fixed from here
on. Later RTL changes need a reason from a report, a review or a failing
test.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 134.946 x 85.860 um, 11,586.5 um2
   * - core
     - 130.626 x 81.540 um (2,419 sites by 302 rows), 10,651 um2
   * - core margin
     - 2.16 um on each side
   * - macros
     - 16 (8 fakeram7_64x28, 8 fakeregfile_64x64), 2,574.9 um2

The core comes from the first synthesis by the plan's rule
(``runs/synthesis.rst``) and is set in ``flow/settings.tcl``.

RTL changes called for by the runs
----------------------------------

The runs through routing and sign-off called for no further RTL change.

- Timing closed in layout with margin: the routed block has +43 ps of setup
  slack at SS and +7 ps of hold at FF in sign-off (``runs/signoff_routed.rst``).
  The thin paths that synthesis named (the 576:1 read ports and the divider
  compare behind the state SRAM) did not bind after placement.
- The failures of the first sign-off runs were the layout's (port buffers,
  scan outputs, grid) and the bench's, not the RTL's.
- One change came from the second review of the plan before the first
  layout: a plain flop now samples each synchronizer's asynchronous
  assertion before the port and logic stages (commit "Add the dceg RTL and
  the own SRAM models").
- The scan outputs are gated by ``scan_en`` in the layout rather than in the
  RTL, because the RTL ties them low until the chains are stitched.

Coverage
--------

The bench reaches 100% of the RTL's lines and branches in sign-off's
coverage check, with no exclusion. Coverage runs in CI from this point on,
with the bench and the mutants.
