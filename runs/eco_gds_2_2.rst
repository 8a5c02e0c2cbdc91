GDS of release 2.2 against release 2.1
======================================

The layers whose shapes changed between the 2.1 and 2.2 GDS, that is the
masks that a metal-only respin of 2.1 makes, and the digests that a
rebuild reproduces (``runs/gds_digest.rst``). Run on the working build, on
the working tree whose changes ed28b66 committed, after ``make eco_layout`` with the keep-out
(``build/eco/flow/12_w1c.def``, MD5 10342c28686c90f6, the release run's;
``runs/eco_w1c.rst``, section Keep-out), ``build/flow/11_final.def`` being
the 2.1 release's (MD5 269351e1b855e401):

::

   make gds_digest GDS_FILE=build/flow/11_final.gds
   make gds_digest GDS_FILE=build/eco/flow/12_w1c.gds
   make gds_layers GDS_FILE=build/flow/11_final.gds GDS_OTHER=build/eco/flow/12_w1c.gds

The release run of 5be1597 gave the same two digests
(``runs/release_2_2.rst``).

Digests
-------

.. list-table::
   :header-rows: 1

   * - GDS
     - digest (times zeroed)
     - records, structures, references
   * - 2.1, ``build/flow/11_final.gds``
     - dc805e2536a44b9053a5646325045806
     - 4,904,289, 264, 397,692
   * - 2.2, ``build/eco/flow/12_w1c.gds``
     - 2e68cc2ba2ef26c11361618b7b22c801
     - 4,905,266, 264, 397,762

The 2.1 digest is the one recorded on the earlier machine, so the GDS
rebuilds to the same stream on a new machine. The 2.2 file has the same
structures (the ECO adds no cell) and 70 more references. They are all via
instances of the top cell, which the GDS writer keeps as references to
one structure a via: 6 more ``VIA_VIA12``, 14 ``VIA_VIA23``, 30
``VIA_VIA34``, 18 ``VIA_VIA45`` and 2 ``VIA_VIA56``. No other structure's
reference count differs. That count was made at commit 2aa329e on the same
two files (the digests above) with
the platform's KLayout module (``$PYTHON_EXE``), counting the instances
of each structure in every cell::

   import collections, sys, klayout.db as db

   def references(path):
       layout = db.Layout()
       layout.read(path)
       count = collections.Counter()
       for cell in layout.each_cell():
           for inst in cell.each_inst():
               count[cell.name, layout.cell(inst.cell_index).name] += 1
       return count

   old, new = references(sys.argv[1]), references(sys.argv[2])
   for key in sorted(set(old) | set(new)):
       if old[key] != new[key]:
           print(*key, old[key], new[key])

The 2.2 layout routed without the keep-out (release run of ecc540a,
12_w1c.def MD5 f47c62043bccaf73) had the digest
6fca6a5da68a4c7f647e3e585cd1f42b, 4,905,222 records and 68 more
references, and differed from 2.1 on the same ten layers.

Layers
------

``make gds_layers`` exits 1 when a layer differs, as it does here. Its
whole output:

::

   gds_layers: build/flow/11_final.gds against build/eco/flow/12_w1c.gds, top cell dceg
   layer/datatype   XOR polygons   XOR area (um2)   texts in one only
       1/0                      0         0.000000                  0
       1/251                    0         0.000000                  0
       2/0                      0         0.000000                  0
       3/251                    0         0.000000                  0
       7/0                      0         0.000000                  0
      10/0                      0         0.000000                  0
      11/0                      0         0.000000                  0
      12/0                      0         0.000000                  0
      13/0                      0         0.000000                  0
      16/0                      0         0.000000                  0
      17/0                      0         0.000000                  0
      18/0                      0         0.000000                  0
      19/0                      0         0.000000                  0
      19/251                    0         0.000000                  0
      20/0                    182         0.325008                  0
      20/251                    0         0.000000                  0
      21/0                     48         0.015552                  0
      25/0                     98         0.031752                  0
      30/0                    208         1.100070                  0
      31/0                      0         0.000000                  0
      35/0                     42         0.018144                  0
      40/0                     86         0.753816                  0
      40/2                      0         0.000000                  0
      40/251                    0         0.000000                  0
      45/0                     18         0.010368                  0
      50/0                     32         0.754320                  0
      50/2                      0         0.000000                  0
      50/251                    0         0.000000                  0
      55/0                      2         0.001536                  0
      60/0                      3         0.004544                  0
      65/0                      0         0.000000                  0
      70/0                      0         0.000000                  0
      75/0                      0         0.000000                  0
      80/0                      0         0.000000                  0
      85/0                      0         0.000000                  0
      88/0                      0         0.000000                  0
      90/0                      0         0.000000                  0
      90/2                      0         0.000000                  0
      90/251                    0         0.000000                  0
      97/0                      0         0.000000                  0
      98/0                      0         0.000000                  0
     100/0                      0         0.000000                  0
     235/0                      0         0.000000                  0
   gds_layers: DIFFERENT: 10 of 43 layers differ: 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0

By the layer map of the platform's KLayout technology, the ten layers that
differ are V1 (21/0), M2 (20/0), V2 (25/0), M3 (30/0), V3 (35/0), M4
(40/0), V4 (45/0), M5 (50/0), V5 (55/0) and M6 (60/0). Every base layer
(wells, fins, gates, active, local interconnect, V0 and M1), V6, M7 to M9
and their vias, every pin and label layer and the boundary are the same.
V1 differs where the rerouted nets reach the cells' M1 pins. The cells'
own layouts are unchanged: the GDS keeps them as instances of the same 264
structures. A respin of 2.1 into 2.2 makes the ten masks V1 to M6.
