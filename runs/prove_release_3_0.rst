Release proof of 3.0 against release 2.2
========================================

The RTL at 817d84f differs from release 2.2 in ``rtl/dceg_axi.v`` alone. The
control port now carries out a granted request only if its valids
(``s_axi_awvalid`` and ``s_axi_wvalid`` for a write, ``s_axi_arvalid`` for a
read) are still high at the ACCEPT edge, and otherwise returns to idle with
no effect and no response. The two designs can therefore differ only for a
master that withdraws a valid before its handshake, which the AXI rules
forbid.

``make prove_release`` is to run ``scripts/prove_port.sh``, which proves
``dceg_axi`` of the candidate equal to that of release 2.2 under the valid
rule and checks that every other RTL file is unchanged. A proof of the whole
block was tried first and gave no verdict, so it is kept as a separate
target outside sign-off.

The reference
-------------

Both scripts build release 2.2 from git on every run: ``rtl/`` of commit
5be1597 with ``eco/rtl.patch`` of the same commit applied by ``patch -p1
-F0``, with nothing in the patch log but one ``patching file
rtl/dceg_seq.v`` line. ``rtl/`` of commit ec81a7c, the mainline before the
handshake change, is byte for byte equal to that reference (``diff -r`` and
the SHA-256 of all 14 files).

The valid rule
--------------

Each of the three valids is fed to both sides as

``valid = free input | held``, where ``held`` is set at every ``axi_clk``
edge to ``valid & ~ready`` of that edge.

A valid that an edge sees high with its ready low is thus high again at the
next edge, and it can fall only after an edge at which its ready was high.
The held flags have no initial value, so a master that is already holding a
valid at the first edge is covered. ``--any-valids`` drops the rule.

The readies are taken from the reference. This is sound because
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are compared
outputs. Up to the first compared difference both sides show the same
readies, so a trace that keeps the rule against the candidate also keeps it
against the reference up to that point, and the proof sees the same
difference there. Inside the reset window the readies are not compared. The
port reset clears both readies at the first edge of the window, so they can
differ only before that edge. We checked this case by hand on the port
proof of 817d84f (see below).

Under the rule the handshake check of 817d84f never acts. A grant happens
only in IDLE, where the readies are low, so every valid of the granted
request is held at the ACCEPT edge.

Proof of the port
-----------------

``scripts/prove_port.sh`` elaborates ``dceg`` on each side and takes the
instance ``u_axi`` from it, so the port has the parameters that ``dceg``
gives it (``LANES`` = 10 and ``SLOTS`` = 52 at 817d84f). Before the proof,
the script requires every file of ``rtl/`` other than ``dceg_axi.v`` to be
byte-equal to the reference, and it lists the inputs and outputs of both
sides and stops if they differ.

The miter compares all 25 outputs of ``dceg_axi``. Its ``port_reset``,
``logic_reset`` and ``core_reset`` are held high for the first 4 cycles of
``axi_clk`` (``--reset-cycles``) and are free afterwards, in any order, as
is every other input (``scan_en``, the AXI payloads and the core's status
and memory inputs). Every flop and latch of either side starts from a free
value of its own. ABC unrolls the window and 4 further cycles as a bounded
check into the initial state, folds the two steps of an ``axi_clk`` period
into one, and runs ``dprove``.

The port proof carries over to ``dceg`` for the following reasons:

- Every other file is unchanged, so both blocks are the same logic around
  ``u_axi``.
- The port's inputs are free after the window, so whatever the rest of the
  block drives into it is covered, including values that depend on the
  port's own earlier outputs.
- If the rest of the block is in the same state on both sides at the end of
  the window, it sees equal port outputs in every later cycle and so stays
  equal, and the block's ports follow.

In the block the three resets come from the reset pipelines of ``dceg``. A
reset with ``rst_n`` and ``axi_rst_n`` low for 6 ``axi_clk`` cycles, the
interface's shortest, holds all three high together for at least 4 edges.

Commands and results
--------------------

