r09: M8 and M9 straps on the bumps
==================================

Run r09 is ``make signoff SIGNOFF_ARGS=--record`` on a clone of commit
d387544 at eight threads. It carries every fix of run r08 (the quantizer
rows of 140664b, the M7 straps of dccd89c, the margins of a3bc075 and the
ECO's DRT-1231 retry of d091d56), and a new power grid.

Cause
-----

Run r07's drop map showed the grid as a whole too weak, not only the RAMs.
The average drop was 19.4 mV on VDD, against 21 mV for 3%, and the cells
right under the bumps lost 21 to 24 mV at y = 25 and 125 um but 10 to 14 mV
at y = 75 um. Each bump sat on an M9 strap of its rail, up to 11 um from the
nearest M8 strap of that rail, and for one rail the straps gave 5.4 ohms a
square on M8 (1.6 um every 21.6 um) and 12.5 on M9 (1.6 um every 50 um), at
the 0.4 ohms a square that sign-off gives both layers. So each bump's
current ran along thin M9 first, and then spread through a coarse mesh.

Fix
---

Commit d387544 puts the M8 and M9 straps of each rail at a 10 um pitch
(1.6 um wide, 3.4 um apart), with offsets that lay an M8 and an M9 strap of
its own rail through every bump. Each rail now has 2.5 ohms a square on
each layer. M8 and M9 carry no signals, so routing lost nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r09
   * - static drop, VDD
     - 6.24% (43.7 mV)
     - 1.17% (8.2 mV, at the input level RAM)
   * - static drop, VSS
     - 9.96% (69.7 mV)
     - 1.08% (7.5 mV, at an output bank)
   * - average drop, VDD and VSS
     - 19.4 mV, 35.3 mV
     - 3.3 mV, 3.8 mV

The rest of the pass
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Other
   * - placement
     - +0.7 ps
     -
     - 101,587 cells, 55.8% at the floorplan
   * - clock tree
     - 0.0 ps
     - +9.8 ps
     - 4,283 hold buffers; -173.8 ps and -62.6 ps as built
   * - global route
     - -1.8 ps
     - +8.7 ps
     - overflow 0; 853 slew buffers in 358 nets, 272 hold buffers
   * - detailed route (48 min, 35.8 GB)
     - -7.5 ps
     - +1.0 ps
     - 0 markers after 7 iterations (27,235 to 0)
   * - ECO (33 min, 39.2 GB)
     - +10.0 ps
     - +9.8 ps
     - one threshold swap, 45 hold buffers, no DRT-1231, 0 markers

The ECO figures are the flow's own, on its extraction. The sign-off run then
read setup +10.0 ps (func, SS, ``u_trellis.path_cost[7]`` to
``u_traceback.result_bits[13]``), hold +6.3 ps (FF), port-register skew
49.6 ps against 62.5 ps, and 0 DRC markers outside the classes that stock
blocks break. The RTL proof passed, and so did LVS, equivalence, crossings,
gate-level simulation, routing and power (51.7 mW at the workload, of which
the RAMs 31.8 mW, an estimate on their typical-only model).

Two checks still failed, each by a hair:

- electrical: three pins at SS over the 320 ps slew limit, worst 332 ps at
  ``g_engine[0].u_engine.u_rate_lookup.g_metric[3].rates[25]/SI``, and
  325 ps at ``_135056_/A``. The flow's session read them inside the limit.
- clocks: one register clock pin over 60 ps at TT, 60.6 ps at
  ``g_engine[0].u_engine.rt_done``. It reads 68.2 ps at SS in the flow, at
  the far end of a leaf wire from ``clkbuf_5_25__f_clk_regs``.

Commit 8a8a84f gives the ECO a 10% slew margin in ``repair_design`` and a
BUFx4 in front of the slow sinks of any clock leaf (over 64 ps at SS). Run
r11 is that ECO on r09's routed database.

The sign-off verdict was FAIL only because ``signoff/pending`` still listed
r07's misses of rtl, drc, slack and ir, which now pass. The own checks on
r09's final database passed for the four-state reset run, scan shift (16
chains), SLVT share (1.20%), utilization (61.04% final) and the clock tree in
six sessions.
