r04: clock tree and global route
================================

The first clock tree and global route (flow/cts.tcl and flow/route.tcl)
started from r03's placed database. The six coarse clock gates were placed
beside the root near the centre of the south edge, the RAMs' clock pins were
taken off the net before the tree was built and joined to the nearest leaf
buffers of the register tree after it, and the constraints were read again
with the tree built, so that port budgets count from the mean clock arrival.
Setup was then repaired at SS and hold at FF with a 20 ps margin::

    cts: setup at ss, WNS 0.1 ps, TNS 0.0 ps
    cts: hold at ff, WNS 13.9 ps, TNS 0.0 ps
    cts: worst gating setup slack 632.2 ps
    grt: setup at ss, WNS -2.3 ps, TNS -5.1 ps
    grt: hold at ff, WNS 19.4 ps, TNS 0.0 ps
    Total          4786088       1220584           25.50%             0 /  0 /  0

Global routing on M1 to M7 had no overflow, with 25.5% of the routing
resources used. The gating setup on the coarse gates fell from about 1,090 ps
with ideal clocks to 632 ps with the built tree, because each gate sits a tree
depth ahead of the registers that it feeds.

Hold repair is the cost of this pass: 8,493 endpoints missed hold at FF, and
13,464 hold buffers took the standard-cell area from 12,071 um2 to about
14,380 um2 (1,100 um2 of repair buffers, 333 um2 of clock buffers). Most of
these endpoints are expected to be the scan inputs, which the flow times with
``scan_en`` free so that shift paths get hold repair, and the port capture
flip-flops; this was not broken down. A stitching order that follows the
leaf clusters of the tree would shorten the list, and was not tried.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 placed
     - r04 tree
     - r04 global route
   * - setup WNS at SS
     - -2.1 ps
     - +0.1 ps
     - -2.3 ps
   * - hold WNS at FF
     -
     - +13.9 ps
     - +19.4 ps
   * - cells
     - 99,501 (synthesis)
     - 120,130
     - 120,130
   * - GRT overflow
     -
     -
     - 0

The tree stage took 23 minutes and global routing with repair 19 minutes at
eight threads. Clock insertion delay at SS was 388 to 528 ps on ``clk`` (the
RAM clock pins latest, 140 ps of skew including them) and 100 to 117 ps on
``apb_clk``.

Detailed routing
----------------

Detailed routing (signals on M2 to M7, clocks on M4 to M7, seven threads)
started from this database at 03:58 and had not finished when this pass
ended::

    [INFO DRT-0199]   Number of violations = 38194.
    Completing 90% with 13535 violations.

Iteration 0 took 23 minutes and left 38,194 markers, mostly end-of-line
keep-outs and shorts on M2; iteration 1 was at 13,535 at 90%. The router used
34 GB of the machine's 47. Routing usage after global route was 50.9% on M2
and 12% on M5, so the next run should move demand off M2 and M3 with larger
global-route adjustments there, judged at global route before detailed
routing starts again.

Two faults of the flow were found here and are open:

- ``scan_en`` is one unbuffered net of 9,847 pins (GRT-0281, DRT-0120). Both
  modes hold it by case analysis, so placement repair never buffers it. It
  needs a buffer tree at placement.
- Hold repair at the tree stopped short of its 20 ps margin (RSZ-0064).

No routed database, GDS, routed timing or whole sign-off run came out of this
pass.