All runs were made on 2026-12-23 on the 15-core build machine, one at a
time, with the work folders under ``/var/cache/h_proof/port_runs``.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - exit
     - time
   * - ``bash scripts/prove_port.sh .../head_rule`` (817d84f)
     - PROVED, 25 outputs
     - 0
     - 6 s
   * - ``bash scripts/prove_port.sh .../head_open --any-valids``
     - COUNTEREXAMPLE within 4 cycles after the reset
     - 1
     - 3 s
   * - ``bash scripts/prove_port.sh .../prefix_rule --rtl <ec81a7c's rtl/>``
     - PROVED, 25 outputs
     - 0
     - 6 s
   * - the same with ``--any-valids``
     - PROVED, 25 outputs
     - 0
     - 5 s
   * - ``scripts/prove_eco_fault.sh`` with ``slverr_reset_high.patch``
     - COUNTEREXAMPLE, PASS
     - 1 (0)
     - 2 s
   * - ``scripts/prove_eco_fault.sh`` with ``write_ready_on_read.patch``
     - COUNTEREXAMPLE, PASS
     - 1 (0)
     - 3 s
   * - ``--rtl`` copy of ``rtl/`` with one byte of ``dceg_seq.v`` changed
     - UNDECIDED, names ``dceg_seq.v``
     - 2
     - 0 s
   * - ``--rtl`` copy with an extra output in ``dceg_axi.v``
     - UNDECIDED, the outputs differ
     - 2
     - 1 s
   * - shallow clone of the working tree (``git clone --depth 1``)
     - FAIL, asks for the history of 5be1597
     - 1
     - 0 s

The lines printed were::

   prove_port: PROVED: release 2.2 (5be1597 with its eco/rtl.patch) and the checked-out RTL (rtl) equal at the 25 outputs of dceg_axi after a reset of 4 axi_clk cycles, with every valid held up to the reference's ready (6 s, /var/cache/h_proof/port_runs/head_rule)
   prove_port: COUNTEREXAMPLE: release 2.2 (5be1597 with its eco/rtl.patch) and the checked-out RTL (rtl) differ at the ports of dceg_axi within 4 axi_clk cycles after the reset, with any valids, see abc.log (3 s, /var/cache/h_proof/port_runs/head_open)
   prove_port: PROVED: release 2.2 (5be1597 with its eco/rtl.patch) and the RTL (/var/cache/h_proof/port_runs/ec81a7c/rtl) equal at the 25 outputs of dceg_axi after a reset of 4 axi_clk cycles, with every valid held up to the reference's ready (6 s, /var/cache/h_proof/port_runs/prefix_rule)
   prove_port: PROVED: release 2.2 (5be1597 with its eco/rtl.patch) and the RTL (/var/cache/h_proof/port_runs/ec81a7c/rtl) equal at the 25 outputs of dceg_axi after a reset of 4 axi_clk cycles, with any valids (5 s, /var/cache/h_proof/port_runs/prefix_open)
   prove_port: COUNTEREXAMPLE: release 2.2 (5be1597 with its eco/rtl.patch) and the RTL (/var/cache/h_proof/port_runs/fault_slverr_reset_high/src/rtl) differ at the ports of dceg_axi within 4 axi_clk cycles after the reset, with every valid held up to the reference's ready, see abc.log (2 s, /var/cache/h_proof/port_runs/fault_slverr_reset_high/proof)
   prove_eco_fault: PASS: slverr_reset_high: the proof found the fault
   prove_port: COUNTEREXAMPLE: release 2.2 (5be1597 with its eco/rtl.patch) and the RTL (/var/cache/h_proof/port_runs/fault_write_ready_on_read/src/rtl) differ at the ports of dceg_axi within 4 axi_clk cycles after the reset, with every valid held up to the reference's ready, see abc.log (2 s, /var/cache/h_proof/port_runs/fault_write_ready_on_read/proof)
   prove_eco_fault: PASS: write_ready_on_read: the proof found the fault
   prove_port: UNDECIDED: dceg_seq.v of the RTL (/var/cache/h_proof/port_runs/bad_seq) differs from release 2.2 (5be1597 with its eco/rtl.patch), and only dceg_axi.v may (0 s, /var/cache/h_proof/port_runs/bad_seq_run)
   prove_port: UNDECIDED: the outputs of dceg_axi.v differ between release 2.2 (5be1597 with its eco/rtl.patch) and the RTL (/var/cache/h_proof/port_runs/bad_port), see outputs_reference.txt and outputs_candidate.txt (1 s, /var/cache/h_proof/port_runs/bad_port_run)
   prove_port: FAIL: this clone is shallow and the proof needs the history of release 2.2 (commit 5be1597): run git fetch --unshallow, or clone without --depth (0 s, /var/cache/h_proof/port_runs/shallow)

On 817d84f under the rule, ``dprove`` closed by induction of depth 2 after
latch correspondence and fraiging had brought the folded miter to 271
latches (3.6 s of ABC). Without the rule, ``bmc3`` on the unfolded miter
first fails at step 11 of the formal clock, where step 8 is the first one
compared. Both faults are found by the bounded check of the first 4 cycles.

