Granville-TRQ integration notes
===============================

``granville_trq`` is the rate-distortion trellis requantizer of the
statistical-multiplex shaper, hardened in ASAP7 as one flat block for an
800 MHz core clock. It has two trellis engines and six
``fakeram7_64x256`` macros in an outline of 233.064 x 156.060 um
(36,372 um2), and it is placed six times in the transcoding chip. The group input faces the parser on
the west edge, the group output faces the entropy coder on the east edge, the
fullness and APB ports face the multiplex controller on the north edge, and
the clock, reset and test ports are on the south edge. What each port carries
is specified in the interface specification (Granville-TRQ interface).

A figure marked with a run was measured on that run's final database,
unless it says otherwise. The outline, pins, bumps, constraints and
figures in this note are those of release 1.1, the final database of run
r21 (commit fa7496c), which the sign-off command passed in ``make
signoff`` (runs/r21_clean_run_eco_fix.rst). A figure of release 1.0 names
run r16, release 1.0's final database (runs/r16_eco_checker_passes.rst).
``make handoff`` builds the views of this note from the final database;
each of run r21's was read back once. Release 1.0's views are built at
commit 2e28a16 (runs/r16_handoff.rst).

Pin map
-------

Every signal pin is a rectangle 0.5 um deep from the die edge, 24 nm wide on
M4 and M5 and 32 nm wide on M6. The tables give pin centres in um along the
edge, measured from the south-west corner of the block (y on the west and east
edges, x on the north and south edges). Bus bits run in ascending order from
the south or from the west.

Release 1.1 keeps every pin of release 1.0 at its place along its edge,
except the two of scan chain 14 (see Pins moved in release 1.1). The east
and north edges are nearer the origin, so the pins on them move with their
edge. The tables hold for both releases.

The input and output RAM stacks stand flush on the west and east edges, so the
pins in front of them are on M6, the only horizontal signal layer that
crosses a RAM. Four data bits on each of these edges face the 2.88 um gap
between the two RAMs of a stack and are on M4. Pins on the north and south
edges are on M5. The supply pins are the M9 straps described under Power
grid.

The LEF abstract obstructs M1 to M9 over the whole outline, so no chip wire
may cross the block.

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Layer
     - Span (y, um)
   * - ``in_valid``, ``in_ready``, ``in_first``
     - 3
     - M6
     - 32.784 to 34.192
   * - ``in_data[62:0]``
     - 63
     - M6
     - 34.896 to 79.184
   * - ``in_data[66:63]``
     - 4
     - M4
     - 79.932 to 82.044
   * - ``in_data[127:67]``
     - 61
     - M6
     - 82.768 to 125.648

East edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Layer
     - Span (y, um)
   * - ``out_valid``, ``out_ready``, ``out_first``
     - 3
     - M6
     - 32.784 to 34.192
   * - ``out_data[62:0]``
     - 63
     - M6
     - 34.896 to 79.184
   * - ``out_data[66:63]``
     - 4
     - M4
     - 79.932 to 82.044
   * - ``out_data[127:67]``
     - 61
     - M6
     - 82.768 to 125.648

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Layer
     - Span (x, um)
   * - ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``
     - 5
     - M5
     - 10.092 to 13.116
   * - ``apb_paddr[11:0]``
     - 12
     - M5
     - 13.884 to 22.236
   * - ``apb_pwdata[31:0]``
     - 32
     - M5
     - 23.004 to 46.620
   * - ``apb_prdata[31:0]``
     - 32
     - M5
     - 47.340 to 70.956
   * - ``apb_pready``, ``apb_pslverr``
     - 2
     - M5
     - 71.676 to 72.444
   * - ``fullness_valid``
     - 1
     - M5
     - 78.108
   * - ``fullness_data[31:0]``
     - 32
     - M5
     - 79.020 to 106.380

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Layer
     - Span (x, um)
   * - ``scan_in[15]``, ``scan_out[15]``
     - 2
     - M5
     - 2.076 to 3.084
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 30
     - M5
     - 8.124 to 225.276 (234.684 in release 1.0)
   * - ``scan_mode``, ``scan_en``
     - 2
     - M5
     - 117.372 to 118.380
   * - ``clk``, ``rst_n``
     - 2
     - M5
     - 124.380 to 125.388

