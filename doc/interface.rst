Interface of dceg
=================

The ``dceg`` block turns the 64 root enables of each emulation step into 512
derived enables. It has four interfaces: the root input on the west edge, the
enable output on the east edge, the AXI4-Lite control port on the south edge
and the scan port beside it. This note states what is seen at the ports and
in the registers, in enough detail to verify the block from it. Where two
requests can meet on one address or resource, the outcome is given, or it is
stated that the order is free.

``LANES`` is the one parameter (8 to 10), and the block is built with
``LANES`` = 10. ``SLOTS`` is ``ceil(512 / LANES)``. A step walks whole rows,
and 512 nodes in 10 lanes fill 51 rows and 2 positions of a 52nd, so
``SLOTS`` is 52 and a step takes ``SLOTS + 4`` = 56 cycles of ``clk``. The
figures below are given for 10 lanes, with the general form where it helps.

Ports
-----

Every output is driven straight from a flop. Every input goes to a flop
through a few gates at most.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 850 MHz (1,176 ps) or 1,000 MHz (1,000 ps) by speed
       grade
   * - ``axi_clk``
     - in
     -
     - control-port clock, half the core clock (2,352 or 2,000 ps), in
       phase with ``clk``
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - async
     - control-port reset, active low
   * - ``root_valid``
     - in
     - clk
     - a step's root word is offered
   * - ``root_ready``
     - out
     - clk
     - the block accepts a step in this cycle
   * - ``root_enable[63:0]``
     - in
     - clk
     - root enables of the step (parent indices 512 to 575)
   * - ``root_select[15:0]``
     - in
     - clk
     - select lines of the step, one per mux line number
   * - ``root_step[31:0]``
     - in
     - clk
     - step number
   * - ``out_valid``
     - out
     - clk
     - an output beat is offered
   * - ``out_ready``
     - in
     - clk
     - the receiver takes the beat in this cycle
   * - ``out_enable[127:0]``
     - out
     - clk
     - derived enables ``128 * out_beat`` to ``128 * out_beat + 127``
   * - ``out_beat[1:0]``
     - out
     - clk
     - beat index, 0 to 3
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[13:0]``
     - in, out, in
     - axi_clk
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - axi_clk
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - axi_clk
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[13:0]``
     - in, out, in
     - axi_clk
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - axi_clk
     - read data channel
   * - ``irq``
     - out
     - axi_clk
     - interrupt, active high, from release 1.3 (see Interrupt)
   * - ``scan_en``
     - in
     - shift
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[7:0]``
     - in
     - shift
     - chain inputs (chains 0 to 6 on ``clk``, chain 7 on ``axi_clk``)
   * - ``scan_out[7:0]``
     - out
     - shift
     - chain outputs; low while ``scan_en`` is low

Clocks and resets
-----------------

``axi_clk`` is divided from the core clock outside the block and enters on
its own pin. Every rising edge of ``axi_clk`` coincides with a rising edge of
``clk``. We assume that the two pins see their coinciding edges at most 20 ps
apart, either way. The constraints carry this offset as uncertainty between
the clocks, so every path between the domains is timed and none needs a
synchronizer.

Each AXI cycle spans two core cycles. The first core cycle of an AXI cycle is
the one that starts on a shared edge. The core acts on a command from the AXI
side once, in that first cycle. An event from the core (a memory access done)
is held until a rising edge of ``axi_clk`` has taken it.

Both resets are asserted asynchronously and released through a
synchronizer. The block applies each reset in two stages, a cycle apart. The
first stage clears the port flops (``root_ready``, ``out_valid``, the AXI
ready and response valid outputs) and the second resets the logic behind
them. The ready outputs stay low until that logic has left reset.

.. list-table:: Reset timing, in rising edges of the domain's own clock
   :header-rows: 1

   * - event
     - edge, counted from the reset pin's change
   * - ports stop accepting (ready and valid outputs low)
     - 3rd edge after assertion
   * - logic loads its reset values
     - 4th edge after assertion
   * - logic leaves reset, ports may accept again
     - 6th edge after release
   * - minimum assertion time
     - 6 cycles of the domain's clock

The control port sees the core reset through a synchronizer of its own on
``axi_clk``, so its effects there are counted in ``axi_clk`` edges from the
change of ``rst_n``. ``STATUS.core in reset`` reads the last of the flops
that follow that synchronizer, so it changes one edge before the registers
that this flop resets. With the read timing given in Control port, the
first read that shows a change has ``s_axi_rvalid`` rising one edge after
the change.

