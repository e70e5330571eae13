r21: release 1.1's second clean run, and the ECO fix stage
==========================================================

Run r21 is ``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` in a fresh
clone of commit e65161b with an empty build folder, on the machine of
run r20 (15 cores, 47 GB), alone up to the sign-off command's verdict. It carries both fixes of run r20's faults
(752c1d1, the scan reorder; e65161b, the ECO's checker passes). Its ECO's
checker passes ended with two markers open, so the run was stopped after
the ECO, a new stage was added (fa7496c, flow/eco_fix.tcl), the clone was
brought to that commit, and ``make eco-fix`` and then ``make signoff
SIGNOFF_ARGS=--record NUM_THREADS=8`` ran from the ECO's database on:
every stage before it was up to date, since none of its inputs changed.
The sign-off command ended with SIGNOFF PASS (27 checks), and all six own
checks passed: ``make signoff: flow, signoff and own checks passed``.

Stage by stage
--------------

The session in which r21 started ended during the detailed route; the
make was started again in the same clone and went on from the global
route's database.

===================  ==========  ================================================
Stage                Time        Result
===================  ==========  ================================================
synthesis            130 s       81,697 cells, the same 1_synth.v as r20
floorplan            23 s        55.97% of the core of 230.904 x 153.900 um
placement            175 s       with scan swap, global placement and
                                 stitching before it (101 s)
tree                 649 s       2,399 hold cells; 16 scan_out paths carry
                                 their chains alone; setup 0.0 ps, hold
                                 +9.0 ps; the database passes the sign-off
                                 command's equivalence check (6 of 6)
global route         1,181 s     setup -131.3, -1.6, -1.6 ps after the first,
                                 second and third route; hold +7.0 ps;
                                 171 and 41 hold cells; no overflow
                                 (M2 54.2%)
detailed route       6,948 s     0 markers after 7 iterations; 32.4 GB peak
fill, extraction     249 s       setup +8.4 ps at SS, hold -1.1 ps at FF
timing ECO           1,986 s     setup +8.1 ps, hold +7.9 ps
checker passes       about 80 m  five passes; two markers left open (below)
ECO fix              582 s       one pass; the markers closed
finish               284 s       final database, models, pictures, GDS
sign-off command     27 m        SIGNOFF PASS, 27 checks
own checks           29 m        6 of 6, beside the hand-off, two DRC
                                 draws and the release run
===================  ==========  ================================================

Detailed route, against r20 (same netlist and outline)::

    [INFO DRT-0199]   Number of violations = 24395.
    [INFO DRT-0267] cpu time = 03:11:12, elapsed time = 00:24:47, memory = 26863.09 (MB), peak = 28630.13 (MB)
    [INFO DRT-0199]   Number of violations = 3654.
    [INFO DRT-0267] cpu time = 04:39:26, elapsed time = 00:36:18, memory = 29543.09 (MB), peak = 32382.97 (MB)
    [INFO DRT-0199]   Number of violations = 2863.
    [INFO DRT-0199]   Number of violations = 41.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 13:48:30, elapsed time = 01:50:51, memory = 28765.01 (MB), peak = 32382.97 (MB)

(r20: 24,413, 3,719, 2,600, 60, 5 and 0 after 9 iterations in 1.86 h.)
The routed database before the ECO read setup +8.4 ps at SS and hold
-1.1 ps at FF (r20: -16.2 and +0.9 ps): the two routes of one netlist
differ by 24.6 ps in setup and 2.0 ps in hold.

Hold cells
----------

Counted by instance name in the final netlist: 2,668 hold cells, 2,517
HB4xp67 and 151 BUFx2 (2,399 at the tree, 171 and 41 at global route, 57
at the ECO), against release 1.0's 6,334 BUFx2: 58% fewer. r20 had 2,615.

The ECO
-------

The ECO's swaps took 15 cells to SLVT (two clock buffers of engine 1's
rate lookup for slew, the rest clock buffers for hold), and its new cells
were two clock buffers for 21 register clock pins over 64 ps at SS in
front of engine 1's rate lookup, 57 BUFx2 hold buffers and 3 slew
buffers: 62 cells and 122 nets to route. Its routed round ended at setup
+8.1 ps at SS and hold +7.9 ps at FF in its own session.

The checker passes then ran as follows (markers on a changed net's shapes;
from the third pass the held nets that they name join the changed nets)::

    eco_route: checker: 838 markers in 4 boxes around 126 changed nets, 35 on a changed net's shapes, naming 45 nets
    eco: pass 2, 23 nets routed again around 35 obstructions: ...
    eco_route: checker: 808 markers in 4 boxes around 126 changed nets, 5 on a changed net's shapes, naming 10 nets
    eco: pass 3, 10 nets routed again around 5 obstructions: _033554_ _018260_ net6353 net6352 net6354 _042619_ net5149 _000914_ _058510_ _037618_
    eco_route: checker: 908 markers in 2 boxes around 131 changed nets, 4 on a changed net's shapes, naming 8 nets
    eco: pass 4, 8 nets routed again around 4 obstructions: _033554_ _018260_ net6353 net6352 _042630_ _025834_ _002019_ _068289_
    eco_route: checker: 906 markers in 2 boxes around 135 changed nets, 2 on a changed net's shapes, naming 4 nets
    eco: pass 5, 4 nets routed again around 2 obstructions: _002019_ _068289_ _000611_ _070848_
    eco_route: checker: 906 markers in 2 boxes around 137 changed nets, 2 on a changed net's shapes, naming 3 nets
    eco: open: 2 markers on the changed nets' shapes remain after 5 passes (build/granville_trq/reports/eco_check_drc_pass6.rpt); the DRC draws judge them

The markers moved from net to net. The hold buffer net ``net6353`` (2
pins) was shorted on M2 to the held net ``_000914_`` at its sink's pin;
routed together, it then shorted ``_002019_``; ``_002019_`` (10 pins),
routed in its turn, made a corner-spacing marker on M3 with ``_000611_``.
On the other side ``net6352``'s short to ``_068289_`` led to ``_070848_``
(11 pins), which, routed for a corner-spacing marker, made two new ones
31 um apart along its path (M3, at (70.290, 77.554) and (101.862,
73.229) um, with ``_068441_`` and ``_044121_``). The sign-off command's
routing check fails on such markers (run r15), so the run was stopped
there.

Each pass took 11 to 28 minutes, and the checker's session on the boxes
around the changed nets peaked at 45.5 GB of the machine's 47 GB (r20's,
around 18 nets in two boxes: 20.1 GB). The boxes grow with the spread of
the changed nets, and this run's hold buffers are spread over the core.

The ECO fix stage
-----------------

The router draws its wires without the corner rule against the held nets'
special wires (run r15), so each net that it draws again can make such a
marker anywhere on its path, and a net of many pins has a long path. The
new stage (fa7496c, flow/eco_fix.tcl) runs only when the checker passes
end open. It works on a copy of the ECO's database in a folder of its own,
so that it starts from the same database whenever it runs again, and in
each pass it routes, for a marker that is not a short, only the net of
fewer pins of the two, around an obstruction 50 nm beyond the marker on
its layer, and both nets of a short (in run r20 a short stayed through two
passes with one of its nets routed). Its first check covers every changed
net; a later check covers the nets that the pass before it routed, since
only their shapes changed. On r21::

    eco_route: checker: 906 markers in 2 boxes around 137 changed nets, 2 on a changed net's shapes, naming 3 nets
    eco_fix: pass 1, Corner Spacing on M3 at (70.2900, 77.5540) between _068441_ (4 pins), _070848_ (11 pins); routed again: _068441_
    eco_fix: pass 1, Corner Spacing on M3 at (101.8620, 73.2290) between _044121_ (2 pins), _070848_ (11 pins); routed again: _044121_
    eco_fix: pass 1, 2 nets routed again around 2 obstructions: _068441_ _044121_
    eco_fix: pass 1; setup 8.1 ps at SS, hold 8.0 ps at FF, 0 pins over their slew limit, 0 register clock pins over 64 ps at SS
    eco_route: checker: 7 markers in 2 boxes around 2 changed nets, 0 on a changed net's shapes, naming 0 nets
    eco_fix: pass 2, no marker on the checked nets' shapes

The first pass took 518 s (its check of the whole set of changed nets
again peaked at 45.5 GB), the second 64 s and 2.4 GB. The ECO stage's
inputs did not change, so it did not run again.

Sign-off
--------

The sign-off command's verdict on r21's final database in ``make
signoff``::

    PASS  size         2 of 2 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  mutants      2 of 2 items passed, 335 s
    PASS  lvs          7 of 7 items passed, 402 s
    PASS  electrical   13 of 13 items passed, 487 s
    PASS  slack        36 of 36 items passed, 494 s
    PASS  power        4 of 4 items passed, 595 s
    PASS  gatesim      22 of 22 items passed, 706 s
    PASS  drc          3 of 3 items passed, 817 s
    PASS  rtl          7 of 7 items passed, 983 s
    PASS  ir           2 of 2 items passed, 997 s
    PASS  clocks       16 of 16 items passed, 1095 s
    PASS  routing      6 of 6 items passed, 1274 s
    SIGNOFF PASS granville_trq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(Lines of the other 14 passing checks left out; each passed. The lock
check was not applicable because the clone had no lock beside it; CI runs
it.) ``SIGNOFF_ARGS=--record`` wrote runs/signoff.csv, committed with this
record.

Figures of the final database, from the sign-off command's report:

- setup +8.12 ps at SS (engine 1's ``booth_one_q8[2]`` to
  ``weighted_sum_q9[23]``), hold +8.05 ps at FF, both modes; shift setup
  +45.8 ps at SS. The ``out_ready`` path of release 1.0's rebuild is not
  the worst path, and the RTL was not changed.
- worst data slew 244.5 ps at SS (``_115607_/A``), under the repairs'
  target of 250 ps; register clock-pin slew 51.5 ps at TT.
- port-register skew: 17.5 ps for ``clk`` at SS in the functional mode,
  44.3 ps in shift mode, where every scan flip-flop counts as a register
  of ``scan_in`` (release 1.0: 44.2 ps).
- static IR drop 1.31% on VDD (9.16 mV, at output bank 0's RAM, (215.4,
  105.6) um) and 0.86% on VSS (5.99 mV, at clkload379, (132.5, 4.9) um),
  against release 1.0's 1.10% and 1.04%.
- power at the workload 46.87 mW at TT, of which the six RAMs 31.82 mW.
- 90,569 placed cells, 61.78% of the core, 668,293 um of wire, 974,753
  vias; the default DRC draw ran the deck on 77 of the die's 384 windows
  and judged no marker.

Own checks: reset X (0 unknown outputs), scan shift 16 of 16 chains, SLVT
1.48%, utilization 61.78%, clock tree in both modes at three corners, and
power: idle 10.5% and a quarter 33.6% of 25.25 mW at full load (limits 15%
and 40%), 43.2, 14.3 and 4.5 mW with the six RAMs counted from their
accesses.

Clock tree (own clock-tree check, mid arrival at register clock pins)::

    clock_tree func ss: clk register mid arrival 353.4 to 412.9 ps, skew 59.5 ps (in leaf 7.7, between leaves 32.3, between branches 39.6)
    clock_tree func ss: clk macro mid arrival 380.3 to 409.7 ps, 6 pins
    clock_tree func ss: clk register below 2 ECO clock buffers, mid arrival 420.7 to 431.9 ps, 21 pins
    clock_tree func ff: clk register mid arrival 200.4 to 240.6 ps, skew 40.2 ps (in leaf 7.9, between leaves 18.8, between branches 24.1)
    clock_tree func ff: clk register below 2 ECO clock buffers, mid arrival 246.1 to 253.4 ps, 21 pins

``make insertion-delay``::

    insertion: ss     clk           10180      39.1    353.4    387.6    431.9
    insertion: ss     apb_clk          86      17.6    127.7    138.0    149.2
    insertion: ff     clk           10180      16.9    200.4    222.3    253.4
    insertion: ff     apb_clk          86       9.0     73.5     79.1     85.6

``make port-registers`` (mid arrival in ps; ``from_ref`` is the group's
mean minus the reference from which the port budgets count)::

    port: clk reference g_engine[1].u_engine.u_quantizer.down_odd_q[10]/CLK, mid arrival 387.6 ps; register mean 387.5 ps
    port: group clock          regs    min_ps   mean_ps    max_ps  from_ref   max_off
    port: apb apb_clk            80     127.7     138.7     149.2      -7.7      18.7
    port: fullness clk           33     372.3     377.5     385.1     -10.1      15.3
    port: input clk             135     370.1     380.2     386.5      -7.3      17.5
    port: output clk            116     378.8     383.6     390.9      -4.0       8.8
    port: scan clk               30     376.1     387.7     402.1      +0.1      14.6
    port: farthest port register 18.7 ps from its clock's reference
    (FF: farthest 13.8 ps)

Hand-off
--------

``make handoff NUM_THREADS=8`` after ``make signoff`` wrote the nine views
in 3.4 minutes and read each back, with exit 0::

    handoff: lef pins against pins_release_1_0.txt: 165 in place, 247 moved with the north or east edge only, 2 moved along their edge
    handoff: lef moved scan_in[14] south edge, M5 at 223.308 um, was M5 at 232.668 um
    handoff: lef moved scan_out[14] south edge, M5 at 225.276 um, was M5 at 234.684 um
    handoff: shift SDC at SS: 0 unconstrained endpoints, 10272 of 10272 chain links timed in 16 chains, worst link setup +5614.94 ps and hold +21.49 ps
    handoff: sdc func granville_trq.func.sdc: clocks clk 1250 ps, apb_clk 10000 ps, check_setup clean, 0 unconstrained endpoints, worst setup +8.12 ps and hold +21.49 ps at SS
    handoff: gds granville_trq.gds: top cell granville_trq, 233.064 x 156.060 um as the LEF, 177 cells below it, 1558466 instances of which 6 fakeram7_64x256, 416 pin labels inside their LEF pins
    handoff: liberty ss in a wrapper, worst against clk: clock to output 711.4 ps, setup 186.1 ps, hold 257.5 ps
    handoff: liberty ff in a wrapper, worst against clk: clock to output 384.0 ps, setup 49.0 ps, hold 159.2 ps
    handoff: manifest lists 9 views and 2 estimates

The manifest names the final database's commit as "fa7496c with local
changes": the one local change in the clone was runs/signoff.csv, written
by ``--record``.

DRC draws
---------

``signoff run signoff/granville_trq.toml --only drc --seed N --out
build/signoff/drc21_seedN -j 4`` on the final GDS, two or three at a
time::

    --seed 1: PASS, 0 markers judged (54,686 in 17 of the stock rules)
    --seed 2: PASS, 0 markers judged (52,847 in 16 of the stock rules)
    --seed 3: PASS, 0 markers judged (55,428 in 17 of the stock rules)
    --seed 4: PASS, 0 markers judged (53,717 in 17 of the stock rules)
    --seed 5: PASS, 0 markers judged (54,677 in 17 of the stock rules)

Each draw ran the deck on 77 of the die's 384 windows, other windows at
each seed, and also compared the GDS with the database (0 wires, vias or
pins missing, 0 cells differing).

Release run
-----------

After ``make signoff`` and ``make handoff``, ``signoff run
signoff/granville_trq.toml --release --out build/signoff/release`` ran from
12:55 to 13:26 in the same clone, beside the own checks and the DRC draws.
With ``--release`` the mutant and coverage bars count the design's own
bench alone, and the record check compares the figures with runs/signoff.csv
as ``--record`` wrote it::

    PASS  lvs          7 of 7 items passed, 615 s
    PASS  slack        36 of 36 items passed, 937 s
    PASS  rtl          7 of 7 items passed, 962 s
    PASS  mutants      2 of 2 items passed, 998 s
    PASS  gatesim      22 of 22 items passed, 1160 s
    PASS  drc          3 of 3 items passed, 1417 s
    PASS  power        4 of 4 items passed, 1450 s
    PASS  clocks       16 of 16 items passed, 1713 s
    PASS  ir           2 of 2 items passed, 1808 s
    PASS  routing      6 of 6 items passed, 1896 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS granville_trq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

(Lines of the other 17 passing checks left out; each passed.) Mutants by
the design's own bench: 27 of 30 (90%, bar 85%; 2 others proved
equivalent, 1 set aside) and 19 of 20 in control logic (95%, bar 70%),
as in release 1.0; lines 100% (845 of 845) and branches 99.8% (409 of
410; not rtl/trq_trellis.sv line 67). The survivors, listed by the check
and not given a test here, since the bench is part of the lock:

- rtl/trq_apb_bridge.sv:183, ``u_bridge.core_state_q[0]`` stuck at 1 in
  ``core_state_q != CORE_IDLE`` (``access_active``)
- rtl/trq_input.sv:386, ``u_input.expect_q[1]`` stuck at 0 in
  ``expect_q == EXPECT_HEADER`` (``input_empty``)
- rtl/trq_output.sv:135, the bank-select condition of ``bank_write_row``
  inverted
- rtl/trq_engine.sv:203 (control), ``rt_valid || row_read`` stuck at 1 in
  engine 1's ``ram_enable``

What is left
------------

Nothing of the sign-off. Noticed and not worked on: the checker passes'
rule moves markers outward along longer nets (the ECO fix closes what they
leave, but the passes were not changed); the checker's session on boxes
around widely spread changed nets needs 45.5 GB of the machine's 47 GB;
the run's make ran at two commits (e65161b up to the ECO, fa7496c from the
ECO fix), with no input of an earlier stage changed; the shift-timing
table of the integration notes was not measured again on this database.