The pins of scan chain i (0 to 14) are a pair about 2 um apart, ``scan_in[i]``
to the west, below the i-th of fifteen equal strips of release 1.0's core, so
the pairs are about 16 um apart. In release 1.1 chain i covers the i-th
strip of the smaller core, and the pair of chain 14 sits under the middle
of its strip, 223.308 and 225.276 um.

Pins moved in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The die of release 1.1 is 9.720 um narrower and 6.480 um lower than release
1.0's, with the same origin. The floorplan keeps release 1.0's pin places,
and the hand-off's LEF read-back compares every pin with release 1.0's LEF
(doc/pins_release_1_0.txt).

==========================  =====  ===========================  ===========================
Pins                        Count  Release 1.0                  Release 1.1
==========================  =====  ===========================  ===========================
west edge (``in_*``)        131    x = 0                        unchanged
east edge (``out_*``)       131    x = 242.784, y as tabled     x = 233.064, y unchanged
north edge (``apb_*``,      116    y = 162.540, x as tabled     y = 156.060, x unchanged
``fullness_*``)
south edge, but chain 14    34     y = 0                        unchanged
``scan_in[14]``             1      x = 232.668                  x = 223.308
``scan_out[14]``            1      x = 234.684                  x = 225.276
==========================  =====  ===========================  ===========================

Chain 14's pins would fall beyond the core's east edge (231.984 um), so they
move under the middle of the chain's strip.

Clocks
------

===========  ==============  ===============  ==========  ======================
Clock        Pin (um)        Functional mode  Scan shift  Uncertainty (func)
===========  ==============  ===============  ==========  ======================
``clk``      south, 124.380  1.25 ns          10 ns       38 ps setup, 8 ps hold
``apb_clk``  north, 10.092   10 ns            10 ns       300 ps setup, 8 ps hold
===========  ==============  ===============  ==========  ======================

The two clocks are asynchronous, and the APB bridge is the only crossing
between them, so you need no phase relation between them. The block is
timed with the uncertainties above, and with 38 ps setup and 8 ps hold on both
clocks in shift. Both trees are built inside the block. The ``clk`` tree
has one level of clock gating: every register sits behind at most one
``ICGx1_ASAP7_75t_L``, either one of the six coarse gates (one per engine,
the input, the output, the registers and rate control) or one of the 170
fine gates that synthesis puts on register banks that share a load enable.
The gated and ungated branches are balanced to within 10 ps of each other
at SS by delay buffers at the branch roots. Each RAM has a ``BUFx4`` of its
own beside its clock pin on the ungated tree, delayed to within 10 ps of the
mean arrival of the registers that it exchanges data with. (In release 1.0
the RAM clock pins hung on register leaves, and the rate RAMs' clocks
arrived 41 and 47 ps after their registers at FF.) ``apb_clk`` clocks only
the APB half of the bridge.

The insertion delay below was measured on run r21 at each corner, in an
OpenROAD session of its own, with the functional constraints and the extracted
parasitics of the final database. Each flip-flop's arrival is taken midway
between its early and late arrival, so the 5% on-chip-variation derate
cancels. It is counted from the clock edge at the input of the
``BUFx2_ASAP7_75t_R`` that the constraints put on the clock pin, as the port
budgets are. The last column is the share of that driver and of the wire to
the first buffer. Subtract it to get the delay from the pin itself.

=====================  ===========  ==========  ======  ======  ======  ======
Corner                 Clock        Flip-flops  Min     Mean    Max     Driver
=====================  ===========  ==========  ======  ======  ======  ======
SS, 0.63 V, 100 C      ``clk``      10,180      353.4   387.6   431.9   39.1
SS, 0.63 V, 100 C      ``apb_clk``  86          127.7   138.0   149.2   17.6
FF, 0.77 V, 0 C        ``clk``      10,180      200.4   222.3   253.4   16.9
FF, 0.77 V, 0 C        ``apb_clk``  86          73.5    79.1    85.6    9.0
=====================  ===========  ==========  ======  ======  ======  ======

Times are in ps. ``make insertion-delay`` measures them again from
build/granville_trq/final.odb and final.spef and prints one line per clock and
corner, starting with ``insertion:``. The latest arrivals, 420.7 to
431.9 ps at SS, are the 21 registers of engine 1's rate lookup behind the
two clock buffers that the ECO added for register clock-pin slew; without
them the registers span 353.4 to 412.9 ps at SS and 200.4 to 240.6 ps at
FF. The ECO's other tree changes were threshold swaps to faster cells.
(Release 1.0, run r16: 372.2 to 442.9 ps at SS and 211.7 to 263.2 ps at
FF.)