.. list-table:: Control port at each reset, in rising edges of ``axi_clk`` counted from the reset pin's change
   :header-rows: 1
   :widths: 50 22 28

   * - event
     - edge of the change
     - first read that shows it (``s_axi_rvalid`` rises)
   * - ``rst_n`` falls: ``STATUS.core in reset`` set
     - 3rd
     - 4th
   * - ``rst_n`` falls: ``STATUS.state invalid`` set, ``CONTROL.run``
       cleared
     - 4th
     - 5th
   * - ``rst_n`` rises: ``STATUS.core in reset`` cleared
     - 5th
     - 6th
   * - ``axi_rst_n`` falls: ``STATUS.state invalid`` set, ``CONTROL.run``
       and ``IRQ_ENABLE`` cleared
     - 4th
     - the first read after the reset (7th edge after ``axi_rst_n`` rises
       at the earliest)

A read whose ``s_axi_rvalid`` rises at the 4th edge after ``rst_n`` falls
therefore returns ``STATUS.core in reset`` set and ``STATUS.state invalid``
as it was before the reset. A read whose ``s_axi_rvalid`` rises from the
5th edge after ``rst_n`` falls to the 5th edge after it rises returns both
set.
``STATUS.core in reset`` does not change in an AXI reset alone, because its
synchronizer takes only ``rst_n``.

The end of either reset leaves ``STATUS.state invalid`` set, and only a
W1C of bit 4 clears it. After a core reset the W1C takes effect only if its
``s_axi_bvalid`` rises at the 6th edge after ``rst_n`` rises or later, and
one whose ``s_axi_bvalid`` rises earlier leaves the bit set. Register
accesses are served throughout a core reset, but no ready output rises for a window access
(``s_axi_awready`` and ``s_axi_wready``, or ``s_axi_arready``) at the edges
from the 4th after ``rst_n`` falls to the 5th after it rises. Such an
access waits, and its ready outputs can rise from the 6th ``axi_clk`` edge
after ``rst_n`` rises.

Between assertion and the edge at which the ports stop, a transfer can still
complete. The logic behind the port then drops it with the rest of its state.

Root input
----------

A step is accepted in the cycle in which ``root_valid`` and ``root_ready`` are
both high (cycle 0). The root word is held by the sender while
``root_valid`` waits. ``root_ready`` is high for at most one cycle per step
while running, and at most one step is in flight.

- Accepted in cycle 0, the next step can be accepted in cycle ``SLOTS + 4``
  (56) at the earliest, so a sustained stream takes 56 cycles a step, or
  15.2 M steps/s at 850 MHz and 17.86 M steps/s at 1,000 MHz.
- ``root_ready`` is low while the sequencer is stopped, in the cycles of a
  step, and while the core is in reset.
- The next step is accepted only when the previous step's result has been
  copied to the output snapshot. Output backpressure therefore holds the
  sequencer between steps, never inside one, and while ``run`` is set and
  ``STATUS.break`` is clear, ``STATUS.busy`` stays set.

Enable output
-------------

A step's 512 enables leave in four beats, beat 0 first. Beat ``i`` carries
derived enables ``128 * i`` to ``128 * i + 127`` (bit ``j`` of
``out_enable`` is enable ``128 * i + j``). A beat is taken in the cycle in
which ``out_valid`` and ``out_ready`` are both high. While ``out_ready`` is
low, ``out_valid``, ``out_beat`` and ``out_enable`` hold.

Without backpressure, beat 0 of the step accepted in cycle 0 leaves in cycle
``SLOTS + 4`` (56) and beat 3 in cycle ``SLOTS + 7`` (59), so the latency from
acceptance to the last beat is 59 cycles against the specified 75.

Step timeline
~~~~~~~~~~~~~

Cycle 0 is the cycle in which ``root_valid`` and ``root_ready`` are both
high. A signal "in cycle ``c``" is the value that the rising edge of ``clk``
at the end of cycle ``c`` samples. Slot ``s`` of every lane is in stage E in
cycle ``s + 2``.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - event
     - cycle
     - general form
   * - root register loads the step's root word (end of cycle)
     - 0
     - 0
   * - ``LAST_STEP`` and ``STEP_COUNT`` take the step, sequence error and
       break set (end of cycle)
     - 1
     - 1
   * - row 0 in stage E
     - 2
     - 2
   * - order error and ``ERROR_INFO`` of slot ``s`` set (end of cycle)
     - ``s + 2``
     - ``s + 2``
   * - last row (51) in stage E
     - 53
     - ``SLOTS + 1``
   * - snapshot takes the enable array (end of cycle)
     - 54
     - ``SLOTS + 2``
   * - output register takes beat 0 (end of cycle)
     - 55
     - ``SLOTS + 3``
   * - beats 0 to 3 leave, without backpressure
     - 56 to 59
     - ``SLOTS + 4`` to ``SLOTS + 7``
   * - earliest accept of the next step
     - 56
     - ``SLOTS + 4``

