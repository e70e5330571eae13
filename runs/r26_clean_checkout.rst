Run r26: make signoff-eco from a clean checkout
===============================================

Run r26 is ``make signoff-eco SIGNOFF_ARGS=--record NUM_THREADS=8`` in a
fresh clone of main with an empty build folder, alone on a machine of the
kind of runs r20 to r25 (15 cores, 47 GB, no swap), which ran this run's
stages about 1.5 times as fast as r21's (detailed route 4,753 s against
6,948 s). It started at commit f6ee215. The make was stopped twice on a
fault of the flow, each fixed on main and the make started again in the
same clone at the fixed commit, where it went on from the last stage
whose inputs had not changed:

1. At f6ee215, release 1.1's ECO fix drew the same M2 corner-spacing
   marker again in each pass, which would have failed the routing check.
   The make was stopped in the fix's third pass; commit 1eca4cb gives
   release 1.1's ECO fix the last stage of release 1.2's.
2. At 1eca4cb, release 1.1 was built and signed off, and release 1.2's
   timing ECO stopped on the router's DRT-0218. Commit eda0480 makes the
   two address-decode ORs of the netlist change x2 cells.
3. At eda0480, the make ran the ECO from its netlist change on
   (section Release 1.2 below).

So release 1.1's stages ran at two commits and release 1.2's at a third;
no stage was run by hand, and no stage's inputs changed between the
commits except those of the stage that was redone.

Release 1.1
-----------

======================  ========  ==============================================
Stage                   Time      Result
======================  ========  ==============================================
synthesis               87 s      81,697 cells, the same ``1_synth.v`` as r21
floorplan to placement  209 s     ``5_place.v`` the same as r21's
tree                    391 s     2,399 hold cells; setup 0.0 ps, hold +9.0 ps;
                                  every ``cts:`` line and the netlist's lines
                                  the same as r21's (the netlist differs only
                                  in the order of its wire declarations)
global route            747 s     setup -1.6 ps, hold +7.0 ps; 171 and 41 hold
                                  cells, as r21
detailed route          4,753 s   0 markers after 7 iterations (24,688, 3,887
                                  and 2,366 after the first three; r21: 24,395,
                                  3,654 and 2,863); 34.3 GB
fill, extraction        110 s     setup +11.8 ps at SS, hold -1.4 ps at FF
timing ECO              994 s     64 cells added (59 hold buffers), 1 resized,
                                  126 nets routed; setup +12.4 ps, hold +8.4 ps
checker passes 2 to 6   3,344 s   25, 5, 5, 1 and 1 markers on the changed
                                  nets' shapes; 15, 10, 5 and 2 nets routed;
                                  45.5 GB in each checker session
ECO fix                 1,250 s   passes 1 to 3 each routed the 3-pin
                                  ``_040657_`` and drew its M2 corner-spacing
                                  marker with the 6-pin ``_033652_`` at
                                  (159.611, 27.198) um again
last stage              372 s     round 1: both nets routed around the marker;
                                  no marker on the routed nets' shapes
finish                  about 3 m 90,571 cells, final views and GDS
======================  ========  ==============================================

Up to global route the run repeats r21 exactly, as the clean start r22
did; from the detailed route on, the two routes of one netlist differ.
The machine's memory in use, sampled every 20 s, peaked at 46,952 MB of
48,327 MB during the checker passes, so release 1.1's checker sessions
left about 1.4 GB free; nothing else ran.

The ECO fix's log, at f6ee215 and again at 1eca4cb (the passes repeat
with the same lines at one thread count)::

    eco_fix: pass 1, Corner Spacing on M2 at (159.6110, 27.1980) between _033652_ (6 pins), _040657_ (3 pins); routed again: _040657_
    eco_fix: pass 2, Corner Spacing on M2 at (159.6110, 27.1980) between _033652_ (6 pins), _040657_ (3 pins); routed again: _040657_
    eco_fix: open: 1 markers on the checked nets' shapes remain after 3 passes (build/granville_trq/eco_fix/reports/eco_fix_check_pass4.rpt)
    eco_last: Corner Spacing on M2 at (159.6110, 27.1980); routed again: _033652_ _040657_
    eco_last: round 1, 2 nets around 1 marker boxes
    eco_last: no marker on the routed nets' shapes

This is the fault that release 1.2's ECO fix showed in runs r24 and r25:
the fix routes only the net of fewer pins of a marker that is not a
short. In r21 one pass closed the fix's markers, so the last stage would
not have run there, and r21's database is what make builds from r21's
route.

Hold cells, by instance name in the final netlist: 2,670 (2,517 HB4xp67,
153 BUFx2: 2,399 at the tree, 212 at global route, 59 at the ECO); r21
had 2,668.

Release 1.1's sign-off (at 1eca4cb, beside release 1.2's first ECO
stages, ``-j 4``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  lvs          7 of 7 items passed, 209 s
    PASS  slack        36 of 36 items passed, 668 s
    PASS  ir           2 of 2 items passed, 969 s
    PASS  routing      6 of 6 items passed, 1391 s
    PASS  drc          3 of 3 items passed, 1680 s
    PASS  mutants      2 of 2 items passed, 1822 s
    SIGNOFF PASS granville_trq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(excerpt; every one of the 28 checks passed). Figures against r21's:

