Run r27: a rate-table command's answer in a core reset
======================================================

A rate-table write command ended with ``apb_pslverr`` although its row had
been written, when ``rst_n`` fell in cycle e of the transfer, the cycle in
which the bridge performs the access. The command is decoded in cycle e,
the RAM is written at the end of e + 1, and ``rt_done`` rises in e + 2,
which would set ``response_q`` for e + 3. The synchronized reset takes
effect from e + 2: it cleared ``response_q`` at the end of that cycle, and
the bridge, waiting in ``CORE_WAIT``, answered the acting reset with an
error in the same cycle. A reset one cycle earlier blocks the RAM write
(``ram_enable`` has ``!rst``), one cycle later finds ``response_q`` set,
so only this phase was wrong. The interface specification (section
Resets) wants an access performed before the reset took effect to end
normally.

Fix
---

eco/rtl.patch (commit 90f2d46) changes the register bank alone:

- ``response = response_q | rst & command_done & command_write_q``, so a
  write command whose done flag meets the acting reset answers in that
  cycle;
- the response's error and data registers load on every request, not on
  ``request & ~do_command`` or ``command_done``, so a command's answer (no
  error, data 0) stands from cycle e on. Both are 0 for every command that
  ``do_command`` lets through, so the answer after ``command_done`` is
  unchanged.

A read command in the same phase still ends with an error, because the
reset clears the staging words that it would have loaded. Every other
access sets its effect and ``response_q`` at the same clock edge, so no
reset can come between them.