Nodes
-----

Node ``n`` (0 to 511) sits in lane ``n % 10`` and slot ``n / 10``. All
lanes walk their slots in lockstep, one a cycle, so the nodes of one slot
number form one row of the enable array. Rows 0 to 50 hold 10 nodes each.
The last row, slot 51, holds nodes 510 and 511 in lanes 0 and 1.

The other positions of the SRAMs hold no node: lanes 2 to 9 of slot 51, and
slots 52 to 63 of every lane. They have no node number and no enable flop.
No step evaluates them, whatever their descriptors say: they drive no
output, write no state and take no part in the order checks. The control
port reads and writes their descriptor and state words as plain storage.

A parent index is 10 bits wide. Its range is decided first, and only an
index from 0 to 511 is placed in a row and lane (row ``index / 10``, lane
``index % 10``). A root index (512 to 575) is never in any row, so nodes 510
and 511 read roots 0 to 7 (indices 512 to 519) without an order error, and
no index names an empty position.

.. list-table::
   :header-rows: 1

   * - parent index
     - value read
   * - 0 to 511, in an earlier row
     - that node's output in this step
   * - 0 to 511, the node itself, or a later row
     - that node's output in the previous step
   * - 0 to 511, the same row in another lane
     - that node's output in the previous step, and the order error is set
   * - 512 to 575
     - root enable ``index - 512`` of this step
   * - 576 to 1023
     - 0

Nothing follows row 51 in a step, so every node that reads node 510 or 511
(slot-0 nodes included) reads its output in the previous step.

A node's output in the previous step is what the enable array holds. After a
core reset the array holds 0, so the first step reads 0 there.

Descriptor word (28 bits, descriptor memory)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [27:26]
     - type: 0 divider, 1 gate, 2 invert, 3 mux
   * - [25:16]
     - parent A
   * - [15:6]
     - parent B
   * - [5:2]
     - level, 0 to 15
   * - [1]
     - valid
   * - [0]
     - hold

An invalid node outputs 0, keeps its state and raises no error. A held node
outputs 0 and keeps its state. The order checks below apply to held nodes as
to others.

State word (64 bits, state memory)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - count
   * - [31:16]
     - high
   * - [47:32]
     - low
   * - [51:48]
     - select line (0 to 15)
   * - [52]
     - current select
   * - [53]
     - pending select
   * - [55:54]
     - switchover phase (3 reads as 2 and is written back as 2 or 0)
   * - [63:56]
     - kept as written

Only dividers and muxes change their state. Every field that the table
below does not change keeps its value, and bits [63:56] are never changed by
the block.

No reset clears the state memory, and its content at power-on is unknown.
Software therefore writes the state word of every valid divider and mux
before the first step that evaluates it, and again whenever it writes a
descriptor that turns a slot into a divider or a mux. A node whose state
word was not written starts from whatever the word holds.

Node functions
~~~~~~~~~~~~~~

``A`` and ``B`` are the parents' values as read above. ``line`` is bit
``select line`` of ``root_select`` of this step.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - type
     - output
     - state update
   * - divider
     - ``A and (count < high)``
     - when ``A``: count becomes 0 if ``count + 1 >= high + low`` (17-bit sum)
       or ``count`` is 0xFFFF, else ``count + 1``
   * - gate
     - ``A and B``
     - none
   * - invert
     - ``not A``
     - none
   * - mux
     - phases 0 and 1: ``B`` if current else ``A``; phase 2: 0
     - see below

A divider with ``high`` = 0 never fires. With ``high + low`` above 0xFFFF
the count wraps after 0xFFFF, so the period is at most 65,536 enables of A.

The mux follows ``line`` and behaves as a glitch-free clock mux. The old
parent is the one that ``current`` names (A for 0, B for 1).

- Phase 0 (idle). If ``line`` differs from ``current``, ``pending`` takes
  ``line`` and the phase becomes 1. The output still follows the old parent
  in that step.
- Phase 1. If ``line`` equals ``current``, the phase returns to 0.
  Otherwise, if the old parent is 1 in this step, the phase becomes 2 (that
  enable passes to the output).
