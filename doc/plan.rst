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

A final cost never comes near ``M``. A magnitude never exceeds 1,639, so a
rate is at most 4,095 + 336 = 4,431. The candidates ``down`` and ``up`` are
the two reconstruction levels on either side of ``a``, within 37 x 2^(qt / 6)
of it, so with ``lambda_inv`` at 65,535 their distortion is at most
37^2 x 65,535 / 4,096 = 21,903 (the largest reached is 20,735). The two have
opposite parity, so from every state each parity offers a metric of at most
21,903 + 4,431 = 26,334. Every state can be reached from state 0 within two
positions, so every final state has a path whose cost is at most
16 x 26,334 = 421,344, about ``M`` / 637. Saturation therefore acts only on
the start costs of states 1 to 3 and inside the branch metrics, where the
distortion of zero for a large ``a`` can exceed ``M``. No input at the ports
can saturate a final cost, and the model checks this bound at full-scale
levels, the largest ``lambda_inv`` and the largest rate entries at every
``qt`` (model/test_model.py).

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

At the default ``ADMIT`` and ``ENGINES`` = 2, with the planned schedule,
back-to-back headers at cycles 0, 3, 6 and 9 start their forward passes at 16,
19, 32 and 35. The third group is the worst case: its beat 1 leaves 51 cycles
after its header. The fifth header cannot be accepted before group 0 releases
its slot, so its wait is shorter. The cycle model (model/schedule.py) gives
these figures, and the RTL's longer front end and output add four cycles to
them (section Latency budget).

At ``ENGINES`` = 2 the engines together take one group every 8 cycles, which
is the sustained rate. A larger ``ADMIT`` lets the input RAMs absorb long
bursts, and the latency limit then holds only for groups that find their
engine free.

Three cases of the admission, dispatch and output logic never arise
at ``ENGINES`` = 2, so no test can show what the logic does in them:

- The input never waits for beat 2 of a group while no admission slot is
  held. A header enters the slot count two cycles after its transfer, which
  is no later than the first cycle in which the input waits for beat 2, and
  only the engine that runs the group releases its slot, after beat 2. The
  part of ``STATUS.input_empty`` that looks for a partial group therefore
  matters only while the input waits for beat 1.
- An engine never stages a result for the other engine's output bank. Group k
  goes to engine k mod 2 and its result to bank k mod 2, so engine e only
  ever writes bank e. The path by which an engine writes the other bank
  serves ``ENGINES`` = 1 and 3.
- Two results never reach the output within one cycle of each other. The
  input never dispatches groups in consecutive cycles and every engine has
  the same latency from start to result, so the staged result of one engine
  is written to its bank, which takes at most two cycles, before the other
  engine stages its next result. The bench runs see three cycles at least.

The testbench asserts all three in every run on the RTL
(scripts/check_rtl_probes.sh), and a proof from reset over every input
sequence covers the second (formal/bank_order.sby, ``make prove-bank-order``).

Latency budget
~~~~~~~~~~~~~~

The RTL's schedule differs from the planned one in two places. The front end
needs 12 stages instead of 10 to close at 800 MHz, and the output needs four
cycles from a result to beat 0 at the port. A group that finds its engine
free therefore sends beat 1 in cycle 44 by this schedule.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - header, beats 1 and 2, ``lambda_inv``, input RAM write and read,
       ``group_load``
     - 0 to 5
   * - front end and rate lookup (12 stages)
     - 6 to 17
   * - forward pass, 16 coefficients
     - 18 to 33
   * - traceback and ``result_valid``
     - 34 to 39
   * - result staging, bank write, bank read, ``out_data`` loaded
     - 40 to 42
   * - beats 0, 1 and 2 at the port
     - 43 to 45

The slot release stays at forward-pass position 3, so the sustained interval
is still 8.0 cycles. In a burst at the default ``ADMIT`` the third group waits
for its engine, and the testbench's ``latency`` run measures 55 cycles at
most, against the 56-cycle limit. No further stage can be added on this path
without raising the limit or shortening another step.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
     - Domain
   * - ``clk``
     - ``clk``
     - 1.25 ns
     - 10 ns
     - everything but the APB side of the bridge
   * - ``apb_clk``
     - ``apb_clk``
     - 10 ns
     - 10 ns
     - the APB side of ``trq_apb_bridge``