Resets
------

Both resets are active low. Each is sampled by two flip-flops in every clock
that it reaches, so it is asserted and released synchronously, two or three
cycles of that clock after the pin changes. Every flip-flop behind the
synchronizer resets synchronously, because the scan flip-flop
``SDFHx1_ASAP7_75t_L`` has no asynchronous reset. The clocks must therefore
run while a reset is asserted. ``rst_n`` reaches ``clk`` only. ``apb_rst_n``
reaches ``apb_clk``, and reaches ``clk`` through a third synchronizer for the
``clk`` half of the bridge, so both clocks must run during an APB reset.

=============  ==================  ======================  ====================
Reset          Minimum assertion   Clears                  Keeps
=============  ==================  ======================  ====================
``rst_n``      8 ``clk`` cycles    input, engines,         the contents of the
                                   output, rate control,   six RAMs, both
                                   registers, counters     halves of the APB
                                                           bridge
``apb_rst_n``  4 ``apb_clk``       both halves of the APB  everything else
               cycles              bridge
=============  ==================  ======================  ====================

Inside the block a core reset must last two ``clk`` cycles after its
synchronizer. Every coarse clock gate's enable is a flip-flop that the reset
forces high, so the gate passes an edge only in the second cycle of the reset,
and the flip-flops behind it are cleared then. Synthesis folds each register's
synchronous reset into the enable of its fine gate, so a reset reaches
those registers as the RTL says. Either reset may be asserted
at any time, alone or with the other.

A core reset alone (``rst_n``) does the following. While it is asserted,
``in_ready`` and ``out_valid`` are low, fullness words are dropped, every
clock gate of the ``clk`` domain is open, and every RAM's ``ce_in`` is held
low, so the RAMs keep their contents. Groups inside the block are lost. The
APB bridge is not reset. Its ``clk`` half keeps handshaking and answers every
request that reaches it during the reset with ``apb_pslverr``, without an
access. A transfer that the registers answered before the reset took effect
ends normally with its data. A rate-table command that the reset cuts may or
may not have written its row, so software must rewrite the rate tables after a
core reset. After the reset the input drops beats until one with
``in_first``, and the output starts with beat 0 of a new result, so the
parser and the entropy coder need not be reset with the block.

An APB reset alone (``apb_rst_n``) resets both halves of the bridge and
nothing else. ``apb_pready`` is low while it is asserted, so a transfer on the
bus waits. A transfer that the reset cuts is started again after the reset if
the master keeps ``apb_psel`` and ``apb_penable`` high, so a write can take
effect twice. The registers, the datapath and both streams carry on.

The first cycle in which each port takes a transfer after each reset is
given in the interface specification (Granville-TRQ interface, section
Resets).

Port budgets
------------

The constraints of each mode (constraints/granville_trq.func.sdc and
constraints/granville_trq.shift.sdc) count every port budget from the mean
clock arrival at the block's registers, at each corner. An input delay is
the part of the period that the neighbour and the wire to the pin take, and an
output delay is the part that the wire from the pin and the neighbour's
capture take. The block keeps the rest of the period, less its setup
uncertainty. Every output comes straight from a flip-flop.

====================  ===========================  ===========  =====  =====  =====
Interface             Ports                        Clock        In     Out    Load
====================  ===========================  ===========  =====  =====  =====
group input, west     ``in_valid``, ``in_first``,  ``clk``      500    500    3 fF
                      ``in_data`` in,
                      ``in_ready`` out
group output, east    ``out_ready`` in,            ``clk``      625    625    10 fF
                      ``out_valid``,
                      ``out_first``,
                      ``out_data`` out
fullness, north       ``fullness_valid``,          ``clk``      680    none   none
                      ``fullness_data``
APB, north            ``apb_psel``,                ``apb_clk``  4,500  4,500  5 fF
                      ``apb_penable``,
                      ``apb_pwrite``,
                      ``apb_paddr``,
                      ``apb_pwdata`` in,
                      ``apb_prdata``,
                      ``apb_pready``,
                      ``apb_pslverr`` out
