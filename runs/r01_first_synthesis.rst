r01: first synthesis at full size
=================================

The first synthesis of the whole RTL at ``ENGINES`` = 2 (flow/synth.tcl,
LVT flip-flops, RVT logic, ABC mapped for delay at 1,250 ps) gave 113,000
cells and 22,266 um2, of which 9,337 um2 are the six macros::

    113000 2.23E+04 cells
    Chip area for module '\granville_trq': 22266.458940
      of which used for sequential elements: 2724.710400 (12.24%)

Every unit is larger than the plan's estimate. Each engine is 44,600 cells
against 22,000, and its front end alone is 23,200 against 10,000, because each
coefficient needs three squares and three 34 x 16 products with
``lambda_inv`` in a pipeline of ten stages. The shared units are 22,000 cells
against 6,000, mostly the rate control's slope multiplier and threshold
compares, about 1,000 configuration flip-flops in the registers, and the
output's staging.

``ENGINES`` of 1 cannot keep one group every 8 cycles, and 3 would take the
block further from 50,000, so ``ENGINES`` stays at 2. The specification's
size table was corrected to these figures. Nothing was padded or cut.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - r01
   * - engine, each
     - 22,000
     - 44,600
   * - shared units
     - 6,000
     - 22,600
   * - block
     - 50,000
     - 113,000
