r11: slew margin and clock-sink buffers in the ECO
==================================================

Run r11 is ``make signoff SIGNOFF_ARGS=--record`` on a clone of commit
8a8a84f whose build folder started as a copy of run r09's. Every stage up to
fill had the same inputs as in r09, so their content stamps matched and only
the ECO and the stages after it ran again. The ECO of 8a8a84f answers r09's
two misses (runs/r09_grid_on_the_bumps.rst):

- ``repair_design`` with a 10% slew and capacitance margin, on the
  extracted routed database, for the three pins at SS over 320 ps;
- a BUFx4 clock buffer in front of the register clock pins of a leaf that
  read over 64 ps at SS, for the pin at 60.6 ps at TT.

The ECO's own lines::

    eco_before: setup at ss, WNS -7.5 ps, TNS -11.0 ps
    eco_before: hold at ff, WNS 1.0 ps, TNS 0.0 ps
    eco_before: 3 pins over their slew limit
    eco: eco_clock_net7495 at (74.47, 113.40) um drives 1 sinks of clknet_5_25__leaf_clk_regs
    eco: eco_clock_net7496 at (196.54, 73.32) um drives 9 sinks of clknet_leaf_204_clk_regs
    eco: 51 cells added, 1 resized, 98 nets to route again
    eco: 0 DRC markers from the router
    eco: setup at ss, WNS 10.0 ps, TNS 0.0 ps
    eco: hold at ff, WNS 8.4 ps, TNS 0.0 ps

The repair of design rules added four buffers, the clock step two, and the
hold repair 45. Detailed routing took 27 minutes (108, 98, 5, 5 and 0
violations after its iterations) without a DRT-1231, and the whole ECO took
37 minutes at a peak of 39.2 GB.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r09
     - r11
   * - verdict
     - FAIL
     - PASS (27 checks passed)
   * - worst slew at SS, pins over 320 ps
     - 332 ps, 3
     - 286 ps, 0
   * - worst register clock-pin slew at TT
     - 60.6 ps
     - 43.6 ps
   * - setup, func, SS
     - +10.0 ps
     - +10.0 ps
   * - hold, FF
     - +6.3 ps
     - +6.5 ps
   * - port-register skew, SS
     - 49.6 ps
     - 49.8 ps
   * - static drop, VDD and VSS
     - 1.17%, 1.08%
     - 1.17%, 1.08%
   * - DRC markers judged
     - 0
     - 0
   * - cells, final
     - 109,614
     - 109,620

The sign-off command's DRC ran the kit's deck on 85 of the die's 425
windows, a sample that it draws itself. Five more draws were run on r11's
GDS with ``signoff run --only drc --seed N``. Seeds 2, 3 and 5 were clean.
Seeds 1 and 4 found the same markers, and no other rule beyond a stock
block's::

    fail rule/M4.W.5: 348 of 'Min. horizontal width of M4 : 44nm' at (34.29, 89.92) in granville_trq, (34.33, 89.92) in granville_trq, (34.29, 93.52) in granville_trq and 345 more; stock blocks have none

The markers sit on the header RAM's read-data pins, for example
``rd_out[162]`` at (34.294, 89.904) to (34.330, 89.928) um, whose net
``u_input.u_header_ram.read_data[162]`` has no load and no wire. The RAM's
LEF gives each pin as an M4 rectangle 36 nm long, and the GDS keeps the LEF
view because the kit has no layout for the RAM. A pin that the router joins
is lengthened by its wire; a pin on a net without load is not. The final
database has 222 such pins on the header RAM and 34 on each output bank,
and none on the level RAM or the rate RAMs. This is open, and an M4 stub on
each such pin is the fix.

The RTL proof rests 57 of its 32,782 compare points on 20,000 random cycles
(``u_input.header_write_data`` bits) rather than on a proof, as the command
reports. Of the own checks, reset, scan shift, SLVT share, utilization and
the clock tree passed, and power failed: idle 16.2% and a quarter of the rate 48.2% of 31.46 mW at
full load.
