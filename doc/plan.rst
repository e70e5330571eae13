Granville-TRQ specification
===========================

Granville-TRQ requantizes HEVC 4x4 coefficient groups from an original QP to a
target QP. For every coefficient it forms three candidate levels, and a
four-state Viterbi search picks the sequence of levels with the lowest
rate-distortion cost for the group. The block is one flat level,
``granville_trq``, in ASAP7 at 800 MHz. It is one of six slices of a
transcoding chip, and re-codes up to eight programs that share one multiplex.

The parameter ``ENGINES`` sets the number of trellis engines. It is 2, which
sustains one group every 8 cycles. Ports, beat formats and registers are
specified in the interface document (doc/interface.rst); this document gives
the arithmetic, the memories, the pipeline and the physical plan.

Data flow
---------

A group enters from the west as three beats, is written into the input RAM
pair, is taken in arrival order by one engine, and leaves to the east through
the output RAM banks in the order it arrived.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input
     - ``trq_input``
     - frames beats, checks the header, admits groups, computes the group's
       ``lambda_inv``, writes one row of each input RAM per group, and hands
       group k to engine k mod ``ENGINES``
   * - Rate control
     - ``trq_rate_control``
     - captures fullness words and evaluates the piecewise-linear table into
       the base lambda
   * - APB bridge
     - ``trq_apb_bridge``
     - carries one APB transfer at a time into the ``clk`` domain
   * - Registers
     - ``trq_regs``
     - control, status, counters, table, weights, rate-table staging
   * - Engine
     - ``trq_engine``
     - two sets of group registers, front end, rate lookup, trellis,
       traceback
   * - Front end
     - ``trq_quantizer``
     - dequantizes, requantizes, forms candidates and their distortion, one
       coefficient a cycle
   * - Rate lookup
     - ``trq_rate_lookup``
     - reads one rate-table row a cycle and forms the branch metrics
   * - Trellis
     - ``trq_trellis``
     - four add-compare-select units, path costs, rate sums, survivors
   * - Traceback
     - ``trq_traceback``
     - walks the survivors of the finished group, four steps a cycle
   * - Output
     - ``trq_output``
     - collects results in order, writes the output banks, sends three beats
   * - Wrappers
     - ``trq_sram_64x256``, ``trq_clock_gate``, ``trq_sync``,
       ``trq_reset_sync``
     - the only modules that name a macro or a kit cell

Arithmetic
----------

Every rule in this section is bit-exact. The reference model (model/), the
testbench scoreboard and the RTL implement the same rules. The input is 8-bit
video in 4x4 transform blocks with a flat scaling list, so the HEVC shifts are
fixed. Shifts of signed values are arithmetic (they round toward minus
infinity).

Quantization parameters
~~~~~~~~~~~~~~~~~~~~~~~

A header carries ``qo`` and ``qt`` as 6-bit fields. A value above 51 is
clamped to 51 and counted as a header error. Every rule below uses the clamped
values. The tables are indexed by ``qp % 6``:

.. list-table::
   :header-rows: 1

   * - ``qp % 6``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``LS`` (dequantization scale)
     - 40
     - 45
     - 51
     - 57
     - 64
     - 72
   * - ``QS`` (quantization scale)
     - 26214
     - 23302
     - 20560
     - 18396
     - 16384
     - 14564
   * - ``K`` (lambda step, 8 fraction bits)
     - 256
     - 203
     - 161
     - 128
     - 102
     - 81

Candidates and distortion
~~~~~~~~~~~~~~~~~~~~~~~~~

Each input level (16-bit signed) is dequantized at ``qo``::

    c = Clip3(-32768, 32767, (((level * 16 * LS[qo % 6]) << (qo / 6)) + 16) >> 5)

Its magnitude ``a = |c|`` (at most 32,768) is requantized at ``qt``::

    down = (a * QS[qt % 6]) >> (19 + qt / 6)
    up   = down + 1

The third candidate is zero. When ``down`` is 0, it and zero are the same
candidate. Magnitudes never exceed 1,639, so a signed level fits in 12 bits.

