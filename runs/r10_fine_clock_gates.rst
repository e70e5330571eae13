r10: fine clock gates from synthesis
====================================

The power check, once it ran (9cfd318), found both ratios over their limits
on run r07's final netlist: idle at 16.2% and a quarter of the group rate at
48.2% of the 31.4 mW that the standard cells draw at full load (limits 15%
and 40%). At idle, 2.25 mW was flip-flop internal power and 2.77 mW the
clock tree. A count of the clock pins on the synthesized netlist showed why:

.. list-table::
   :header-rows: 1

   * - Flip-flops clocked by
     - Count
   * - ``clk`` with no gate (1,318 of them the engines' group sets)
     - 2,231
   * - the two engines' coarse gates
     - 6,200
   * - the registers', output, input and rate-control gates
     - 1,749
   * - ``apb_clk``
     - 86

The plan has synthesis add fine gates on register enables, and the flow had
none. Commit 9370ee7 added them: Yosys's ``dfflegalize`` first folds an
overriding synchronous reset into the enable, so that a gate opens through
reset, and ``clockgate`` then puts an ``ICGx1_ASAP7_75t_L`` in front of every
set of eight or more flip-flops that share an enable. Run r10 built that
commit at six threads in a clone of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (coarse gates)
     - r10 (fine gates)
   * - cells at synthesis
     - 99,711
     - 81,703
   * - flip-flops behind a fine gate, fine gates
     - 0, 0
     - 9,445, 170
   * - utilization at the floorplan
     - 55.8%
     - 51.5%
   * - placed setup at SS
     - +0.7 ps
     - +0.1 ps
   * - tree as built: setup at SS, hold at FF
     - -173.8 ps, -62.6 ps
     - -247.1 ps, -124.4 ps
   * - hold buffers at the tree
     - 4,283
     - 11,166
   * - after repair at the tree: setup, hold, worst gating setup
     - 0.0 ps, +9.8 ps, 556.5 ps
     - +0.2 ps, +9.9 ps, 1.2 ps
   * - global route, before repair: setup, hold
     - -56.6 ps, -5.5 ps
     - -66.1 ps, -8.2 ps

The power check ran on r10's tree database, with placement parasitics in
place of extracted ones::

    power: workload        23.794      18.00       41.794
    power: quarter          7.293       4.50       11.793
    power: idle             1.404       1.80        3.204
    PASS power: idle 5.9%, quarter 30.7% of 23.794 mW at full load

The figures are not comparable with r07's extracted ones in absolute terms,
but the ratios pass with a wide margin.

The tree was the cost. Once it was built, the worst setup path
(``u_trellis.path_cost`` to ``u_traceback.result_bits``) was 247 ps short,
against 174 ps in r09 (``u_trellis.path_cost`` to ``u_trellis.survivor``),
which points at the latency of the gated branches. The branch latencies were not
reported. The output banks, with no ungated register left near them,
joined ungated nets 59 and 109 um away. At global route the setup
repair stayed at -16.5 ps for about 500 iterations and then stopped in the
incremental router::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (328, 154) usage=65535 limit=3300
    Error: route.tcl, 43 GRT-0228

With too little of the session left for another full pass after a fix,
2b8a157 took the fine gates out again, so that ``make signoff`` rebuilds
run r09. The power ratios stay open. Fine gating remains the fix, together
with a tree that balances the gated branches against the free ones, an
ungated branch for each RAM pair, and a repair at global route that does
not run the incremental router. None of those was tried.