- Phase 2. The output is 0. ``pending`` first takes this step's ``line``.
  If the parent that this new ``pending`` names is 1 in this step (that
  enable is absorbed), ``current`` takes the new ``pending`` and the phase
  returns to 0. Otherwise the phase stays 2.

Order checks
~~~~~~~~~~~~

Each lane checks its valid nodes in every step and sets the sticky order
error in two cases:

- a parent that the node's type reads (A for divider and invert, A and B for
  gate and mux) is a node index (0 to 511) in the same row in another lane;
- the level of a valid node is below the level of the lane's previous valid
  node in the same step.

Empty positions are no nodes, so they are never checked and never count as
the previous valid node.

``ERROR_INFO`` holds the lane and slot of the first error after it was last
cleared. Where lanes find errors in the same cycle, the lowest lane is
recorded. The step is evaluated as usual.

Sequencer
---------

The sequencer accepts steps while ``CONTROL.run`` is set and ``STATUS.break``
is clear, or once after a single-step command. Run, stop, single step and
the breakpoint change only the next value of ``root_ready``: a step offered in
a cycle in which ``root_ready`` is high is accepted, whatever the commands of
that cycle.

- Stop. Clearing ``run`` stops the sequencer after the step in flight, whose
  output is still delivered.
- Single step. Writing 1 to ``CONTROL.step`` lets one more step be
  accepted. The command counts only if ``run`` is clear before the write
  and the write leaves it clear. The core takes a command at the ``clk``
  edge after its write takes effect. Commands taken before a step's accept
  edge give that one step, and one taken at the accept edge is left for the
  next step. The command is honoured whether ``STATUS.break`` is set or
  not.
- Breakpoint. With ``CONTROL.break_enable`` set, accepting a step whose
  number equals ``BREAK_STEP`` sets ``STATUS.break``. No further step is
  accepted under ``run`` until software clears it, so the sequencer stops
  after step ``BREAK_STEP``. The compare reads ``BREAK_STEP`` and
  ``break_enable`` as they are in cycle 1 of the step.
- Sequence check. From the second step after each start, an accepted step
  number that is not the previous one plus 1 (modulo 2^32) sets the sticky
  sequence error. The step is still run. A start is any change from stopped
  to accepting.

The sequencer is stopped once the last accepted step has written its state
back and no step is due. ``STATUS.busy`` is clear exactly when it is
stopped. Only then do the memory windows reach the SRAMs. Leaving the
stopped state waits for any memory access in progress to finish, locks the
windows out, reads slot 0 of every lane's memories again and then raises
``root_ready``.

Control port
------------

The control port is an AXI4-Lite slave with 14-bit byte addresses and 32-bit
data. Address bits [1:0] are ignored. It serves one transfer at a time. A
write is taken when both its address and data are offered, and
``s_axi_awready`` and ``s_axi_wready`` rise together. The ready outputs rise
in the cycle after the request is seen, and each response follows within a
bounded number of cycles. A register read's ``s_axi_rvalid`` rises at the
edge of its AR handshake, and it returns the register as it is just before
that edge. A request is carried out only at its handshake. One whose valids
fall after its ready has risen, as a master's may in a reset, is dropped
with no effect and no response.

Arbitration. Only an access that can be accepted now takes part. A write
wins over a read that arrives in the same cycle, so a read of the address
being written returns the new value. A window access cannot be accepted
while the core is in reset and waits, so a register access on the other
channel goes ahead of it.

Responses are OKAY (0) or SLVERR (2).

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ``CONTROL``
     - RW
     - [0] run, [1] step (write 1 for a single step, reads 0), [2] break_enable
   * - 0x0004
     - ``STATUS``
     - RO, W1C
     - [0] busy, [1] order error, [2] sequence error, [3] break, [4]
       state invalid, [5] core in reset
   * - 0x0008
     - ``LANE_COUNT``
     - RO
     - [7:0] ``LANES``, [15:8] ``SLOTS``: reads 0x0000_340A (10 lanes, 52
       slots)
   * - 0x000C
     - ``BREAK_STEP``
     - RW
     - step number of the breakpoint
   * - 0x0010
     - ``LAST_STEP``
     - RO
     - number of the last accepted step
   * - 0x0014
     - ``STEP_COUNT``
     - RO
     - steps accepted since the core reset, modulo 2^32
   * - 0x0018
     - ``ERROR_INFO``
     - RO
     - first order error: [5:0] slot, [11:8] lane, [31] valid
   * - 0x001C
     - ``STALL_COUNT``
     - RO
     - cycles with ``out_valid`` high and ``out_ready`` low since the core
       reset, modulo 2^32, counted at the ``clk`` edge that ends the cycle
   * - 0x0020
     - ``IRQ_ENABLE``
     - RW
     - [1] order error, [2] sequence error, [3] break, [4] state invalid:
       enables of the interrupt sources; [0] and [31:5] read 0 (from
       release 1.3)
   * - 0x1000 + lane x 0x100 + slot x 4
     - descriptor window
     - RW
     - [27:0] the slot's descriptor word, [31:28] read 0; slots 0 to 63
   * - 0x2000 + lane x 0x200 + slot x 8 + half x 4
     - state window
     - RW
     - half 0: state bits [31:0]; half 1: bits [63:32]; slots 0 to 63

