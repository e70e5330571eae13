# Granville-TRQ

Granville-TRQ is a rate-distortion trellis requantizer for HEVC 4x4
coefficient groups, one slice of a statistical-multiplex transcoder. For each
coefficient it forms three candidate levels at a new QP, and a four-state
Viterbi search picks the levels with the lowest rate-distortion cost for the
group. It is hardened in ASAP7 as one flat block, `granville_trq`, with two
trellis engines and six `fakeram7_64x256` macros, for an 800 MHz core clock.

![Routed block, run r15](doc/figures/routed_r15.png)

The picture is the final database of run r15 (flow/layout_image.py,
scaled down with ImageMagick): the input RAMs on the west edge, the output
banks on the east edge and the two rate RAMs in the centre column, under
the M8 and M9 supply mesh, with fill cells over the rows.

## Targets and results

The block is not signed off, and release 1.0 has not been issued. The last
complete sign-off run is r15: `make signoff SIGNOFF_ARGS=--record
NUM_THREADS=8` at commit a0ad854, in the build folder of run r14 (a clean
checkout), so that only the stages from the timing ECO on ran again
(runs/r15_eco_route_of_changed_nets.rst). The sign-off command gave
SIGNOFF FAIL on one check, `routing`: three corner-to-corner spacing
markers on M3, between engine 1's clock leaf, which the ECO routed again
around a new clock buffer, and three nets that it held. The same three are
the `M3.S.6` markers that the DRC draws with seeds 1, 2 and 4 found. Every
other check passed, the register clock-pin slew that run r14 missed
included. The miss is in `signoff/pending`.

