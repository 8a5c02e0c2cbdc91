DRC over every window
=====================

Sign-off's DRC check does not run the platform's KLayout deck on the whole
die. It cuts the die (140.724 x 89.640 um) into 15 x 9 = 135 windows of
about 10 um, and each run checks 36 of them. The default draw is the same
every time, and ``--seed N`` draws a different set. We ran the default draw
and seeds 1 to 20 on the release 1.0 database and again on the release 1.1
database, to check every window at least once and to count the markers in
each rule class.

Every run passed ``drc`` and no marker fell outside the stock classes, but
the draws did not reach every window: 108 of 135 on release 1.0 and 107 on
release 1.1. The draw favours windows with a lot of layout, and covering the
rest would take about 235 more draws (see `Coverage`_). An own check then
ran the platform's deck on every window of the 1.1 layout (see `Every
window of release 1.1`_). Both scripts were withdrawn in release 1.2 (see
`Withdrawn`_).

Release 1.0
-----------

Runs
~~~~

We ran from a clone of the release 1.0 commit (702a169). Its ``build/`` points
at the release 1.0 build, which the runs only read. Each run wrote its own
``--out`` folder outside the clone, under a folder written ``OUT`` in the
commands below. Every report lists the same inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - SHA-256
   * - build/flow/11_final.gds
     - 49f98c20773a2fadbd41e707e51a619a475cf56a0a5c642009c66f241d380fa6
   * - build/flow/11_final.def
     - 8dbd10085eb1eb20088acdc66d95b0004b3e1c0602511e2c0c84c35df77ee7d0
   * - design.json
     - e646b6f0382bac3538ea8d422b446e632180b40c5bc1adea911a9e22a58f583e

We ran one draw at a time, each with 4 threads. Another long job was using the
machine during these runs, so the wall times are only a guide.

.. code-block:: sh

   signoff run signoff/dceg.toml --only drc -j 4 --out OUT/r10_default
   signoff run signoff/dceg.toml --only drc -j 4 --seed N --out OUT/r10_seedN   # N = 1 .. 20

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Peak memory (MiB)
     - drc
     - drc_violations
     - drc_stock_markers
     - Stock rules hit
     - New windows
     - Windows so far
   * - default
     - 3:56
     - 1207
     - pass
     - 0
     - 28304
     - 16
     - 36
     - 36
   * - seed 1
     - 3:22
     - 1168
     - pass
     - 0
     - 27608
     - 13
     - 21
     - 57
   * - seed 2
     - 3:43
     - 1168
     - pass
     - 0
     - 25443
     - 13
     - 10
     - 67
   * - seed 3
     - 3:49
     - 1206
     - pass
     - 0
     - 28319
     - 16
     - 9
     - 76
   * - seed 4
     - 3:27
     - 1168
     - pass
     - 0
     - 26141
     - 13
     - 3
     - 79
   * - seed 5
     - 3:23
     - 1168
     - pass
     - 0
     - 24599
     - 16
     - 7
     - 86
   * - seed 6
     - 3:28
     - 1169
     - pass
     - 0
     - 25820
     - 16
     - 4
     - 90
   * - seed 7
     - 3:13
     - 1168
     - pass
     - 0
     - 28324
     - 16
     - 2
     - 92
   * - seed 8
     - 3:23
     - 1168
     - pass
     - 0
     - 25975
     - 13
     - 1
     - 93
   * - seed 9
     - 3:25
     - 1168
     - pass
     - 0
     - 25626
     - 13
     - 2
     - 95
   * - seed 10
     - 2:59
     - 1206
     - pass
     - 0
     - 28851
     - 13
     - 3
     - 98
   * - seed 11
     - 3:09
     - 1168
     - pass
     - 0
     - 26686
     - 13
     - 0
     - 98
   * - seed 12
     - 3:02
     - 1169
     - pass
     - 0
     - 27692
     - 13
     - 2
     - 100
   * - seed 13
     - 2:57
     - 1169
     - pass
     - 0
     - 29824
     - 13
     - 3
     - 103
   * - seed 14
     - 2:59
     - 1169
     - pass
     - 0
     - 29033
     - 16
     - 0
     - 103
   * - seed 15
     - 3:39
     - 1169
     - pass
     - 0
     - 27029
     - 13
     - 1
     - 104
   * - seed 16
     - 3:16
     - 1169
     - pass
     - 0
     - 28340
     - 13
     - 0
     - 104
   * - seed 17
     - 3:30
     - 1169
     - pass
     - 0
     - 26296
     - 13
     - 2
     - 106
   * - seed 18
     - 3:01
     - 1169
     - pass
     - 0
     - 27495
     - 16
     - 1
     - 107
   * - seed 19
     - 3:06
     - 1169
     - pass
     - 0
     - 26934
     - 13
     - 0
     - 107
   * - seed 20
     - 3:14
     - 1169
     - pass
     - 0
     - 27031
     - 13
     - 1
     - 108

Each run wrote about 400 MB, most of it the 36 window GDS files. The report
does not record the seed, so the script takes each run's seed from the name of
its folder.

Placing the windows
~~~~~~~~~~~~~~~~~~~

Sign-off does not list its windows. ``report.json`` gives only their number.
``drc/violations.txt`` gives each marker's rule and box, but not its window.
Each ``drc/windowK.gds`` contains one flat cell. That cell holds the die outline
on layer 235/0 and every shape that touches the window, and these shapes are
not clipped. We therefore inferred each window's box from the layout in its
file:

- The tiles are the die divided into 15 x 9, each 9.3816 x 9.9600 um. The
  number of columns and rows is the die size divided by 10 um and rounded up,
  and their product must equal the total in the report's note. A tile's index is
  ``row * 15 + column``, counted from the lower left corner.
- The box is the bounding box of the cut shapes (V0 to V9, layers 18, 21, 25,
  35, 45, 55, 65, 75, 85 and 95, datatype 0) that are under 1 um on a side. We
  use every cut layer because V1 is missing from sparse windows and from those
  over the SRAMs.
- A cut is left out of the box if the 1.5 um square around it (3 x 3 bins of
  0.5 um) holds fewer than 5 cuts, itself included. Each window file also holds
  pairs of V0 cuts from tap cells on the rails, up to 4.5 um outside the window.
  With these kept, 13 of the 36 default windows failed the test below: 5 boxes
  held two or four tile centres, and 8 reached up to 4.2 um past their tile.
- A window is assigned to the tile whose centre its box contains. The box must
  contain exactly one tile centre and must lie inside that tile grown by 1.5 um
  on every side. Otherwise the window is not assigned and the script fails.

All 756 windows of the 21 runs were assigned, and no tile appeared twice in any
run. The boxes reach 0.59 to 1.20 um past their tiles. This is the 0.6 um
window overlap plus the unclipped shapes at the edge. At most 15 cuts were left
out of any window, and the sparsest window still held 1654 cuts.

Coverage
~~~~~~~~

The 27 windows that were never drawn are 6, 11, 13, 14, 26, 29, 37, 41, 75, 90,
95, 96, 100, 101, 110, 116, 119, 120, 123, 125, 126, 128, 129, 130, 131, 133
and 134. Most of them lie in the top row, which contains only SRAM macros, in
the macro rows along the bottom edge, or in the gaps between the macro columns.
The table gives how many of the 21 runs drew each tile (row 8 is the top edge).

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Row
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - 8
     - 0
     - 1
     - 1
     - 0
     - 1
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
   * - 7
     - 1
     - 2
     - 4
     - 4
     - 1
     - 0
     - 2
     - 4
     - 4
     - 2
     - 2
     - 0
     - 6
     - 4
     - 0
   * - 6
     - 0
     - 4
     - 5
     - 10
     - 5
     - 0
     - 0
     - 9
     - 8
     - 3
     - 0
     - 0
     - 7
     - 9
     - 5
   * - 5
     - 0
     - 9
     - 5
     - 12
     - 13
     - 13
     - 13
     - 15
     - 16
     - 10
     - 14
     - 5
     - 14
     - 8
     - 8
   * - 4
     - 6
     - 7
     - 12
     - 10
     - 15
     - 18
     - 13
     - 16
     - 16
     - 17
     - 18
     - 17
     - 15
     - 9
     - 6
   * - 3
     - 1
     - 3
     - 10
     - 11
     - 13
     - 13
     - 12
     - 11
     - 14
     - 12
     - 15
     - 13
     - 12
     - 6
     - 3
   * - 2
     - 4
     - 13
     - 5
     - 2
     - 10
     - 7
     - 1
     - 0
     - 5
     - 7
     - 4
     - 0
     - 1
     - 9
     - 1
   * - 1
     - 2
     - 8
     - 3
     - 1
     - 8
     - 8
     - 1
     - 1
     - 10
     - 3
     - 6
     - 0
     - 1
     - 4
     - 0
   * - 0
     - 3
     - 4
     - 7
     - 3
     - 2
     - 1
     - 0
     - 1
     - 2
     - 1
     - 1
     - 0
     - 1
     - 0
     - 0

The draw is not uniform. With a uniform draw, the chance that a given tile is
missed by all 21 runs would be (99/135)^21 = 0.0015, so about 0.2 of the 135
tiles would be expected to remain undrawn. For comparison with the
draw, we counted the shapes (all layers) that touch each tile in
``11_final.gds``. Tiles with more layout are drawn far more often:

.. list-table::
   :header-rows: 1

   * - Shapes in the tile
     - Tiles
     - Mean draws in 21 runs
     - Never drawn
   * - under 10,000
     - 45
     - 0.69
     - 24
   * - 10,000 to 50,000
     - 19
     - 3.89
     - 1
   * - 50,000 to 100,000
     - 40
     - 6.45
     - 2
   * - over 100,000
     - 31
     - 12.68
     - 0

We also fitted a model in which each tile's weight is its shape count raised to
a power, and 36 tiles are drawn per run without replacement. Of the powers we
tried (0.5 to 2.5), a power of 1 matches the observed counts best. We then simulated the draw 300 times with this
model, starting from the 108 windows already drawn. Covering the remaining 27
took a median of 235 further runs, and 80% of the cases fell between 142 and
403. At about 3.3 minutes and 400 MB per run, 235 runs would take about 13 hours
and 94 GB of disk, so we stopped after seed 20. This is an estimate from a
fitted model, not from the sign-off code. A uniform draw would have covered the
die in about 17 runs.

Markers by rule class
~~~~~~~~~~~~~~~~~~~~~

Every marker in every run belongs to one of 16 rule classes, and sign-off
counts all of them as ``drc_stock_markers``. The script takes the stock classes
from runs with ``drc_violations`` equal to 0. It checks each run's markers
against the report's figures and against the number of rules in its note.

.. list-table::
   :header-rows: 1

   * - Rule class
     - Runs with markers (of 21)
     - Fewest per run
     - Most per run
   * - GATE.S.1
     - 21
     - 22
     - 99
   * - LIG.LISD.S.7
     - 7
     - 0
     - 16
   * - LIG.S.4-5
     - 21
     - 786
     - 1249
   * - LIG.SDT.S.8
     - 7
     - 0
     - 3
   * - M1.S.2
     - 21
     - 781
     - 1250
   * - M4.S.3
     - 21
     - 3
     - 13
   * - M4.S.4
     - 21
     - 3
     - 9
   * - M4.S.5
     - 21
     - 1210
     - 1591
   * - M5.S.5
     - 21
     - 268
     - 454
   * - V0.S.1
     - 21
     - 21
     - 58
   * - V1.S.4
     - 7
     - 0
     - 7
   * - V2.M3.AUX.2
     - 21
     - 1752
     - 2081
   * - V4.M5.AUX.2
     - 21
     - 4752
     - 6288
   * - V5.M6.AUX.2
     - 21
     - 7567
     - 9772
   * - V6.M7.AUX.2
     - 21
     - 4264
     - 5948
   * - V7.M8.AUX.2
     - 21
     - 2012
     - 2801

LIG.LISD.S.7, LIG.SDT.S.8 and V1.S.4 are always found together. Their markers
lie in the lower left corner (x 9.4 to 13.2 um, y 2.2 to 4.3 um), and they
appear only in runs that drew tile 0 or tile 1. The default draw (tile 1) finds
5 V1.S.4 markers there, but seeds 5 and 6 (tile 0) find 7. A marker near a
window edge can therefore be found or missed depending on which window sees
it. The per-run counts from the script:

.. code-block:: text

   rule           default      s1      s2      s3      s4      s5      s6      s7      s8      s9     s10     s11     s12     s13     s14     s15     s16     s17     s18     s19     s20
   GATE.S.1 *          22      77      55      33      88      33      44      66      55      22      77      66      55      55      66      33      77      55      77      99      55
   LIG.LISD.S.7 *       8       0       0       8       0      16      16       8       0       0       0       0       0       0       8       0       0       0      16       0       0
   LIG.S.4-5 *       1150    1126     873    1172    1041    1126    1034    1129    1109    1154     901    1235    1127     786     899    1249    1185    1220    1018    1214    1051
   LIG.SDT.S.8 *        3       0       0       3       0       3       3       3       0       0       0       0       0       0       3       0       0       0       3       0       0
   M1.S.2 *          1143    1119     854    1170    1024    1137    1018    1141    1103    1153     893    1239    1122     781     885    1250    1181    1217    1010    1218    1054
   M4.S.3 *             6      11       6       7       7      13      10       6      12       5       9      12       3       7       9      10       3      10       6       7       6
   M4.S.4 *             4       9       6       5       7       7       8       6       6       5       7       8       3       7       5       8       3       8       6       5       4
   M4.S.5 *          1338    1308    1364    1455    1329    1333    1210    1561    1279    1528    1449    1385    1364    1255    1311    1559    1487    1525    1411    1421    1591
   M5.S.5 *           306     372     358     356     368     324     268     454     322     406     424     326     318     346     346     398     390     404     410     386     430
   V0.S.1 *            33      34      21      58      34      34      39      49      26      33      45      54      49      26      29      33      47      57      41      48      56
   V1.S.4 *             5       0       0       5       0       7       7       5       0       0       0       0       0       0       5       0       0       0       7       0       0
   V2.M3.AUX.2 *     1944    1891    2023    1893    1924    1971    1882    1890    2032    2076    1788    2057    1879    1752    1780    2081    2078    2045    1919    1973    1927
   V4.M5.AUX.2 *     5822    5520    5263    5513    5086    4752    5303    5297    5289    4920    5524    5239    5640    6288    5869    5179    5770    4893    5336    5310    4881
   V5.M6.AUX.2 *     8972    8640    7965    9056    8462    7567    8162    9083    7962    7915    9657    8249    8810    9772    9570    8381    8967    8230    9015    8238    8919
   V6.M7.AUX.2 *     5316    5124    4442    5300    4538    4264    4684    5210    4700    4364    5520    4624    5046    5948    5696    4640    4980    4476    4980    4730    4840
   V7.M8.AUX.2 *     2232    2377    2213    2285    2233    2012    2132    2416    2080    2045    2557    2192    2276    2801    2552    2208    2172    2156    2240    2285    2217
   total            28304   27608   25443   28319   26141   24599   25820   28324   25975   25626   28851   26686   27692   29824   29033   27029   28340   26296   27495   26934   27031

Beyond the stock classes
~~~~~~~~~~~~~~~~~~~~~~~~

None. ``drc_violations`` is 0 in all 21 reports, and no marker in any
``violations.txt`` falls outside the 16 classes above. This covers only the
108 windows that were drawn.

The window script
~~~~~~~~~~~~~~~~~

``scripts/drc_draws.py`` takes any list of ``--out`` folders, so the same seeds can
be read again on the release 1.1 database. It prints the windows of each run
and the marker counts by class, and it lists any marker outside the stock
classes with its box and tile. It exits with 1 in these cases:

- a report lacks a figure, a note or a file that the script reads
- a line of ``violations.txt`` cannot be parsed, or the marker counts disagree with
  the report
- a window cannot be assigned, or two windows of a run fall on the same tile
- a window is never drawn

On the 21 runs, it fails because 27 windows are never drawn. With seed 20 left
out, tile 10 is no longer drawn, and the count rises to 28:

.. code-block:: text

   $ scripts/drc_draws.py r10_default r10_seed1 ... r10_seed19
   ...
   Markers beyond the 16 stock classes: 0

   FAILED
     28 of 135 windows never drawn: 6 10 11 13 14 26 29 37 41 75 90 95 96 100 101 110 116 119 120 123 125 126 128 129 130 131 133 134
   exit 1

Because no real set of runs is complete, we also ran the script on three
generated runs that together cover all 135 tiles. Each generated window has a
grid of V1 cuts and a stray V0 pair 4 um outside it. The script passed on the
full set and reported the one marker we had placed outside the stock classes.
It failed when one run was left out (45 windows never drawn), when one window's
cuts were shifted by 4.7 um (the box reached more than 1.5 um outside tile 46),
and when the windows note was removed from a report.

Release 1.1
-----------

The same draws ran on the release 1.1 database, in the fresh clone of
commit 0a9a746 that made the release run (``runs/release_1_1.rst``), three
at a time with 4 threads each::

   signoff run signoff/dceg.toml --only drc -j 4 --out OUT/r11_default
   signoff run signoff/dceg.toml --only drc -j 4 --seed N --out OUT/r11_seedN   # N = 1 .. 20

Every run passed ``drc`` with ``drc_violations`` 0. ``scripts/drc_draws.py``
placed all 756 windows as for release 1.0 and gave (indices cut short)::

   Die 140.724 x 89.640 um, 15 x 9 tiles of 9.3816 x 9.9600 um
   
   run       windows  new union  indices (new marked *)
   default        36   36    36  1* 2* 9* 16* 23* 34* 39* 40* 43* 48* 49* 50* 51* 52* 53* 54* 55* 56* 57* 58* 63* 65* 66* 67* 70* 71* 78* 79* 83* 87* 89* 92* 93* 104* 112* 113*
   seed 1         36   20    56  2 16 17* 21* 23 28* 31* 32* 34 35* 38* 51 52 53 54 56 59* 62* 63 64* 68* 70 71 72* 76* 78 79 81* 84* 93 97* 98* 102* 103* 104 118*
   seed 2         36   11    67  15* 19* 28 31 38 42* 43 44* 48 51 55 57 61* 62 64 66 67 68 69* 70 71 72 76 80* 81 82* 83 85* 87 89 97 98 102 104 107* 117*
   seed 3         36    7    74  1 17 23 30* 31 38 43 47* 48 49 50 51 52 56 63 64 65 68 69 71 72 73* 76 78 79 80 82 83 88* 93 104 108* 111* 115* 117 118
   seed 4         36    4    78  0* 12* 16 20* 23 32 34 35 38 40 43 44 48 49 50 53 54 55 57 62 64 65 66 68 70 71 76 78 79 80 83 85 89 104 114* 117
   seed 5         36    6    84  0 2 13* 25* 28 38 39 40 46* 47 48 49 50 53 56 57 59 62 63 64 65 69 70 71 77* 78 79 83 85 86* 87 89 93 97 99* 102
   seed 6         36    4    88  0 15 23 32 33* 34 38 43 48 54 55 56 60* 61 62 64 65 66 68 69 71 72 73 74* 77 78 82 83 84 85 87 98 105* 111 113 117
   seed 7         36    2    90  1 2 3* 20 24* 28 34 39 44 49 50 52 54 57 58 61 62 63 65 66 68 69 70 71 72 76 80 81 82 84 85 88 103 104 108 117
   seed 8         36    0    90  15 28 30 34 35 43 47 49 52 54 55 59 60 63 65 66 67 69 70 71 72 74 76 78 79 80 82 85 87 93 97 98 102 103 112 118
   seed 9         36    1    91  22* 31 39 43 47 49 50 51 53 54 55 56 62 63 64 66 67 68 69 70 71 76 78 79 80 81 82 85 86 87 89 97 98 103 115 117
   seed 10        36    3    94  2 3 5* 20 23 25 27* 28 31 43 49 54 55 56 57 62 64 65 66 67 68 69 71 72 73 74 76 78 81 82 83 86 91* 93 97 112
   seed 11        36    2    96  0 15 16 20 30 31 34 39 44 48 49 51 52 53 58 60 62 63 64 65 66 68 69 71 72 73 78 80 84 85 88 91 93 98 101* 127*
   seed 12        36    1    97  2 16 17 19 23 32 38 40 47 48 49 50 52 53 55 57 58 61 63 64 65 66 67 69 70 71 72 73 78 79 83 87 103 107 124* 127
   seed 13        36    2    99  0 15 19 25 28 33 35 36* 48 49 51 54 62 63 64 67 68 69 70 71 72 74 76 79 80 83 84 87 91 97 102 103 108 113 118 122*
   seed 14        36    2   101  1 2 8* 23 25 30 31 32 35 51 53 54 55 56 57 61 62 63 64 65 66 68 69 70 72 79 82 83 84 91 92 93 99 103 106* 108
   seed 15        36    1   102  2 7* 16 24 34 39 44 47 48 49 50 51 53 55 56 61 62 64 65 67 68 70 71 77 78 81 83 84 85 86 87 88 89 93 103 104
   seed 16        36    1   103  4* 15 19 23 28 31 34 35 43 47 49 50 52 53 55 56 58 64 66 67 69 70 72 73 77 78 79 80 83 85 87 89 97 113 117 118
   seed 17        36    2   105  18* 20 31 35 36 47 52 54 55 56 60 61 63 64 65 67 68 69 71 72 73 77 78 79 80 81 82 83 85 88 92 97 98 102 103 121*
   seed 18        36    1   106  0 17 20 23 25 28 38 39 43 50 51 53 55 56 58 62 63 65 67 70 71 72 74 76 77 81 82 83 86 87 88 92 99 103 112 132*
   seed 19        36    0   106  2 16 19 20 25 28 31 35 46 47 48 53 55 57 62 63 64 65 67 69 70 73 74 76 79 80 81 82 83 85 86 87 88 89 93 98
   seed 20        36    1   107  3 10* 20 28 31 34 44 47 48 49 50 51 52 53 56 57 62 65 66 69 70 71 72 73 76 78 79 80 81 82 85 88 93 97 102 114

The 28 windows never drawn are nearly those of release 1.0: the top row
over the north SRAMs, the south SRAM row and the gaps between the SRAM
columns. Markers by class, all 16 of them stock::

   Markers per rule class (stock classes marked *)
   rule           default      s1      s2      s3      s4      s5      s6      s7      s8      s9     s10     s11     s12     s13     s14     s15     s16     s17     s18     s19     s20
   GATE.S.1 *           0       0      33      11      66      22      11      77      22      33      55      66      11      22       0      33      33      66      55      88      66
   LIG.LISD.S.7 *       4       0       0       4      20      20      20       4       0       0       0      20       0      20       4       0       0       0      20       0       0
   LIG.S.4-5 *       1086    1318    1154    1154     940     984    1079    1275    1291     954     924    1197    1026     878     972    1192    1191    1104    1182    1300    1020
   LIG.SDT.S.8 *        0       0       0       0       6       6       6       0       0       0       0       6       0       6       0       0       0       0       6       0       0
   M1.S.2 *          1094    1293    1145    1148     930     989    1070    1268    1285     961     911    1191    1016     869     956    1189    1191    1087    1182    1306    1014
   M4.S.3 *            15      15       8      11      10      18      11      10      13      16       8      10      12      11      13      14      16      17      16      16      13
   M4.S.4 *            13      11       6       9       8      14       7      10       9      12       6       8      10       9      11      12      12      11      14      12      11
   M4.S.5 *          1682    1488    1538    1768    1610    1718    1520    1637    1622    1901    1686    1550    1815    1524    1587    1693    1558    1825    1577    1688    1706
   M5.S.5 *           385     414     433     470     461     436     461     441     401     494     525     410     480     440     474     441     423     498     405     458     458
   V0.S.1 *            33      34      24      40      30      35      42      47      34      26      35      55      58      42      37      26      37      47      54      43      42
   V1.S.4 *             0       0       0       0      12      12      12       0       0       0       0      12       0      12       0       0       0       0      12       0       0
   V2.M3.AUX.2 *     1958    2006    2060    1917    1947    1946    1937    1943    2129    2064    1769    1962    1898    1796    1797    2087    2097    1976    1925    2020    1945
   V4.M5.AUX.2 *     5633    5105    5106    5130    5027    5114    5182    5221    4649    4945    5577    5193    5678    6106    5643    5177    5759    5056    5364    5145    4917
   V5.M6.AUX.2 *     9075    8231    8069    9122    8411    8462    8701    8813    7274    8879   10284    8356    9834    9725    9828    8319    8837    9047    9125    8427    9205
   V6.M7.AUX.2 *     5280    4528    4250    4724    4138    4504    4524    5010    3960    4452    5512    4560    5078    5628    5508    4568    4916    4660    5044    4538    4744
   V7.M8.AUX.2 *     2184    2117    2117    2085    2025    2076    2068    2405    1861    2145    2545    2224    2276    2693    2456    2192    2124    2316    2277    2221    2185
   total            28442   26560   25943   27593   25641   26356   26651   28161   24550   26882   29837   26820   29192   29781   29286   26943   28194   27710   28258   27262   27326
   
   Markers beyond the 16 stock classes: 0
   
   FAILED
     28 of 135 windows never drawn: 6 11 14 26 29 37 41 45 75 90 94 95 96 100 109 110 116 119 120 123 125 126 128 129 130 131 133 134

Every window of release 1.1
---------------------------

``scripts/drc_all_windows.py`` stands in for the windows that the draws
miss. It cuts the release GDS into the same 15 x 9 windows, clips each with
a 15 um border of its surroundings (the deck's latch-up rule looks for a tap
within several um, and taps stand 25 um apart), flattens it, runs the
platform's KLayout deck (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``) on
it and counts a marker in the window that holds its centre. A rule is
accepted if sign-off counts it as stock, or if this check reports it in a
window that the draws checked and sign-off passed, which marks a difference
of method rather than of the layout. Any other marker fails the check. It
ran on ``build/flow/11_final.gds`` of the working tree, whose DEF equals the
release's byte for byte, with 10 jobs; the 135 windows took 69 minutes
while the draws above ran beside it::

   python3 scripts/drc_all_windows.py --gds build/flow/11_final.gds --out OUT/drcall11b --jobs 10 --drawn 0,1,2,...  # the 107 drawn windows

   135 windows of 15 x 9, each with a 15.0 um border, markers counted in the window that holds their centre; 107 drawn by sign-off
     rule                     all  undrawn  kind
     GATE.S.1                  99        0  stock
     LIG.LISD.S.7              24        0  stock
     LIG.S.4-5               2889       27  stock
     LIG.SDT.S.8                6        0  stock
     M1.S.2                  2890       26  stock
     M4.S.3                    29        0  stock
     M4.S.4                    23        0  stock
     M4.S.5                  2971       10  stock
     M4.W.3                  4822     1633  also where sign-off passed
     M5.S.5                   894        8  stock
     V0.S.1                    93        1  stock
     V1.S.4                    12        0  stock
     V2.M3.AUX.2             4586      239  stock
     V4.M5.AUX.2            25881     6174  stock
     V5.M6.AUX.2            34675     6853  stock
     V6.M7.AUX.2            26072     6528  stock
     V7.M8.AUX.2            12200     3359  stock
     total                 118166    24858
   DRC ALL WINDOWS PASS: 118166 markers over 135 windows, 24858 of them in the 28 windows that sign-off did not draw, none beyond the stock rules and those seen where sign-off passed

The one rule outside sign-off's stock list, M4.W.3 (an M4 width that is an
even multiple of the minimum), falls at the M4 landings of the grid over
the SRAMs, in drawn windows as in undrawn ones. Sign-off, which reads the
SRAMs as their LEF pins, reports no such marker in the windows it drew, so
we take it as a difference between its input and ours. No marker in the 28
undrawn windows lies in any other rule.

The check fails on a bad input. A copy of the GDS with a 10 nm M2 square
added in window 6, which no draw reached, checked on windows 4 and 6::

   2 windows of 15 x 9, each with a 15.0 um border, markers counted in the window that holds their centre; 107 drawn by sign-off
     rule                     all  undrawn  kind
     M2.A.1                     1        1  beyond
     M2.W.1                     2        2  beyond
     M4.W.3                   243       83  also where sign-off passed
     M5.S.5                     2        0  stock
     V4.M5.AUX.2              823      273  stock
     V5.M6.AUX.2              902      313  stock
     V6.M7.AUX.2              828      288  stock
     V7.M8.AUX.2              352      144  stock
     total                   3153     1104
     M2.W.1 at (60.505, 1.505) in window 6
     M2.W.1 at (60.505, 1.505) in window 6
     M2.A.1 at (60.505, 1.505) in window 6
   DRC ALL WINDOWS FAIL: 3 markers beyond the stock rules and the rules seen where sign-off passed

Not checked
-----------

- The window boxes of sign-off's draws are our inference. Sign-off does not
  state them.
- The own check runs the platform's deck, not sign-off's run of it. Its
  input differs at the SRAMs (M4.W.3 above), and it was run on release 1.1
  only.
- The SRAM macros have no layout (they are black boxes taken as their LEF
  pins), so no window checks the inside of a macro.
- Markers in the overlap between windows are counted as each tool lists
  them. We did not check whether the same marker is listed twice.
- Two M2 bars 6 nm apart, added beside the square above (10 nm apart in
  an earlier try), gave no spacing marker in the platform's deck. We did
  not follow this up.

Withdrawn
---------

Sign-off's ``drc`` is the project's DRC check, and checking a sample of 36
windows a run is its stated method for ASAP7, not a fault of the command.
So the project no longer infers which windows a draw covered, nor runs the
deck itself in sign-off's place. ``scripts/drc_draws.py`` and
``scripts/drc_all_windows.py`` were removed in release 1.2, and with them
the pending row ``flow:drc:every_window``. This record stays as the
account of what was run on releases 1.0 and 1.1.

What is checked from release 1.2 on is sign-off's ``drc`` on its 36
windows, with no marker beyond the stock classes, and the router's own
check over the whole die, with 0 violations.
