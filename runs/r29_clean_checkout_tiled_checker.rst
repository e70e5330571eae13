Run r29: release 1.1 and 1.2 from a clean checkout, release 1.1's ECO checker in tiles
=========================================================================================

Run r28's build folder did not survive: the session that followed it
began on a new machine with an empty /var/cache, so the make that r28 left
running in release 1.1's ECO fix could not go on. Run r29 starts release
1.2's build again from a clean checkout: ``make signoff-eco
SIGNOFF_ARGS=--record NUM_THREADS=8`` in a clone of main under /var/cache
with an empty build folder, on a machine of 15 cores and 47 GB (with a
24 GB swap file added outside the repository), alone apart from one run
of ``.ci/run`` in a clone of its own during the detailed route.

Change
------

Commit 8492ee6: release 1.1's checker passes, its ECO fix and the fix's
last stage run their scripts through flow/eco_function_pass.tcl, so that
their checker session checks 5 um tiles along the changed nets' wires
(flow/eco_function_check_drc.tcl) instead of boxes over the changed
nets' pins (flow/eco_check_drc.tcl). Release 1.2's passes have done so
since run r24. In run r28 the boxes over release 1.1's 174 changed nets
took each checker pass to about 1,500 s and 46.3 GB on a machine of
47 GB, 686 MB short of its memory. Both sessions count only the markers
on a changed net's shapes. flow/eco_check_drc.tcl stays in the tree and
is still the session that flow/eco_route.tcl names; make no longer runs
it (it ran in release 1.1's passes up to commit a19be05).

The make was started at a19be05 and stopped once, in the first seconds of
the tree stage, so that it would read 8492ee6's makefile; the stages up to
placement kept their stamps and outputs, and every later stage ran at
8492ee6.

Release 1.1
-----------

======================  ========  ==============================================
Stage                   Time      Result
======================  ========  ==============================================
synthesis               107 s     81,697 cells
floorplan to placement  257 s
tree                    526 s     setup 0.0 ps at SS, hold +9.0 ps at FF; every
                                  ``cts:`` figure as r21, r26 and r27 (501 delay
                                  buffers, branch means 430.5 to 440.5 ps)
global route            982 s     setup -3.6 ps after the second route and
                                  -57.1 ps (TNS -108.0 ps) after the third, hold
                                  +5.4 ps: r27's figures, not r21's and r26's
                                  (-1.6 ps)
detailed route          5,843 s   0 markers after 7 iterations (24,322, 3,802,
                                  2,656, 46, 15, 15, 0; r27: 24,539, 3,443,
                                  2,478, 54, 9, 9, 0); 34.1 GB
fill, extraction        144 s     setup -62.3 ps at SS (TNS -104.1 ps; r27
                                  -59.0 ps), hold +0.1 ps at FF
timing ECO, 2 rounds    about     round 1: 7 cells added, 1 resized, 11 nets
                        1,170 s   routed, no marker; round 2: 74 cells added,
                                  144 nets routed, 2 router markers; setup
                                  +8.2 ps at SS, hold +9.7 ps at FF, no pin
                                  over its slew limit
======================  ========  ==============================================

So this machine repeated run r27's global route exactly, and neither r21's
nor r26's; the detailed route then differed from r27's from its first
iteration on. Which property of a machine decides between the two global
routes was not looked for.

The checker passes, each a session of its own at eight threads, with the
tiled checker:

======  ===================================  ===============  ============  =======  =======
Pass    Markers in the tiles                 On changed nets  Nets routed   Time     Peak
======  ===================================  ===============  ============  =======  =======
2       193, 421 tiles in 129 boxes,         33               27            1,412 s  18.1 GB
        159 nets
3       164, 129 boxes, 159 nets             4                8 (4 held)    1,080 s  12.4 GB
4       186, 128 boxes, 163 nets             13               15            1,021 s  11.1 GB
5       200, 125 boxes, 173 nets             12               14            1,116 s  12.4 GB
6       205, 126 boxes, 181 nets             14               check only    555 s    4.1 GB
======  ===================================  ===============  ============  =======  =======

Against r28's passes with boxes (1,475 to 1,595 s, 42.3 to 46.3 GB, and
390 s for the last check), a tiled pass took 65 to 95% of the time and at
most 40% of the memory; the check alone took 555 s in pass 6. As in r21,
r26 and r28, the markers moved from net to net (33, 4, 13, 12, 14), and
the passes ended open with 14 markers on the changed nets' shapes, so the
ECO fix ran.

