# Granville-TRQ

Granville-TRQ is a rate-distortion trellis requantizer for HEVC 4x4
coefficient groups, one slice of a statistical-multiplex transcoder. For each
coefficient it forms three candidate levels at a new QP, and a four-state
Viterbi search picks the levels with the lowest rate-distortion cost for the
group. It is hardened in ASAP7 as one flat block, `granville_trq`, with two
trellis engines and six `fakeram7_64x256` macros, for an 800 MHz core clock.

![Placed block, run r03](doc/figures/placed_r03.png)

The picture is the placed database of run r03 (flow/layout_image.py, scaled
down with ImageMagick): input RAMs on the west edge, output banks on the east
edge, and the two rate RAMs in the centre column.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate at 2 engines | at most 8.0 cycles a group | 8.0 (`group_interval_cycles`, workload run) | signoff bench, 21359dc |
| Latency, header to output beat 1 | at most 56 cycles | 55 (`latency_cycles`, latency run) | signoff bench, 21359dc |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, control draw passed | signoff mutants, 21359dc |
| Coverage | 90% of lines and branches | passed | signoff coverage, 21359dc |
| Core clock, SS 0.63 V 100 C, placed | 1,250 ps, WNS no worse than -62 ps | WNS -0.2 ps, TNS -0.2 ps | r05, 9c7be3f |
| Core clock after the clock tree | setup at SS, hold at FF | setup WNS +0.1 ps, hold WNS +13.9 ps | r04, on r03's placement |
| Core clock after global route | setup at SS, hold at FF | setup WNS -2.3 ps, hold WNS +19.4 ps, overflow 0 | r04, on r03's placement |
| Core clock, routed, extracted, both corners | WNS and hold 0 | not yet measured (routing unfinished) | |
| Cells | 100,000 planned (1.5 times for the synthesized netlist) | 100,136 after synthesis | r05, 9c7be3f |
| Utilization at the floorplan | 56% | 56.05% on a 240.6 x 160.4 um core | r05, 9c7be3f |
| SLVT share | at most 28% | 0.6% placed | r05, 9c7be3f |
| No unknown control output after reset (four-state Icarus run) | none | 0 unknown in 401 clk and 47 apb_clk samples | scripts/check_reset_x.sh, 8df96d0 |
| Static IR drop | 3% per rail | not yet run | |
| Idle power | at most 15% of full load | 14.2% (estimate, placed, ideal clocks) | own check on r02's database |
| Quarter-rate power | at most 40% of full load | 38.2% (estimate, placed, ideal clocks) | own check on r02's database |

The bench, coverage and mutant figures come from `signoff run --only
design,bench,coverage,mutants`. Power estimates rest on a typical-only SRAM
model and a placed database without a clock tree.

## What is closed and what is open

Closed: the specification and interface, the reference model and its
vectors, the RTL at full size, the testbench with its sustained rate, latency,
coverage and mutant bars, placement at SS within 5% of the period (runs r03
and r05), and the clock tree and global route with setup and hold met at
their estimates and no overflow (run r04).

Open: detailed routing (run r04 stopped in its second router iteration with
13,535 markers), GDS from a routed database, routed timing at both corners, a
whole `signoff` run, the power and IR figures on a routed database, an
unbuffered `scan_en` net of 9,847 pins, and every item in `signoff/pending`.
The block is not signed off.

## RTL freeze

The RTL is frozen as of commit c3be80d, and its last change is 720780e. 56% utilization of the core, macros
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
| `make cts grt route finish` | clock tree, global and detailed routing, and the final database, netlists, SPEF, LEF, SS and FF Liberty models and GDS (flow/backend.mk) |
| `make signoff` | everything from a clean checkout to GDS, then a whole `signoff run` and the own checks; it takes hours and runs outside CI, and has not yet been run whole |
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
