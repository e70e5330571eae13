Run r24: release 1.2
====================

Run r24 builds release 1.2 as run r23 did, with run r23's fault fixed
(commit d2e8b38): the segment pick's clock-gate enable now takes
``evaluate & ~rst``, so the netlist change has 52 cells, and its route
stops after 16 iterations. It ran in a fresh clone of d2e8b38 with a build
folder holding run r21's ``build/granville_trq`` (hard links) and an empty
ECO folder, at eight threads, alone but for the own power check of run
r23's database in its first minutes: ``make eco-synth eco-finish
NUM_THREADS=8``, then ``signoff run signoff/granville_trq_eco.toml
--record`` and ``make own-checks-eco``. Every release 1.1 stage stamp
matched, so no release 1.1 stage ran. The sign-off command's lock check ran and passed.

Stages
------

======================  ========  ==============================================
Stage                   Time      Result
======================  ========  ==============================================
synthesis (patched)     130 s     10,267 flip-flops (release 1.1: 10,266)
netlist change          565 s     52 cells, 117 pin moves, 140 nets routed with
                                  every other net held; the router ended with 2
                                  markers; setup +8.1 ps, hold +8.1 ps, 3 pins
                                  over the flow's slew target
timing ECO              305 s     one buffer, one resize in place
                                  (``eco_address_high_or`` to OR5x2); 7 nets
                                  routed; setup +8.1 ps, hold +8.1 ps, no slew
                                  pin; 141 changed nets for the checker
checker passes 2 to 6   3,563 s   51, 24, 18, 15 and 10 markers on the changed
                                  nets' shapes; 39, 35, 25 and 21 nets routed;
                                  at most 15.4 GB
ECO fix                 1,131 s   9, 2 and 1 nets routed; one M2 corner-spacing
                                  marker left open between ``_064808_`` (11 pins)
                                  and ``_064818_`` (2 pins), the 2-pin net routed
                                  in each pass
======================  ========  ==============================================

::

    eco_route: checker: 120 markers in 68 boxes around 141 changed nets, 51 on a changed net's shapes, naming 80 nets
    eco_route: checker: 88 markers in 66 boxes around 178 changed nets, 10 on a changed net's shapes, naming 15 nets
    eco_fix: pass 3, 1 nets routed again around 1 obstructions: _064818_
    eco_fix: open: 1 markers on the checked nets' shapes remain after 3 passes (build/granville_trq_eco/eco_fix/reports/eco_fix_check_pass4.rpt)