Run r15 (commit a0ad854; sign-off command and own checks on its final
database):

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF FAIL: 26 checks passed, `routing` failed (3 corner-spacing markers on M3); lock, frozen, antenna, rebuilt, levels, faults and record not applicable | r15, a0ad854 |
| Sustained rate at 2 engines | at most 8.0 cycles a group | 8.0 (`group_interval_cycles`, workload run) | r15 sign-off bench |
| Latency, header to output beat 1 | at most 56 cycles | 55 (`latency_cycles`, latency run) | r15 sign-off bench |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 20 of 20 (27 and 19 by the design's bench alone) | r15 sign-off |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | r15 sign-off |
| Bench on the synthesized and final netlists | passes | passes (gatesim, 22 of 22) | r15 sign-off |
| Final netlist against the RTL | proved | proved, with 57 of 32,782 compare points on 20,000 random cycles | r15 sign-off |
| Setup, routed, extracted, every mode and corner | 0 | +7.7 ps (SS, both modes) | r15 sign-off |
| Hold, routed, extracted, every mode and corner | 0 | +1.8 ps (FF, both modes) | r15 sign-off |
| Router's checker on the final database | 0 markers | 3 `Corner_Spacing` markers on M3 (fails) | r15 sign-off |
| DRC (kit deck) | none beyond a stock block's | 0 in the default draw and with seeds 3 and 5; 1, 2 and 2 `M3.S.6` markers with seeds 1, 2 and 4 (the three routing markers) | r15 sign-off and further draws |
| LVS (traced pins and ports) | clean | clean | r15 sign-off |
| Slew at SS | 320 ps (Liberty) | 0 pins over, worst 317.7 ps | r15 sign-off |
| Port-register skew | 62.5 ps | 44.2 ps (SS) | r15 sign-off |
| Register clock-pin slew at TT | 60 ps | 54.8 ps, 0 of 10,266 pins over | r15 sign-off |
| Static IR drop | 3% per rail | 1.10% VDD, 1.04% VSS | r15 sign-off |
| Power at the workload, TT | (reported) | 46.8 mW, of which the six RAMs 31.8 mW (estimate: the RAM has a typical-only model) | r15 sign-off |
| Cells | 100,000 (the specification's limit; 1.5 times that for the synthesized netlist) | 81,697 synthesized, 93,769 final | r15 |
| Utilization | 56% at the floorplan | 51.53% at the floorplan, 57.24% final (the fine gates removed the enable multiplexers; the outline stays frozen) | r15 |
| SLVT share | at most 28% | 1.43% | own check on r15 |
| No unknown control output after reset (four-state Icarus run) | none | 0 unknown in 401 clk and 47 apb_clk samples | own check on r15 |
| Scan shift through every chain, final netlist | 16 chains | 16 of 16 | own check on r15 |
| Clock tree, `clk`, SS and FF | (reported) | register arrivals 346.4 to 474.7 ps at SS and 197.2 to 281.4 ps at FF (r14: to 449.6 and 263.1 ps, before the two clock buffers); worst tree slew 251.9 ps at SS, at a RAM clock pin | own check on r15 |
| Idle and quarter-rate standard-cell power | at most 15% and 40% of full load | 10.5% and 33.5% of 25.11 mW | own check on r15 |
| Power at full load, a quarter and idle (standard cells + six RAMs at 3, 0.75 and 0.3 mW each) | (reported) | 25.11 + 18.0 = 43.1 mW, 8.42 + 4.5 = 12.9 mW, 2.63 + 1.8 = 4.4 mW (RAM figures are the specification's budget, not measured) | own check on r15 |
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
own-checks`).

## What is closed and what is open

Closed: the specification and interface, the reference model and its
vectors, the RTL at full size, the testbench with its sustained rate,
latency, coverage and mutant bars, and the flow from RTL to GDS with fine
clock gating. On run r15 the sign-off command passed every check but one
in both modes at every corner: the bench, coverage and mutants, the bench
on the synthesized and final netlists, the RTL proof of the final netlist,
equivalence, crossings, setup and hold, slew and capacitance, register
clock-pin slew, port-register skew, LVS, static IR drop, power, and DRC in
its default draw of windows. The timing ECO now routes only the nets that
it changes, with every other net held (flow/eco_route.tcl): run r15's two
clock buffers took about ten minutes where r14's ECO attempts took hours.
The power ratios are met on r15's final database, idle 10.5% and a quarter
33.5% of 25.11 mW against 15% and 40% (r11, coarse gates only: 16.2% and
48.2% of 31.46 mW), and all six own checks passed. The hand-off views were built from
r14's final database and each was read back (runs/r14_handoff.rst).

Open:

- Routing (sign-off check `routing`) and DRC draws: three corner-to-corner
  spacing markers on M3 (`M3.S.6`, 20 nm), each between engine 1's clock
  leaf, which the ECO routed again, and a net that it held. The ECO's
  route holds other nets as special wires, and the router does not apply
  the corner rule against those; the ECO's checker, run afterwards on a
  saved copy, finds all three. A second pass that routes the leaf away
  from them must run in a session of its own, because the router keeps
  the design that it read in its first call of a session (run r15,
  attempts 7 to 9), and that is not built yet. The draws with seeds 1, 2
  and 4 found the same markers and no other class; the default draw and
  seeds 3 and 5 passed. The row is in `signoff/pending`.
- Release 1.0 is not issued: `make handoff` and the release run
  (`signoff run --release`) have not been run on r15's final database.
  On r14's final database the release run gave SIGNOFF FAIL on `clocks`
  (now met) and on `record` (runs/r14_clean_checkout_fine_gates.rst).
- Hold at FF is +1.8 ps and setup at SS +7.7 ps; worst data slew at SS is
  317.7 ps against 320 ps.

Mutants 4 (a register clock gate held open) and 90 (a rate RAM enabled on
idle cycles) are caught: the sign-off configuration runs the idle and
tables tests again as an extra bench with probes on every clock gate and
RAM, and `test=idle,probes` fails on both. Mutants 18 and 32 survive. They
sit in two states that the admission order never reaches with two
engines. The plan gives the reason, the RTL probe runs of `make ci` assert
both states, and formal/bank_order.sby proves the second from reset.

Run r11 (commit 8a8a84f, coarse clock gates only) gave SIGNOFF PASS on its
default DRC draw, but another draw found DRC markers on unused RAM pins
and its standard cells missed the power ratios (idle 16.2% and a quarter
48.2% of 31.46 mW). The flow since then adds fine clock gates in
synthesis, balances the gated branches of the tree, repairs at global
route without the incremental router, and draws an M4 stub on every RAM
pin that drives no load (290 pins).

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
| `make signoff` | everything from a clean checkout to GDS, then a whole `signoff run` and the own checks; it took about two and a half hours at eight threads on an earlier machine, while on the current one run r14's detailed route alone took four hours and its sign-off command 72 minutes; it needs up to 40 GB, so nothing else large should run beside it, and it runs outside CI. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`. The timing ECO routes only the nets that it changes, with every other net held (flow/eco_route.tcl; about ten minutes for run r15's ECO); `ECO_NEW_CELLS=0` keeps it to threshold-voltage swaps, and `ECO_ROUNDS` bounds its extracted rounds |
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
