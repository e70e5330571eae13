# Granville-TRQ

Granville-TRQ is a rate-distortion trellis requantizer for HEVC 4x4
coefficient groups, one slice of a statistical-multiplex transcoder. For each
coefficient it forms three candidate levels at a new QP, and a four-state
Viterbi search picks the levels with the lowest rate-distortion cost for the
group. It is hardened in ASAP7 as one flat block, `granville_trq`, with two
trellis engines and six `fakeram7_64x256` macros, for an 800 MHz core clock.

![Routed block, run r16](doc/figures/routed_r16.png)

The picture is the final database of run r16 (flow/layout_image.py,
scaled down with ImageMagick): the input RAMs on the west edge, the output
banks on the east edge and the two rate RAMs in the centre column, under
the M8 and M9 supply mesh, with fill cells over the rows.

## Targets and results

Release 1.0 of `granville_trq` is signed off. Its figures are those of
run r16's final database: `make signoff` at commit 2e28a16 (run r17)
ended with SIGNOFF PASS from the sign-off command and all six own checks
passing, the release run (`signoff run signoff/granville_trq.toml
--release`, after `make signoff` and `make handoff`) gave SIGNOFF PASS
with all 28 applicable checks, the DRC draws with seeds 1 to 5 were clean,
and every hand-off view was built and read back
(runs/r16_eco_checker_passes.rst, runs/r16_handoff.rst).
`signoff/pending` has no row. The README and its figures are those of
commit 2e28a16 and its runs.