flow/eco_function.tcl makes the change on the routed database. Synthesis
had gated the 33 response registers by a fine clock gate whose enable,
``(request & ~do_command) | command_done``, the scan stage had joined to
the coarse gate's in an AND; the AND's fine input moves to ``request``.
The old AO21 still sets ``response_q``. Five cells build the cut term
from the registers (``command_busy_q``, the write flag, both engine bits
and both engines' ``rt_done``) and OR it into ``response`` at its two loads
in the bridge. On release 1.1's scan-stage database of this run
(3_scan.odb) the query part found every object and wrote::

    pin _144647__enable_and/A _068128_ -> request
    cell eco_command_engine_inverter INVx1_ASAP7_75t_R
    cell eco_command_done_select AOI22x1_ASAP7_75t_R
    cell eco_command_busy_write NOR2x1_ASAP7_75t_R
    cell eco_command_cut AND3x1_ASAP7_75t_R
    cell eco_response_or AO21x1_ASAP7_75t_R
    pin _129386_/C response -> eco_response_or_out
    pin _129374_/B response -> eco_response_or_out

A first form reused that AO21 as the response's OR, but its output also
sets ``response_q``, so it stays and the OR is a new cell. The synthesis of
the patched RTL (``make eco-synth``) gates the response registers by
``request`` alone.

Bench
-----

eco/bench.patch (commit 5805b91) adds to ``test=core_reset`` a write
command to row 5 of engine 0 cut by an 8-cycle ``rst_n`` at each ``clk``
offset from 20 before the bridge's take edge to 43 after it
(``apb_pready`` by offset 33), with apb_rst_n high. After each reset the
row is read back by a read command: ``apb_pslverr`` = 1 must come with the
row unchanged, 0 with it written. Run by ``signoff run
signoff/granville_trq_eco.toml --only bench``:

==========================  =============================================
RTL                         Result
==========================  =============================================
eco/rtl.patch of 002ea47    FAIL bench, 14 of 15 items; ``BENCH FAIL:
                            cycle 67950: rate-table write cut by rst_n 3
                            clk edges after its take ended with pslverr 1
                            and the row written``; 23 unchanged with
                            pslverr, 40 written without
eco/rtl.patch of 90f2d46    PASS bench, 15 of 15 items; 23 unchanged with
                            pslverr, 41 written without
==========================  =============================================

On the changed RTL, ``--only coverage`` passed (3 of 3, lines 100.0%,
branches 99.8%) and ``--only mutants`` passed (2 of 2, 90.0% of all
mutants and 95.0% of control mutants caught by the design's own bench;
survivors in trq_input.sv line 386 and trq_output.sv line 135, the two
unreachable-state survivors already listed). ``test=core_reset`` takes
3.90 s against 1.95 s (112,684 ``clk`` cycles against 56,686). No
read-command sweep was added: the reset clears ``RT_DATA`` and the stall
bits, so nothing at the ports tells a cut read command's effect.

Build
-----

``make signoff-eco`` from a clean clone of main (b361605 for release
1.1's stages, whose inputs the later commits do not touch) with an empty
build folder, ``NUM_THREADS=8``, on a machine of the same kind as r26's
that ran the stages about 1.2 times as long as r21's (synthesis 153 s,
tree 771 s, global route 1,435 s; r21: 130, 649 and 1,181 s).

The tree stage gave r21's and r26's figures (2,399 hold cells, setup
0.0 ps at SS, hold +9.0 ps at FF, 501 delay buffers, branch means 430.5 to
440.5 ps). Global route did not: after the first route it read r21's
-131.3 ps, and its repair then added 171 hold buffers and later 41, as in
r21, but setup read -3.6 ps after the second route (r21 and r26: -1.6 ps)
and -57.1 ps after the third (r21 and r26: -1.6 ps), on two paths into
engine 1's ``weighted_sum_q9[81]`` and ``weighted_carry_q9[82]``, where an
XNOR2x2 drives 17.2 fF at 141 ps slew. So runs at eight threads did not
repeat exactly on this machine from the global route's setup repair on;
the cause was not looked for. Hold read +5.4 ps at FF, with no overflow.

Detailed route took 13,329 s at eight threads (r26: 4,753 s, r21: 6,948
s) and ended with 0 markers after 7 iterations (24,539, 3,443, 2,478, 54,
9, 9, 0), at 34.2 GB. After fill and extraction, setup read -59.0 ps at SS
on the two paths above and hold +0.8 ps at FF, with 21 pins over their
slew limit::

    route: setup at ss, WNS -59.0 ps, TNS -98.1 ps
    route: hold at ff, WNS 0.8 ps, TNS 0.0 ps

The timing ECO's first round swapped 15 cells, added 8 and resized one,
routed 17 nets with no marker and extracted setup +3.7 ps and hold +2.6 ps.
Its second round swapped two clock buffers (hold +4.0 ps, under the 5 ps
that the ECO must leave) and then crashed in the hold repair::

    eco_swap: round 2, 2 cells swapped; setup 4.8 ps at SS, hold 4.0 ps at FF, ...
    [INFO RSZ-0046] Found 78 endpoints with hold violations.
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     5# drt::TritonRoute::updateDirtyPAData()
     6# grt::GlobalRouter::updateDirtyRoutes(bool)
     7# est::EstimateParasitics::updateParasitics()
     8# rsz::RepairHold::repairHoldPass(...)
    eco 705.12 s 12219208 kB

This is the crash of run r15 that flow/eco.tcl meant to avoid by setting
the parasitics source to placement when it opens a round that adds cells.
The stack shows the estimate still updating the global router's dirty
routes after the first round's route, so the setting does not keep the
repair off that path. In r21 the ECO closed in one routed round and never
reached a second round's hold repair; in r26 release 1.2's timing ECO
stopped in its second round too (DRT-0218). The make stopped
there: r27 has no release 1.1 ECO database, so release 1.2 was not built
and nothing was signed off. The fix (each round in an OpenROAD session of
its own, or no hold repair after a routed round) was not made this run.

Netlist change on the routed database
-------------------------------------

To try the netlist change beyond the scan stage, flow/eco_function.tcl
ran by hand (with make's environment) on a copy of r27's release 1.1
database after detailed route (8_route.odb, before the timing ECO), in a
build folder of its own::

    eco_function: _144647_ enabled by request, 2 loads of the response moved
    eco_function: 57 cells created
    eco_function: u_regs.evaluate_q on clknet_leaf_19_clk_regs, scan link ahead of u_regs.gate_enable_q (18.05 um away)
    eco_function: 153 nets routed again, 4 DRC markers from the router
    eco_function: setup -59.0 ps at SS, hold 0.8 ps at FF, 22 pins over their slew limit

Setup and hold are those of the database before the change (the two
engine paths above); one pin over its slew limit is new. It took 1,416 s
and 12.9 GB beside the timing ECO. The ECO's goal on rerouted nets
follows the 153 nets (213 with the allowance of 60). Equivalence and the
rest of the ECO's sign-off were not run on this trial.

Figures
-------

==========================  ==============  ==============  ==============
Figure                      r27             r26             r21
==========================  ==============  ==============  ==============
Global route, setup at SS   -57.1 ps        -1.6 ps         -1.6 ps
Detailed route              13,329 s        4,753 s         6,948 s
Setup after fill, SS        -59.0 ps        +11.8 ps        +8.4 ps
Hold after fill, FF         +0.8 ps         -1.4 ps         -1.1 ps
Timing ECO, setup / hold    crashed in      +12.4 / +8.4    +8.1 / +7.9
                            round 2
==========================  ==============  ==============  ==============
