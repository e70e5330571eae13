r16: the ECO's checker passes in sessions of their own
======================================================

Run r16 continues run r14's routed database (8_route.odb and its
parasitics, built from a clean checkout; runs/r14_clean_checkout_fine_gates.rst)
with ``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` at commit
7c8cd78, in the same build folder as runs r14 and r15. The stamps hash
their inputs' content, and no input of synthesis through detailed route
changed after r14, so only the stages from the timing ECO on ran again.

What changed after r15
----------------------

Run r15 failed sign-off on three corner-to-corner spacing markers on M3
(rule ``M3.S.6``, 20 nm), each between engine 1's clock leaf
``clknet_3_0__leaf_g_engine[1].u_engine.gated_clk``, which the ECO routed
again around a new clock buffer, and a net that the ECO held
(runs/r15_eco_route_of_changed_nets.rst). The detailed router does not apply
the corner rule between its wires and special wires, and the ECO holds
every net that it does not change as special wires. The router's checker,
on a saved copy in a session of its own, finds the three. A second route
in the ECO's own session failed, because the router keeps the design that
it read in its first call of a session.

Commit 7c8cd78 moves the checker and the second route out of the ECO's
session. flow/eco.tcl routes the changed nets once per round and writes
their names to 8_eco_changed.txt. The eco stage of flow/backend.mk then
runs flow/eco_drc.tcl as a session of its own for each pass, up to
``ECO_DRC_PASSES`` (3) routes in all. Each pass reads 8_eco.odb, runs the
checker around the changed nets on a saved copy (flow/eco_check_drc.tcl),
and either ends (``clean``: no marker on a changed net's shapes; ``open``:
no pass left), or routes the changed nets named in a marker again with
every other net held and an obstruction 50 nm around each marker's box on
its layer, then saves and extracts the database for the next pass.

Trial on run r15's final ECO database (8_eco.odb of a0ad854; scripts kept
outside the repository), which is the bad input for the pass's check:

- Pass 2 found the same 3 markers on the changed nets' shapes (35 in its
  two boxes, 32 of them among held nets alone, as in r15), routed the clock
  leaf alone around three obstructions with 94,719 nets held, and checked
  every held wire against its size before: unchanged. 479 s, 8.5 GB.
- Pass 3, a fresh session on pass 2's saved database: 32 markers in the two
  boxes, 0 on a changed net's shapes; status ``clean``.

The ECO
-------

The ECO's first session ran as in r15 (its steps are unchanged up to the
route): 10 threshold-voltage swaps, the two clock buffers
(``eco_clock_net9597``, 5 sinks of engine 1's clock leaf, and
``eco_clock_net9598``, 10 sinks of ``clock_delay_net2256``), and 4 nets
routed with 0 router markers, 559 s and 10.3 GB. Then the passes::

    eco_route: checker: 35 markers in 2 boxes around 4 changed nets, 3 on a changed net's shapes, naming 4 nets
    eco_route: 94719 nets held with 1782786 shapes, 1 nets to route
    eco: pass 2, 1 changed nets routed again around 3 obstructions: {clknet_3_0__leaf_g_engine\[1\].u_engine.gated_clk}
    eco_route: 94719 nets released, 94241 wires restored
    eco_route: 94720 signal nets checked, held wires unchanged, every net of two pins or more routed, 1 routed again
    eco: pass 2; setup 7.5 ps at SS, hold 0.3 ps at FF, 0 pins over their slew limit, 0 register clock pins over 64 ps at SS
    eco pass 2 470.89 s 8465792 kB
    eco_route: checker: 32 markers in 2 boxes around 4 changed nets, 0 on a changed net's shapes, naming 0 nets
    eco: pass 3, no marker on the changed nets' shapes
    eco pass 3 126.66 s 5193892 kB

The router's own count in pass 2 went from 1 marker to 0 in its second
iteration (reports/eco_drc_pass2.rpt is empty). The timing in the flow's
session is what it was after the first route: setup +7.5 ps at SS, hold
+0.3 ps at FF.

Sign-off
--------

``make signoff`` ran the finish stage and the whole sign-off command on the
final database (``--record``; runs/signoff.csv came out with the same
figures as r15's) in about 38 minutes, from the end of the finish stage
at 13:34 to the report at 14:12 (machine clock)::

    PASS  lvs          7 of 7 items passed, 698 s
    PASS  slack        36 of 36 items passed, 930 s
    PASS  drc          3 of 3 items passed, 1211 s
    PASS  ir           2 of 2 items passed, 1359 s
    PASS  clocks       16 of 16 items passed, 1687 s
    FAIL  routing      6 of 7 items passed, 2244 s
            fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row granville_trq:routing:rules/Corner_Spacing/M3: remove the row
    SIGNOFF FAIL granville_trq (not signed off): 26 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(Lines of the other 21 passing checks left out.) The router's checker on
the final database found no marker in any rule: the only failure is the
row of signoff/pending that r15 left, under which nothing fails any more.
The row was removed (2e28a16), and ``make signoff`` ran again as run r17
below. The figures, against r15's:

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r16
   * - router's checker (routing)
     - 3 corner-spacing markers on M3 (fails)
     - 0 markers
   * - register clock-pin slew at TT, worst
     - 54.8 ps
     - 54.6 ps at g_engine[1].u_engine.u_rate_lookup.valid_q[1]/CLK, 0 of 10,266 over 60 ps
   * - setup, worst (SS, both modes)
     - +7.7 ps
     - +7.7 ps
   * - hold, worst (FF, both modes)
     - +1.8 ps
     - +1.8 ps
   * - port-register skew, ``clk`` at SS (limit 62.5 ps)
     - 44.2 ps
     - 44.2 ps
   * - static IR drop, VDD
     - 1.10%
     - 1.10% (7.7 mV)
   * - power at the workload, TT
     - 46.8 mW
     - 46.8 mW (clock 5.07 mW)
   * - wire length
     - 680,309 um
     - 680,309 um
   * - cells (final), cell area, utilization
     - 93,769, 12,644.3 um2, 57.24%
     - 93,769, 12,644.3 um2, 57.24%
   * - DRC, default draw
     - pass
     - pass (0 markers outside the 17 rules that stock blocks break)
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (27 and 19 by the design's bench alone)
   * - coverage, lines and branches
     - 100%, 99.8%
     - 100%, 99.8%

DRC draws
---------

DRC draws on r16's final GDS (``signoff run signoff/granville_trq.toml
--only drc --seed N --out build/signoff/drc16_seedN`` in a second clone
whose build folder links to r16's, two at a time, after the sign-off
command of r16's ``make signoff``). Each draw runs the kit's deck on 85 of
the die's 425 windows::

    default draw (in make signoff): PASS, 0 markers judged, 60,600 in the 17 rules that stock blocks break too
    --seed 1: PASS, 0 markers judged (60,076 in the stock rules)
    --seed 2: PASS, 0 markers judged (62,103)
    --seed 3: PASS, 0 markers judged (61,405)
    --seed 4: PASS, 0 markers judged (60,694)
    --seed 5: PASS, 0 markers judged (61,273, in 16 of the stock rules)

The ``M3.S.6`` markers that seeds 1, 2 and 4 found on r15 are gone, and
no draw found another class. Six draws of 85 windows each were run;
draws may pick the same window, and the windows that no draw picked were
not checked. Which windows each draw picked was not counted.

Own checks
----------

``make own-checks`` inside ``make signoff`` passed all six on the final
database::

    PASS reset_x: 0 unknown outputs in 401 clk and 47 apb_clk samples
    PASS scan_shift: 16 of 16 chains shift with the listed lengths
    PASS slvt_share: 1.43% SLVT of 93769 cells (limit 28%)
    PASS utilization: 57.24% of the core, +1.24 points from the 56% frozen at the floorplan
    clock_tree func ss: clk register latency 346.4 to 474.5 ps, spread 128.1 ps
    clock_tree func ss: clk worst slew 251.9 ps at g_engine[0].u_engine.u_rate_ram.u_ram/clk, 15322 tree pins
    clock_tree func ff: clk register latency 197.2 to 281.2 ps, spread 84.0 ps
    clock_tree func ff: clk worst slew 189.9 ps at g_engine[0].u_engine.u_rate_ram.u_ram/clk, 15322 tree pins
    PASS clock_tree: 6 of 6 mode and corner sessions
    power: load          cells_mw   srams_mw     total_mw
    power: workload        25.113      18.00       43.113
    power: quarter          8.415       4.50       12.915
    power: idle             2.626       1.80        4.426
    PASS power: idle 10.5%, quarter 33.5% of 25.113 mW at full load
    own checks: all 6 passed

Of the full-load standard-cell power, the clock tree takes 7.488 mW,
register internal power 6.481 mW, other logic 11.085 mW and leakage
0.060 mW.

Run r17: make signoff with the row removed
------------------------------------------

``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` at 2e28a16 in the same
folder, right after r16's. Every flow stage was up to date, so it ran the
sign-off command and the own checks on r16's final database. It ran beside
the DRC draws with seeds 3 to 5, ``make handoff`` and the release run
below, so its checks took longer than r16's (routing 4,149 s against
2,244 s)::

    PASS  lvs          7 of 7 items passed, 994 s
    PASS  slack        36 of 36 items passed, 2692 s
    PASS  drc          3 of 3 items passed, 2816 s
    PASS  ir           2 of 2 items passed, 3078 s
    PASS  clocks       16 of 16 items passed, 3520 s
    PASS  routing      6 of 6 items passed, 4149 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS granville_trq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(Lines of the other 21 passing checks left out; each passed.) The figures
