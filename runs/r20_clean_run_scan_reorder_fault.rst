r20: release 1.1's clean run, and the two faults that its sign-off found
=========================================================================

Run r20 is ``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` in a fresh
clone of commit bacca51 with an empty build folder, alone on a new machine
of the same kind (15 cores, 47 GB). It is release 1.1's first clean run
from synthesis to sign-off. It built every stage, and the sign-off command
ended with SIGNOFF FAIL: 20 checks passed, and ``gatesim``, ``equiv``,
``rtl``, ``power``, ``ir``, ``routing`` and ``lvs`` failed. Two faults of
the flow explain all seven; both are fixed on main (752c1d1 and
e65161b), and release 1.1 is not signed off.

Stage by stage
--------------

This machine is about three times as fast as the one of runs r14 to r19:
synthesis to the tree took 16 minutes (about an hour before).

===================  ==========  ================================================
Stage                Time        Result
===================  ==========  ================================================
synthesis            100 s       81,697 cells, the same 1_synth.v as r14 and r19
floorplan            17 s        55.97% of the core of 230.904 x 153.900 um
placement            145 s       83,785 cells
tree                 524 s       hold before repair -43.3 ps at FF (as r19);
                                 2,399 hold cells (RSZ-0032)
global route         927 s       setup -127.2, -7.1, -2.5 ps after the first,
                                 second and third route; hold +5.7 ps;
                                 193 and 23 hold cells; no overflow
                                 (M2 54.2%)
detailed route       6,980 s     0 markers after 9 iterations; 34.1 GB peak
fill, extraction     146 s       setup -16.2 ps at SS, hold +0.9 ps at FF
timing ECO           about 50 m  setup +6.9 ps, hold +5.2 ps; one short left
                                 open (below)
finish, sign-off,    about 40 m  SIGNOFF FAIL; own checks 5 of 6
own checks
===================  ==========  ================================================

Detailed route, against r19 on the older machine (same netlist and
outline; r20's global route had the third repair of 98bc977)::

    [INFO DRT-0199]   Number of violations = 24413.
    [INFO DRT-0267] cpu time = 03:07:40, elapsed time = 00:24:21, memory = 27416.25 (MB), peak = 28788.64 (MB)
    [INFO DRT-0199]   Number of violations = 3719.
    [INFO DRT-0267] cpu time = 04:38:34, elapsed time = 00:36:02, memory = 29979.52 (MB), peak = 33324.29 (MB)
    [INFO DRT-0199]   Number of violations = 2600.
    [INFO DRT-0199]   Number of violations = 60.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 13:40:12, elapsed time = 01:51:43, memory = 29789.11 (MB), peak = 33324.29 (MB)

(r19: 24,497, 3,648 and 2,594 after the first three iterations in 48, 71
and 54 minutes.) The first iterations carry about as many markers as
release 1.0's (r14: 25,555, 3,872, 2,903), and the route ended clean.

Hold cells
----------

Counted by instance name in the final netlist: 2,615 hold cells, 2,521
HB4xp67 and 94 BUFx2 (2,399 at the tree, 193 and 23 at global route),
against release 1.0's 6,334 BUFx2 (r14: 6,099 and 235). That is 59% fewer,
and 215 more than the expectation written before the tree's first trial
(runs/r19_scratch_route.rst).

The ECO
-------

The ECO's first round swapped 12 clock buffers to SLVT and added two clock
buffers for 21 register clock pins over 64 ps at SS, in front of engine 1's
rate lookup (8 cells added, 1 resized, 14 nets to route). It ended at setup
+7.0 ps at SS and hold +5.4 ps at FF in its own session. The router's checker
passes then found a marker on a changed net each time::

    eco_route: checker: 229 markers in 2 boxes around 18 changed nets, 25 on a changed net's shapes, naming 25 nets
    eco: pass 2, 9 changed nets routed again around 25 obstructions: ...
    eco_route: checker: 205 markers in 2 boxes around 18 changed nets, 1 on a changed net's shapes, naming 2 nets
    eco: pass 3, 1 changed nets routed again around 1 obstructions: eco_clock_net6297
    eco_route: checker: 205 markers in 2 boxes around 18 changed nets, 1 on a changed net's shapes, naming 2 nets
    eco: open: 1 markers on the changed nets' shapes remain after 3 passes (...); the DRC draws judge them

The marker is a short on M2 between the ECO's clock net ``eco_clock_net6297``
and the held net ``_032383_`` beside a sink's pin, at (85.293, 54.045) um.
The router, which sees every held net as fixed special wires, left it after
the second pass and again after the third, which routed the clock net alone
around it. Each pass took 18 to 21 minutes, most of it in 64 router
iterations that could not remove the one violation.

Sign-off
--------

The sign-off command's verdict on r20's final database::

    FAIL  equiv        5 of 6 items passed, 321 s
            fail registers: 224 of 10266 registers' next states differ from the synthesised netlist: g_engine[1].u_engine.u_trellis.path_cost[100], ...
    FAIL  gatesim      11 of 22 items passed, 456 s
            fail final/test=workload: ... group 1 (engine 1) beat 0: ... pos 1 exp -91 got -92
    ERROR power        0 of 1 items passed, 426 s
    ERROR ir           0 of 1 items passed, 426 s
    FAIL  lvs          6 of 7 items passed, 468 s
            fail shorts: 1 shorts: _032383_ to eco_clock_net6297
    PASS  slack        36 of 36 items passed, 492 s
    FAIL  rtl          5 of 6 items passed, 896 s
    PASS  drc          3 of 3 items passed, 913 s
    PASS  clocks       16 of 16 items passed, 1095 s
    FAIL  routing      4 of 6 items passed, 1312 s
            fail shorts: 1 shorts: _032383_ to eco_clock_net6297 on M2 at 85.293 54.045 um
    SIGNOFF FAIL granville_trq (not signed off): 20 passed; failed: gatesim, equiv, rtl, routing, power, ir, lvs; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(Lines of the other passing checks left out. The lock check was not
applicable because the clone had no lock beside it; CI runs it.) The power
and IR checks could not run because their workload bench fails on the final
netlist. The own checks passed five of six (reset X, scan shift 16 of 16
chains, SLVT 1.46%, utilization 61.77%, clock tree in both modes at three
corners); the power check failed for the same bench failures.

Figures of this database, which is not signed off and whose netlist is
wrong in one connection, for comparison only: setup +6.9 ps at SS and hold
+5.2 ps at FF in both modes; clock skew 76.9 ps; port-register skew
41.3 ps (release 1.0: 44.2 ps); register clock-pin slew 49.4 ps at TT;
90,497 cells and 61.77% of the core at the end (release 1.0: 93,769 and
57.24%); 667,834 um of wire. The default DRC draw ran the deck on 77 of
the die's 384 windows and judged no marker. The worst setup path at SS runs
from engine 1's ``booth_one_q8[6]`` to ``weighted_carry_q9[38]``
(+6.9 ps); the sign-off report's five worst ``clk`` paths (+6.9 to
+14.7 ps) hold no port path, so the ``out_ready`` to ``sent_seq`` path of
release 1.0's rebuild (+10.0 ps there) kept more than 14.7 ps here, and the
RTL was not changed for it.

Port registers
--------------

``make port-registers`` (27381b9) run on r20's final database and SPEF,
a session per corner, gives each port group's registers against the
register clock pin that ``at_mean_arrival`` picks, from which the port
budgets count (mid arrival in ps; ``from_ref`` is the group's mean minus
the reference)::

    SS: clk reference g_engine[1].u_engine.u_quantizer.weighted_sum_q9[25]/CLK, mid arrival 387.3 ps
    group clock          regs    min_ps   mean_ps    max_ps  from_ref   max_off
    apb apb_clk            80     127.8     138.7     149.2      -7.6      18.5
    fullness clk           33     372.2     377.5     384.9      -9.8      15.1
    input clk             135     369.0     379.4     386.4      -7.9      18.2
    output clk            116     377.5     382.5     391.3      -4.8       9.8
    scan clk               30     373.5     387.1     405.6      -0.2      18.3
    FF: clk reference g_engine[0].u_engine.u_quantizer.distortion_zero[0]/CLK, mid arrival 221.8 ps
    input clk             135     213.8     218.3     222.5      -3.5       8.0
    output clk            116     213.9     218.9     223.7      -2.9       7.9
    scan clk               30     212.3     222.0     236.0      +0.2      14.2

No port register is on a leaf of release 1.0's kind: there,
``in_data[106]``'s register arrived 60.4 ps after the reference at FF,
behind a balancing delay buffer between its leaf and its registers and an
ECO clock buffer. Release 1.1 delays a leaf in front of its buffer, and
r20's two ECO clock buffers drive registers of engine 1's rate lookup, not
port registers. The port registers were not moved to a leaf of their own;
the farthest is 18.5 ps from its clock's reference at SS and 14.2 ps at FF,
and the sign-off command's port-register skew is 41.3 ps against 62.5 ps.

Fault 1: the scan reorder rewired engine 1's trellis
----------------------------------------------------

The sign-off command's equivalence check (``signoff run --only equiv``
with the stage database in place of the final one, in a scratch
configuration outside the repository) placed the fault:

==========================  ==================
Database                    equiv
==========================  ==================
4_stitched.odb              PASS, 6 of 6
5_place.odb                 PASS, 6 of 6
6_cts.odb                   FAIL, 224 registers
7_grt.odb                   FAIL, 224 registers
==========================  ==================

The tree stage was run again in a scratch folder from r20's placed
database with a database written after each of its steps: after the tree
and the RAM clock buffers PASS, after the branch balancing PASS, after the
scan reorder FAIL. A netlist comparison of the last two showed 14 scan_out
buffers and two repair buffers with a new input. ``scan_out_load`` walks
back from a scan_out port through buffers to the net of the chain's last
flip-flop, and the restitch moves the pin that it returns to the new last
flip-flop. For ``scan_out[12]`` the walk went through ``rebuffer1937``, a
repair buffer of placement on ``path_cost[92]``'s output, which also fed
two XNOR gates of engine 1's trellis; moving its input to the new last
flip-flop (engine 0's ``rate_sum[2]``) rewired the trellis. Release 1.0's
placement had no such buffer on a chain's end, and its final database
passed the same check.

Fix (752c1d1): the walk stops at the first net that drives other logic and
moves the pin toward the port on it, and a check after the restitch stops
the flow if any net between a scan_out port and its chain's last flip-flop
drives other logic. With the old walk on r20's placed database the check
stopped the tree stage::

    ERROR: scan_out[12]: net net1920 on the way back to the chain's last flip-flop drives other logic

With the new walk it printed ``cts: 16 scan_out paths carry their chains
alone``, the stage ended with the same slack as r20's (setup 0.0 ps, hold
+9.0 ps, 2,399 hold cells), and its database passed the sign-off
command's equivalence check (6 of 6).

Fault 2: the ECO's checker passes cannot move held nets
-------------------------------------------------------

The ECO holds every net that it did not change as special wires, so a
changed net whose way is blocked by a held net can only be rerouted around
it. The checker passes now route, from the third pass on, the held nets
that a marker names together with the changed net, and add them to the
changed nets, so that later checks count them too; ``ECO_DRC_PASSES`` is 5.
On a copy of r20's ECO database (after its third pass), that rule's third
pass routed ``eco_clock_net6297`` and ``_032383_`` together, and the next
check was clean (e65161b)::

    eco: pass 3, 1 held nets named with the changed nets join them: _032383_
    eco: pass 3, 2 nets routed again around 1 obstructions: eco_clock_net6297 _032383_
    eco: pass 3; setup 6.9 ps at SS, hold 5.2 ps at FF, 0 pins over their slew limit, 0 register clock pins over 64 ps at SS
    eco_route: checker: 222 markers in 2 boxes around 19 changed nets, 0 on a changed net's shapes, naming 0 nets
    eco: pass 4, no marker on the changed nets' shapes

The finish stage's script and GDS stream were then run on that copy, and
the sign-off command's routing and LVS checks on its final database and
GDS (``--only routing,lvs``, in a scratch configuration) passed::

    PASS  lvs          7 of 7 items passed, 176 s
    PASS  routing      6 of 6 items passed, 590 s

A wider rule, every net with a pin on a cell within 1 um of a
marker, was tried first on a copy of r20's ECO database: the router ended
each pass with no violation, but each check found a corner-spacing marker
between a rerouted net and a held one, and the set grew from 38 to 45 to
115 nets in three passes; it was stopped.

What was not run
----------------

``make handoff``, the DRC draws with seeds 1 to 5, ``make
insertion-delay``, ``make port-registers`` and the release run were not
run on r20, since its final database is not signed off. The run after
the fixes (r21, a clean clone of e65161b) was started after them and had
not reached the ECO when this record was written.
