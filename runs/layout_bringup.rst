Layout bring-up: channel keep-outs and M7 over the SRAMs
=========================================================

The first passes of the layout stages, from the floorplan through placement
with repair, ran on a netlist of the RTL synthesized in the layout's own
build folder, with the planned 167 x 104 um core. Two faults stopped or
weakened the result, and both were fixed in the flow.

Channel keep-outs
-----------------

The pin channel between each lane's descriptor RAM and regfile first carried
a partial placement blockage at 50% density. The 708 taps and row ends that
tapcell put into the channels lie under these blockages, and the placement
check after legalization refused them::

   [ERROR DPL-0033] detailed placement checks failed during check placement.

We changed the channel blockages to soft ones. Global placement keeps its
cells out of the channel, while repair and the later hold repair may still put
buffers there, which is what the channel is for.

M7 over the SRAMs
-----------------

The SRAM grid first had M7 straps of its own, 4 um apart and confined to each
macro, beside core straps of M7 at a 10.8 um pitch. The grid generator trims
the ends of straps that join nothing, and 12 SRAM nets, on the descriptor
RAMs (6 um high), were left without an M7 strap over their SRAM. The floorplan
check found them::

   FAIL sram_straps: a VDD and a VSS M7 strap reaching 1 um or more over every SRAM; 12 missing
   {g_lane\[0\].u_lane.u_desc.u_macro VSS} ...

The core grid now carries M7 at a 5.4 um pitch, VSS 2.7 um from VDD. Every
window of 5.9 um holds a whole strap of each net, so each SRAM (8.36 um wide
at least) has a VDD and a VSS strap of M7 over it that runs on to the M8
mesh. A strap counts when it reaches 1 um or more into the SRAM, because each
strap ends at its last via. The SRAM grid keeps only its M5 straps, which now
start 1.08 um inside each macro, so that none of them lands on the end of a
supply rail, and the vias that the grid generator could not place on such
slivers (PDN-0110) are gone.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - channel blockage
     - partial, 50%
     - soft
   * - legalization
     - failed (708 cells)
     - clean
   * - M7 straps
     - 0.544 um, 4 um apart over each SRAM
     - 0.544 um at a 5.4 um pitch over the core
   * - SRAM nets without an M7 strap over the SRAM
     - 12
     - 0
   * - PDN-0110 warnings
     - 81
     - 0

Not checked here: the static IR drop of the new grid, which needs sign-off's
ir step with the bump sources.
