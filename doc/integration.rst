Integrating Granville-TRQ
=========================

``granville_trq`` is one flat hard block. You place it with the group input
facing the parser on the west, the group output facing the entropy coder on
the east, and the fullness and APB ports toward the multiplex controller on
the north. Clock, reset and test ports are on the south edge.

Clocks and resets
-----------------

``clk`` runs at 800 MHz and ``apb_clk`` at 100 MHz. The two are asynchronous,
and you need no relation between them. In scan shift both run at 100 MHz.

Both resets are active low and may be asserted at any time. Each is
synchronized inside the block on both edges, so hold ``rst_n`` low for at least
8 ``clk`` cycles and ``apb_rst_n`` for at least 4 ``apb_clk`` cycles. After
``rst_n`` you must rewrite the rate tables, because a reset during a table
write can leave a row half written.

Port timing
-----------

The block's constraints (constraints/granville_trq.func.sdc) give each
interface its share of the period, counted from the mean clock arrival at the
block's registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - Load or driver assumed
   * - group input (``in_*``)
     - 500 ps in and out
     - ``BUFx2_ASAP7_75t_R`` driver, 3 fF on ``in_ready``
   * - group output (``out_*``)
     - 625 ps in and out
     - 10 fF
   * - fullness (``fullness_*``)
     - 680 ps in
     - ``BUFx2_ASAP7_75t_R`` driver
   * - APB (``apb_p*``)
     - 4.5 ns in and out
     - 5 fF
   * - other ports
     - 40% of the period
     - 5 fF

``in_ready``, ``out_valid``, ``out_first`` and ``out_data`` come straight from
flip-flops, and every input is captured in a flip-flop beside its pin.

Test
----

Hold ``scan_mode`` and ``scan_en`` low in functional use. For scan, raise
``scan_mode`` for the whole test and ``scan_en`` while shifting. Chains 0 to 14
are clocked by ``clk`` and chain 15 by ``apb_clk``. Every stage of a chain
inverts, because the scan flip-flop has only an inverted output, so a chain
of odd length delivers its pattern inverted. The chain lengths and their
flip-flops, in their final order after the clock tree, are written by the
flow to build/granville_trq/6_scan_chains.txt.

Power
-----

The block has one supply pair, VDD and VSS, on M8 and M9 straps. The grid is
designed to be fed at bump sites on the M9 straps, each rail on a 50 um grid
with the two rails offset by 25 um. Each of the six RAMs draws about 3 mW at
full load and 0.3 mW when idle.

Views
-----

``make finish`` writes the final database, DEF, netlist, LEF abstract, SS and
FF timing models (each written in a session of its own), SDC and GDS into
build/granville_trq/. The views are built, not committed.
