Run r25: release 1.2, every ECO rule end to end
===============================================

Run r25 builds release 1.2 as run r24 did, with the last stage inside the
ECO fix's make rule (commit 63da302): a fresh clone of 63da302 with a build
folder holding run r21's ``build/granville_trq`` (hard links) and an empty
ECO folder, at eight threads, alone on the machine but for a two-thread
timing report on runs r21's and r24's views in its first minutes:
``make eco-synth eco-finish NUM_THREADS=8``, then ``signoff run
signoff/granville_trq_eco.toml --record`` beside ``make own-checks-eco
CHECK_THREADS=4``. Every release 1.1 stage stamp matched, so no release 1.1
stage ran. The sign-off command's lock check ran and passed. The make took
6,469 s; no stage was run by hand.

Before the run
--------------

Run r24's record first blamed the tiled checker's boxes for the marker that
failed it (a marker missed on the edge between two rows of tiles). That
reading was tested before r25: the tiled checker, unchanged, was run on
r24's ``8_eco_fix.odb`` with the ECO fix's 178 nets and again with only the
three nets of the last stage's second round, and both times it reported the
marker on a changed net's shapes::

    eco_route: checker: 79 markers in 66 boxes around 178 changed nets, 1 on a changed net's shapes, naming 2 nets
    eco_route: checker: 6 markers in 2 boxes around 3 changed nets, 1 on a changed net's shapes, naming 2 nets

So the checker catches this marker on a bad input, and the checker was not
changed. A version with every box widened by 1 um found the same marker
and more held-net markers (138 against 79), and was dropped. The file
dates of r24's build folder showed that the ECO fix's passes ran again
after the last stage and that their database, with the marker, was the one
signed off (runs/r24_release_1_2.rst). Commit 63da302 also makes the last
stage keep the obstructions of its earlier rounds.

Stages
------

======================  ========  ==============================================
Stage                   Time      Result
======================  ========  ==============================================
synthesis (patched)     82 s      10,267 flip-flops (release 1.1: 10,266)
netlist change          531 s     52 cells, 140 nets routed with every other
                                  net held; the router ended with 2 markers;
                                  setup +8.1 ps, hold +8.1 ps, 3 pins over the
                                  flow's slew target
timing ECO              296 s     one buffer, one resize in place
                                  (``eco_address_high_or`` to OR5x2); 7 nets
                                  routed; setup +8.1 ps, hold +8.1 ps, no slew
                                  pin; 141 changed nets for the checker
checker passes 2 to 6   3,701 s   51, 24, 18, 15 and 10 markers on the changed
                                  nets' shapes; 39, 35, 25 and 21 nets routed;
                                  at most 15.2 GB
ECO fix                 1,131 s   9, 2 and 1 nets routed; one M2 corner-spacing
                                  marker left open between ``_064808_`` and
                                  ``_064818_``, as in r24
last stage              545 s     round 1: both nets routed, the marker moved to
                                  M3 against ``_064378_``; round 2: the three
                                  nets routed around both markers' boxes, no
                                  marker on the routed nets' shapes
finish                  80 s      90,622 cells, final views and GDS
======================  ========  ==============================================

Up to the ECO fix, every stage repeated r24's figures, as a run at the same
thread count on the same database should. The last stage's log::

    eco_last: Corner Spacing on M2 at (79.0660, 99.7560); routed again: _064808_ _064818_
    eco_last: round 1, 2 nets around 1 marker boxes
    eco_last: round 1, markers remain on _064378_ _064808_ (build/granville_trq_eco/eco_fix/reports/eco_last_check_round1.rpt)
    eco_last: Corner Spacing on M3 at (83.0700, 100.1090); routed again: _064378_ _064808_
    eco_last: round 2, 3 nets around 2 marker boxes
    eco_last: round 2, 3 nets routed again; setup 8.1 ps at SS, hold 8.1 ps at FF
    eco_last: no marker on the routed nets' shapes

Round 1 is the last stage's own check seen failing on a database with a
marker; round 2 is its pass. Each round took about 272 s and at most
10.0 GB.

Expected against measured
-------------------------

======================  ========  =========  ==============================
Count                   Expected  Allowance  Measured
======================  ========  =========  ==============================
cells of the change     52                   52
flip-flops              +1                   +1; synthesis of the patched
                                             RTL +1 (10,266 to 10,267)
timing ECO cells                  40         1 buffer, 1 resize in place
cells added                       92 (goal)  53 (goal met)
nets rerouted           140       60         181 (goal at most 200)
======================  ========  =========  ==============================

No cell of release 1.1 moved or was removed; the one resize is of a cell
that the ECO added (``eco_address_high_or``). The ECO counts found no cell
left driving nothing by the change.

Sign-off
--------

``signoff run signoff/granville_trq_eco.toml --record`` (941 s, at most
14.3 GB)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  frozen       5 of 5 items passed, 214 s
    PASS  mutants      2 of 2 items passed, 286 s
    PASS  slack        36 of 36 items passed, 305 s
    PASS  lvs          7 of 7 items passed, 359 s
    PASS  rtl          7 of 7 items passed, 565 s
    PASS  gatesim      22 of 22 items passed, 602 s
    PASS  drc          3 of 3 items passed, 776 s
    PASS  ir           2 of 2 items passed, 900 s
    PASS  routing      6 of 6 items passed, 929 s
    PASS  goals        5 of 5 items passed, 0 s
            cells_added 53 (at most 92), nets_rerouted 181 (at most 200)
    SIGNOFF PASS granville_trq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(excerpt; every one of the 29 checks passed). Figures: setup +8.1 ps at SS
