r15: timing ECO with a route of the changed nets alone
======================================================

Run r15 continues run r14 from its routed database (8_route.odb and its
parasitics, built from a clean checkout; runs/r14_clean_checkout_fine_gates.rst)
with ``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` in the same build
folder. Only the stages from the timing ECO on ran again: the stamps hash
their inputs' content, and no input of synthesis through detailed route
changed after r14. The ECO runs with its defaults (``ECO_NEW_CELLS=1``),
so it may add the two clock buffers that r14 left out.

Why the ECO's route was rewritten
---------------------------------

In r14 every ECO that added a cell spent three to four hours in the
detailed router, which routed the whole block again from the guides (track
assignment of 424,061 wires, about 50 minutes an iteration), for as few as
four changed nets. The router leaves special nets alone and treats their
wires as fixed shapes. flow/eco_route.tcl therefore holds every routed net
that the ECO did not change: its wire is kept aside as the net's global
wire, its shapes are copied into special wires, its guides are cleared and
the net is marked special. The global router (2 s) and the detailed router
then see only the changed nets. Afterwards each held net gets its wire back
from the kept copy, loses the copied special wires and is a signal net
again. A check compares the size of every held net's wire before and after
and fails on any signal net of two pins or more without a wire.

Trials on r14's database (three nets unrouted: one clock leaf and two data
nets; scripts kept outside the repository):

- The route of the three nets took about 10 s with 0 router markers; the
  whole step, holding and releasing 94,715 nets with 1,782,751 shapes
  included, took under 2 minutes at 8 threads and 4.5 GB.
- 1,884 held wires (every 50th net) were compared entry by entry with
  their state before the route: all equal.
- Bad input: one held net's wire removed after the release. The check
  stopped: ``eco_route: held net _000050_ changed its wire from 71 to 0
  entries`` and, in the later version, also ``net net2707 has no wire``.
- With the first route's access points in the database the router routed
  the nets and then crashed while writing its own (signal 11 in
  ``dbITerm::setAccessPoint``). The ECO removes them before the route;
  nothing after the detailed route reads them.

ECO attempts
------------

.. list-table::
   :header-rows: 1

   * - Attempt (commit)
     - What happened
     - Fix
   * - 1 (5ef67b7)
     - 2 clock buffers, 9 swaps, 4 nets routed with 0 markers in about a
       minute. Extracted: setup +1.7 ps, hold -8.8 ps (TNS -169.8 ps) at FF.
       Ten clock nets next to the hold swaps had lost their wires: the
       incremental global router, started for the cell round, removes the
       wires of the nets of every cell swapped while it runs, and the ECO
       had held those nets unrouted. Stopped in the finish stage.
     - Any net of two pins or more without a wire is routed (8ccad9a).
   * - 2 (8ccad9a)
     - The same, with the ten clock nets routed again (14 nets, 7 minutes,
       0 markers). Extracted: setup +7.4 ps, hold -3.4 ps at FF on
       u_input.port_in_data_q[106]/D, one of the ten port registers behind
       the new clock buffer. Before the route the ECO had estimated
       +2.3 ps, with the new buffer's nets unestimated. Stopped.
     - The ECO works in rounds, each extracted before the next, up to
       ECO_ROUNDS (3), and no longer starts the incremental global router
       (8cc1849).
   * - 3 (8cc1849)
     - Round 1 as attempt 2 (hold -3.4 ps extracted); round 2 swapped the
       new clock buffer (hold +1.7 ps) and started the hold repair, which
       crashed (signal 11 in ``GlobalRouter::addDirtyNet``, called from the
       detailed router's pin access update), since round 1's global route
       had made the global router the parasitics source.
     - The cell round sets placement as the parasitics source: nets that
       the repair changes are estimated from placement, every other net
       keeps its extracted parasitics (c09971c).
   * - 4 (c09971c)
     - Round 1 saw the new buffer's delay before the route and swapped it
       (see below); 4 nets routed, 0 markers; extracted: setup +7.5 ps,
       hold +0.3 ps, no slew miss, no register clock pin over 64 ps at SS.
       The ECO took 525 s and 8.6 GB. Sign-off's lvs then failed:
       ``gds/wires: 11 wires, vias or pins of the database are missing from
       the GDS: on M2 at 56.994 16.623 um, ...``. The five places named lie
       on M2 wires of nets that the ECO held, not routed. The ECO had saved
       its database after extracting in the same session, and the extractor
       orders every wire again: net ``_029277_`` went from 70 entries with
       two patch rectangles (DEF ``RECT ( -23 -9 0 9 )``) to 34 entries
       without them, so the DEF and the GDS streamed from it lost them.
       Run r14 had saved before extracting. Stopped during sign-off.
     - The ECO extracts a saved copy in a session of its own
       (flow/eco_extract.tcl), and a last check compares every wire that no
       round changed with its size at the start (9092bd1). Bad input for
       that check: r14's routed database extracted in the same session; the
       check stopped on all 94,240 wires (``held net _000002_ changed its
       wire from 27 to 13 entries``, ...).
   * - 5 (9092bd1)
     - As attempt 4: the same swaps, buffers and figures (setup +7.5 ps,
       hold +0.3 ps). ``_029277_`` has the same 70 entries as in the
       routed database. 584 s, 8.6 GB. Sign-off passed lvs, slack, drc in
       its default draw and the register clock-pin slew in both modes;
       ``clocks`` failed only on its two pending rows, under which nothing
       failed any more. The DRC draws with ``--seed 1`` and ``--seed 2``
       failed on ``M3.S.6`` (corner-to-corner spacing, 20 nm): one marker
       at (115.34, 14.71) um and two at (81.82, 23.90) and (85.42, 23.79)
       um, each between the rerouted clock leaf
       ``clknet_3_0__leaf_g_engine[1].u_engine.gated_clk`` and a held net
       (``_048059_``, ``_041135_``, ``_041133_``). The router keeps the
       LEF's corner spacing between its own wires, but not between its
       wires and special wires. The router's checker
       (``drt::check_drc``), run with every net a signal net again, finds
       all three. Stopped during the own checks.
     - After each route the ECO runs the router's checker in boxes around
       the changed nets (2 um beyond their pins), and routes the nets of
       every marker that touches a changed net again together, up to
       ECO_DRC_PASSES (4) times; the clocks rows leave signoff/pending
       (68bf7c6). Bad input for the checker pass: attempt 5's final
       database; it found 35 markers in its two boxes, 3 of them on a
       changed net's shapes (the three above), naming 4 nets. The other 32
       lie among held nets alone; r14's routed database has 32 in the same
       boxes, so they were there before the ECO, and no DRC draw has
       flagged them.
   * - 6 (68bf7c6)
     - The checker, run in the ECO's own session after its route, reported
       0 markers in its two boxes, where a fresh session on attempt 5's
       database, whose routes are the same, found 35. Stopped in the
       finish stage.
     - The checker runs on a saved copy in a session of its own
       (flow/eco_check_drc.tcl, 21f2824); on attempt 6's database it found
       the same 3 markers on the changed nets' shapes.
   * - 7 (21f2824)
     - Pass 1 as before and the checker's 3 markers; pass 2, routing the
       four marked nets (the clock leaf and three held neighbours) again,
       stopped on ``DRT-0218`` (``Guide is not connected to design``) for
       the three neighbours.
     - Held nets keep their guides; the global router runs in a round's
       first pass only (4ba3b1c).
   * - 8 (4ba3b1c)
     - The same ``DRT-0218`` stop in pass 2.
     - Later passes route only the marked changed nets, with an
       obstruction 50 nm around each marker on its layer (aea145b).
   * - 9 (aea145b)
     - Pass 2 (the clock leaf alone, three obstructions) ended with
       ``the router drew a wire on held net clock_delay_net2256``, one of
       pass 1's changed nets, held in pass 2. The router had not read the
       database again: its log of pass 2 has no design summary, and it
       routed with the design read in pass 1, where that net was a signal
       net and the three neighbours were special. That explains attempts 6
       to 8 as well.
     - One pass by default (``ECO_DRC_PASSES=1``); markers that the checker
       leaves on the changed nets' shapes are printed as open and left to
       the DRC draws (a0ad854). Later passes need a session of their own.

The log of attempt 10 (a0ad854), the one that went on to sign-off::

    eco_before: setup at ss, WNS 7.5 ps, TNS 0.0 ps
    eco_before: hold at ff, WNS -3.6 ps, TNS -3.6 ps
    eco_before: 0 pins over their slew limit, 16 register clock pins over 64 ps at SS
    eco_swap: clkbuf_3_0__f_g_engine\[1\].u_engine.gated_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL, clock pin g_engine[1].u_engine.u_rate_lookup.context_q[0]/CLK slew 71.1 -> 68.8 ps
    eco_swap: clock_delay2273 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL, clock pin u_input.port_in_data_q[106]/CLK slew 111.3 -> 96.6 ps
    eco: eco_clock_net9597 at (76.81, 23.60) um drives 5 sinks of clknet_3_0__leaf_g_engine[1].u_engine.gated_clk
    eco: eco_clock_net9598 at (37.02, 76.98) um drives 10 sinks of clock_delay_net2256
    eco_swap: eco_clock_buffer9615 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL, endpoint u_input.port_in_data_q[106]/D hold -5.6 -> -0.6 ps
    eco_swap: clkbuf_3_1__f_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL, endpoint u_input.port_in_data_q[106]/D hold -0.6 -> 1.4 ps
    eco_swap: clock_delay2274 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL, endpoint u_input.port_in_data_q[115]/D hold -1.7 -> 0.3 ps
    eco_swap: round 1, 10 cells swapped; setup 7.5 ps at SS, hold 2.3 ps at FF, 0 pins over their slew limit, 0 register clock pins over 64 ps
    eco: 2 cells added, 0 resized, 0 nets to route again
    eco_route: 94716 nets held with 1782675 shapes, 4 nets to route
    eco: 16764 access points of the earlier route removed
    eco_route: 94716 nets released, 94238 wires restored
    eco_route: 94720 signal nets checked, held wires unchanged, every net of two pins or more routed, 4 routed again
    eco: round 1, pass 1, 0 DRC markers from the router
    eco_route: checker: 35 markers in 2 boxes around 4 changed nets, 3 on a changed net's shapes, naming 4 nets
    eco: open: 3 markers on the changed nets' shapes remain after 1 passes (build/granville_trq/reports/eco_check_drc_1_1.rpt); the DRC draws judge them
    eco_round1: setup at ss, WNS 7.5 ps, TNS 0.0 ps
    eco_round1: hold at ff, WNS 0.3 ps, TNS 0.0 ps
    eco_route: 94718 signal nets checked, held wires unchanged, every net of two pins or more routed, 4 routed again
    eco: 1 routed rounds; setup 7.5 ps at SS, hold 0.3 ps at FF, 0 pins over their slew limit, 0 register clock pins over 64 ps at SS

(Seven more hold swaps of clock buffers, L to SL, are in the log between
the lines shown.) The new clock buffers add delay to the port registers
behind them, and the input ports' hold (input delay 0 at FF) is what that
costs; the swaps of the new buffer and of two buffers above it won it
back. The flow's hold at FF is +0.3 ps; sign-off's figure is below.

Attempt 10 (a0ad854)
--------------------

``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` at a0ad854 ran the
ECO as above (its route is the same as attempts 5 to 9's first pass), the
finish stage, the whole sign-off command and the own checks.
runs/signoff.csv comes from this run. (Two earlier ``make signoff``
processes of this run, whose ECO had stopped, went on into a sign-off run
on the earlier final database and into the own checks beside it; they were
stopped, and the sign-off run of a0ad854 began after them with an emptied
folder.)

Sign-off::

    FAIL  routing      5 of 6 items passed, 3564 s
        fail rules/Corner_Spacing/M3: 3 in .../routing/violations.txt: _041133_ and clknet_3_0__leaf_g_engine[1].u_engine.gated_clk at 85.419 23.789 um, _041135_ and clknet_3_0__leaf_g_engine[1].u_engine.gated_clk at 81.819 23.898 um, _048059_ and ...
    SIGNOFF FAIL granville_trq (not signed off): 26 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The three markers are the ones that the ECO's checker printed as open and
that the DRC draws with seeds 1, 2 and 4 found as ``M3.S.6``. They are in
signoff/pending as one row. Every other check passed, the register
clock-pin slew included:

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (swaps only)
     - r15 (swaps and two clock buffers)
   * - register clock-pin slew at TT, worst
     - 72.1 ps, 15 pins over 60 ps (fails)
     - 54.8 ps at g_engine[1].u_engine.u_rate_lookup.valid_q[1]/CLK, 0 over
   * - setup, worst (SS, both modes)
     - +7.7 ps
     - +7.7 ps
   * - hold, worst (FF, both modes)
     - +2.3 ps
     - +1.8 ps (in_data[106] to u_input.port_in_data_q[106]/D)
   * - port-register skew, ``clk`` at SS (limit 62.5 ps)
     - 26.0 ps
     - 44.2 ps (u_input.port_in_data_q[62]/CLK at 442.2 ps, mean 398 ps)
   * - data slew at SS, worst (limit 320 ps)
     - 317.7 ps
     - 317.7 ps
   * - static IR drop, VDD and VSS
     - 1.10%, 1.04%
     - 1.10%, 1.04%
   * - power at the workload, TT
     - 46.8 mW
     - 46.8 mW (RAMs 31.8 mW)
   * - cells (final), utilization
     - 93,767, 57.24%
     - 93,769, 57.24%
   * - router's checker (routing)
     - pass
     - 3 corner-spacing markers on M3 (fails)
   * - DRC, default draw
     - pass
     - pass
   * - RTL proof, points on random cycles
     - 63 of 32,782
     - 57 of 32,782

The new clock buffer in front of ten input port registers moves them later
(port skew 26.0 to 44.2 ps, still under the limit) and costs the input
ports' hold at FF, which the swaps bought back to +1.8 ps.

DRC draws on the final GDS of a0ad854 (``signoff run --only drc --seed N``,
two at a time, beside the sign-off run)::

    --seed 1: FAIL, 1 M3.S.6 marker at (115.34, 14.71) um
    --seed 2: FAIL, 2 M3.S.6 markers at (81.82, 23.90) and (85.42, 23.79) um
    --seed 3: PASS
    --seed 4: FAIL, 2 M3.S.6 markers at (81.82, 23.90) and (85.42, 23.79) um
    --seed 5: PASS

No other class was found.

Own checks on the final database (``make own-checks`` inside ``make
signoff``): reset X (0 unknown outputs in 401 clk and 47 apb_clk samples),
scan shift (16 of 16 chains), SLVT share (1.43% of 93,769 cells) and
utilization (57.24%) passed; the clock tree reported ``clk`` register
arrivals of 346.4 to 474.7 ps at SS and 197.2 to 281.4 ps at FF, and a
worst tree slew of 251.9 ps at SS at engine 0's rate RAM clock pin. The
power check passed::

    power: load          cells_mw   srams_mw     total_mw
    power: workload        25.113      18.00       43.113
    power: quarter          8.415       4.50       12.915
    power: idle             2.626       1.80        4.426
    PASS power: idle 10.5%, quarter 33.5% of 25.113 mW at full load
    own checks: all 6 passed
    make signoff failed: signoff

Insertion delay (``make insertion-delay`` on the final database of
9092bd1, whose clock tree and wires are those of a0ad854)::

    insertion: ss     clk           10180      36.0    372.2    398.0    443.2
    insertion: ff     clk           10180      15.6    211.7    227.6    263.4

What is left
------------

The three markers need the changed nets routed again away from them in a
session whose router reads the database afresh: a second ECO pass as a
session of its own, reading the saved database, the checker's marker boxes
and the guides. After that: ``make signoff`` again, the DRC draws with
seeds 1 to 5, ``make handoff`` and the release run.