The two clocks are asynchronous, and the bridge is the only crossing. A
transfer raises a request level, held with its address and data, which a
``trq_sync`` carries into ``clk``. The ``clk`` side performs the access and
raises an acknowledge level, held with the read data and error flag, which
returns the same way. The held data is stable for at least two cycles of the
receiving clock before its level arrives, so every crossing path is bounded by
one ``clk`` period in the constraints.

Each reset enters through a ``trq_reset_sync`` per clock that it reaches: two
flip-flops sample the raw port, so assertion and release are both synchronous.
An asynchronous assertion would reach the synchronous D inputs of thousands
of flip-flops at different times, and a RAM write strobe could then disagree
with its row register. The cost is two or three cycles of assertion delay,
which the minimum reset lengths include (doc/interface.rst, Resets). Every
flip-flop behind the synchronizer resets synchronously, because the scan
flip-flop ``SDFHx1_ASAP7_75t_L`` has no asynchronous reset.

Test and power structures
-------------------------

Scan is full. Flip-flops are swapped for ``SDFHx1_ASAP7_75t_L`` after the
floorplan and stitched by location after global placement into 16 chains:
chains 0 to 14 on ``clk`` and chain 15 on ``apb_clk``, so no chain crosses a
clock. Reset synchronizer flip-flops and both stages of every ``trq_sync`` stay
out of the chains. ``scan_mode`` bypasses the reset synchronizers and holds
every RAM's ``ce_in`` low. ``scan_en`` drives the test enable of every clock
gate.

Clock gating is coarse, through ``trq_clock_gate`` (``ICGx1_ASAP7_75t_L``),
on each engine, the input, the output, the registers and rate control. Each
gate's enable is a flip-flop on the ungated clock, computed one cycle ahead
and forced high during reset, so a reset reaches every gated flip-flop. Every
input port is first captured in ungated flip-flops named ``port_*`` beside its
pins, and no gate enable comes from a port. A RAM's ``ce_in`` is high only in
a cycle that accesses it. Pipeline registers that hold their value when idle
also isolate the multipliers.

Below the coarse gates, synthesis gates each register bank of eight or more
flip-flops that share a load enable with an ``ICGx1`` of its own (Yosys
``clockgate`` after the enables and synchronous resets are folded into one
enable). Run r14 got 170 such fine gates beside the six coarse ones. So that
every register sits behind one level of gating, the flow moves each fine
gate that lies behind a coarse gate (159 in run r14) onto the coarse gate's
own clock and gives it the AND of both enables. After the clock tree is
built, the flow balances the gated and ungated branches to within 10 ps of
the latest branch's mean arrival at the slow corner, with delay buffers at
the branch roots, and the RAMs stay on ungated branches.

The block holds a group from the transfer of its header until the transfer
of its result's beat 2. In a cycle in which the block holds no group,
``rst_n`` has been high for more than 16 ``clk`` cycles and no beat or
fullness word has been transferred in the last 16, every coarse gate's
enable is low, except that the registers' gate may be open until 16 cycles
after ``apb_psel`` was last high. From release 1.2 on, an evaluate command
performed in cycle e also opens rate control's gate in cycles e + 2 to
e + 6, so two gates are open during that transfer; the bench allows it
until 16 cycles after the transfer ends. While the block holds no group, only a
rate-table command enables a RAM: a performed command enables its engine's
rate RAM in exactly one cycle before its APB transfer ends, and a refused one
enables none.

The bench checks both statements when it runs with ``+probes``, from probes
bound to every ``ICGx1_ASAP7_75t_L`` and every RAM (tb/trq_cell_probes.sv).
The sign-off configuration runs the idle and tables tests so as an extra
bench, and these runs catch a register gate held open and a rate RAM enabled
in idle cycles, which the ports alone do not show.

Size
----

