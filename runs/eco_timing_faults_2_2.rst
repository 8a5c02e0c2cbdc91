Release 2.2 timing record: bad inputs
=====================================

``make eco_timing_report`` writes ``runs/eco_timing_2_2.rst`` with
``scripts/eco_timing_report.py`` from the endpoint slack files and path
reports of ``eco/eco_slack.tcl``, the list of used spares, the ECO step's
report and the DEFs before and after. It judges no slack; sign-off's
``slack`` check does. It exits 1 with ``eco_timing_report: FAIL`` when an
input is missing, holds a line it cannot read, or disagrees with another
input. This record shows that branch on bad inputs.

All runs were made on 2026-12-23 on the working tree at commit 2bca419,
with the inputs of the build in ``build/eco`` (the release 2.2 layout,
``build/eco/flow/12_w1c.def`` with the MD5 of ``runs/release_2_2.rst``),
and wrote to ``build/ecotiming24``. The script's command line is the one
that ``make -n -W scripts/eco_timing_report.py eco_timing_report`` prints,
with ``--out`` and one input changed at a time.

.. list-table::
   :header-rows: 1
   :widths: 40 50 10

   * - input
     - result
     - exit
   * - all inputs as built (control)
     - the record written, byte for byte equal to the committed
       ``runs/eco_timing_2_2.rst``
     - 0
   * - ``slack_after_850.tsv`` with the last figure of line 2 replaced by
       ``abc``
     - ``eco_timing_report: FAIL: build/ecotiming24/bad_slack_after_850.tsv:2:
       not a figure in ps to 0.1: ...``
     - 1
   * - an empty path report at 850 MHz
     - ``eco_timing_report: FAIL: build/ecotiming24/empty_paths_850.rpt: no
       path``
     - 1
   * - the ECO step's report without its line ``nets rerouted``
     - ``eco_timing_report: FAIL: build/ecotiming24/bad_eco.rpt: no line
       'nets rerouted'``
     - 1
   * - the list of used spares without its first line
       (``spare_x00_y01_e_inv_l``)
     - the record written with 8 spare cells; not caught
     - 0

Not caught at first
-------------------

A list of used spares one combinational cell short passed: the script
took the list as it was and only failed a timed pin of the ECO'd database
that the list does not name, which a spare flop's D would be, and an
inverter has none. The record's sentence "as eco/spares_used.txt lists
them" named that file whatever list was given.

Both changed: the script now reads the ECO step's mapping (the lines
under ``mapping of the patch onto spares`` in its report) and fails
unless the list names exactly the cells mapped, and the sentence names
the list given. Run on the working tree at commit 3da7af1 with the
changed script, into ``build/ecotiming27``:

.. list-table::
   :header-rows: 1
   :widths: 40 50 10

   * - input
     - result
     - exit
   * - all inputs as built (control)
     - the record written, byte for byte equal to the committed
       ``runs/eco_timing_2_2.rst``
     - 0
   * - the list of used spares without its first line
       (``spare_x00_y01_e_inv_l``)
     - ``eco_timing_report: FAIL: build/ecotiming27/used_short.txt names 8
       spares and build/eco/flow/12_w1c.rpt maps the patch onto 9; the two
       differ in spare_x00_y01_e_inv_l``
     - 1
   * - the ECO report without its line ``mapping of the patch onto
       spares``
     - ``FAIL: build/ecotiming27/no_mapping.rpt: no line 'mapping of the
       patch onto spares'``
     - 1
   * - a mapping line with a semicolon for a comma
     - ``FAIL: build/ecotiming27/bad_mapping.rpt:9: not a mapping line:
       ...``
     - 1
   * - the full list under another name (``used_copy.txt``)
     - the record written, its sentence "as build/ecotiming27/used_copy.txt
       lists them"
     - 0
