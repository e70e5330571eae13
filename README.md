# Granville-TRQ

Granville-TRQ is a rate-distortion trellis requantizer for HEVC 4x4
coefficient groups, one slice of a statistical-multiplex transcoder. For each
coefficient it forms three candidate levels at a new QP, and a four-state
Viterbi search picks the levels with the lowest rate-distortion cost for the
group. It is hardened in ASAP7 as one flat block, `granville_trq`, with two
trellis engines and six `fakeram7_64x256` macros, for an 800 MHz core clock.

![Routed block, run r07](doc/figures/routed_r07.png)

The picture is the routed and filled database of run r07 (flow/layout_image.py,
scaled down with ImageMagick): the input RAMs on the west edge, the output
banks on the east edge and the two rate RAMs in the centre column, each edge
pair standing 2.88 um apart.

## Targets and results

Every back-end figure below comes from run r07, a `make signoff` on a clean
clone of commit 3e4eedc (RTL as of 720780e). Run r08, on commit a3bc075,
carries the fixes of r07's misses. It routed with 0 markers, at -4.3 ps of
setup at SS and +2.3 ps of hold at FF on the flow's extraction, and was in
its ECO stage when this pass ended, so none of its fixes has yet been judged
by the sign-off command (runs/r08_rtl_proof_grid_and_margins.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate at 2 engines | at most 8.0 cycles a group | 8.0 (`group_interval_cycles`, workload run) | r07 sign-off bench, 3e4eedc |
| Latency, header to output beat 1 | at most 56 cycles | 55 (`latency_cycles`, latency run) | r07 sign-off bench, 3e4eedc |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 19 of 20 (r07); 27 of 30 and 19 of 20 with the APB handshake check | r07, 3e4eedc; CI, c83f60c |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | r07, 3e4eedc |
| Bench on the synthesized and final netlists | passes | passes (gatesim, 22 of 22) | r07, 3e4eedc |
| Final netlist against the RTL | proved | fails: 63 of 10,451 registers (quantizer `error_q6`) | r07, 3e4eedc; fixed in 140664b, not yet rerun whole |
| Core clock, placed, SS | 1,250 ps, WNS no worse than -62 ps | +0.1 ps | r07, 3e4eedc |
| Setup, routed, extracted, every mode and corner | 0 | +0.7 ps (func, SS) | r07 sign-off, 3e4eedc |
| Hold, routed, extracted, every mode and corner | 0 | -6.9 ps at FF, -0.6 ps at TT (`in_data[0]` to `u_input.header_program[0]`) | r07 sign-off, 3e4eedc |
| Router markers | 0 | 0 | r07, 3e4eedc |
| DRC (kit deck) | none beyond a stock block's | 171 (143 `M6.W.2`, 28 `V7.M7.EN.1`, all at the power grid's stacked vias) | r07 sign-off, 3e4eedc; fixed in dccd89c |
| LVS (traced pins and ports) | clean | clean | r07 sign-off, 3e4eedc |
| Slew at SS | 320 ps (Liberty) | 62 pins over, worst 401 ps | r07 sign-off, 3e4eedc |
| Port-register skew, clock-pin slew | 62.5 ps, 60 ps | 34.5 ps (SS), 59.1 ps (TT) | r07 sign-off, 3e4eedc |
| Static IR drop | 3% per rail | 6.24% VDD, 9.96% VSS, at the input RAMs | r07 sign-off, 3e4eedc |
| Power at the workload | (reported) | 51.6 mW, of which the six RAMs 31.8 mW (estimate: the RAM has a typical-only model) | r07 sign-off, 3e4eedc |
| Cells | 100,000 planned (1.5 times for the synthesized netlist) | 99,728 synthesized, 108,224 final | r07, 3e4eedc |
| Utilization | 56% at the floorplan | 56.05% at the floorplan, 60.66% final | r07, 3e4eedc |
| SLVT share | at most 28% | 1.22% | own check on r07 |
| No unknown control output after reset (four-state Icarus run) | none | 0 unknown in 401 clk and 47 apb_clk samples | own check on r07 |
| Scan shift through every chain, final netlist | 16 chains | 16 of 16 | own check on r07 |
| Idle and quarter-rate power | at most 15% and 40% of full load | not measured on r07: the own check stopped when Verilator faulted while building the final netlist's testbench | own check on r07 |

The function figures come from the bench runs of the sign-off command, the
back-end figures from its timing, layout and deck checks on r07's final
database and GDS, and the rest from the project's own checks (`make
own-checks`).

## What is closed and what is open

Closed: the specification and interface, the reference model and its
vectors, the RTL at full size, the testbench with its sustained rate,
latency, coverage and mutant bars, the flow from RTL to GDS with no router
marker, setup at every mode and corner, the clock tree's skew and slew at
the ports, LVS, equivalence of the final and synthesized netlists, the
crossings, and the own checks listed above.

Open, from run r07 (each is in `signoff/pending`): the RTL proof of the
final netlist, hold by 6.9 ps on one input port path, slew on 62 pins, 171
DRC markers at the power grid's stacked vias, static IR drop of 6.2% and
10.0% against 3%, and the idle and quarter-rate power ratios, whose own
check could not build its testbench on the final netlist. The RTL, power-grid and margin changes that answer the
first four are committed, and run r08 reached detailed routing with them;
the IR drop has not yet been measured with them. The block is not signed
off.

Mutants 4, 18, 32 and 90 survive. Each was made by hand and run through the
whole bench, and none changes a port: a register clock gate held open, two
states that the admission order never reaches with two engines, and a rate
RAM enabled on idle cycles.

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
Verilog, KLayout with its Python module, Python 3, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-test and cycle model, `signoff run
signoff/granville_trq.toml --only lock,design,bench,coverage,mutants`, and the
flow through global placement and scan stitching, with a search for
constraints that match nothing, `signoff run --early` on the placed database
and the floorplan check (scripts/check_floorplan.tcl).

| Command | Does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, global placement, scan stitching, placement with timing repair |
| `make cts grt route eco finish` | clock tree with scan chains reordered by clock leaf, global route, detailed route, fill and extraction, a timing ECO on extracted wires, and the final database, netlists, SPEF, LEF, SS and FF Liberty models and GDS (flow/backend.mk) |
| `make signoff` | everything from a clean checkout to GDS, then a whole `signoff run` and the own checks; it takes about two and a half hours at eight threads and up to 38 GB, and runs outside CI. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make own-checks` | the project's own checks (four-state reset run, scan shift, SLVT share, utilization, clock tree, power) |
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
