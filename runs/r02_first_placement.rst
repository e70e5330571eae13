r02: first placement at SS
==========================

The first placement (flow/place.tcl after timing-driven global placement and
scan stitching) on a core of 245.4 x 163.6 um at 56.0% utilization missed the
placement bound of -62 ps::

    worst slack max -130.5
    tns max -82945.9

Before repair the worst slack was -1,115 ps with 2,564 failing endpoints, and
``repair_timing`` stopped at -130 ps after 6,000 moves
(``RSZ-0062 Unable to repair all setup violations``), with 5.4% of the cells in
SLVT. The failing paths sit in three places:

- the add-compare-select loop of ``trq_trellis``, where ``branch_first`` fans
  out through five buffers into the cost muxes ahead of the 28-bit add, and a
  20-bit rate add follows the select;
- the front end ``trq_quantizer`` in both engines: ``a * QS`` with its shift,
  the reconstruction, and the ``lambda_inv`` products with the final shift and
  saturation, each at about -125 ps;
- the last stage of ``trq_rate_control`` (``product_q`` to ``base``).

Density was even across the centre column, which is the split that the plan
wanted (review finding R8):

.. list-table::
   :header-rows: 1

   * - Region
     - Cell area
     - Free area
     - Density
   * - west of the rate RAMs
     - 6,635 um2
     - 14,382 um2
     - 46.1%
   * - centre column
     - 805 um2
     - 2,328 um2
     - 34.6%
   * - east of the rate RAMs
     - 6,692 um2
     - 14,102 um2
     - 47.5%

Gating setup on the six coarse clock gates was 1,088 ps or more with ideal
clocks, because every gate enable is a register output (review finding R9).

The fix is in the RTL. The trellis now forms the first step of a group apart
and selects it after the compare, and adds both rate sums before the select.
The front end and the rate control are rebalanced in the next run.
