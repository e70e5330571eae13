r05: placement after the carry-save front end
=============================================

r03 met the placement bound, but its module-alone estimates still left the
front end's stages at up to 1,079 ps, which leaves no room for the clock tree
and routing. Each stage that held a whole multiplier and its final add was
split: the stage forms the product in carry-save form (Booth rows and 3:2
compressors) and the next stage, which had slack, does the add. The engine
registers the issued level a cycle ahead, the rate lookup receives the
distortions already sorted by parity, and the rate control registers a
one-hot segment and the Booth digits of the slope. The latency is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r05
   * - worst front-end stage, module alone
     - 1,079 ps
     - 806 ps
   * - cells after synthesis
     - 99,501
     - 100,136
   * - WNS before repair
     - -417 ps
     - -427 ps
   * - WNS after repair
     - -2.1 ps
     - -0.2 ps
   * - TNS after repair
     - -6.9 ps
     - -0.2 ps
   * - SLVT share
     - 1.0%
     - 0.6%

The worst path before repair is still the trellis loop from the branch
metrics, which repair closes with sizing. The run's RTL is commit 9c7be3f
before two equivalence-proved rewrites for Icarus and the definition of one
Booth bit that read past its vector as zero. The flow's synthesis ties
undefined values to zero (setundef -zero), so the netlist is expected to be
the same; this was not compared.
