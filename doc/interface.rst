Granville-TRQ interface
=======================

This document gives what you see at the ports and registers of
``granville_trq``, with enough detail to verify the block from it. The
arithmetic that turns input levels into output levels is in the specification
(doc/plan.rst, section Arithmetic). ``ENGINES``, the engine count, is 2 or 3;
the block as laid out has 2. Fields and values that depend on it are given
for the parameter.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - group input beat valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - group input ready, from a flip-flop
   * - ``in_first``
     - in
     - 1
     - ``clk``
     - marks the header beat
   * - ``in_data``
     - in
     - 128
     - ``clk``
     - group input beat
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - group output beat valid, from a flip-flop
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - group output ready
   * - ``out_first``
     - out
     - 1
     - ``clk``
     - marks beat 0 of a result, from a flip-flop
   * - ``out_data``
     - out
     - 128
     - ``clk``
     - group output beat, from flip-flops
   * - ``fullness_valid``
     - in
     - 1
     - ``clk``
     - fullness word valid
   * - ``fullness_data``
     - in
     - 32
     - ``clk``
     - multiplex buffer fullness
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - transfer error, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs, chains 0 to 14 on ``clk``, 15 on ``apb_clk``
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs; 0 until the chains are stitched

Both streams use valid/ready handshakes. A beat is transferred at a rising
``clk`` edge at which valid and ready are both high. A source must hold a beat
stable until it is transferred, and ready may fall and rise at any time.

Group input beats
-----------------

A group is three beats: a header with ``in_first`` high, then beats 1 and 2
with ``in_first`` low.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - header
     - 2:0
     - program (selects the weight)
   * - header
     - 13:8
     - ``qo``, original QP
   * - header
     - 21:16
     - ``qt``, target QP
   * - header
     - 25:24
     - context set
   * - 1
     - ``16*i+15 : 16*i``
     - signed level at position i, i = 0 to 7
   * - 2
     - ``16*(i-8)+15 : 16*(i-8)``
     - signed level at position i, i = 8 to 15

All other header bits are ignored. A ``qo`` or ``qt`` above 51 is clamped to
51 and flagged in the result. When the group's beat 2 is taken, it is counted
in ``HEADER_ERRORS`` and sets ``ERRORS.header``. An abandoned group is not
counted.

Framing
~~~~~~~

The input expects a header after reset and after each group's beat 2.

.. list-table::
   :header-rows: 1

   * - Input expects
     - Beat arrives with
     - Outcome
   * - header
     - ``in_first`` high
     - taken as the header of a new group
   * - header
     - ``in_first`` low
     - dropped, one framing error
   * - beat 1 or 2
     - ``in_first`` low
     - taken as that beat
   * - beat 1 or 2
     - ``in_first`` high
     - the partial group is abandoned with one framing error, and the beat is
       taken as a new header

Each framing error increments ``FRAMING_ERRORS`` and sets ``ERRORS.framing``.
An abandoned group is never output and frees its admission slot. A dropped
beat is still transferred (``in_ready`` was high).

``in_ready`` is high while the input expects beat 1 or 2. While it expects a
header, ``in_ready`` is high only if fewer than ``CTRL.admit`` groups hold an
admission slot and the engine that will take the next group (group k goes to
engine k mod ``ENGINES``, counting complete groups from reset) has no stall
request. An abandoned group is not counted. ``in_ready`` is low during a core reset.

Group output beats
------------------

Each result leaves as three beats in the order in which the headers were
accepted. Beat 0 has ``out_first`` high.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - ``16*i+15 : 16*i``
     - output level at position i, sign-extended, i = 0 to 7
   * - 1
     - ``16*(i-8)+15 : 16*(i-8)``
     - output level at position i, sign-extended, i = 8 to 15
   * - 2
     - 19:0
     - estimated bits of the group, four fraction bits
   * - 2
     - 34:32
     - program
   * - 2
     - 45:40
     - clamped ``qt``
   * - 2
     - 48
     - header error (``qo`` or ``qt`` was clamped)

All other bits are 0. With ``out_ready`` high, beats 1 and 2 in the two cycles
after the header, and the group's engine free, a group's beat 1 is transferred
at most 56 cycles after its header. At
``ENGINES`` = 2 the block sustains one group every 8 cycles with ``in_valid``
and ``out_ready`` held high.

Backpressure on the output fills the output banks (128 results), then the
engines stop taking groups, the admission slots fill and ``in_ready`` falls.
No result is lost or reordered.

Fullness port
-------------

A fullness word is taken in every cycle in which ``fullness_valid`` is high;
there is no ready. Each word updates ``FULLNESS`` and starts an evaluation of
the lambda table. The evaluation writes ``BASE`` five cycles after the word's
cycle. A header accepted in cycle h takes its ``lambda_inv`` from the base
that the last word accepted in cycle h - 5 or earlier produced; a word
accepted in cycles h - 4 to h affects only later headers. Its weight is
``WEIGHT[program]`` as it stands in cycle h + 1.