For a candidate magnitude ``l`` the reconstruction, error and distortion are::

    r(l) = min(32767, (((l * 16 * LS[qt % 6]) << (qt / 6)) + 16) >> 5)
    e    = a - r(l)                                   (17-bit signed)
    D(l) = min(M, (e * e * lambda_inv) >> (12 + 2 * (qt / 6)))

where ``M = 2^28 - 1``. The shift that follows ``qt / 6`` keeps
``lambda_inv`` between about 500 and 2,000 at every QP.

Reciprocal lambda
~~~~~~~~~~~~~~~~~

A group's ``lambda_inv`` (16-bit unsigned) is formed when its header is
accepted, from the base lambda, the program's weight and the step ``K`` of its
clamped ``qt``::

    lambda_inv = min(65535, (base * weight[program] * K[qt % 6]) >> 14)

A weight of 64 is unity. ``K`` is ``round(256 * 2^(-(qt % 6) / 3))``, so the
base is the value for ``qt % 6 = 0`` and the effective lambda rises smoothly
by ``2^(1/3)`` per QP step. Without it the distortion weight would jump
fourfold between QP 29 and 30.

Base lambda
~~~~~~~~~~~

The piecewise-linear table has thresholds ``T1`` to ``T7`` (32-bit unsigned,
with ``T0 = 0``), and for each segment ``i`` a value ``V[i]`` (16-bit
unsigned) and a slope ``S[i]`` (16-bit signed, 20 fraction bits, in base units
per fullness unit). For a fullness word ``f``::

    i    = the largest index in 0..7 with T[i] <= f
    p    = S[i] * (f - T[i])                          (49-bit signed)
    base = Clip3(0, 65535, V[i] + ((p + 2^19) >> 20))

A threshold therefore belongs to the segment above it, and the value applies
at the segment's lower threshold. The rule needs no ordering of the
thresholds, but software should program them non-decreasing. With 20 fraction
bits the smallest slope is about 1e-6 base units per fullness unit, and the
largest is about 0.031.

Rates
~~~~~

The rate table of an engine holds 12-bit bit estimates with four fraction
bits, ``T[ctx][pos][s][k]`` for context set ``ctx`` (0 to 3), position
``pos`` (0 to 15), trellis state ``s`` (0 to 3) and level class ``k`` (0 to
4). The rate of magnitude ``l`` from state ``s`` at position ``pos`` is::

    R(s, l) = T[ctx][pos][s][min(l, 4)] + (l >= 4 ? 16 * (2 * floor(log2(l - 3)) + 1) : 0)

Trellis
~~~~~~~

The trellis runs from position 15 down to position 0. The states start at
costs ``{0, M, M, M}``. A level ``l`` chosen in state ``s`` moves the trellis
to state ``N[s][l & 1]``:

.. list-table::
   :header-rows: 1

   * - State
     - Even level
     - Odd level
   * - 0
     - 0
     - 2
   * - 1
     - 2
     - 0
   * - 2
     - 1
     - 3
   * - 3
     - 3
     - 1

Each state therefore has exactly two predecessors. For each state and parity,
the branch metric is the smallest ``D(l) + R(s, l)`` among the candidates of
that parity (zero is even), and a tie goes to the smaller magnitude. Each sum
``D(l) + R(s, l)`` saturates at ``M`` before the candidates of one parity are
compared. When ``c`` is 0 the candidates are 0 and 1. Each new
cost is the smaller of its two predecessors' ``cost + metric``, and a tie goes
to the lower predecessor state. Every sum saturates at ``M``. After position 0
the lowest cost wins, with a tie to the lower state, and the traceback gives
each position's magnitude.

An output level carries the sign of ``c``, and a zero ``c`` counts as
positive. The group's estimated bits are the sum of the unsaturated ``R``,
escape term included, of each chosen level from the state in which it was
chosen, 20 bits with four fraction bits. The sum never exceeds 70,896, so it
needs no saturation.

Memories
--------

