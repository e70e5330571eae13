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
| Core clock, SS 0.63 V 100 C, placed | 1,250 ps, WNS no worse than -62 ps | WNS -2.1 ps, TNS -6.9 ps | r03, 2f22141 |
| Core clock, routed with extracted parasitics, SS and FF | WNS and hold 0 | not yet routed | |
| Sustained rate at 2 engines | at most 8.0 cycles a group | see the bench table below | |
| Latency, header to output beat 1 | at most 56 cycles | see the bench table below | |
| Cells | 100,000 planned (1.5 times for the synthesized netlist) | 99,501 after synthesis | r03, 2f22141 |
| Utilization at the floorplan | 56% | 55.9% on a 239.8 x 159.8 um core | r03, 2f22141 |
| SLVT share | at most 28% | 1.0% placed | r03, 2f22141 |
| Static IR drop | 3% per rail | not yet run | |
| Idle power | at most 15% of full load | 14.2% (estimate, placed, ideal clocks) | own check on r02's database |
| Quarter-rate power | at most 40% of full load | 38.2% (estimate, placed, ideal clocks) | own check on r02's database |

## What is closed and what is open

Closed: the specification and interface, the reference model and its
vectors, the RTL at full size, and placement at SS within 5% of the period
(run r03).

Open: the clock tree, routing, GDS and a whole `signoff` run; the power and
IR figures on a routed database; and the items listed in `signoff/pending`.
The block is not signed off.

## Using the repository

The tools are the ones installed on the machine: `signoff` (the project's
sign-off command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout with its Python module, Python 3, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/granville_trq.toml --only lock,design,bench`,
the reference model's self-test, and the flow through global placement with
`signoff run --early` on the placed database and the floorplan check.

| Command | Does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, global placement, scan stitching, placement with timing repair |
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