A write to any ``THRESHOLD`` or ``SEGMENT`` register cancels every evaluation
in progress, including that of a word accepted in the cycle of the write.
``BASE`` then keeps its value until the next word. Every value that ``BASE``
takes is therefore the evaluation of one word against one whole table.
``FULLNESS`` is still updated by a cancelled word. Words are dropped during a
core reset.

Evaluate command
~~~~~~~~~~~~~~~~

From release 1.2 on, a write with ``CTRL.evaluate`` (bit 16) set evaluates
the last fullness word again against the lambda table as it stands, so a
rewritten table takes effect without waiting for the next word. The command
is timed from cycle e, the ``clk`` cycle in which the write is performed, as
APB transfers defines it. The command acts as a
word accepted in cycle e whose value is the last word accepted in cycle e - 1
or earlier:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - no word accepted in cycle e
     - ``BASE`` takes the command's result five cycles after e; a header
       accepted in cycle h takes it when h >= e + 5
   * - a word accepted in cycle e
     - the word is evaluated in its own cycles, and the command has no
       effect, because the word is newer
   * - a word accepted in cycle e + 1 or later
     - the command's result is written first, and the word's one or more
       cycles later
   * - the write reaches the ``clk`` side during a core reset
     - the transfer ends with ``apb_pslverr`` and nothing is evaluated, as
       with every access then
   * - the write is performed in cycle e and a core reset takes effect in
       cycles e + 1 to e + 5
     - the transfer ends normally, and the reset clears ``BASE`` and the
       table instead of the evaluation

Because a word in cycle e or e + 1 gives different ``BASE`` values for one
cycle, and cycle e is known from the ports only to within one cycle, a word
within one cycle of that window can give either neighbouring outcome. The
settled ``BASE`` is the last word's result in every case.

A ``THRESHOLD`` or ``SEGMENT`` write cancels the command's evaluation exactly
as it cancels a word's, but this never happens at the ports, because two
performed accesses are at least 55 ``clk`` cycles apart (see APB transfers).
The command therefore evaluates the table left by every earlier transfer,
and ``BASE`` holds its result before the next access is performed.

The ``stall`` and ``admit`` fields of the same write are written as usual,
and the bit reads as 0. A header accepted in cycles e to e + 4 still takes
the old ``BASE``, so to rewrite the table while the input is stalled, issue
the command in a write of its own before the write that clears the stall
bits or raises ``admit``. In releases 1.0 and 1.1 the bit is ignored. The
``ID`` revision (bits 7:4) tells software whether the command is present. A
run that never sets the bit gives the same results in every release, apart
from the ``ID`` read.

Registers
---------

Registers are 32 bits wide at word addresses. Unused bits read as 0 and
ignore writes. Registers are cleared by a core reset (``rst_n``) to the value
in the table. An access to an address that is not in the table, a write to a
read-only register, and a rate-table command that the table below refuses end
with ``apb_pslverr`` and change nothing. Every access during a core reset ends
with ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4754_5202 (release 1.0 and 1.1), 0x4754_5212 (release 1.2), at
       ``ENGINES`` = 2
     - identification; 3:0 ``ENGINES``; 7:4 revision (0 in release 1.0 and
       1.1, 1 in release 1.2)
   * - 0x004
     - ``CTRL``
     - RW
     - ``admit`` = 2 x ``ENGINES`` (0x0000_0400 at ``ENGINES`` = 2)
     - ``ENGINES``-1:0 ``stall``, one bit per engine; 14:8 ``admit`` (1 to 64; 0 admits
       no group; above 64 is read back as written and acts as 64); 16
       ``evaluate`` (release 1.2 on, reads 0): writing 1 evaluates
       ``FULLNESS`` again
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0300
     - ``ENGINES``-1:0 ``stalled``, one bit per engine; 8 ``input_empty``; 9
       ``output_empty``
   * - 0x00C
     - ``ERRORS``
     - W1C
     - 0
     - 0 ``header``; 1 ``framing``; sticky, cleared by writing 1
   * - 0x010
     - ``GROUPS_IN``
     - RO
     - 0
     - headers accepted and completed as groups, wraps
   * - 0x014
     - ``GROUPS_OUT``
     - RO
     - 0
     - results whose beat 2 has been transferred, wraps
   * - 0x018
     - ``HEADER_ERRORS``
     - RO
     - 0
     - groups with a clamped QP, wraps
   * - 0x01C
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - framing errors, wraps
   * - 0x020
     - ``FULLNESS``
     - RO
     - 0
     - last fullness word
   * - 0x024
     - ``BASE``
     - RO
     - 0x0000_0400
     - 15:0 current base lambda
   * - 0x040 + 4*(i-1)
     - ``THRESHOLD[i]``, i = 1 to 7
     - RW
     - 0xFFFF_FFFF
     - threshold ``T[i]``
   * - 0x060 + 4*i
     - ``SEGMENT[i]``, i = 0 to 7
     - RW
     - 0x0000_0400
     - 15:0 value ``V[i]``; 31:16 slope ``S[i]``
   * - 0x080 + 4*i
     - ``WEIGHT[i]``, i = 0 to 7
     - RW
     - 0x0000_0040
     - 7:0 weight of program i, 64 is unity
   * - 0x100 + 4*j
     - ``RT_DATA[j]``, j = 0 to 7
     - RW
     - 0
     - rate-table staging, bits ``32*j+31 : 32*j`` of a row
   * - 0x120
     - ``RT_CMD``
     - RW
     - 0
     - 5:0 row; 9:8 engine; 16 write (1) or read (0); writing performs the
       command