Two variants of the harness were run by hand on the work folder of
``head_rule``, with the held flags set from the candidate's readies and
from ``~(reference ready | candidate ready)``. The second lets a valid fall
whenever either side is ready, so it covers a master that keeps the rule
against either side, inside the window as well. Both ended ``Networks are
equivalent`` (4 s and 5 s).

Whole-design attempt
--------------------

``scripts/prove_release.sh`` proves all 144 ports of ``dceg`` against the
same reference under the same rule, after 6 cycles of reset on ``rst_n`` and
``axi_rst_n``, with a limit of 2,400 s. It is kept for ``make
prove_release_design``. It was run on 2026-12-23 with up to three proofs
side by side (load 8 to 12):

.. list-table::
   :header-rows: 1

   * - run
     - result
     - exit
     - time
   * - 817d84f, rule
     - UNDECIDED, time limit
     - 2
     - 2,400 s
   * - 817d84f, ``--any-valids``
     - UNDECIDED, time limit
     - 2
     - 2,401 s
   * - ec81a7c's ``rtl/``, rule
     - PROVED, 144 ports
     - 0
     - 626 s
   * - ``slverr_reset_high.patch``, rule
     - COUNTEREXAMPLE, cycle 0
     - 1
     - 37 s
   * - ``write_ready_on_read.patch``, rule
     - UNDECIDED, time limit
     - 2
     - 2,400 s
   * - 817d84f, rule, ``--candidate-readies``
     - stopped after 489 s, no verdict
     - 2
     - 489 s

The pre-change RTL closed by latch correspondence (5,815 latches of the
folded miter down to 4,293) and fraiging, as the 1.3 proof did. On 817d84f
the two copies of the port's state machine are equal only in states in
which a granted request still has its valids held, a fact that reaches back
two cycles. Latch correspondence merges no pair of port flops, nothing that
depends on ``execute`` is merged either, and the lanes stay as two copies.
``&scorr`` and ``&scorr -F 3`` run by hand both left 5,483 of 5,815
latches, and ``dprove`` after the second gave no verdict within 2,400 s.

Faulty copies
-------------

Both patches of ``RELEASE_FAULTS`` applied to 817d84f's ``rtl/dceg_axi.v``
only with an offset of 9 lines, which ``scripts/prove_eco_fault.sh``
refuses. Their hunk headers were moved to the new line numbers (370 and
335), and the faults and their context lines are unchanged.
``eco/rtl.patch`` no longer applies to ``rtl/``, because ec81a7c folded it
in, so ``make eco_copy`` and the ECO proofs that read its copy cannot run on
817d84f.

What is argued and not proved
-----------------------------

- Equality at the ports of ``dceg`` is argued from the port proof and the
  unchanged files as above. The whole-design proof gave no verdict.
- The state of the rest of the block at the end of the reset window is
  assumed equal on both sides. This covers the SRAM words, the flops without
  a reset, and whatever the port drove into the core during the window,
  where the port's outputs are not compared. The earlier release proofs
  made the same assumption for the SRAMs, whose read data both sides share,
  but let every flop start from a free value of its own.
- The port proof holds the three resets high together for 4 cycles. That a
  reset of the block gives such a window is argued from the reset pipelines
  of ``dceg``, not proved.
- The parameters come from elaborating ``dceg`` with ``read_slang
  --keep-hierarchy``, which the tool marks as experimental.
- Traffic that breaks the rule. Without the rule the port differs, as it
  should, but no counterexample at the ports of ``dceg`` was found.
- A request granted while the port reset holds the ready low is still
  carried out under the rule and then cleared by the logic reset at the same
  edge, in both designs.
- Everything that ``runs/prove_release.rst`` lists as outside the release
  proof: scan chains beyond ``scan_out``, other clock relations, the SRAMs
  and the clock gate beyond their models, and values of ``LANES`` other
  than 10.

Make targets
------------

``make prove_release``, ``make prove_release_open`` and ``make
prove_release_faults`` run ``scripts/prove_port.sh`` in that order; ``make
signoff`` runs the first two. In the working build of the release (work
folders ``build/prove_port`` and ``build/prove_faults``) they gave::

   prove_port: PROVED: release 2.2 (5be1597 with its eco/rtl.patch) and the checked-out RTL (rtl) equal at the 25 outputs of dceg_axi after a reset of 4 axi_clk cycles, with every valid held up to the reference's ready (6 s, build/prove_port/rule)
   prove_release_open: PASS: counterexample without the valid rule
   prove_eco_fault: PASS: slverr_reset_high: the proof found the fault
   prove_eco_fault: PASS: write_ready_on_read: the proof found the fault

The whole-design attempt stays as ``make prove_release_design``, outside
sign-off.