in the functional mode and +17.3 ps in shift, hold +8.1 ps at FF, port skew
15.9 ps (clk, functional, SS), register clock-pin slew 51.5 ps at TT, IR
drop 1.31% (VDD) and 0.86% (VSS), power 46.88 mW at TT on the workload
(RAMs by estimate), 90,622 cells, 61.80% utilization, wire length
669,641 um. The recorded figures equal r24's rows in runs/signoff.csv, so
the record left runs/signoff.csv unchanged.

``make own-checks-eco`` (1,131 s) passed: all six own checks (four-state
reset, scan shift through 16 chains with chain 3 at 680, SLVT 1.48%,
utilization 61.80%, clock tree in 6 mode and corner sessions, power idle
10.5% and quarter 33.6% of 25.253 mW), the ECO counts and the RTL-probe
runs::

    eco_counts: cells 90569 -> 90622 (+53); 52 from the netlist change, +1 from the timing ECO (allowance 40)
    eco_counts: 0 cells drive nothing in the ECO's netlist that drove a load before
    PASS eco_counts
    PASS rtl_probes: 11 runs with the clock-gate, RAM-enable and admission checks
    own checks: all 6 passed

Hand-off and shift timing
-------------------------

``make handoff-eco NUM_THREADS=4`` (125 s) wrote the nine views of release
1.2 and read each back; its LEF's pins equal release 1.1's::

    lef_pins: 416 pins in build/granville_trq/granville_trq.lef, 416 in build/granville_trq_eco/handoff/granville_trq.lef
    PASS lef_pins: every pin equal

The pin comparison was seen to fail once on a bad input, a copy of this
LEF with ``scan_in[14]`` moved by 96 nm ("changed scan_in[14]", FAIL,
exit 1).

``make shift-timing`` on release 1.2's views::

    shift_timing: ss, 10273 chain ends, setup +17.30, hold +21.49, link setup +5614.77, link hold +21.49, scan_en setup +3284.77, hold +61.97 ps
    shift_timing: ff, 10273 chain ends, setup +672.66, hold +8.12, link setup +5796.15, link hold +9.66, scan_en setup +4263.50, hold +29.20 ps

The worst setup in shift at SS, +17.30 ps against release 1.1's +45.76 ps,
is the same path in both releases: the bridge's ``request_address[1]``
(``apb_clk``) to ``u_regs.response_rdata[15]`` (``clk``), a crossing bounded
by a 1,250 ps maximum delay in both modes. The ECO's address decode adds a
load to the inverter ``_129567_`` on that address bit (fanout 1 to 2, 10.67
to 13.22 fF), whose delay grows from 78.0 to 92.3 ps and its slew from 172
to 212 ps, and the path arrives 28.5 ps later (1,165.84 to 1,194.30 ps).
Read from ``report_checks`` on the hand-off netlist, SPEF and shift SDC of
runs r21 and r24 (r24's views are r25's but for the last stage's three
nets, and r25's shift-timing figures equal r24's); with r25's functional
SDC the same path has the same +17.30 ps at SS.

DRC draws and release run
-------------------------

``signoff run signoff/granville_trq_eco.toml --only drc --seed N --out
build/signoff/drc25_seedN -j 4`` for N = 1 to 5 on the final GDS, two and
then three at a time, beside the hand-off and the release run: each passed,
3 of 3 items, 0 markers judged (716 to 855 s each). The deck ran on 77 of
the die's 384 windows in each draw; 52,648 to 55,535 markers lie in the 16
or 17 rules that stock blocks break too, which the command does not judge.

``signoff run signoff/granville_trq_eco.toml --release --out
build/signoff/release25 -j 4`` (1,942 s, at most 13.9 GB)::

    PASS  lock         1 of 1 items passed
    PASS  frozen       5 of 5 items passed
    PASS  mutants      2 of 2 items passed
            all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
            control: 95 % (at least 70), 19 of 20 caught (3 others proved equivalent)
    PASS  goals        5 of 5 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS granville_trq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

(excerpt; every one of the 30 checks passed). The survivors are the four
of release 1.1 (the bridge's ``access_active``, the input's
``input_empty``, the output's ``bank_write_row`` and engine 1's
``ram_enable``), which the own bench cannot catch at the ports
(README, Release 1.1: what is closed and what is open).

``make signoff-eco`` on the same build
--------------------------------------

After the release run, the clone was brought to commit 3533c9d, whose
``make signoff-eco`` runs release 1.1's sign-off and own checks beside the
ECO's stages and release 1.2's own checks beside its sign-off, and ``make
signoff-eco SIGNOFF_ARGS=--record NUM_THREADS=8`` ran on r25's build
(3,735 s, at most 12.4 GB). Every release 1.1 stage stamp and every ECO
target matched, so only the patched RTL's synthesis ran again before the
checks::

    make signoff-eco: release 1.1's sign-off and own checks run beside the ECO (build/signoff_eco_release_1_1.log)
    SIGNOFF PASS granville_trq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: all 6 passed
    make signoff-eco: release 1.2's own checks run beside its sign-off (build/signoff_eco_own_checks.log)
    SIGNOFF PASS granville_trq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own checks: all 6 passed
    PASS eco_counts
    PASS rtl_probes: 11 runs with the clock-gate, RAM-enable and admission checks
    make signoff-eco: release 1.1 and release 1.2 signed off, own checks passed

So main's ``make signoff`` still signs off release 1.1 on run r21's
database (the lock check included), with r21's figures: both recorded
runs wrote figures equal to the rows already in runs/signoff.csv. The
overlap of release 1.1's checks with the ECO's heavy stages was not
exercised here, since the ECO's stages were up to date.

What was not run
----------------

Release 1.1's stages were not rebuilt (run r21's), so neither make is the
uninterrupted ``make signoff-eco`` from a clean checkout that the plan
asks for (README, Release 1.2: what is closed and what is open).