test, south           ``scan_en``, ``scan_mode``,  ``clk``      500    500    5 fF
                      ``scan_in[14:0]`` in,
                      ``scan_out[14:0]`` out
test, south           ``scan_in[15]`` in,          ``apb_clk``  4,000  4,000  5 fF
                      ``scan_out[15]`` out
resets                ``rst_n``, ``apb_rst_n``     ``clk``      500    none   none
====================  ===========================  ===========  =====  =====  =====

Delays are the maximum in ps of the functional mode. Every minimum delay is 0,
and every input is driven by ``BUFx2_ASAP7_75t_R``. The resets are
asynchronous to the block, and each is bound only to reach the first stage of
its synchronizers within 1,250 ps. In scan shift every port has 4,000 ps in
and out of the 10 ns period against its own clock (``apb_clk`` for the APB
ports and chain 15, ``clk`` for every other port), with 10 fF on ``out_*`` and
5 fF on every other output.

The budgets assume the following of the chip and the neighbours:

- The chip's clock tree delivers each neighbour's clock edge at the block's
  mean register arrival (the mean insertion delay under Clocks). The block's
  own port registers of ``clk`` lie within 17.5 ps of that mean at SS in
  the functional mode, and every scan flip-flop, counted as a register of
  ``scan_in`` in shift, within 44.3 ps (run r21, the sign-off command's
  port-register skew; release 1.0, run r16: 44.2 ps). ``make
  port-registers`` gives each port group against the register from which
  the budgets count.
- The parser abuts the west edge. It delivers each input beat to the pins
  within 500 ps of the clock edge, and its capture of ``in_ready`` takes at
  most 500 ps of wire and setup on a load of 3 fF.
- The entropy coder sits across the slice, with 625 ps each way and 10 fF on
  each output.
- The multiplex controller sits mid-chip and delivers a fullness word within
  680 ps.
- The APB fabric takes 4.5 ns each way on ``apb_clk``.
- Because every minimum delay is 0, a neighbour's data may change right at the
  clock edge, and a neighbour must capture the block's outputs with no hold
  time beyond the edge.

Power grid
----------

The block has one supply pair, VDD and VSS, at 0.7 V nominal (0.63 V at SS and
0.77 V at FF). M1 and M2 rails feed the rows, and M5 and M6 straps at a
5.4 um pitch spread the supply. M5 straps over each RAM join its M4 rails, and
M7 straps join M6 to M8. Straps on M8 (horizontal) and M9 (vertical), 1.6 um
wide, carry the supply across the block with one strap of each rail every
10 um.

The supply pins are the 23 VDD and 23 VSS straps on M9, which run from
y = 1.071 to 154.989 um. VDD strap centres are at x = 8.58 + 10 i um and VSS
strap centres at x = 3.58 + 10 i um, for i = 0 to 22. (Release 1.0 had 24
of each, to y = 161.469 um.)

The grid is designed for a flip-chip bump array with each rail on a 50 um
grid and the two rails offset by 25 um in both directions. Each bump lands on
an M9 strap and an M8 strap of its own rail. In block coordinates the bumps
are at the following sites.

====  ====================================  ==============  =====
Rail  x (um)                                y (um)          Bumps
====  ====================================  ==============  =====
VDD   38.58, 88.58, 138.58, 188.58          25, 75, 125     12
VSS   13.58, 63.58, 113.58, 163.58, 213.58  50, 100, 150    15
====  ====================================  ==============  =====

Place every instance unmirrored, with its origin at the same offset from the
chip's bump array as in release 1.0, so that the instances lie a multiple of
50 um apart in x and in y and each meets these sites. An instance placed
otherwise meets other bumps, and its drop must be computed again. The
smaller die loses the VDD column at x = 238.58 um that release 1.0 had over
its output banks. The nearest VDD column is now at x = 188.58 um, 10 um
west of the output banks (x = 198.734 to 231.984 um), and the VSS column at
x = 213.58 um runs over them. Measured along the straps (x plus y), the
farthest corner of each output bank is now 50.8 um from a VDD bump
(17.6 um in release 1.0), about as far as the input RAMs' far corners have
always been (44.9 um), where release 1.0 had its worst VDD drop. Every
macro has a VSS bump over it.