All six macros are ``fakeram7_64x256`` (33.25 x 46.8 um, all pins on the west
edge of the unrotated macro in M4, one access per cycle, no write mask). Each
is reached only through ``trq_sram_64x256``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Row
     - Written
     - Read
   * - input level RAM
     - the 16 levels of one group, position i at bits ``16*i``
     - once per group, after beat 2
     - once per group, by its engine
   * - input header RAM
     - program, clamped ``qo`` and ``qt``, context set, header error flag,
       ``lambda_inv``
     - with the level RAM, at the same row
     - with the level RAM
   * - rate RAM, one per engine
     - one ``{ctx, pos}`` at row ``16*ctx + pos``: entry ``(s, k)`` at bits
       ``12*(5*s + k)``, bits 255:240 unused
     - over APB, only while its engine is stalled
     - one row per coefficient while the engine runs
   * - output banks 0 and 1
     - one result: 16 levels of 12 bits, estimated bits, program, ``qt``,
       header error flag
     - with the result of group k into bank k mod 2, row (k / 2) mod 64
     - by the output unit, in order

The input pair holds up to 64 groups at the row given by the group's sequence
number, so no header FIFO is needed. The output banks hold 128 results. Where
a read and a write meet on one RAM in one cycle, the read goes first and the
write waits one cycle in its staging register. Every RAM's clock pin is on the
ungated ``clk`` tree, and ``ce_in`` is its only enable, so a rate-table command
reaches the RAM of a stalled engine. ``ce_in`` is low during a core reset and
in scan mode, so a reset keeps the RAM contents.

Pipeline, latency and throughput
--------------------------------

An engine takes one coefficient per cycle and 16 cycles per group, and starts
its next group with no gap. It holds two sets of group registers and fills the
second from the input RAM pair while the first runs. The survivors are double
buffered, so the traceback of one group overlaps the forward pass of the next.
Only the add-compare-select loop must close in one cycle. Its inputs are
registered branch metrics, so the loop is a 28-bit saturating add, a 28-bit
compare and a select. The front end, the rate-table read and the branch
metrics are fed forward. Each coefficient carries its group's ``qt``,
``lambda_inv`` and context set down the pipeline. An engine starts a group
only when the output unit has reserved a bank row for its result, so nothing
stalls inside the pipeline.

The planned schedule for a group that finds its engine free is below. Cycle 0
is the cycle in which the header beat is accepted.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - beats 1 and 2 accepted
     - 1, 2
   * - ``lambda_inv`` formed, input RAM pair written, then read by the engine
     - 3, 4
   * - group registers loaded
     - 5
   * - front end and rate lookup for the first coefficient
     - 6 to 15
   * - forward pass, 16 coefficients
     - 16 to 31
   * - traceback, four cycles, then the result register
     - 32 to 36
   * - output bank written and read, ``out_data`` loaded
     - 37 to 39
   * - output beats 0, 1 and 2 sent
     - 40, 41, 42

Admission
~~~~~~~~~

A group that arrives while its engine is busy waits in the input RAMs. To
bound that wait, the input admits a header only while fewer than ``ADMIT``
groups hold an admission slot. A group takes a slot when its header is
accepted. Its slot is released early, in the cycle in which its engine starts
the fourth coefficient from the end of the group's forward pass (position 3).
The lead covers the registered ``in_ready`` and the input's own stages, so at
the sustained rate a header is never held back by a slot that is about to
free. ``ADMIT`` is 2 x ``ENGINES`` by default and at most 64.

At the default ``ADMIT`` and ``ENGINES`` = 2, back-to-back headers at cycles
0, 3, 6 and 9 start their forward passes at 16, 19, 32 and 35. The third group
is the worst case: its beat 1 leaves at cycle 57, 51 cycles after its header.
The fifth header cannot be accepted before group 0 releases its slot at cycle
28, so its wait is shorter. This leaves 5 cycles of the 56-cycle limit as
margin.

At ``ENGINES`` = 2 the engines together take one group every 8 cycles, which
is the sustained rate. A larger ``ADMIT`` lets the input RAMs absorb long
bursts, and the latency limit then holds only for groups that find their
engine free.
