GDS digest and layer comparison
===============================

The release 2.1 record gives an MD5 of the GDS view, but no rebuild can
match it. The GDS writer stamps the library and every structure with the
time it was written (the BGNLIB and BGNSTR records), so two files written
from the same DEF differ in those bytes alone. ``flow/gds_merge.py`` is
frozen, so the stamps stay in the files, and we give the GDS a digest that
leaves them out.

``scripts/gds_digest.py`` reads the GDS records in plain Python and prints
an MD5 of the whole stream with the 24 time bytes of each BGNLIB and BGNSTR
record set to zero, the counts of records, structures and references, and
the shapes of each layer and datatype by element type. Shapes are counted
in the cell definitions, not in the flattened layout. A stream that does
not begin with HEADER and BGNLIB, a record that is cut short or has an odd
or short length, a time record of the wrong size, a missing ENDLIB or
anything but zero bytes after it makes the script print FAIL and exit 1.

``scripts/gds_layers.py`` compares two GDS files layer by layer. It runs
with ``$PYTHON_EXE``, which has the KLayout module, XORs the shapes of each
layer under the top cell (``dceg``) as hierarchical regions, and compares
the texts of each layer as sets of string and position. It exits 0 when no
layer differs, 1 when some do, with the list of those layers, and 2 when a
file cannot be read or the database units differ. This is the comparison
that will give the layers changed between the 2.1 and 2.2 GDS.

::

   make gds_digest GDS_FILE=build/flow/11_final.gds
   make gds_layers GDS_FILE=build/flow/11_final.gds GDS_OTHER=OTHER.gds

Same DEF, two writes
--------------------

We wrote the GDS twice from the 2.1 final DEF (``build/flow/11_final.def``
of the working build) with the command of the Makefile's GDS rule, into
``build/gds_digest``, one after the other (19 s apart). The plain MD5s
differ, and the digests agree with each other and with the working build's
own GDS, written at 05:06 the same day. The first byte in which the two
new files differ is byte 22, in the time of the BGNLIB record.

.. list-table::
   :header-rows: 1

   * - GDS
     - written
     - MD5 of the file
     - digest (times zeroed)
   * - ``build/flow/11_final.gds``
     - 05:06
     - 6264f0cc8e36e5a4...
     - dc805e2536a44b9053a5646325045806
   * - ``build/gds_digest/same_def_first.gds``
     - 16:53:29
     - 91e6f962568588c3...
     - dc805e2536a44b9053a5646325045806
   * - ``build/gds_digest/same_def_second.gds``
     - 16:53:48
     - ab00dfc31fff2559...
     - dc805e2536a44b9053a5646325045806
   * - ``build/gds_digest/wire_moved.gds``
     - 16:54:57
     - not taken
     - 8c91d5a42fda8f832362338f0f092ddc

All three files of the same DEF give 4,904,289 records, 264 structures and
397,692 references, and the same shape counts on all 43 layers. Among them
are 107,956 paths on M2 (20/0), 104,294 on M3 (30/0) and 44,992 on M4
(40/0). The script took 7 s for one file.

The view ``build/views/dceg.gds`` of the working build has the same MD5 as
``build/flow/11_final.gds``. The file whose MD5 the 2.1 record gives
(``edc0b5c8c003ba01``) was written in a fresh clone and is not on this
machine, so its digest is not known. The digest of the released GDS is to
be recorded with release 2.2.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - DEF in which one M3 segment moves 36 nm along its track
       (``tests/faults/def_wire_moved.py``), streamed by the same command
     - another digest (8c91d5a4...), shape counts unchanged
   * - the first 20,000,000 bytes of ``same_def_first.gds``
     - ``gds_digest: FAIL: ... record of type 0x10 at byte 19999996 runs
       past the end``, exit 1

The moved segment was ``ROUTED M3 ( 13653 17199 ) ( * 17325 )``, which
became ``( 13653 17235 ) ( * 17361 )``.

Layer comparison
----------------

``tests/faults/gds_shape_moved.py`` writes a copy of the 2.1 GDS in which
the first shape of the top cell on M3 (30/0), a path of net ``_00292_``,
moves 0.2 um to the east. Each comparison took about 40 s.

.. list-table::
   :header-rows: 1

   * - comparison
     - result
     - exit
   * - ``build/flow/11_final.gds`` against itself
     - SAME, no shape or text differs on any of 43 layers
     - 0
   * - ``build/flow/11_final.gds`` against the copy with the moved path
     - DIFFERENT, only 30/0 (2 XOR polygons, 0.065918 um2)
     - 1
   * - ``same_def_first.gds`` against ``wire_moved.gds``
     - DIFFERENT, only 30/0 (2 XOR polygons, 0.000792 um2)
     - 1
   * - ``build/flow/11_final.gds`` against the truncated copy, and against a
       missing file
     - FAIL, the reader's message
     - 2

Limits
------

- The digest depends on the order of the records, which the writer keeps
  for the same DEF and cell libraries. A GDS with the same shapes in
  another order gives another digest, and ``gds_layers.py`` is then the
  comparison to use.
- The XOR compares the merged shapes of a layer. A shape that lies wholly
  inside others of its layer, or is removed while others cover it, does not
  show. That is what a mask sees.
- Properties (such as net names on paths) are not compared, and the
  comparison reads only the cells under the top cell.