``make eco-finish`` then wrote the final database with the marker, and the
sign-off command's routing check failed on it, every other check passing
(28):

    FAIL  routing      5 of 6 items passed, 1074 s
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _064808_ and _064818_ at 79.067 99.765 um
    SIGNOFF FAIL granville_trq_eco (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record

A last stage (flow/eco_function_last.tcl, ``make eco-last``, commits
777fce8 and a0b82c4) routes every net of each marker that the ECO fix
leaves open, with the nets of its rounds before, and checks them, a round a
session. Its first form routed both nets once, and the marker moved to a
held neighbour (``_064378_`` on M3). For r24 it ran by hand in the ECO
fix's folder from the fix's last database, as the ECO fix rule now runs it
after its passes (its result was meant to become ``8_eco_fix.odb`` as that
rule copies it, but see Sign-off below):

::

    eco_last: Corner Spacing on M2 at (79.0660, 99.7560); routed again: _064808_ _064818_
    eco_last: round 1, markers remain on _064378_ _064808_ (build/granville_trq_eco/eco_fix/reports/eco_last_check_round1.rpt)
    eco_last: Corner Spacing on M3 at (83.0700, 100.1090); routed again: _064378_ _064808_
    eco_last: round 2, 3 nets routed again; setup 8.1 ps at SS, hold 8.1 ps at FF
    eco_last: no marker on the routed nets' shapes

The rounds took 278 and 186 s, at most 10.0 GB. ``make eco-finish`` then
wrote the final database and views again, and the sign-off command and the
own checks ran on it.

Expected against measured
-------------------------

Written in eco/expected.toml before the run, from the netlist change's own
list:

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

Sign-off
--------

``signoff run signoff/granville_trq_eco.toml --record`` on the final
database ended with SIGNOFF FAIL, 28 checks passed and one failed::

    PASS  equiv        6 of 6 items passed, 180 s
    PASS  frozen       5 of 5 items passed, 296 s
    PASS  slack        36 of 36 items passed, 652 s
    PASS  gatesim      22 of 22 items passed, 890 s
    PASS  rtl          7 of 7 items passed, 996 s
    PASS  drc          3 of 3 items passed, 1033 s
    FAIL  routing      5 of 6 items passed, 1411 s
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _064808_ and _064818_ at 79.067 99.765 um
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL granville_trq_eco (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record

The marker is the one that the ECO fix left, at the same place, although
both rounds of the last stage reported no marker on the routed nets. The
first reading of this, a marker missed on the edge between two rows of the
tiled checker's boxes, was wrong: in the next session the tiled checker
(flow/eco_function_check_drc.tcl, unchanged) was run on r24's
``8_eco_fix.odb``, once with the 178 nets of the fix and once with only the
three nets of the last stage's second round, and both times it reported
this marker as on a changed net's shapes. The file dates in r24's build
folder show what happened instead: after the last stage's rounds
(20:04 to 20:13), the ECO fix's four passes ran again in the same folder
from the timing ECO's database (20:14 to 20:32), and their result, with the
marker open, became ``8_eco_fix.odb`` and the final database. The last
stage's result was overwritten and never signed off; whether its second
round was really clean is not known. The release 1.2 database of r24 is therefore not signed off.

Figures of the sign-off command on r24's final database: setup +8.1 ps at
SS (shift mode +17.3 ps), hold +8.1 ps at FF, port skew 44.2 ps,
register clock-pin slew 51.5 ps at TT, IR drop 1.31%, power 46.88 mW
(RAMs 31.82 mW, estimate), 90,622 cells, 61.80% utilization, 53 cells
added, 181 nets rerouted, no cell moved, removed or resized, LVS clean,
equivalence with the patched RTL's synthesis and with the patched RTL,
gatesim 22 of 22 on the ECO's netlist with the patched bench, mutants and
coverage passing. ``SIGNOFF_ARGS=--record`` wrote release 1.2's rows of
runs/signoff.csv.

``make own-checks-eco`` passed: all six own checks (four-state reset,
scan shift through 16 chains with chain 3 at 680, SLVT 1.48%, utilization
61.80%, clock tree, power idle 10.5% and quarter 33.6%), the ECO counts
and the RTL-probe runs of the patched bench::

    eco_counts: flip-flops 10266 -> 10267 (+1); synthesis of the patched RTL +1; expected +1
    eco_counts: cells 90569 -> 90622 (+53); 52 from the netlist change, +1 from the timing ECO (allowance 40)
    eco_counts: 0 cells drive nothing in the ECO's netlist that drove a load before
    PASS eco_counts
    tb mix: probes: performed APB accesses at least 55 clk cycles apart
    PASS rtl_probes: 11 runs with the clock-gate, RAM-enable and admission checks

The DRC draws with seeds 1 to 5 on the final GDS passed (``signoff run
signoff/granville_trq_eco.toml --only drc --seed N -j 4``, two or three
at a time beside the sign-off run); they do not judge the router's corner
rule that the routing check failed.

What was not run
----------------

``make handoff-eco``, its LEF comparison with release 1.1's pins, ``make
shift-timing`` on release 1.2's views and the release run were not run,
since the database is not signed off. The ECO counts' check was seen to fail
on a bad input once, an expectation of 51 cells ("the netlist change lists
52 cells, 51 expected", FAIL, exit 1); its other comparisons were not
tried on bad inputs. The last stage ran by hand in the ECO fix's folder, as the ECO
fix rule now runs it; its make rule has not run end to end. Release 1.1's
stages were not rebuilt (run r21's).