Register writes honour ``s_axi_wstrb`` byte by byte. Bits that the table
does not name read 0 and ignore writes. Writes to read-only registers are
ignored and answer OKAY. Other addresses below 0x1000 (0x0024 to 0x0FFF)
read 0, ignore writes and answer OKAY. In release 1.2, 0x0020 does the
same. Every slot of a lane (0 to 63) answers,
the empty positions included. A window access to a lane at or above
``LANES`` (descriptor addresses 0x1A00 to 0x1FFF, state addresses 0x3400 to
0x3FFF) answers SLVERR and does nothing.

STATUS bits [3:1] and [4] are sticky and cleared by writing 1. Clearing
``STATUS.order error`` also clears ``ERROR_INFO``. Writing 1 to a bit that
is being set in the same cycle leaves it set. ``STATUS.state invalid`` is set
while the core is in reset and after an AXI reset, so software reloads the
state memory before it runs again.

The cycle of a W1C is exact. A ``STATUS`` write takes effect at the rising
edge E of ``axi_clk`` at which its ``s_axi_bvalid`` rises, or, for a write
whose response an AXI reset drops, at the edge at which it would have risen
(below). Bits [3:1] are kept in the core, which acts on the clear in the
``clk`` cycle that follows E (the clear's cycle, ending at the ``clk`` edge
E + 1, half an ``axi_clk`` cycle later).

From release 2.2 the rule is: a W1C clears a sticky bit [3:1] only if a read
whose data is loaded at E would show it set, that is, only if the bit is set
just before E. The cases, with W1C of the bit taking effect at E,
``clk`` edges counted so that E - 1 is the ``clk`` edge in the middle of the
``axi_clk`` cycle before E:

