Own checks on bad inputs
========================

Each check that the project writes was run once on an input made to fail it,
in a scratch folder under build/, and the bad input was then discarded.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - scripts/check_floorplan.tcl
     - a placed database with an input RAM turned to R0 and ``in_valid``
       moved to the south edge
     - exit 1 with three misses; its first run on a real database also found
       new scan flip-flops without a supply connection
   * - scripts/check_reset_x.sh
     - the RTL before ``out_first`` and the APB response registers had resets
     - ``out_first`` unknown in 401 of 401 samples, ``apb_pslverr`` in 47 of
       47, exit 1
   * - scripts/check_scan_shift.sh
     - one scan input tied low in chain 5
     - the first known bit appeared after 313 cycles instead of the chain
       length, exit 1
   * - scripts/check_slvt_share.tcl
     - a third of the RVT cells swapped to SLVT (30.8%), and a missing
       database
     - exit 1 in both
   * - scripts/check_floorplan.tcl, stack gap
     - run r06's floorplan, whose RAM stacks abut
     - two misses (0.000 um above the lower RAM, at least 2.16), exit 1
   * - scripts/check_utilization.tcl
     - the floorplan database, whose cells are unplaced
     - exit 1
   * - scripts/check_clock_tree.sh
     - a constraint copy with a 60 ps clock-path slew limit
     - 9,276 ``clk`` and 86 ``apb_clk`` pins over it, exit 1
   * - scripts/check_power.sh
     - a missing SPEF
     - exit 1
   * - scripts/check_power.sh
     - a SPEF cut short, and a workload dump cut to half its length
     - ``STA-1670`` and exit 1 on the SPEF; on the dump, which read_vcd had
       taken without a message (31.28 mW, 100% annotated), the check now
       stops with exit 1
   * - scripts/check_floorplan.tcl, outline
     - run r10's placed database against an outline of 230.904 x 153.900 um
       and 50% utilization
     - three misses (utilization setting, outline, utilization), exit 2
   * - model/test_model.py
     - an expected value changed (level 1 at ``qo`` 0 as 21)
     - 1 of 36 failed, exit 1
   * - model/schedule.py
     - slot release at the end of the forward pass, and ``ADMIT`` 5
     - interval 8.25 and latency 61 reported as failures, exit 1