The first synthesis (run r01 in runs/) gave 113,000 cells at
``ENGINES`` = 2, against the plan's 50,000. Every unit came out larger than
planned, mostly in the multipliers of the front end (three squares and three
products with ``lambda_inv`` per coefficient), the 640 survivor flip-flops per
engine and the registers. Nothing was padded or cut. ``ENGINES`` must be 2 or
3 to keep one group every 8 cycles, and 2 is the nearer to 50,000, so it
stays at 2. The planned size of the block is therefore about 110,000 cells.
The specification's size limit is 100,000 cells, and the sign-off size check
lets the synthesized netlist hold 1.5 times that, buffers and ties aside.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (plan)
     - Cells (r01)
   * - engine (each of 2)
     - 22,000
     - 44,600
   * - of which front end
     - 10,000
     - 23,200
   * - of which rate lookup
     - 5,000
     - 5,900
   * - of which trellis
     - 3,000
     - 9,500
   * - of which traceback
     - 2,000
     - 3,300
   * - input
     - 1,500
     - 4,800
   * - output
     - 1,200
     - 4,700
   * - rate control
     - 1,000
     - 5,900
   * - registers
     - 2,000
     - 6,600
   * - APB bridge
     - 300
     - 600

Floorplan
---------

The core is sized at 56% utilization counting the macros. From r01 the
standard cells take 13,160 um2 and the six macros 9,337 um2, so the core needs
40,200 um2. At a ratio of 3:2 that gives a core of 245.4 x 163.6 um and a die
of 247.5 x 165.8 um, with the core inset by about 1.1 um for the rails. The
plan's estimate of 210 x 140 um assumed 50,000 cells.

Release 1.0 froze a core of 240.624 x 160.380 um, 56% of the coarse-gated
netlist. The fine clock gates then took the synthesized netlist from
99,705 to 81,697 cells, whose 10,551.4 um2 of standard cells and
9,336.6 um2 of macros need a core of 35,514 um2 at 56%. Rounded to whole
row pairs (0.54 um) and groups of four sites (0.216 um) at 3:2, that is the
core of release 1.1, 230.904 x 153.900 um (55.97% at the floorplan), in a
die of 233.064 x 156.060 um. Release 1.1 keeps release 1.0's pin places
and the height of the edge RAM stacks, so the stacks stand 2.6 um above
the middle of the smaller core.

The macros follow the data flow. The input level and header RAMs stand flush
on the west edge, stacked and mirrored so that their pins face east toward the
input unit and the engines' group registers. The output banks stand flush on
the east edge, unmirrored, with their pins facing west toward the output unit.
The rate RAMs stand in the centre column, engine 0's above the midline and
engine 1's below it, mirrored so that their pins face east. Each engine fills
the horizontal band at its rate RAM. Each macro has a halo, and the channels
between macros are kept free of cells.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
   * - west
     - group input (``in_*``)
     - 131
   * - east
     - group output (``out_*``)
     - 131
   * - north
     - fullness (``fullness_*``) and APB (``apb_*``)
     - 116
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``,
       ``scan_out``
     - 36

Pins in front of an edge macro are on M6, the only east-west layer that
crosses it, and the others on M4.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers. Each input is
driven by ``BUFx2_ASAP7_75t_R`` and captured in a flip-flop beside its pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside (in and out)
     - Inside, of 1,250 ps less 38 ps uncertainty
     - Load
   * - group input
     - 500 ps
     - 712 ps
     - 3 fF on ``in_ready``
   * - group output
     - 625 ps
     - 587 ps
     - 10 fF
   * - fullness
     - 680 ps in
     - 532 ps
     -
   * - APB (10 ns, 300 ps uncertainty)
     - 4.5 ns
     - 5.2 ns
     - 5 fF
   * - test and reset ports
     - 40% of the period
     - 60% less uncertainty
     - 5 fF

Power grid
~~~~~~~~~~

Signals use M1 to M7. The supply runs on the M1 rails, M5 straps over each
macro that join its M4 pins, and straps on M8 and M9 that carry the supply
across the block. Static drop is judged with the supply fed at bump sites on
the M9 straps, each rail on a 50 um grid with the rails offset by 25 um. Each
RAM counts 3 mW at full load and 0.3 mW when idle.

Clock tree
~~~~~~~~~~

The ``clk`` tree is rooted near the centre of the south edge, with the coarse
clock gates close to the root so that an idle engine's whole subtree stops.
The RAMs' clock pins join the ungated register tree after it is built. The
``apb_clk`` tree is separate. Flip-flops, clock gates and clock buffers use
LVT, logic starts in RVT, and SLVT is kept for paths that need it, at most 28%
of cells.
