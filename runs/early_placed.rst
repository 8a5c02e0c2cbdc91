Early sign-off on the placed design
===================================

We ran ``make early`` (``signoff run signoff/dceg.toml --early``) on the DEF
of the layout_synth_outline run. It judges the taps, the constraints and the
exceptions in both modes with ideal clocks, and takes about 3 minutes.

The first run failed 8 of the 21 sdc items, all of one kind: no
``[[timing.port]]`` entry gave the scan ports' budgets in ``func``, the
drivers and loads of the ports, or the port budgets in ``shift``::

   FAIL  sdc          13 of 21 items passed, 168 s
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns ...
           fail driver/func: axi_clk, clk: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver ...

These belong to the sign-off configuration, not to the layout. Once
signoff/dceg.toml gave them, the same DEF reached the best verdict that an
early run gives::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 5 s
           note: only taps were judged, by the rows and by the 16335 of 16335 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 159 s
   PASS  constrained  19 of 19 items passed, 159 s
   PASS  sdc          21 of 21 items passed, 160 s
   SIGNOFF PARTIAL dceg (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - item
     - first run
     - with the port entries
   * - lock, placement (taps)
     - pass
     - pass
   * - constrained, exceptions
     - pass
     - pass
   * - sdc
     - 13 of 21
     - 21 of 21
   * - verdict
     - FAIL
     - PARTIAL

A run in between, made while constraints/shift.sdc and signoff/dceg.toml
were being edited, also failed the exceptions on the reset ports. It is not
counted, since its inputs changed under it. Slack, clocks, routing and the
rest of sign-off are not judged by an early run.
