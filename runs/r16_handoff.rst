r16: hand-off views and their read-backs
========================================

``make handoff NUM_THREADS=4`` ran in run r16's folder (commit 2e28a16,
whose flow stages are those of 7c8cd78) on r16's final database, right
after r16's ``make signoff``, with the folders ``handoff`` and
``handoff_checks`` removed first, and ended with exit 0 after 5 minutes.
It copied the finish stage's views into build/granville_trq/handoff/,
wrote the shift-mode SDC, and read each view back once in the tool that
chip integration would use. A read fails on the tool's exit status, on a
view that was never opened, and on any warning or error that the tool
prints after it opens the view (scripts/handoff_run.sh). Every read passed.
What each read gave, as the read-back printed it:

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Result
   * - netlist ``granville_trq.v``
     - OpenSTA
     - 93,775 cells of which 6 ``fakeram7_64x256``, 94,720 nets, 233
       inputs, 181 outputs
   * - parasitics ``granville_trq.spef``
     - OpenSTA, on that netlist
     - 94,532 nets, every driver with a load annotated, 1,006 drivers
       without a load left out
   * - ``granville_trq.func.sdc``
     - OpenSTA, on the netlist and SPEF
     - clocks ``clk`` 1,250 ps and ``apb_clk`` 10,000 ps, ``check_setup``
       clean, 0 unconstrained endpoints, worst setup +7.70 ps and hold
       +8.73 ps at SS; 408 ports traced to their registers, none through a
       RAM
   * - ``granville_trq.shift.sdc``
     - OpenSTA, on the netlist and SPEF
     - both clocks 10,000 ps, ``check_setup`` clean, 16,966 unconstrained
       endpoints (the registers behind clock gates, which OpenSTA leaves
       untimed while the test enable holds the gate open), worst setup
       +507.83 ps and hold +21.97 ps at SS
   * - physical netlist ``granville_trq_physical.v``
     - OpenROAD
     - 620,774 instances: the 93,775 cells and macros of the netlist,
       3,768 taps and 523,231 fillers; 414 ports
   * - LEF abstract ``granville_trq.lef``
     - OpenROAD
     - BLOCK 242.784 x 162.540 um, the die; 414 signal pins as the
       floorplan places them (west M6 127 and M4 4, east M6 127 and M4 4,
       north M5 116, south M5 36); VDD and VSS on M9; obstructions over the
       whole block on M1 to M9 and the six threshold-implant layers
   * - GDS ``granville_trq.gds``
     - KLayout
     - top cell ``granville_trq``, 242.784 x 162.540 um as the LEF, 177
       cells below it, 1,693,540 instances of which 6 ``fakeram7_64x256``,
       416 pin labels inside their LEF pins
   * - ``granville_trq_ss.lib``
     - OpenSTA
     - 414 ports as the netlist, and VDD and VSS; 638 arcs (181 clock to
       output, 228 setup, 225 hold, 2 and 2 clock tree paths). In a
       wrapper, worst against ``clk``: clock to output 760.8 ps, setup
       105.2 ps, hold 269.3 ps; against ``apb_clk``: 394.3, 191.0 and
       57.0 ps
   * - ``granville_trq_ff.lib``
     - OpenSTA, held against the SS model
     - the same ports and arcs. Worst against ``clk``: clock to output
       423.9 ps, setup 48.5 ps, hold 176.7 ps; against ``apb_clk``: 219.7,
       82.0 and 44.1 ps

The netlist has two cells more than r14's (93,773): the two clock buffers
of the ECO. The FF model's clock to output (423.9 ps) is well below the SS
model's (760.8 ps), so neither model took the other corner's delays: each
was written in an OpenROAD session with one corner loaded, from the
functional constraints without port driving cells.

The manifest (build/granville_trq/handoff/manifest.rst) names the final
database by its SHA-256 (``f2e0d7f1b5f186f0``) and marks two estimates:
no port has a path through a RAM, so no arc of the SS and FF models rests
on the RAM's typical-only view, while the RAM paths inside the block were
timed on that view; and power. The first manifest gave no power figure: run r17's
sign-off run had started beside ``make handoff`` and emptied the report
folder. Once r17's sign-off command had passed, the manifest alone was
written again (``make handoff`` with manifest.rst removed; every view was
up to date): "Power at the workload, from the sign-off run on this
database: 46.8 mW in all, of which the RAMs draw 31.8 mW", with the RAM
figure and the total marked as estimates.

What was not read: the SS and FF models were not compared arc by arc with
flat timing of the netlist, and the GDS was not merged with a chip.