Static IR drop is judged against 3% per rail for the whole supply path.
With the supply held ideal at its 27 sites, the block itself drops 1.31%
on VDD (9.2 mV) and 0.86% on VSS (6.0 mV) (run r21, from the sign-off
command that ``make signoff`` runs), with the worst points at output bank
0's RAM at (215.4, 105.6) um on VDD, under the column that lost its VDD
bump, and at a clock buffer at (132.5, 4.9) um on VSS. That leaves 1.69%
on VDD (11.8 mV at 0.7 V) and 2.14% on VSS for the chip grid, the bumps
and the package. Release 1.0 dropped 1.10% on VDD and 1.04% on VSS at its
30 sites (run r16): release 1.1 uses 0.21 points more of the VDD budget and
0.18 points less of the VSS budget. The drop was computed with the block
drawing 46.9 mW at the workload (run r21), of which 31.8 mW is charged to
the six RAMs, more than the 18 mW that the power table counts for them.

Scan and test mode
------------------

Scan is full. Every flip-flop is an ``SDFHx1_ASAP7_75t_L`` in one of 16 chains,
except the ten flip-flops of the three reset synchronizers and of the two
level synchronizers in the APB bridge. No chain crosses between the clocks.

=======  ===========  ================  =================================
Chain    Clock        Flip-flops (r21)  Pins
=======  ===========  ================  =================================
0 to 14  ``clk``      678 or 679 each   ``scan_in[i]``, ``scan_out[i]``
15       ``apb_clk``  82                ``scan_in[15]``, ``scan_out[15]``
=======  ===========  ================  =================================

Run r21 has 10,256 scan flip-flops, and chains 3, 7, 11 and 14 have 679,
as in runs r11 and r14.
Every stage inverts, because ``SDFHx1_ASAP7_75t_L`` has only an inverted
output, so a chain of odd length delivers its pattern inverted. The chains are
stitched by location after global placement and reordered by clock leaf after
the clock tree. The flow writes their final order, flip-flop by flip-flop, to
build/granville_trq/6_scan_chains.txt.

Hold ``scan_mode`` and ``scan_en`` at 0 in functional use. For a test, raise
``scan_mode`` for the whole test and ``scan_en`` while shifting, and shift
with both clocks at 100 MHz.

- ``scan_mode`` bypasses all three reset synchronizers, so ``rst_n`` and
  ``apb_rst_n`` reach the flip-flops directly, and it holds every RAM's
  ``ce_in`` low.
- ``scan_en`` drives the scan enable of every flip-flop and the test enable of
  every clock gate, so every gate is open while shifting.
- The shift constraints assume that the tester holds ``rst_n`` and
  ``apb_rst_n`` still while it shifts.

Scan shift timing
~~~~~~~~~~~~~~~~~

Time scan shift at the chip with the netlist, the SPEF and
granville_trq.shift.sdc of the hand-off, at SS and at FF. This SDC holds
``scan_mode`` at 1 and leaves ``scan_en`` free. Both clocks have a period of
10 ns, the RAMs are disabled and the resets reach the flip-flops directly, as
in a test. ``scan_en`` has an input delay of 4,000 ps (minimum 0) against
``clk``, and its paths to the ``apb_clk`` registers of chain 15 are bounded
by the 10 ns shift period, input delay included
(``set_max_delay -ignore_clock_latency``), since the tester sets it a whole
period ahead.

Do not hold ``scan_en`` at 1 with ``set_case_analysis``, on the block's port
or on the chip net that drives it. ``scan_en`` is the test enable of all 176
``ICGx1_ASAP7_75t_L`` clock gates. The kit's Liberty gives the gate's rising
clock edge only in an arc without a condition, and OpenSTA disables that arc
when the test enable is a constant 1. Only the falling edge then reaches the
9,769 scan flip-flops behind the gates, so they neither launch nor capture,
and 9,836 of the 10,272 chain links (from ``scan_in`` through each ``SI`` to
``scan_out``) have no setup or hold check. OpenSTA gives no warning beyond
the count of unconstrained endpoints, which was 16,966 with release 1.0's
shift SDC. Release 1.0's sign-off and hand-off shift constraints held
``scan_en`` at 1 and so timed only the ungated registers in shift; release
1.1's hold ``scan_mode`` alone.

With ``scan_en`` free, OpenSTA also times the ``D`` input of each register
and the enable of each gate at the shift period. These functional paths set
the worst slacks below. The chain links and ``scan_en`` are listed apart.