==============================  ============  ============
Figure                          r26           r21
==============================  ============  ============
setup, SS                       +12.4 ps      +8.1 ps
hold, FF                        +8.45 ps      +8.05 ps
setup in shift mode, SS         +51.9 ps      +45.8 ps
port-register skew              44.5 ps       44.3 ps
register clock-pin slew, TT     51.5 ps       51.5 ps
IR drop, VDD                    1.31%         1.31%
power at the workload, TT       46.87 mW      46.87 mW
cells, final                    90,571        90,569
cell area                       12,516.8 um2  12,516.5 um2
wire length                     668,188 um    668,293 um
utilization                     61.78%        61.78%
==============================  ============  ============

The own checks of this make were stopped with the make at eda0480: five of
six had passed and the power check had not ended. The make at eda0480
ran release 1.1's ``make signoff`` again on the same database, beside
release 1.2's stages (no release 1.1 stage ran): SIGNOFF PASS, 28 checks,
with the same figures, and every own check passed::

    SIGNOFF PASS granville_trq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS reset_x: 0 unknown outputs in 401 clk and 47 apb_clk samples
    PASS scan_shift: 16 of 16 chains shift with the listed lengths
    PASS slvt_share: 1.48% SLVT of 90571 cells (limit 28%)
    PASS utilization: 61.78% of the core, +5.78 points from the 56% frozen at the floorplan
    PASS clock_tree: 6 of 6 mode and corner sessions
    PASS power: idle 10.5%, quarter 33.6% of 25.247 mW at full load, 43.247 mW with the RAMs
    own checks: all 6 passed
    make signoff: flow, signoff and own checks passed

``--record`` changed five of release 1.1's rows in the clone's
runs/signoff.csv (cell area 12,516.8 um2, hold 0.008447 ns, power
46.8718 mW, setup 0.012417 ns, wire length 668,188 um). Main's file
keeps r21's rows, since r21's database is the signed-off release 1.1.

Release 1.2's timing ECO at 1eca4cb
-----------------------------------

On r26's release 1.1 database the netlist change placed its 52 cells and
routed its 140 nets (7 markers from the router; setup +12.4 ps, hold
+8.5 ps, 3 pins over the flow's slew target of 250 ps). Its two x1
address-decode ORs each drive ``eco_evaluate_clear`` at (86.8, 61.0) um
and ``eco_id_read_or`` at (58.9, 86.7) um, 54 um apart. The timing ECO's
first round resized ``eco_address_high_or`` to OR5x2 in place and
buffered the 4-input OR's net once (7 nets routed, no marker). Its second
round buffered that net twice more, and the router stopped::

    [WARNING DRT-0215] Pin eco_address_low_or/Y not covered by guide.
    [WARNING DRT-0215] Pin wire6392/A not covered by guide.
    [ERROR DRT-0218] Guide is not connected to design for net eco_address_low_or_out
    ERROR: detailed route of the changed nets failed: DRT-0218

The same stage, run again on a copy of its input with
the guides of each net to route printed before the route, stopped the same
way; the net had guides on M1 and M2 over the gcells of both its pins and
on M3 between them, so the cause in the router was not found. Commit
eda0480 makes both ORs x2 cells in the netlist change, which r25's timing
ECO had done to one of them. The make at eda0480 ran the netlist change
again from r26's release 1.1 database (52 cells, 140 nets, 8 markers from
the router, setup +8.3 ps, hold +8.5 ps, 4 pins over the slew target), and
the timing ECO closed in one routed round: 3 buffers in 2 nets, 5 nets
routed, setup +12.4 ps, hold +8.5 ps, no pin over its slew limit; 143
changed nets for the checker passes.

Release 1.2's checker passes at eda0480
---------------------------------------

The checker passes started from the timing ECO's database with 143
changed nets and were still running when the session ended, which
stopped the make:

======  =============================================  ===========  =======
Pass    Markers on the changed nets' shapes (all)      Nets routed  Time
======  =============================================  ===========  =======
2       64 (130 in 68 boxes of 193 tiles)              40           1,235 s
3       35 (101)                                       48, 22 of    1,311 s
                                                       them held
                                                       nets named
                                                       by a marker
======  =============================================  ===========  =======

(r25, on r21's build: 51, 24, 18, 15 and 10 markers.) Pass 2's and pass 3's
sessions peaked at 15.3 and 14.9 GB. The passes converge more slowly than r25's, and the nets
they route count towards the ECO configuration's goal of at most 200
rerouted nets (r25: 181), which this build may exceed. Nothing after the
checker passes ran: no ECO fix, finish, sign-off of release 1.2, own
checks on its database, hand-off, DRC draws or release run. The build
folder is kept; ``make signoff-eco SIGNOFF_ARGS=--record NUM_THREADS=8``
in the same clone goes on from the timing ECO's database.