.. list-table:: W1C of a sticky bit [3:1] taking effect at ``axi_clk`` edge E (release 2.2)
   :header-rows: 1
   :widths: 34 22 22 22

   * - the bit before and around E
     - ``STATUS`` bit after the clear's cycle
     - ``ERROR_INFO`` (order error, bit 1)
     - interrupt source
   * - clear before E, not set at E or E + 1
     - clear
     - 0 (no change)
     - stays inactive
   * - clear before E - 1, set by the core at E - 1
     - cleared at E + 1 (a read loaded at E shows it set)
     - 0 from E + 1
     - active from E, inactive from the next ``axi_clk`` edge after E
   * - clear before E, set by the core at E
     - stays set (a read loaded at E does not show it; release 2.1
       cleared it)
     - keeps the lane and slot of the error recorded at E
     - active from the next ``axi_clk`` edge after E (E + 2 in ``clk``
       edges)
   * - clear before E, set by the core at E + 1 (in the clear's cycle)
     - stays set, as in every release
     - the lane and slot of the error recorded at E + 1
     - active from the next ``axi_clk`` edge after E + 1
   * - set before E, not set again
     - cleared at E + 1
     - 0 from E + 1
     - inactive from the next ``axi_clk`` edge after E + 1
   * - set before E and set again by the core at E
     - cleared at E + 1: the two events merge, as any sticky bit merges
       events before its clear
     - 0 from E + 1
     - inactive from the next ``axi_clk`` edge after E + 1
   * - set before E and set again at E + 1
     - stays set
     - the lane and slot of the error recorded at E + 1
     - stays active

The interrupt source of bit 3 is ``STATUS.break`` while ``STATUS.busy`` is
clear (see Interrupt). The core sets the break bit when the breakpoint step
is accepted, while ``busy`` is set, so where the table says a source is
active from an edge, the break source is active from the first ``axi_clk``
edge at which the bit is set and ``busy`` is clear, about 26 ``axi_clk``
cycles later. Bit 4 (state invalid) lives in the control port and is
unchanged: it is cleared at E, unless ``STATUS.core in reset`` is set just
before E (see Clocks and resets for the edges of a core reset).

A ``STATUS`` write whose response an AXI reset drops is one of two kinds.
A write whose ``s_axi_bvalid`` has risen before the reset and is still
waiting for ``s_axi_bready`` took effect at the edge at which
``s_axi_bvalid`` rose, as any write; the reset only drops its response.
A write whose ``s_axi_awready`` and ``s_axi_wready`` handshake completes
at the 3rd ``axi_clk`` edge after ``axi_rst_n`` falls, the edge at which
the ports stop accepting, takes effect at that edge although
``s_axi_bvalid`` does not rise. The rest of this paragraph is about the
second kind. Its clear of bits [3:1] still reaches the core and follows the rule
above with E the 3rd edge: a bit set just before that edge is cleared, and
a bit that the core sets at that edge or later is kept. Its clear of bit 4
is overridden one edge later, because the AXI reset sets ``STATUS.state
invalid``. An AXI reset does not clear bits [3:1].

A register write takes effect at the rising edge of ``axi_clk`` at which
``s_axi_bvalid`` rises.

Interrupt
~~~~~~~~~

From release 1.3 the block raises ``irq`` when an enabled status bit needs
software. ``irq`` is a level output driven by a flop on ``axi_clk``. Software
enables the sources in ``IRQ_ENABLE``, reads ``STATUS`` to find the cause and
clears it there by writing 1, as before.

.. list-table::
   :header-rows: 1

   * - ``IRQ_ENABLE`` bit
     - source
   * - [1]
     - ``STATUS.order error``
   * - [2]
     - ``STATUS.sequence error``
   * - [3]
     - ``STATUS.break`` while ``STATUS.busy`` is clear
   * - [4]
     - ``STATUS.state invalid`` while ``STATUS.core in reset`` is clear

``STATUS.break`` is set when the breakpoint step is accepted, about 26
``axi_clk`` cycles before the sequencer stops, and a window access answers
SLVERR until then. The break source therefore waits for ``busy`` to clear.
``STATUS.state invalid`` cannot be cleared while the core reset holds it, so
its source waits for the core reset to end. ``STATUS.busy`` and
``STATUS.core in reset`` are not sources of their own.

The rule is stated at edges. From rising edge k of ``axi_clk`` on, ``irq``
is 1 exactly when some source was active with its enable set just before
edge k, each value taken as a read whose data is loaded at edge k would see
it. Bits kept in the core (busy and the three sticky bits) can change at the
``clk`` edge in the middle of an ``axi_clk`` cycle, so ``irq`` follows them
at the next ``axi_clk`` edge. A change of ``IRQ_ENABLE`` acts from the edge
after the one at which the write takes effect.

``IRQ_ENABLE`` honours ``s_axi_wstrb[0]``. A write without byte 0 changes
nothing and answers OKAY. The AXI reset clears the register; the core reset
does not.

Where requests meet:

- A source bit set again in the cycle of its W1C, as ``STATUS`` defines
  that cycle, stays set, so ``irq`` stays high. From release 2.2 a bit that
  the core sets at the edge E at which the W1C takes effect is kept, since
  a read loaded at E would not show it, and its source raises ``irq`` from
  the next ``axi_clk`` edge (the break source once ``busy`` is clear). In
  release 2.1 that bit was cleared in the next ``clk`` cycle, and the event
  raised no interrupt and left no trace in ``STATUS``.
- An ``IRQ_ENABLE`` write in the cycle in which a source sets: the source
  acts from the edge after it is set and the enable from the edge after the
  write takes effect, so ``irq`` rises at the later of the two.
- A read of 0x0020 and a write of 0x0020 offered in one cycle: the write is
  served first, and the read returns the written bits [4:1].
- An AXI reset alone with ``irq`` high: ``irq`` is 0 from the edge at which
  the ports stop accepting, and stays 0 after the reset, because
  ``IRQ_ENABLE`` is cleared.
- A core reset alone with ``irq`` high: the core reset clears the sticky
  errors and the break bit, so their sources end as ``STATUS`` shows it.
  ``STATUS.state invalid`` is set but is no source while ``STATUS.core in
  reset`` is set. With bit 4 enabled, ``irq`` rises at the 6th ``axi_clk``
  edge after ``rst_n`` rises, the edge after ``STATUS.core in reset``
  clears, and falls after a W1C of ``STATUS`` bit 4. A W1C of bit 4 during
  the core reset, up to one whose ``s_axi_bvalid`` rises at the 5th edge
  after ``rst_n`` rises, leaves the bit set.
- An access in the first cycle after a reset ends is served as for any other
  register. After an AXI reset, 0x0020 reads 0.
- ``s_axi_rdata`` is 0 from the 4th ``axi_clk`` edge after ``axi_rst_n``
  falls until the next read response, also right after a read of 0x0020.

Memory windows
~~~~~~~~~~~~~~

A window access reaches the SRAMs only while the sequencer is stopped, and
answers SLVERR, doing nothing, otherwise. A descriptor write needs all four
strobes, since the descriptor SRAM has no write mask; with fewer it answers
SLVERR and writes nothing. A state write changes the bytes of its half that
``s_axi_wstrb`` selects, through the state SRAM's bit mask.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - read and write in the same cycle, any addresses
     - the write is served first
   * - window access while running, or while a stop waits for the step in
       flight
     - SLVERR, nothing done
   * - window access and a start (``run`` set or single step) at once
     - an access that the core took before the start completes; the start
       then waits for it. A later one answers SLVERR
   * - window access while the core is in reset
     - not accepted until the core leaves reset; register accesses go ahead
   * - window access whose ready rose at the 3rd ``axi_clk`` edge after
       ``rst_n`` falls
     - taken at the 4th, SLVERR at once, nothing done
   * - window access accepted, then the core reset asserts
     - SLVERR, unless the core had finished the access before its logic
       entered reset; it then answers OKAY with the read data or the write
       done
   * - window access in the first cycle after the core reset ends
     - served as usual (the sequencer is stopped after a core reset)
   * - any access while the AXI domain is in reset
     - not accepted; an access outstanding at the reset is dropped
   * - window access on the core side when the AXI reset asserts
     - the SRAM access completes and its response is discarded
   * - access in the first cycle after the AXI reset ends
     - accepted and served as usual
   * - W1C of a sticky bit in the cycle it is set again
     - the bit stays set
   * - W1C of a sticky bit [3:1] that the core sets at the edge at which
       the write takes effect
     - from release 2.2 the bit stays set (a read loaded at that edge would
       not show it); release 2.1 cleared it. See ``STATUS`` for every case
   * - ``STATUS`` write whose response an AXI reset drops
     - one whose ``s_axi_bvalid`` had risen took effect at that edge; one
       whose handshake completes at the 3rd ``axi_clk`` edge after
       ``axi_rst_n`` falls takes effect at that edge and clears bits [3:1]
       that are set just before it
   * - single step while ``run`` is set
     - ignored
   * - window write to an empty position, then steps
     - the word reads back as written; no step reads it into an output, an
       order check or a state write

SRAM activity
-------------

Each lane has a descriptor SRAM (single port: chip enable ``ce``, write
enable ``we``) and a state SRAM (one read port with enable ``ren``, one
write port with enable ``wen`` and a bit mask). Their pins are not ports of
the block, but the testbench's SRAM models record them, so the rules below
are checked like port behaviour. Cycles are counted as in the step timeline:
cycle 0 is the accept, and cycle ``r`` is the first cycle of a start in
which ``root_ready`` is high.

An SRAM is enabled in the cycles below and in no other. In particular,
while the sequencer is stopped and no window access is served,
no SRAM is enabled.

.. list-table::
   :header-rows: 1
   :widths: 14 32 54

   * - enable
     - cycles
     - address and data
   * - descriptor ``ce``
     - 1 to 52 of a step, every lane
     - slot ``(c + 1) mod 52`` in cycle ``c``: slots 2 to 51 in cycles 1 to
       50, then slots 0 and 1 (for the next step) in cycles 51 and 52.
       ``we`` low
   * - descriptor ``ce``
     - ``r - 3`` and ``r - 2`` of a start, every lane
     - slot 0, then slot 1. ``we`` low
   * - state ``ren``
     - 1 to 52 of a step, every lane
     - slot ``c mod 52`` in cycle ``c``: slots 1 to 51 in cycles 1 to 51,
       slot 0 in cycle 52
   * - state ``ren``
     - ``r - 3`` of a start, every lane
     - slot 0
   * - state ``wen``
     - ``s + 3`` of a step (stage W of slot ``s``), in the node's lane
     - only for a node that is valid, not held, and a mux, or a divider whose
       parent A is 1 in this step. A divider writes mask bits [15:0] (the new
       count), a mux mask bits [55:52] (new phase, pending and current)
   * - descriptor ``ce`` or state ``ren`` or ``wen``
     - one cycle for a window access that answers OKAY, in the addressed
       lane only (see below)
     - the window's slot. A descriptor write sets ``we`` and data [27:0]. A
       state write gives the write data in both halves and sets the mask
       bytes of its half that ``s_axi_wstrb`` selects

Every start (a change from stopped to accepting) reads these three words in
every lane, three and two cycles before ``root_ready`` rises. If ``run`` is
cleared before then, ``root_ready`` stays low and the sequencer stops again.
The walk reads slot 51 of lanes 2 to 9 like any other slot, and never writes
it. Slots 52 to 63 are reached only by window accesses.

A window access uses its SRAM in the cycle that ends at the second rising
edge of ``clk`` after the rising edge of ``axi_clk`` at which the slave's
ready output for it (``s_axi_arready``, or ``s_axi_awready`` and
``s_axi_wready``) is high. That is the next ``axi_clk`` edge. An access
refused with SLVERR because the sequencer is not stopped, the lane is out of
range or a descriptor write lacks strobes enables no SRAM. An access cut by
a core reset may have used its SRAM before it answers SLVERR. A window
access in progress when the AXI domain is reset still uses its SRAM in that
cycle, and its answer is dropped.

A window read answers the word that its SRAM gives after that cycle. The
block's read register takes it at the end of the next core cycle, and the
slave returns it from there. The word is selected in the addressed lane and
passed along its SRAM row to the read register (the specification's
read-back path). Every other lane adds 0 to it.

Pipeline clock gate
~~~~~~~~~~~~~~~~~~~

The registers of stages E and W and the order-check level of each lane are
clocked through one clock gate. The gate is open at the edges that end
cycles 1 to 54 (``SLOTS + 2``) of a step and while the core is in reset. It
is closed at every other edge, so those registers hold while the lane is
idle.

The stage W registers drive the state SRAM's write address, data and mask
whenever no window write is on them. Between two rising edges of ``clk`` at
which ``wen`` is low, these pins can therefore change only when the later
edge ends a cycle from 2 to 55 (``SLOTS + 3``) of a step, or the core is in
reset. They hold in every other cycle, also when a window read of the state
SRAM changes its read data.

Resets of one domain alone
--------------------------

Core alone (``rst_n``):

- The step in flight and any output beats not yet taken are dropped.
  ``root_ready`` and ``out_valid`` are low while the core is in reset.
- The enable array, snapshot and pipeline registers return to 0. The state
  SRAMs keep whatever the step had written.
- The AXI side sees the core reset through its own synchronizer. It clears
  ``run`` and any single-step command and sets ``STATUS.state invalid``.
  ``STATUS.core in reset`` is set meanwhile. While it is set, a
  ``CONTROL`` write leaves ``run`` clear and a single-step command is
  dropped, so the write changes only ``break_enable``.
- Register accesses are served throughout. Window accesses wait as above.
  ``IRQ_ENABLE``, ``BREAK_STEP`` and ``break_enable`` keep their values.
- The sticky errors, ``ERROR_INFO``, ``LAST_STEP``, ``STEP_COUNT`` and
  ``STALL_COUNT`` return to 0.

AXI alone (``axi_rst_n``):

- The register file returns to its reset values: ``run`` is cleared, so the
  sequencer stops after the step in flight, whose output is still
  delivered. ``BREAK_STEP`` and ``break_enable`` return to 0.
  ``IRQ_ENABLE`` returns to 0 and ``irq`` is 0 from the edge at which the
  ports stop accepting.
- The AXI port accepts nothing while in reset. An access outstanding at the
  reset is dropped. A core-side memory access completes and its result is
  discarded; core events waiting for the AXI side are cleared while the AXI
  domain is in reset.
- The core keeps its phase reference through an AXI reset, because the
  ``axi_clk`` toggle that gives it is reset only by the core reset.
- The status kept in the core is not touched: the sticky order and
  sequence errors, ``STATUS.break``, ``ERROR_INFO``, ``LAST_STEP``,
  ``STEP_COUNT`` and ``STALL_COUNT`` keep their values and go on counting.

Reset values
~~~~~~~~~~~~

All outputs are 0 in reset, ``irq`` included. ``CONTROL``, ``BREAK_STEP``,
``IRQ_ENABLE`` and the core's counters are 0. ``STATUS`` after both resets reads 0x10 (state invalid).

Scan
----

In the ``shift`` mode the tester drives ``clk`` and ``axi_clk`` at 100 MHz in
phase, with ``scan_en`` high. Chains 0 to 6 hold the ``clk`` flops and chain
7 the ``axi_clk`` flops. The flops of the reset synchronizers stay off the
chains. The chains are stitched by location in the layout flow, so the RTL
ties ``scan_out`` low. In the netlist each chain output is gated by
``scan_en``, so ``scan_out`` stays low in functional operation.
