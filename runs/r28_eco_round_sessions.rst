Run r28: the timing ECO's rounds, each in a session of its own
==============================================================

Run r27's release 1.1 timing ECO crashed in its second round's hold
repair (signal 11 in ``grt::GlobalRouter::addDirtyNet``, called from the
detailed router's access-point update inside the global router's update
of dirty routes, inside the parasitics estimate's update in
``RepairHold``). Run r28 finds the cause, changes the ECO, and takes r27's
build on from its routed database.

Cause
-----

OpenROAD's ``repair_timing`` (read with ``info body repair_timing`` in the
installed 26Q2 build) sets the parasitics source itself before it
repairs::

    if { [design_is_routed] } {
      est::set_parasitics_src "detailed_routing"
    }

``design_is_routed`` is true whenever every signal net has a wire. In
r27's first round the setup repair came after two clock buffers had been
inserted, whose new nets had no wire yet, so the source stayed the
placement estimate that flow/eco.tcl had set. In the second round the
two threshold-voltage swaps changed no wire, so the hold repair found the
design routed and took the detailed routes as its source; with that
source the estimate's update runs the incremental global router, whose
dirty-net update, after the first round's global and detailed routes in
the same session, crashed. The setting of flow/eco.tcl was therefore
overridden, not ineffective.

Changes
-------

Commit 0f2152f:

- every repair of the ECO runs through ``eco_repair_timing``
  (flow/eco.tcl), which sets the placement source and lets
  ``design_is_routed`` answer 0 while ``repair_timing`` runs, so that the
  source stays as set: the nets that the repair changes are estimated
  from their placement and every other net keeps its extracted
  parasitics;
- each round is an OpenROAD session of its own. ``ECO_ROUND`` names it,
  make runs the sessions in turn (at most ``ECO_ROUNDS``), and a round
  after a routed round starts from that round's database
  (8_eco_round.odb) and extraction (8_eco.spef), with the nets changed so
  far and every net's wire size at the start written by the first round.
  The detailed router keeps its design from its first route in one
  session (flow/eco_drc.tcl), so a second route in the same session was
  not sound either. Release 1.2's timing ECO
  (flow/eco_function_timing.tcl) runs the same way.

Commit a6a2e08: every detailed route of the ECO's changed nets stops
after 16 iterations (``ECO_ROUTE_ITERATIONS``), in release 1.1's rounds,
checker passes, fix passes and last stage, as release 1.2's passes
already did (run r23). See the first attempt below.

Build
-----

r27's clone and build folder (/var/cache, not committed), with the
clone brought to each commit and ``make signoff-eco SIGNOFF_ARGS=--record
NUM_THREADS=8`` started again. Every stage up to fill and extraction kept
its stamp (no input of those stages changed), so release 1.1's stages up
to 8_route.odb are r27's, run at b361605, and the timing ECO and
everything after it ran again.

First attempt, at 0f2152f
~~~~~~~~~~~~~~~~~~~~~~~~~

Round 1 repeated r27's exactly (15 swaps, 8 cells added and one resized,
17 nets routed, no marker; setup +3.7 ps at SS and hold +2.6 ps at FF
extracted; 678 s). Round 2, in a session of its own, swapped the same two
clock buffers (hold +4.0 ps), and the hold repair, with the placement
source, found 78 endpoints under the 10 ps margin and inserted 79 hold
buffers without a crash::

    eco: round 2 from the routed and extracted database of round 1, 17 nets changed so far
    eco_swap: round 2, 2 cells swapped; setup 4.8 ps at SS, hold 4.0 ps at FF, ...
    [INFO RSZ-0046] Found 78 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 79 hold buffers.
    eco: 79 cells added, 0 resized, 157 nets to route again
    eco: round 2, 3 DRC markers from the router
    eco: 2 routed rounds; setup 4.8 ps at SS, hold 9.5 ps at FF, 0 pins over their slew limit, ...

The first checker pass (pass 2 in the logs) then found 800 markers in 3
boxes around the 174 changed nets, 48 of them on a changed net's shapes, and routed 32 nets
again. Its detailed route ran its full 64 iterations: the router's count
went 133, 13, 10, 7, 7, 6 and then swung between 6 and 12 up to the end.
The pass took 3,907 s with a peak of 46.3 GB; at the checker's peak the
machine had 686 MB left, and a 24 GB swap file was added to the machine
(outside the repository) before the next pass. With five passes of that
length ahead, the make was stopped in the second pass and the iteration
bound (a6a2e08) was added.

Second attempt, at a6a2e08
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage ran again from 8_route.odb. Round 1 gave the same figures
(678 s). Round 2 gave the same 79 hold buffers, 157 routed nets and 3
router markers (its route stopped after 10 iterations: 264, 8, 5, 3, ...)
and the same extracted setup +4.8 ps and hold +9.5 ps, in 1,363 s
(2,752 s at 0f2152f) and 20.6 GB. The checker passes, each a session
of its own at eight threads, with the router's checker in boxes of the
changed nets' pins widened by 2 um (release 1.1's flow/eco_check_drc.tcl):

======  =======================  ===============  ============  =======  =======
Pass    Markers in the boxes     On changed nets  Nets routed   Time     Peak
======  =======================  ===============  ============  =======  =======
2       802, 3 boxes, 174 nets   50               32            1,543 s  46.3 GB
3       768, 3 boxes, 174 nets   16               18 (9 held)   1,475 s  46.3 GB
4       802, 2 boxes, 183 nets   22               21 (12 held)  1,595 s  42.3 GB
5       785, 2 boxes, 195 nets   5                9             1,505 s  42.5 GB
6       793, 2 boxes, 199 nets   13               check only    390 s    43.2 GB
======  =======================  ===============  ============  =======  =======

From the third pass the held nets that a marker names join the changed
nets, and the markers moved from net to net as in r21 and r26 (50, 16,
22, 5, 13). The passes ended open with 13 markers on the changed nets'
shapes, so the ECO fix ran (flow/eco_fix.tcl), each pass routing one net
of each marker:

======  ===========================================  =======  =======
Pass    Check before it                              Time     Peak
======  ===========================================  =======  =======
1       13 markers on the changed nets' shapes       1,741 s  42.5 GB
2       15, in 1 box around the 9 nets of pass 1      1,404 s  16.7 GB
======  ===========================================  =======  =======

The fix's third pass was running when the make was stopped, so r28 has
no ECO fix database and no final database of release 1.1: release 1.1's
sign-off on it, and the whole of release 1.2 (netlist change, timing ECO,
checker passes, fix, finish and sign-off), did not run. Stages up to the
ECO's database (8_eco.odb) are complete in the build folder, and the same
make goes on from there. Setup and hold stayed +4.9 ps at SS and +9.5 ps
at FF through the fix's passes.

Time on this machine
--------------------

From 8_route.odb to the third fix pass: the ECO's two rounds 2,041 s,
the checker passes 6,517 s, the fix's first two passes 3,145 s. Release
1.1's checker passes took 2.6 times r25's release 1.2 passes, which
check tiles instead of boxes (3,701 s for five).