are r16's: setup +7.7 ps (SS) and hold +1.8 ps (FF) in both modes,
register clock-pin slew 54.6 ps at TT, port skew 44.2 ps, IR drop 1.10% on
VDD and 1.04% on VSS (7.26 mV at clock_delay2152, (103.437, 17.28) um),
router markers 0, power 46.8 mW, 93,769 cells, 57.24%. ``--record`` wrote
runs/signoff.csv with the same figures as the committed file.

The own checks then passed again, all six, with the same figures as in
r16 (reset X, scan shift 16 of 16, SLVT 1.43%, utilization 57.24%, clock
tree ``clk`` 346.4 to 474.5 ps at SS and 197.2 to 281.2 ps at FF, power
idle 10.5% and quarter 33.5% of 25.113 mW), and ``make signoff`` ended
with ``make signoff: flow, signoff and own checks passed`` and exit 0.

Release run
-----------

After r16's ``make signoff`` and ``make handoff`` (runs/r16_handoff.rst),
``signoff run signoff/granville_trq.toml --release --out
build/signoff/release`` ran from 15:07 to 16:05 in the second clone, at
2e28a16, whose build folder links to r16's, beside r17's ``make signoff``
and the last DRC draw. With ``--release`` the mutant and coverage bars
count the design's own bench alone, and the record check compares the
figures with the committed runs/signoff.csv (r15's file, whose figures
r16 gave again)::

    PASS  lvs          7 of 7 items passed, 1284 s
    PASS  mutants      2 of 2 items passed, 1776 s
    PASS  drc          3 of 3 items passed, 2233 s
    PASS  slack        36 of 36 items passed, 2281 s
    PASS  clocks       16 of 16 items passed, 2970 s
    PASS  routing      6 of 6 items passed, 3436 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS granville_trq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

(Lines of the other 21 passing checks left out; each passed.) Mutants by
the design's own bench: 27 of 30 (90%, bar 85%) and 19 of 20 in control
logic (95%, bar 70%); lines 100% and branches 99.8% (409 of 410; the one
branch not taken is rtl/trq_trellis.sv line 67). Nothing was left open, so
signoff/pending has no row.

What is left
------------

Nothing of the sign-off. What was noticed and not worked on: hold at FF is
+1.8 ps, setup at SS +7.7 ps and the worst data slew 317.7 of 320 ps; the
worst clock-tree slew is 251.9 ps at SS at a RAM clock pin; the router's
checker finds 32 markers among untouched nets in the boxes around the
changed nets, in r14's routed database too, which neither the routing
check nor any DRC draw flags; they were not looked into.
