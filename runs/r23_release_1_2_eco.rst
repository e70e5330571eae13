Run r23: release 1.2 as an ECO of release 1.1
==============================================

Run r23 builds release 1.2 on run r21's release 1.1 build, in a clone of
main with a build folder that holds run r21's ``build/granville_trq`` (hard
links, so every release 1.1 file is r21's own). Every release 1.1 stage
stamp matched, so only the ECO's targets ran, at eight threads:
``make eco-synth eco-function`` at commit 08f3803, ``make eco-timing-fix``
at d923609 (the timing ECO) and aee8b9c (the checker passes and the ECO
fix), then ``make eco-finish``, the ECO's sign-off and its own checks.
No ECO input changed between those commits except the checker-pass
wrapper, whose every pass is a session of its own.

Netlist change
--------------

flow/eco_function.tcl starts from release 1.1's database as its ECO fix
left it (``8_eco_fix.odb``; the finish stage after it only stubs unloaded
RAM pins and writes views, and does so again on the ECO's database). It
finds each register and named net by query, creates the cells of the RTL
patch's change, moves the loads of the port register's data to the compare
word, places each new cell at the centre of what it connects, moves each
input on a buffer tree to the tree net nearest its cell, hangs the strobe
register on its nearest ungated register's clock leaf and chain link, and
legalizes the new cells alone, every other cell locked::

    eco_function: 51 cells created
    eco_function: u_regs.evaluate_q on clknet_leaf_19_clk_regs, scan link ahead of u_regs.gate_enable_q (17.89 um away)
    max displacement            0.9 u
    eco_route: 91395 nets held with 1734864 shapes, 139 nets to route
    eco_route: 91534 signal nets checked, held wires unchanged, every net of two pins or more routed, 139 routed again
    eco_function: 139 nets routed again, 2 DRC markers from the router
    eco_function: setup 8.1 ps at SS, hold 8.1 ps at FF, 3 pins over their slew limit
    eco function 1196.35 s 12803772 kB

The list (build/granville_trq_eco/8_function_cells.txt) holds 51 cells,
117 pin moves, the clock leaf, the chain link and every new cell's place.
A trial at four threads on the same database gave the same cells, pins
and 139 nets.

Expected against measured
-------------------------

Written before the run in eco/expected.toml, from the script's own list:

======================  ========  =========  ==============================
Count                   Expected  Allowance  Measured
======================  ========  =========  ==============================
cells of the change     51                   51
flip-flops              +1                   +1 (synthesis of the patched
                                             RTL: 10,266 to 10,267)
timing ECO cells                  40         1 (a buffer), 1 resized in place
nets routed             139       60         139, then TBD in the passes
======================  ========  =========  ==============================

Timing ECO
----------

flow/eco_function_timing.tcl runs release 1.1's timing ECO with every
start cell kept on its site. Setup and hold were met after the change, and
the three slew pins were repaired by one buffer and one resize, which fit
in place::

    eco_before: 3 pins over their slew limit, 0 register clock pins over 64 ps at SS
    eco_function_timing: eco_address_high_or resized in place from OR5x1_ASAP7_75t_R to OR5x2_ASAP7_75t_R
    eco: 1 cells added, 1 resized, 7 nets to route again
    eco: 1 routed rounds; setup 8.1 ps at SS, hold 8.1 ps at FF, 0 pins over their slew limit, 0 register clock pins over 64 ps at SS
    eco: 140 changed nets for the checker passes

Checker passes
--------------

The 139 nets of the change joined the timing ECO's changed nets (B2), so
the passes checked 140 nets. The first attempt ran release 1.1's checker
session, whose boxes over each net's pins merged over the west half of the
core; the session grew to 33.6 GB and the kernel killed it (oom-kill,
``anon-rss:33645588kB``), and the make stopped. The checker now checks
5 um tiles along the changed nets' wires and pins, widened by 1 um
(flow/eco_function_check_drc.tcl, run through flow/eco_function_pass.tcl,
which leaves release 1.1's pass scripts unchanged). The checker's session
then stayed under 4 GB, and the passes under 15 GB. Its route ran for half an hour and was stopped: the router's
own count reached 15 by the 12th iteration and then stayed between 13 and
26. The passes now stop the router after 16 iterations, and ran again
from pass 2:

====  ===========  =======================  ==================  =======
Pass  Nets around  Markers on their shapes  Nets routed again   Time
====  ===========  =======================  ==================  =======
2     140          56 (of 120 in the boxes)  41                  1,287 s
3     140          22 (of 86)               37 (14 held joined)  1,179 s
4     154          17 (of 95)               25 (11 held joined)  764 s
5     165          12 (of 90)               16                  701 s
6     169          6 (of 84)                none, the last pass  260 s
====  ===========  =======================  ==================  =======

::

    eco_route: checker: 120 markers in 68 boxes around 140 changed nets, 56 on a changed net's shapes, naming 83 nets
    eco_route: checker: 84 markers in 61 boxes around 169 changed nets, 6 on a changed net's shapes, naming 12 nets
    eco: open: 6 markers on the changed nets' shapes remain after 5 passes (build/granville_trq_eco/reports/eco_check_drc_pass6.rpt); the DRC draws judge them

The six left were four corner-spacing markers (``_058610_`` and
``_059042_``, ``_058604_`` and ``_059064_`` on M3; ``_064793_`` and
``_064904_``, ``_067735_`` and ``thresholds[136]`` on M2) and two M2
shorts (``_064448_`` with ``eco_valid_n_buffer_out``, ``_064446_`` with
``_064976_``). Setup stayed at +8.1 ps and hold at +8.1 ps in every pass,
with three pins over the flow's slew target of 250 ps (the Liberty's limit
is 320 ps) after each reroute.

ECO fix
-------

The ECO fix (release 1.1's flow/eco_fix.tcl through the same wrapper)
closed them in three passes: for each marker that is not a short it routed
the net of fewer pins around the marker, and both nets of a short::

    eco_fix: pass 1, 8 nets routed again around 6 obstructions: _059042_ _059064_ _064448_ eco_valid_n_buffer_out _064793_ _067735_ _064446_ _064976_
    eco_route: checker: 20 markers in 9 boxes around 8 changed nets, 3 on a changed net's shapes, naming 6 nets
    eco_fix: pass 2, 4 nets routed again around 3 obstructions: _064397_ eco_valid_n_buffer_out _067735_ _064793_
    eco_route: checker: 15 markers in 6 boxes around 4 changed nets, 0 on a changed net's shapes, naming 0 nets
    eco_fix: pass 3, no marker on the checked nets' shapes

Each pass checks the nets that the pass before it routed, so every net was
checked after its last route. The passes took 548, 287 and 56 s, at most
10.0 GB.

Finish
------

``make eco-finish`` wrote the final database and views as in release 1.1::

    finish: 290 macro pins on nets of their own, each given an M4 stub of its own net, 63 to 84 nm (4 held short of 84 nm by a neighbour)
    finish: 90621 cells, 12522.9 um2 of cells

Release 1.1's final database has 90,569 cells: the difference is the 51
cells of the change and the timing ECO's buffer.

Sign-off: the fault
-------------------

``signoff run signoff/granville_trq_eco.toml --record`` on r23's final
database ended with SIGNOFF FAIL, 25 checks passed::

    FAIL  frozen       5 of 6 items passed, 319 s
            fail listed: 1 frozen.except names that match no change: FILLER_*
    FAIL  equiv        5 of 6 items passed, 459 s
            fail registers: 8 of 10267 registers' next states differ from the synthesised netlist: u_rate_control.select_q[0], u_rate_control.select_q[1], u_rate_control.select_q[2], u_rate_control.select_q[3], u_rate_control.select_q[4] and 3 more
    PASS  gatesim      22 of 22 items passed, 679 s
    FAIL  rtl          5 of 6 items passed, 705 s
    SIGNOFF FAIL granville_trq_eco (not signed off): 25 passed; failed: equiv, rtl, frozen; not applicable: lock, antenna, rebuilt, levels, faults, record

The segment pick ``select_q`` is loaded in the else branch of the compare
stage's reset, so its clock gate's enable in release 1.1 is
``port_fullness_valid_q & ~rst`` (a NOR2 of the valid's inverse and the
reset), not the valid alone, and the patched RTL's enable is
``compare_load & ~rst``. The netlist change ORed ``evaluate`` into the old
enable, which differs when ``evaluate`` and ``rst`` are both high. Every
other register of the 10,267 matched, and the bench on the ECO's netlist
(gatesim, 22 of 22) passed, because no test raises the reset in the cycle
after a command's write. The fix ORs ``evaluate & ~rst`` (a new NOR2 of the
strobe register's inverted output and the reset), so the change has 52
cells (commit d2e8b38), and release 1.2 was built again as run r24.

The frozen check counts no fill cell, so an exception for fill matched
nothing and failed; it was removed. Every other check passed on r23's
database, among them routing (0 router markers), drc, lvs, slack (setup
+8.1 ps at SS, hold +8.07 ps at FF), goals (52 cells added, 172 nets
rerouted, 0 cells moved, removed or resized) and gatesim. Of the own
checks, the power check failed because it built release 1.1's bench, which
reads the old ``ID``; it now takes the patched bench for release 1.2.