=======  =================  =======  ======  ==========  ==========  =========  =========
Release  Corner             Setup    Hold    Link setup  Link hold   scan_en    scan_en
                                                                     setup      hold
=======  =================  =======  ======  ==========  ==========  =========  =========
1.1      SS, 0.63 V, 100 C  +45.76   +21.49  +5,614.94   +21.49      +3,285.40  +62.03
1.1      FF, 0.77 V, 0 C    +683.51  +8.05   +5,796.23   +9.48       +4,265.83  +27.43
1.2      SS, 0.63 V, 100 C  +17.30   +21.49  +5,614.77   +21.49      +3,284.77  +61.97
1.2      FF, 0.77 V, 0 C    +672.66  +8.12   +5,796.15   +9.66       +4,263.50  +29.20
=======  =================  =======  ======  ==========  ==========  =========  =========

Slacks are the worst in ps, measured by ``make shift-timing``
(scripts/report_shift_timing.tcl) in OpenSTA on the hand-off netlist, SPEF
and shift SDC of runs r21 (release 1.1) and r25 (release 1.2), one
session per corner. Every endpoint is constrained, and the link columns
take the worst of every ``SI`` pin and ``scan_out`` port (10,272 chain
ends in release 1.1, 10,273 in release 1.2). The worst setup at SS is the
same path in both releases: the bridge's ``request_address[1]``
(``apb_clk``) to ``u_regs.response_rdata[15]`` (``clk``), a crossing bounded
by a 1,250 ps maximum delay in both modes. Release 1.2's address decode
adds a load to the inverter on that address bit, and the path arrives
28.5 ps later (runs/r25_release_1_2.rst); its functional-mode slack at SS
is the same +17.3 ps, above the block's worst of +8.1 ps.
Release 1.0's table, measured on run r16 (runs/r16_shift_timing_at_chip.rst),
read setup +7.70 ps and hold +8.73 ps at SS and hold +2.13 ps at FF.

Release 1.2
-----------

Release 1.2 adds the evaluate command (``CTRL`` bit 16) and the ``ID``
revision (bits 7:4, so ``ID`` reads 0x4754_5212), as the interface
specification gives them (section Evaluate command). A rate-table write
command whose RAM write is performed just before a core reset takes effect
ends without ``apb_pslverr`` in release 1.2, where release 1.1 ended it with
an error although the row was written (section Resets). Software that never
sets the bit sees release 1.1's block apart from the ``ID`` read, so read
the revision before you use the command. Ports, pins, outline, bumps,
constraints and port budgets are release 1.1's, and every cell of release
1.1 keeps its place: release 1.2 is an ECO of release 1.1's routed
database (flow/eco_function.tcl), checked against release 1.1's final
database by the sign-off command's frozen check.

The ECO adds 57 cells in free sites, where fill stood, and routes only the
nets that it changes, with every other net held:

=================================  =====  ====================================
Function                           Cells  Masters
=================================  =====  ====================================
address decode (bits 9:1 zero)     2      OR5x2, OR4x2
evaluate strobe, next value        3      AND4x1, NOR3x1, AND2x2
evaluate strobe register           1      SDFHx1_ASAP7_75t_L (``u_regs.evaluate_q``)
evaluate, true polarity            1      INVx1
``ID`` revision in read bit 4      4      INVx1, OR4x1, NOR2x1, OR2x2
compare word select                35     32 AO22x1, INVx2, two BUFx4
segment pick's gate enable         2      NOR2x1, OR2x2
compare stage's valid              3      NOR2x1, AND3x1, OR2x2
rate control's coarse gate enable  1      OR2x2
command answer in a reset          5      INVx1, AOI22x1, NOR2x1, AND3x1, AO21x1
=================================  =====  ====================================

The command answer ORs ``rst & command_done & command_write_q`` into the
register bank's response at its two loads in the bridge, and the fine
clock gate of the response's error and data registers takes ``request``
as its enable, in place of ``(request & ~do_command) | command_done``. The
two address-decode ORs are x2 cells from commit eda0480 on. Run
r25's database, built before it, has them as x1 cells, with the 5-input
OR resized to OR5x2 in place by its timing ECO.

