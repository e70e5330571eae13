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

Detailed routing started from this database. The tree stage took 23 minutes
and global routing with repair 19 minutes at eight threads.
