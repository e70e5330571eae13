r08: constant-free quantizer rows, M7 grid straps and repair margins
===================================================================

Run r08 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
a3bc075, with eight threads in every OpenROAD stage. It carries the fixes of
run r07's misses:

- the quantizer registers only the bits of its carry-save rows that vary
  (140664b), for the failing RTL proof;
- M7 straps join M6 to M8 in place of stacked vias from M5 (dccd89c), for the
  ``M6.W.2`` and ``V7.M7.EN.1`` markers and the IR drop at the RAMs;
- the repair at global route keeps a 30% slew margin, and the ECO a 10 ps
  hold margin (a3bc075).

.. list-table::
   :header-rows: 1

   * - Stage
     - r07
     - r08
   * - placed setup WNS at SS
     - +0.1 ps
     - +0.2 ps
   * - tree: setup at SS, hold at FF
     - +0.1 ps, +9.8 ps
     - -0.2 ps, +3.7 ps
   * - hold buffers at the tree
     - 3,656
     - 4,644
   * - global route: setup at SS, hold at FF
     - 0.0 ps, +9.8 ps
     - -2.5 ps, +5.9 ps
   * - global route overflow, usage
     - 0, 28.4%
     - 0, 29.1%
   * - buffers from the repair at global route
     - 58 in 28 nets
     - 859 in 362 nets

The slew margin at global route added about 800 more buffers than r07's
repair, and global route ended 2.5 ps short of setup at its estimate,
against 0.0 ps in r07. The tree stage ended with +3.7 ps of hold at FF, under its 10 ps
margin.

Detailed routing took 62.5 minutes (36 GB) and ended with 0 markers after
six iterations (27,904, 4,346, 3,069, 105, 7 and 0). On the flow's
extraction it read::

    route: 0 DRC markers from the router
    route: setup at ss, WNS -4.3 ps, TNS -13.4 ps
    route: hold at ff, WNS 2.3 ps, TNS 0.0 ps

The worst setup endpoints are ``g_engine[0].u_engine.u_rate_lookup.branch_rate``
bits, 1.9 to 4.3 ps short.

The ECO stage was run three times on this routed database, and none of them
wrote a database:

- The first pass ended when the working session did.
- The second stopped in detailed routing, ten minutes in, on a pin of a net
  that the repair never touched. No new cell stands near that flip-flop::

      [ERROR DRT-1231] Pin u_regs.rt_wdata\[135\]/SE does not have access point

  The ECO now catches the error, removes that net's wires and routes again
  (60a4035). Because the error raised to Tcl names only its ID, it reads the
  pin from the router's teed output (d091d56).
- The third took that path (``eco: DRT-1231 on u_regs.rt_wdata\[135\]/SE,
  routing net net1552 again``) and was killed by the kernel for memory
  (signal 9 at 39 GB) in the second router iteration. Another flow's
  placement and a Verilator build were running beside it.

Before routing, the ECO's repairs were the same in each pass: one threshold
swap took setup from -4.3 ps to +1.2 ps, and 63 hold buffers raised hold at
FF from +2.3 ps to +10.0 ps. So r08 reached no final database, GDS or
sign-off run. Run r09 carries all of its fixes with the power grid of
d387544, and its detailed routing runs with nothing else large beside it.