``STATUS.stalled[e]`` is high when ``CTRL.stall[e]`` is set and engine e holds
no group: every group admitted to it has finished its forward pass and no
rate-table read is in flight. ``STATUS.input_empty`` is high when no group holds
an admission slot and no beat of a partial group has been taken.
``STATUS.output_empty`` is high when the output banks hold no result and no
beat is waiting at the port.

A stall request lets an engine finish every group already admitted to it. It
also holds the input at the next group for that engine, so the groups behind
it wait too. Software stalls the engines once ``STATUS.input_empty`` is high,
rewrites the tables, and clears the stall bits.

Rate-table commands
~~~~~~~~~~~~~~~~~~~

A write to ``RT_CMD`` reaches the rate RAM of its engine. A write command
copies the eight ``RT_DATA`` words into the row; a read command copies the row
into them. The RAM access is complete before the APB transfer ends, so the
next transfer sees its result. The command is refused with ``apb_pslverr``,
and nothing changes, when the engine field is ``ENGINES`` or above or the
engine's ``STATUS.stalled`` bit is low.

APB transfers
-------------

The bridge carries one transfer at a time. It takes a transfer at the first
``apb_clk`` edge that samples ``apb_psel`` and ``apb_penable`` high, but no
earlier than the seventh ``apb_clk`` edge after it took the last one. The
``clk`` side performs the access in cycle e, which begins at the third rising
``clk`` edge after the ``apb_clk`` edge at which the bridge takes the
transfer, or one cycle later, depending on the synchronizer. A read returns
the register as it stands in cycle e, before a write performed in that cycle
takes effect. The bridge holds ``apb_pready`` low until the access has been
performed, and then raises it for one ``apb_clk`` cycle with ``apb_prdata``
and ``apb_pslverr``. The request and the acknowledge each cross through two
flip-flops, so ``apb_pready`` rises in the fifth to seventh access cycle (``apb_penable`` high), depending on the phase of the
two clocks, when no reset intervenes. ``apb_prdata`` is 0 after a write and
after an error. The ``clk`` side performs two accesses at least 55
``clk`` cycles apart, because the bridge takes the next transfer only after
the acknowledge of the last one has fallen through its synchronizer.
``apb_clk`` may stop between transfers.

Resets
------

Each reset is asserted and released synchronously to each clock that it
reaches, through two flip-flops. Its effect therefore starts and ends two or
three cycles of that clock after the port changes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 8 ``clk`` cycles
     - input, engines, output, rate control, registers, counters
     - the contents of all six RAMs, the APB bridge
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - both halves of the APB bridge
     - everything else

During a core reset (``rst_n`` low), ``in_ready`` and ``out_valid`` are low,
fullness words are dropped, and every clock gate of the ``clk`` domain is open
so that gated flip-flops are cleared. The ``clk`` half of the bridge keeps
handshaking and answers every request with ``apb_pslverr``. A transfer whose
access was performed before the reset took effect ends normally with its
data; one that reaches the ``clk`` side during the reset ends with an error
and performs nothing. A rate-table write cut by a reset leaves the row as it
was or as written, so software rewrites the tables after a core reset.

A reset of one side alone does not misframe either stream. After ``rst_n`` the
input drops beats until one with ``in_first`` (each counted as a framing
error), and the output starts with beat 0 of a new result with ``out_first``
high. Groups that were inside the block are lost.

During an APB reset (``apb_rst_n`` low), ``apb_pready`` is low, so a transfer
on the bus waits. A transfer that the reset cuts off is performed again after
the reset if the master keeps it on the bus; a write can therefore take
effect twice.

First transfer after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - After
     - Port
     - First transfer
   * - ``rst_n`` rises
     - group input
     - ``in_ready`` is high by the fourth ``clk`` cycle
   * - ``rst_n`` rises
     - fullness
     - a word in the fourth ``clk`` cycle or later is taken; an earlier one
       may be taken or dropped
   * - ``rst_n`` rises
     - APB
     - a transfer whose request reaches the ``clk`` side from the fourth
       ``clk`` cycle on is performed; an earlier one may be performed or end
       with an error
   * - ``apb_rst_n`` rises
     - APB
     - a transfer with ``apb_psel`` and ``apb_penable`` high from the third
       ``apb_clk`` edge on completes normally; one held on the bus during
       the reset completes after it

The nth ``clk`` cycle after ``rst_n`` rises ends at the nth rising ``clk`` edge
after the pin rises.

Test mode
---------

With ``scan_mode`` high, both reset synchronizers are bypassed so that the
reset ports reach the flip-flops directly, and every RAM's ``ce_in`` is held
low. ``scan_en`` opens every clock gate. In functional mode both are held at 0.