The final database is run r16's: `make signoff SIGNOFF_ARGS=--record
NUM_THREADS=8` at commit 7c8cd78, in the build folder of run r14, which was
built from a clean checkout. The flow's stamps hash their inputs' content
and no input of synthesis through detailed route changed after r14, so
only the stages from the timing ECO on ran again
(runs/r16_eco_checker_passes.rst). Run r17 is `make signoff
SIGNOFF_ARGS=--record NUM_THREADS=8` again at commit 2e28a16, which only
removed the last row of `signoff/pending`; every flow stage was up to date,
so it ran the sign-off command and the own checks on r16's final database.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF PASS: 27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record not applicable | r17, 2e28a16 |
| Release run (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed, the record against runs/signoff.csv included; mutants 27 of 30 and 19 of 20, and coverage, by the design's own bench alone | release run, 2e28a16 |
| Sustained rate at 2 engines | at most 8.0 cycles a group | 8.0 (`group_interval_cycles`, workload run) | r16 sign-off bench |
| Latency, header to output beat 1 | at most 56 cycles | 55 (`latency_cycles`, latency run) | r16 sign-off bench |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 20 of 20 (27 and 19 by the design's bench alone) | r16 sign-off |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | r16 sign-off |
| Bench on the synthesized and final netlists | passes | passes (gatesim, 22 of 22) | r16 sign-off |
| Final netlist against the RTL | proved | proved, with 57 of 32,782 compare points on 20,000 random cycles | r16 sign-off |
| Setup, routed, extracted, every mode and corner | 0 | +7.7 ps (SS, both modes) | r16 sign-off, 7c8cd78 |
| Hold, routed, extracted, every mode and corner | 0 | +1.8 ps (FF, both modes) | r16 sign-off, 7c8cd78 |
| Router's checker on the final database | 0 markers | 0 (r15: 3 corner-spacing markers on M3) | r16 sign-off, 7c8cd78 |
| DRC (kit deck) | none beyond a stock block's | 0 in the default draw and with seeds 1 to 5 (each 85 of 425 windows; r15: 3 `M3.S.6` markers with seeds 1, 2 and 4) | r16 sign-off and further draws |
| LVS (traced pins and ports) | clean | clean | r16 sign-off |
| Slew at SS | 320 ps (Liberty) | 0 pins over, worst 317.7 ps | r16 sign-off |
| Port-register skew | 62.5 ps | 44.2 ps (SS) | r16 sign-off |
| Register clock-pin slew at TT | 60 ps | 54.6 ps, 0 of 10,266 pins over | r16 sign-off |
| Static IR drop | 3% per rail | 1.10% VDD, 1.04% VSS | r16 sign-off |
| Power at the workload, TT | (reported) | 46.8 mW, of which the six RAMs 31.8 mW (estimate: the RAM has a typical-only model) | r16 sign-off |
| Cells | 100,000 (the specification's limit; 1.5 times that for the synthesized netlist) | 81,697 synthesized, 93,769 final | r16 |
| Utilization | 56% at the floorplan | 51.53% at the floorplan, 57.24% final (the fine gates removed the enable multiplexers; the outline stays frozen) | r16 |
| Outline | at most 39,463 um2 (frozen) | 242.784 x 162.540 um, 39,462.1 um2 | r16 |
| SLVT share | at most 28% | 1.43% | own check on r16 |
| No unknown control output after reset (four-state Icarus run) | none | 0 unknown in 401 clk and 47 apb_clk samples | own check on r16 |
| Scan shift through every chain, final netlist | 16 chains | 16 of 16 | own check on r16 |
| Clock tree, `clk`, SS and FF | (reported) | register arrivals 346.4 to 474.5 ps at SS and 197.2 to 281.2 ps at FF; worst tree slew 251.9 ps at SS, at a RAM clock pin | own check on r16 |
| Clock insertion delay, `clk`, min/mean/max | (reported) | 372.2/398.0/442.9 ps at SS, 211.7/227.6/263.2 ps at FF | `make insertion-delay` on r16 |
| Idle and quarter-rate standard-cell power | at most 15% and 40% of full load | 10.5% and 33.5% of 25.11 mW | own check on r16 |
| Power at full load, a quarter and idle (standard cells + six RAMs at 3, 0.75 and 0.3 mW each) | (reported) | 25.11 + 18.0 = 43.1 mW, 8.42 + 4.5 = 12.9 mW, 2.63 + 1.8 = 4.4 mW (RAM figures are the specification's budget, not measured) | own check on r16 |
| Hand-off views, each read back | 9 views | 9 built and read back (runs/r16_handoff.rst) | `make handoff` on r16 |

The plan's estimate of about 50,000 cells was corrected to about 110,000
after the first synthesis gave 113,000 at two engines, mostly in the front
end's multipliers, the survivor registers and the registers; two engines
are the fewest that keep one group every 8 cycles (doc/plan.rst, section
Size). The specification's limit is 100,000 cells, and the sign-off size
check lets the synthesized netlist hold 1.5 times that. The fine clock
gates replace the enable multiplexers and bring the synthesized netlist
to 81,697 cells (r14), against 99,705 with coarse gates only (r11).

The function figures come from the bench runs of the sign-off command, the
back-end figures from its timing, layout and deck checks on the final
database and GDS, and the rest from the project's own checks (`make
own-checks`). The r16 sign-off figures are those of the sign-off command
in `make signoff` at 7c8cd78; r17 ran the same command on the same
database.

## What is closed and what is open

Closed: the specification and interface, the reference model and its
vectors, the RTL at full size, the testbench with its sustained rate,
latency, coverage and mutant bars, the flow from RTL to GDS with fine
clock gating, and sign-off. On r16's final database the sign-off command
passed every check in both modes at every corner (r17 and the release
run): the bench, coverage and mutants, the bench on the synthesized and
final netlists, the RTL proof of the final netlist, equivalence,
crossings, setup and hold, slew and capacitance, register clock-pin slew,
port-register skew, the router's checker, LVS, static IR drop, power, DRC
in its default draw, and the record. The own checks passed: the power
ratios are idle 10.5% and a quarter 33.5% of 25.11 mW against 15% and 40%
(r11, coarse gates only: 16.2% and 48.2% of 31.46 mW). The hand-off views
of release 1.0 were built from r16's final database and each was read
back once (runs/r16_handoff.rst).

The timing ECO routes only the nets that it changes, with every other net
held (flow/eco_route.tcl), and then runs the router's checker around them
in sessions of its own, routing again the changed nets of any marker
(flow/eco_drc.tcl). That removed run r15's three corner-to-corner spacing
markers on M3: the router does not apply that rule between its wires and
held wires, and keeps the design that it read in its first call of a
session, so a second route needs a session of its own.

Open: nothing of the sign-off. The own checks and the sign-off command
are the checks that were run; the DRC draws checked 85 of the die's 425
windows each, and windows that no draw picked were not checked. The `make
signoff` that passed (r17) did not start with an empty `build/`: it reused
the stages from synthesis to detailed route that run r14 built from a
clean checkout, whose inputs have not changed since. A whole rebuild from
an empty `build/` was not run after r14 (its detailed route alone took
3.95 hours on this machine).

Mutants 4 (a register clock gate held open) and 90 (a rate RAM enabled on
idle cycles) are caught: the sign-off configuration runs the idle and
tables tests again as an extra bench with probes on every clock gate and
RAM, and `test=idle,probes` fails on both. Mutants 18 and 32 survive. They
sit in two states that the admission order never reaches with two
engines. The plan gives the reason, the RTL probe runs of `make ci` assert
both states, and formal/bank_order.sby proves the second from reset.

Noticed and not worked on:

- Hold at FF is +1.8 ps and setup at SS +7.7 ps; worst data slew at SS is
  317.7 ps against 320 ps; the worst clock-tree slew is 251.9 ps at SS at
  a RAM clock pin (sign-off judges register clock pins only).
- The router's checker finds 32 markers (end-of-line keep-out, minimum
  width, metal spacing) among nets that the ECO did not touch, in the boxes
  around the changed nets; run r14's routed database has them too. The
  sign-off command's routing check and the DRC draws do not flag them.
  They were not looked into.
- The RTL proof rests 57 of 32,782 compare points on random simulation.
- RAM power and RAM path timing rest on the typical-only RAM model, and
  the header RAM uses about 34 of its 256 bits.

## RTL freeze

The RTL is frozen as of commit c3be80d. It has changed once since, in
140664b, for the failing RTL proof of run r07. 56% utilization of the core, macros
included, at a ratio of 3:2 gives a core of 240.624 x 160.380 um and a die of
242.784 x 162.540 um, and flow/config.mk fixes that outline. A later RTL
change needs a reason from a report, a review or a failing test, written in
its commit message.

## Using the repository

The tools are the ones installed on the machine: `signoff` (the project's
sign-off command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, SymbiYosys, KLayout with its Python module, Python 3, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-test and cycle model, `signoff run
signoff/granville_trq.toml --only lock,design,bench,coverage,mutants`, the
bench with the RTL probes on every test (scripts/check_rtl_probes.sh), the
bank-order proof (formal/bank_order.sby, with SymbiYosys), and the
flow through global placement and scan stitching, with a search for
constraints that match nothing, `signoff run --early` on the placed database
and the floorplan check (scripts/check_floorplan.tcl).

| Command | Does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, global placement, scan stitching, placement with timing repair |
| `make cts grt route eco finish` | clock tree with scan chains reordered by clock leaf, global route, detailed route, fill and extraction, a timing ECO on extracted wires, and the final database, netlists, SPEF, LEF, SS and FF Liberty models and GDS (flow/backend.mk) |
| `make signoff` | everything from a clean checkout to GDS, then a whole `signoff run` and the own checks; it took about two and a half hours at eight threads on an earlier machine, while on the current one run r14's detailed route alone took four hours and its sign-off command 72 minutes; it needs up to 40 GB, so nothing else large should run beside it, and it runs outside CI. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`. The timing ECO routes only the nets that it changes, with every other net held (flow/eco_route.tcl; about ten minutes for run r15's ECO), then runs the router's checker around them and routes the changed nets of any marker again, each pass a session of its own (flow/eco_drc.tcl); `ECO_NEW_CELLS=0` keeps it to threshold-voltage swaps, `ECO_ROUNDS` bounds its extracted rounds and `ECO_DRC_PASSES` its routes |
| `make own-checks` | the project's own checks (four-state reset run, scan shift, SLVT share, utilization, clock tree, power) |
| `make handoff` | the hand-off views of release 1.0 in `build/granville_trq/handoff/`, each read back once (flow/handoff.mk) |
| `make insertion-delay` | clock insertion delay of the final block at SS and FF, a session for each |
| `python3 model/test_model.py` | the reference model's self-test |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `python3 model/schedule.py` | the admission and latency cycle model |

Build output goes to `build/`, which is not committed.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, memories,
  pipeline, clocks, size and floorplan.
- `doc/interface.rst`: ports, beats, registers, resets and the outcome where
  requests meet.
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run
  that decided something.
