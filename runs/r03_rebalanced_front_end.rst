r03: placement after the front-end rebalance
============================================

r02 missed the placement bound by 68 ps in three places: the trellis loop,
the front end and the last stage of the rate control. Module-alone estimates
(Yosys with the flow's settings, timed by OpenSTA at 1,250 ps) put the front
end's worst stages at 1,250 to 1,275 ps before any wire.

The RTL changes were:

- ``trq_trellis``: the first step of a group is formed apart from the loop and
  selected after the compare, so ``branch_first`` no longer fans out ahead of
  the 28-bit add, and both rate sums are added before the select.
- ``trq_quantizer``: two more stages (12 from the group registers to the first
  add-compare-select), ``a * QS`` split into byte products, the
  reconstruction product in its own stage, and the ``lambda_inv`` weighting
  as nine radix-4 Booth rows reduced to carry-save form, with the final add
  in the next stage.
- ``trq_rate_control``: the half products, rounding term and ``V`` are added in
  one carry chain, and the last stage is only the clip, so the five-cycle base
  rule holds.

The run used non-timing-driven global placement at four threads, then the
same repair as r02. Its RTL is commit 2f22141 except the reset of
``out_first`` and the APB response registers (1ae97f7), which were not yet in::

    worst slack max -2.1
    tns max -6.9

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - cells after synthesis
     - 113,000
     - 99,501
   * - standard-cell area
     - 13,162 um2
     - 12,071 um2
   * - core
     - 245.4 x 163.6 um
     - 239.8 x 159.8 um
   * - WNS before repair
     - -1,115 ps
     - -417 ps
   * - WNS after repair
     - -130.5 ps
     - -2.1 ps
   * - TNS after repair
     - -82.9 ns
     - -0.007 ns
   * - SLVT share
     - 5.4%
     - 1.0%

The remaining misses are from the branch metrics into the trellis loop and
one rate-control partial product, each within 3 ps. Density was 44.4% west of
the rate RAMs, 42.9% in the centre column and 45.8% east of them, and gating
setup on the six coarse gates was 1,090 ps or more with ideal clocks.

The two added stages raise the block's longest header-to-beat-1 latency by two
cycles, which the testbench's ``latency`` run must confirm against the
56-cycle limit.
