r07: first routed block, GDS and whole sign-off run
===================================================

Run r07 is the first to reach GDS. It ran ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of commit 3e4eedc (RTL as of
720780e), with eight threads in every OpenROAD stage, after the ECO stage
had been mended twice on the same build (commits f9d2cd9 and 3bcf135, both
in the ECO script alone). The RAM stacks stand 2.88 um apart (10b10cb), and
filling is a stage of its own (9bb6d98).

Back end
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Other
   * - placement
     - +0.1 ps
     -
     - 101,609 cells
   * - clock tree
     - +0.1 ps
     - +9.8 ps
     - 3,656 hold buffers, 1,220 scan links between leaf nets
   * - global route
     - 0.0 ps
     - +9.8 ps
     - overflow 0, 28.4% of resources, 256 more hold buffers
   * - detailed route, extracted
     - -26.0 ps
     - -0.2 ps
     - 0 router markers after 8 iterations (50 min, 35 GB)
   * - ECO, extracted
     - +0.7 ps
     - +2.1 ps
     - 7 threshold swaps, 3 hold buffers, 0 router markers (28 min)

The router's markers per iteration were 28,031, 4,351, 2,942, 72, 8, 6, 6
and 0. The worst routed path was the APB read crossing,
``u_bridge.request_address[1]`` to ``u_regs.response_rdata[24]`` under its
1,250 ps maximum delay, through a chain of four BUFx2 address buffers with
slews up to 255 ps.

The first ECO round stopped in setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_134220_/Y'
    and net '_053320_' at grid (68115, 11685): found route to 1 pins, expected 10

On the detailed-routed database the resizer cannot buffer a net from its
global route. Setup is now repaired there by sizing, threshold swaps and pin
swaps alone; hold still gets buffers. The final database has 108,224 cells
and 13,963.5 um2 of standard cells, 60.66% of the core with the macros.

Sign-off
--------

``signoff run`` gave SIGNOFF FAIL. These checks passed: design, bench,
coverage (100% of lines, 99.8% of branches), mutants (26 of 30, 19 of 20 in
control logic), gatesim, size, equiv, structure, crossings, placement,
macros, grid, corners, parasitics, clocks, sdc, constrained, exceptions and
goals. lvs, power and routing found nothing, and failed only because their
pending rows still stood. lock was not applicable in the clone, and antenna,
frozen, rebuilt, levels and faults had nothing to judge.

What failed, and the fix that followed in run r08:

- rtl: 63 of 10,451 registers' next states differ from the RTL, all of them
  ``error_q6`` bits of the two reconstruction candidates in each quantizer.
  Synthesis had removed the carry-save registers that hold only constants,
  and the proof leaves the RTL's copies free. The quantizer now registers
  only the bits that vary (140664b); the rtl check then passed on the
  synthesized netlist.
- drc: 143 ``M6.W.2`` (M6 wider than 640 nm across its direction) and 28
  ``V7.M7.EN.1`` (V7 enclosure by M7) markers, on 85 of the die's 425
  windows, all at the stacked vias from the M5 straps to M8, whose M6 and M7
  pads took the M8 strap's height. M7 now has straps of its own (dccd89c). A
  DRC run on the new floorplan's grid showed neither rule.
- electrical: 62 pins at SS over the 320 ps slew limit, worst 401 ps at
  ``g_engine[0].u_engine.u_rate_lookup.branch_metric[134]/SI``, mostly
  scan-chain links and long single-fanout nets. The repair at global route
  now keeps a 30% slew margin (a3bc075).
- slack: hold at FF -6.9 ps and at TT -0.6 ps, from ``in_data[0]`` to
  ``u_input.header_program[0]``, whose clock arrives 35 ps after the mean of
  the port registers. The flow had it at +2.1 ps. The ECO's hold margin is
  now 10 ps (a3bc075). Setup was met in every mode and corner (+0.7 ps at SS).
- ir: static drop 6.24% on VDD and 9.96% on VSS (limit 3%), worst on the
  input RAMs at the west edge, with the 15 bump points of each rail as
  sources. The RAM areas reached M8 only through the M6 straps out to the
  core's stacked vias; the M7 straps of r08 join M6 to M8 over the RAMs too.
  This was not measured before r08.

Figures of the run: power 51.6 mW at the workload (macros 31.8, clock
6.7, sequential 7.1, combinational 6.1), clock latency 372 ps at SS, port
skew 34.5 ps (limit 62.5), clock-pin slew 59.1 ps at TT (limit 60). These
own checks passed on the final database: the four-state reset run, the scan
shift through all 16 chains, the SLVT share (1.22%) and utilization.

The power check (scripts/check_power.sh) did not run: Verilator 5.046
stopped while building the testbench around the final netlist, first with
``AstVarRef not under function`` in its localize pass and, with that pass
turned off, with an internal fault (exit 139). The same testbench builds on
the RTL, and on the netlist without tracing; with VCD tracing, with or
without ``--trace-underscore``, with FST and with SAIF it faults in the same
way.
The idle and quarter-rate ratios of the final netlist are therefore not
measured.