The strobe register sits on the ungated ``clk`` leaf of its nearest
ungated register, and is stitched into chain 3 ahead of
``u_regs.gate_enable_q``, so chain 3 has 680 flip-flops in release 1.2
and the block 10,257 scan flip-flops. The other chains are unchanged.
build/granville_trq_eco/6_scan_chains.txt gives release 1.2's order, and
build/granville_trq_eco/8_function_cells.txt every cell, pin and place
that the ECO changed.

Hand-off views
--------------

``make handoff`` builds the final database if needed and writes the views
below into build/granville_trq/handoff/. The views are built, never committed.

==============================  ==================================  =====================
View                            File                                Corner or mode
==============================  ==================================  =====================
GDS                             granville_trq.gds                   none
LEF abstract                    granville_trq.lef                   none
netlist without physical cells  granville_trq.v                     none
netlist with physical cells     granville_trq_physical.v            none
parasitics                      granville_trq.spef                  one for every corner
SDC                             granville_trq.func.sdc              functional
SDC                             granville_trq.shift.sdc             scan shift
Liberty model                   granville_trq_ss.lib                SS, 0.63 V, 100 C
Liberty model                   granville_trq_ff.lib                FF, 0.77 V, 0 C
==============================  ==================================  =====================

The GDS takes the standard cells from the PDK's GDS. The PDK gives the RAM no
layout, so the GDS carries each RAM's LEF pins and obstructions, and the chip
GDS needs the production RAM in their place. The netlist without physical
cells leaves out the tap and filler cells, for simulation and timing, and the
one with them lists every instance of the layout, for LVS. The PDK has one set
of extraction rules, so one SPEF serves SS and FF.

Both Liberty models are of the functional mode. Each is written in an
OpenROAD session that reads only its own corner, because with both corners
loaded the fast model takes the slow clock-to-output delays. It is written
from the functional constraints with their port driving cells removed, so no
assumed driver is counted into its arcs. The arcs contain the clock insertion
delay from the pin, and the delay of your own clock driver comes on top. The
models hold ``scan_en`` and ``scan_mode`` at 0, so they carry no scan paths.
To time scan shift at the chip, use the netlist, the SPEF and the shift SDC
(see Scan shift timing).

Power
-----

Power is measured at TT (0.7 V, 25 C) on the final netlist with its extracted
parasitics, from the activity of three testbench runs on that netlist: the
sustained rate of one group every 8 cycles (full load), one group every 32
cycles (a quarter of it), and idle with both clocks running and no transfers.
The six RAMs are counted from the specification's figures, 3 mW each at
full load and 0.3 mW idle. The idle part is drawn at every load, and the
other 2.7 mW scales with the RAM's accesses in the load's window against
its accesses at full load. At a quarter of the rate every RAM makes exactly
a quarter of its full-load accesses, so it counts 0.975 mW.
``make check-power`` measures the standard cells again and counts the
accesses of each RAM (runs/r16_power_quarter_rate.rst; release 1.0 counted
0.75 mW a RAM at a quarter of the rate).

==========  ========================  ==========  =======
Load        Standard cells (r21)      Six RAMs    Total
==========  ========================  ==========  =======
full load   25.25 mW                  18.0 mW     43.2 mW
a quarter   8.48 mW                   5.85 mW     14.3 mW
idle        2.65 mW                   1.8 mW      4.5 mW
==========  ========================  ==========  =======

The standard cells draw 33.6% of their full-load power at a
quarter of the rate and 10.5% idle, within the specification's 40% and
15% (release 1.0, run r16: 33.5% and 10.5% of 25.11 mW). Of the
full-load figure, the clock tree takes 7.57 mW, register internal power
6.48 mW, other logic 11.14 mW and leakage 0.06 mW. The
activity comes from a simulation without cell delays, so glitch power is
left out. Power was not measured at SS or FF.

What is estimated
-----------------

The PDK gives ``fakeram7_64x256`` as a typical-only model, with one Liberty
view at 0.7 V and 25 C and no layout. Every figure that rests on it is an
estimate:

- the power of the RAMs, which are counted at budget figures and not from a
  model, and with it the power totals and the static IR drop
- the timing of the RAM paths in the SS and FF models (clock to read data, and
  the setup and hold of address, write data and enables), which use the
  typical view at both corners
- the RAM shapes in the GDS

For this reason the constraints derate the RAM cells by 10%, in place of the
5% of the standard cells.