The ECO fix (flow/eco_fix.tcl through flow/eco_function_pass.tcl), each
pass routing one net of each marker that is not a short and both nets of
a short, and checking the tiles of the nets that the pass before it
routed:

======  ===========================================  ==============  =======  =======
Pass    Check before it                              Nets routed     Time     Peak
======  ===========================================  ==============  =======  =======
1       14 markers on the changed nets' shapes       13              1,367 s  15.1 GB
2       7, in 12 boxes around pass 1's 13 nets       10              631 s    10.4 GB
3       7, in 9 boxes around pass 2's 10 nets        6               281 s    10.2 GB
4       0, in 6 boxes around pass 3's 6 nets         check only      63 s     3.1 GB
======  ===========================================  ==============  =======  =======

So the fix's passes closed the markers and its last stage did not run.
Setup stayed +8.2 ps at SS and hold +9.7 ps at FF in the flow's session
through every pass. The finish stage (75 s, and a session for each of the
SS and FF models) wrote the final database with 90,590 cells and
12,518.3 um2 of cells, and the GDS.

Release 1.1's time from the clean checkout to its final database on this
machine was about 4 hours 40 minutes (22:56 to 03:36 UTC): detailed route
1.6 hours, the timing ECO with its checker passes 1.7 hours, the ECO fix
0.6 hours.

Release 1.1's sign-off, run by the make beside release 1.2's stages (four
cores), gave SIGNOFF PASS with 27 checks (lock, frozen, antenna,
rebuilt, levels, faults and record not applicable) in 2,057 s: setup
+8.19 ps at SS, hold +9.70 ps at FF, 90,590 cells, 12,518.3 um2 of
cells, 668,016 um of wire, 46.88 mW at the workload. ``--record`` wrote
these figures into the clone's runs/signoff.csv; main's keeps run r21's,
the signed-off database's. All six own checks passed ("make signoff:
flow, signoff and own checks passed"; power idle 10.5% and quarter rate
33.6% of 25.257 mW at full load, 1.48% SLVT, 61.79% utilization).

Release 1.2
-----------

======================  ========  ==============================================
Stage                   Time      Result
======================  ========  ==============================================
patched synthesis       93 s
netlist change          905 s     every object found; 57 cells added; 153 nets
                                  routed, 6 router markers; setup -7.3 ps at SS,
                                  hold +9.4 ps at FF, 1 pin over its slew limit
timing ECO              323 s     one round: 1 cell added, 1 resized in place
                                  (``_129568_``, INVx1 from R to SL); 4 nets
                                  routed, no marker; setup +10.9 ps at SS, hold
                                  +9.4 ps at FF, no pin over its slew limit
first checker pass                143 markers in 199 tiles (63 boxes) around 155
                                  changed nets, 66 on their shapes (r25: 51),
                                  naming 94 nets; 44 nets routed again; 1,271 s,
                                  17.7 GB
second checker pass               102 markers around the same nets, 25 on their
                                  shapes (r25: 24), naming 38 nets
======================  ========  ==============================================

The make was stopped in release 1.2's checker passes at the session's
end. Release 1.2's fix, finish, sign-off and own checks did not run, so
release 1.2 with the command's answer in a reset has no signed-off
layout yet.
The build folder (/var/cache, not committed) holds every stage up to
release 1.2's timing ECO database, which the checker passes change in
place.
