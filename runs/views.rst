Hand-off views of the routed block
==================================

The chip places and times ``dceg`` from a set of views of the routed
database. ``make views`` (``views.mk``) writes them into ``build/views/``
from ``build/flow/11_final.odb`` and the committed constraints. The
abstract, the timing models and the parasitics come from sessions of the
layout tool running ``flow/views.tcl``, one for the abstract and one for each
sign-off corner, so ``make -j 4 views`` runs all four side by side. The
netlist, the GDS and the constraints are copies. On the final database of
the routed block the whole target took 7 s, of which extraction was about
2 s in each corner's session, and the check 5 s.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - size
   * - ``dceg.lef``
     - abstract, 134.946 x 85.860 um, 377 signal pins on M4 and M5, VDD and
       VSS on the M9 straps, obstructions on every layer
     - 376 kB
   * - ``dceg.v``
     - routed netlist without fillers
     - 2.5 MB
   * - ``dceg.gds``
     - merged layout
     - 41.7 MB
   * - ``dceg.func.sdc``, ``dceg.shift.sdc``
     - the constraints of both modes as committed
     - 5.1 kB, 3.6 kB
   * - ``dceg.SS.lib``, ``dceg.TT.lib``, ``dceg.FF.lib``
     - timing model of the functional mode
     - 0.95, 0.98, 0.97 MB
   * - ``dceg.SS.spef``, ``dceg.TT.spef``, ``dceg.FF.spef``
     - routed parasitics, 18,878 nets
     - 35.1 MB each

The constraint copies source the sign-off helper from ``/opt/signoff`` and
read ``clock_tree_built`` and ``scan_enable_free``, as they do in the
project. For the routed block ``clock_tree_built`` must be 1.

Timing models
-------------

Each model is written with one corner's libraries loaded and nothing else.
Its SDC is ``build/views/work/func.sdc``, a copy of ``constraints/func.sdc``
without the two ``set_driving_cell`` lines, because the chip applies its
own drivers. The tree is propagated, ``scan_en`` keeps its functional
constant, and the SPEF is read again after the SDC so that the output load
is seen.

We read the figures below from the Liberty files, at 20 ps on the clock and
the data pin and 3 fF on the outputs. For each interface the table gives the
input with the largest setup and the output with the latest clock to output.
All figures count from the block's clock pin, so they contain the clock tree.

.. list-table::
   :header-rows: 1

   * - interface
     - input
     - setup SS, ps
     - setup FF, ps
     - output
     - clock to output SS, ps
     - clock to output FF, ps
   * - root input
     - ``root_valid``
     - 276.0
     - 94.5
     - ``root_ready``
     - 365.2
     - 199.4
   * - enable output
     - ``out_ready``
     - 123.3
     - 46.9
     - ``out_valid``
     - 464.8
     - 254.6
   * - control port
     - ``s_axi_awaddr[12]``
     - 158.8
     - 55.5
     - ``s_axi_rresp[1]``
     - 722.2
     - 344.3

The clock tree paths of the models are 208.7 to 269.7 ps for ``clk`` and
261.4 to 281.3 ps for ``axi_clk`` at SS, and 126.8 to 158.5 ps and 139.4 to
148.2 ps at FF.

A few things about the models that matter at the top:

- The setup arcs contain the block's 5% derates. Without them the setup of
  ``root_valid`` at SS was 243.4 ps instead of 276.0 ps. The clock to output
  and the clock tree paths came out the same either way, and the clock
  uncertainty is not in the model.
- A model written at SS from the full SDC, drivers included, was identical
  byte for byte to the one without them. The layout tool does not fold the
  drivers in today, and the copy without them keeps the views safe if it
  starts to.
- A session with SS and FF loaded, writing FF by name, gave the same
  ``out_valid`` figure at FF (254.6 ps). We still write one corner a
  session, and the check below catches a model with the wrong corner's
  delays.
- ASAP7 has one set of extraction rules, so the three SPEF files hold the
  same parasitics, apart from the last digit of some values.

Checks
------

``make check_views`` runs ``scripts/check_views.py``, which reads the views
on their own and exits 1 on any miss:

- every view is present, and the netlist's module is ``dceg``
- the LEF's signal pins and the pins of every Liberty file equal the 377
  port bits of the netlist, with the same directions, and the LEF has VDD
  and VSS
- the LEF's size equals the die of ``build/flow/11_final.def``
- every Liberty file has ``clk`` and ``axi_clk`` as clock pins and a setup
  arc to the interface's clock on at least one input of ``root_*``,
  ``out_ready`` and ``s_axi_*``
- the clock to output of ``out_valid`` falls from SS to TT to FF
- every SPEF file is of ``dceg`` and covers each net of the netlist with
  two or more pins

On the views above every item passes, among them::

   PASS lef pins: 377 pins match the netlist's ports
   PASS lef size: SIZE 134.946 BY 85.860 um, die 134.946 x 85.860 um
   PASS SS lib setup control port: 65 of 69 inputs with a setup arc to axi_clk
   PASS corners apart: out_valid clock to output SS 464.8, TT 330.2, FF 254.6 ps
   PASS SS spef nets: design dceg, 18878 nets, all 18874 netlist nets with two or more pins covered (29 with one pin)
   PASS views: 0 checks failed

The four control-port inputs without a setup arc are the byte-address bits
``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``, which the block does not
read. They and 25 unloaded carry outputs of full adders are the 29 nets with
one pin, which have no wire to extract. The timing models also read without
error in OpenSTA and in Yosys (``read_liberty -lib``), each as one cell with
391 pins and buses.

Failing case
------------

We dropped the pin ``out_ready`` from a copy of the LEF and linked the other
views beside it::

   mkdir -p build/views_bad
   for file in build/views/dceg.*; do ln -s ../views/${file##*/} build/views_bad/; done
   rm build/views_bad/dceg.lef
   sed '/^  PIN out_ready$/,/^  END out_ready$/d' build/views/dceg.lef > build/views_bad/dceg.lef
   $PYTHON_EXE scripts/check_views.py --views build/views_bad

The check exited 1 with::

   FAIL lef pins: missing out_ready
   FAIL views: 1 checks failed

Copies with one Liberty pin turned to an output, the clock attribute taken
off ``axi_clk``, one net taken out of a SPEF, the LEF made 0.54 um taller,
the setup arcs of the control port removed, or the FF SPEF missing failed
the matching item in the same way.

Not checked
-----------

- The hold arcs and the figures of the models against sign-off's flat
  timing of the block. No sign-off run was made on these views.
- The abstract against the layout. Sign-off's own LEF check judges it once
  the chip names it as a macro.
- The GDS and the constraints beyond being copies.
- The shift mode, for which no timing model is written.
