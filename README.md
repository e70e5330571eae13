# Granville-TRQ

Granville-TRQ is a rate-distortion trellis requantizer for HEVC 4x4
coefficient groups, one slice of a statistical-multiplex transcoder. For each
coefficient it forms three candidate levels at a new QP, and a four-state
Viterbi search picks the levels with the lowest rate-distortion cost for the
group. It is hardened in ASAP7 as one flat block, `granville_trq`, with two
trellis engines and six `fakeram7_64x256` macros, for an 800 MHz core clock.

![Routed block, run r16](doc/figures/routed_r16.png)

The picture is the final database of run r16, release 1.0
(flow/layout_image.py, scaled down with ImageMagick): the input RAMs on the
west edge, the output banks on the east edge and the two rate RAMs in the
centre column, under the M8 and M9 supply mesh, with fill cells over the
rows. The picture below is the same database with each placed cell
coloured by its unit and fill, taps and tie cells left out
(flow/unit_image.py). Logic cells that synthesis renamed take the unit of
the cells they connect to.

![Placed cells by unit, run r16](doc/figures/placed_units_r16.png)

## Releases

| Release | Outline | State | Build it with |
|---|---|---|---|
| 1.0 | 242.784 x 162.540 um, 39,462 um2 | signed off (run r16's final database, SIGNOFF PASS in `make signoff` and in the release run) | `git checkout 2e28a16 && make signoff NUM_THREADS=8` |
| 1.1 | 233.064 x 156.060 um, 36,372 um2 (7.8% less) | not signed off: its clean run (r20, bacca51) built every stage and failed sign-off on two faults of the flow, both fixed on main since; the next clean run has not finished | `make signoff NUM_THREADS=8` on main |

Release 1.1 recovers the area that release 1.0 left when fine clock gating
cut the synthesized netlist from 99,705 to 81,697 cells after its outline
was fixed. Its outline is 56% starting utilization of that netlist at 3:2
(55.97% at the floorplan). Its pins keep release 1.0's places, except the
two of scan chain 14, and the block's origin stays on the chip's 50 um bump
grid, where 12 VDD and 15 VSS sites fall on the smaller die
(doc/integration.rst). The synthesized netlist is release 1.0's, bit for
bit: the RTL has not changed.

## Release 1.1: what is done and what is open

![Placed cells by unit, run r20 (not signed off)](doc/figures/placed_units_r20.png)

The picture is the final database of run r20, release 1.1's first clean
run, which is not signed off (flow/unit_image.py, scaled down with
ImageMagick).

Done on main, each in a commit of its own with its run record:

- The outline, pins and bumps above. The hand-off's LEF read-back compares
  every pin with release 1.0's (doc/pins_release_1_0.txt).
- The clock tree and hold repair, from release 1.0's tree measured before
  its repair in a build of its own (run r18). RAM writes made 1,238 of the
  2,428 endpoints under the 10 ps hold margin at FF, because the rate RAMs'
  clocks arrived 41 and 47 ps after their registers. Each RAM now has a
  clock buffer of its own at the latency of the registers that it
  exchanges data with, the branch balancing delays a register leaf in
  front of its buffer, and the hold repair takes the kit's delay cells
  (HB4xp67) first. Run r20's final netlist has 2,615 hold cells (2,521
  HB4xp67 and 94 BUFx2: 2,399 at the tree, 216 at global route) against
  release 1.0's 6,334 BUFx2.
- One measure of skew: the mid arrival (mean of early and late) at
  register clock pins, at SS and FF, with the ECO's clock buffers apart,
  in the own clock-tree check and the tree stage's report
  (scripts/report_clock_skew.tcl). `make port-registers` gives each port
  group's registers against the pin that the port budgets count from.
- A data slew target of 250 ps for every repair, 70 ps under the
  Liberty's limit, and an ECO that must leave 5 ps of hold at FF in its
  own session (flow/backend.mk gives the reasons).
- Shift mode: the block's shift constraints held `scan_en` at 1, which
  makes OpenSTA pass no rising edge through the clock gates, so 16,966
  endpoints and 9,836 of the 10,272 chain links were untimed in shift in
  release 1.0's sign-off. They now hold `scan_mode` alone
  (runs/r16_shift_timing_at_chip.rst).
- The power check counts each RAM from its accesses: 5.85 mW for the six
  at a quarter of the rate, not 4.50 mW (runs/r16_power_quarter_rate.rst).
- The router's checker on the whole of release 1.0's final database: its
  markers sit on the checker's own tile edges and move with them, so none
  is a property of the layout (runs/r16_router_check_whole.rst).

Open: release 1.1 is not signed off. Run r20, `make signoff
SIGNOFF_ARGS=--record NUM_THREADS=8` in a clean clone of bacca51 with an
empty build folder, built every stage and ran its sign-off in about four
hours (detailed route 1.9 hours, 0 markers) and ended with SIGNOFF FAIL: 20 checks passed and
seven failed, for two faults of the flow (runs/r20_clean_run_scan_reorder_fault.rst):

- The scan reorder of the tree stage moved the input of a repair buffer
  that fed both a chain's scan_out and two gates of engine 1's trellis, so
  224 registers of the trellis differed from the synthesized netlist
  (equivalence, RTL proof, gate-level bench, and so power and IR, whose
  workload bench failed). Fixed in 752c1d1, with a check that stops the
  flow on such a netlist; the fixed tree stage passes the sign-off
  command's equivalence check.
- The ECO's checker passes left one short on M2 between the ECO's new
  clock net and a net that it held fixed (routing and LVS). From the third
  pass the passes now reroute the held nets that a marker names with the
  changed net (e65161b); on a copy of r20's ECO database the next check
  found no marker on a changed net.

The run after the fixes (r21, a clean clone of e65161b) passed the
sign-off command's equivalence check on its tree database and ended its
global route at setup -1.6 ps and hold +7.0 ps with no overflow
(runs/runs.csv); it was in detailed route when this README was written,
so `make handoff`, the DRC draws with seeds 1 to 5 and the release run
have not been made on release 1.1. The figures of main's README come from the runs and commits named in
the table; those of r20 are of a database that is not signed off and are
given for comparison only.

## Targets and results

Release 1.0 of `granville_trq` is signed off. Its figures are those of
run r16's final database: `make signoff` at commit 2e28a16 (run r17)
ended with SIGNOFF PASS from the sign-off command and all six own checks
passing, the release run (`signoff run signoff/granville_trq.toml
--release`, after `make signoff` and `make handoff`) gave SIGNOFF PASS
with all 28 applicable checks, the DRC draws with seeds 1 to 5 were clean,
and every hand-off view was built and read back
(runs/r16_eco_checker_passes.rst, runs/r16_handoff.rst). The make signoff
that passed reused the stages from synthesis to detailed route that run
r14 had built from a clean checkout, whose inputs had not changed.

| Target | Limit | Release 1.0 (run, commit) | Release 1.1 (run, commit) |
|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF PASS, 27 checks (r17, 2e28a16) | SIGNOFF FAIL, 20 passed, 7 failed on two faults of the flow, fixed since (r20, bacca51) |
| Release run (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks (release run, 2e28a16) | not run |
| Sustained rate at 2 engines | at most 8.0 cycles a group | 8.0 (r16) | same RTL |
| Latency, header to output beat 1 | at most 56 cycles | 55 (r16) | same RTL |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 20 of 20 (r16) | same RTL and bench |
| Coverage | 90% of lines and branches | 100% and 99.8% (r16) | same RTL and bench |
| Setup, routed, extracted, every mode and corner | 0 | +7.7 ps, SS (r16, 7c8cd78) | +6.9 ps, SS (r20, bacca51, not signed off); -16.2 ps before the ECO |
| Hold, routed, extracted, every mode and corner | 0 | +1.8 ps, FF (r16, 7c8cd78) | +5.2 ps, FF (r20, bacca51, not signed off); +0.9 ps before the ECO |
| Hold cells | (fewer than release 1.0) | 6,334 BUFx2: 6,099 at the tree, 235 at global route (r14) | 2,615 (2,521 HB4xp67, 94 BUFx2): 2,399 at the tree, 216 at global route (r20, bacca51, not signed off) |
| Router's markers after detailed route | 0 | 0 (r16) | 0 after 9 iterations; 24,413, 3,719 and 2,600 after the first three, against 25,555, 3,872 and 2,903 (r20, bacca51); 1 short left by the ECO's checker passes (r20, bacca51, not signed off) |
| Detailed route, time at 8 threads | (reported) | 3.79 h in r14, beside other work (9 iterations, 25,555 markers after the first) | 1.86 h alone on a faster machine (r20); 48, 71 and 54 min for the first three iterations on the older one (r19) |
| Slew at SS | 320 ps (Liberty) | worst 317.7 ps (r16) | within the Liberty's limit: the electrical check passed; the worst slew was not extracted (r20, not signed off) |
| Port-register skew | 62.5 ps | 44.2 ps, SS (r16) | 41.3 ps; every port register within 18.5 ps of the budgets' reference pin at SS and 14.2 ps at FF (`make port-registers`) (r20, bacca51, not signed off) |
| Register clock-pin slew at TT | 60 ps | 54.6 ps (r16) | 49.4 ps (r20, bacca51, not signed off) |
| Static IR drop | 3% per rail | 1.10% VDD, 1.04% VSS (r16) | not measured: the check's workload bench failed on r20's netlist |
| Power at the workload, TT | (reported) | 46.8 mW, six RAMs 31.8 mW (r16; estimate) | not measured (r20: bench failed) |
| Cells | 100,000 | 81,697 synthesized, 93,769 final (r16) | 81,697 synthesized, 90,497 final (r20, bacca51, not signed off) |
| Utilization | 56% at the floorplan | 51.53% at the floorplan, 57.24% final (r16) | 55.97% at the floorplan, 61.77% final (r20, bacca51, not signed off) |
| Outline | at most 39,463 um2 | 242.784 x 162.540 um, 39,462.1 um2 | 233.064 x 156.060 um, 36,372.4 um2 |
| Clock tree, `clk`, mid arrival at register pins | (reported) | 372.2 to 420.2 ps at SS, 211.7 to 246.5 ps at FF in the tree, up to 442.9 ps at SS with the ECO's two clock buffers (r16, run r18's measure) | final: 351.7 to 418.4 ps at SS, 198.7 to 244.4 ps at FF in the tree, up to 428.6 ps at SS with the ECO's two clock buffers (r20, bacca51, not signed off) |
| RAM clock past the register mean, before repair, FF | (reported) | up to 47.1 ps (r18) | up to 8.4 ps (r19) |
| Idle and quarter-rate standard-cell power | at most 15% and 40% of full load | 10.5% and 33.5% of 25.11 mW (r16) | not measured (r20: bench failed) |
| Power at full load, a quarter and idle (standard cells + six RAMs, each 0.3 mW idle plus 2.7 mW scaled by its counted accesses) | (reported) | 25.11 + 18.0 = 43.1 mW, 8.42 + 5.85 = 14.3 mW, 2.63 + 1.8 = 4.4 mW (r16, corrected check; RAM figures are the specification's budget scaled by access counts) | not measured (r20: bench failed) |
| Hand-off views, each read back | 9 views | 9 built and read back (r16) | not run |

The plan's estimate of about 50,000 cells was corrected to about 110,000
after the first synthesis gave 113,000 at two engines, mostly in the front
end's multipliers, the survivor registers and the registers; two engines
are the fewest that keep one group every 8 cycles (doc/plan.rst, section
Size). The specification's limit is 100,000 cells, and the sign-off size
check lets the synthesized netlist hold 1.5 times that.

The function figures come from the bench runs of the sign-off command, the
back-end figures from its timing, layout and deck checks on the final
database and GDS, and the rest from the project's own checks (`make
own-checks`).

## Noticed and not worked on

- Release 1.0's own clock-tree check, run on its final database with the
  shift constraints of release 1.0, finds 9,726 gated registers without a
  rising clock arrival in shift mode and fails there (run r18); the cause
  is the shift constraints above, which release 1.1 corrects.
- The placed-cell picture shows both engines' front ends on both sides of
  the centre column and both engines' group registers in the south-west
  beside the level RAM, where the plan has each engine in the band of its
  rate RAM (doc/plan.rst, section Floorplan).
- The router's checker reports markers on its own tile edges; the ECO's
  checker passes could send a changed net back to the router for one of
  them. Checking each box twice with the tiles moved was not tried.
- The RTL proof rests 57 of 32,782 compare points on random simulation.
- RAM power and RAM path timing rest on the typical-only RAM model, whose
  hold time of 50 ps sets most of the hold cells, and the header RAM uses
  about 34 of its 256 bits.
- Nothing before sign-off checks the netlist's function after the tree
  stage: `make ci` stops at placement, and the scan-shift own check only
  shifts the chains, so run r20's scan-reorder fault was found by the
  sign-off command's equivalence check after the whole run. The tree stage
  now stops on the fault's kind, not on every kind of rewiring.
- The detailed router does not hold its wires to the corner-spacing rule
  against the wires that the ECO holds as special nets; each checker pass
  of the ECO can therefore leave such a marker at the edge of what it
  rerouted (run r20's trial of a wider rerouting rule).
- Run r20's clock-tree figures show the registers' mid arrival spanning
  66.7 ps at SS in the final database, with 32.7 ps between the leaves of
  one branch in u_output's fine branches.

## RTL freeze

The RTL is frozen as of commit c3be80d. It has changed once since, in
140664b, for the failing RTL proof of run r07. 56% utilization of the core,
macros included, at a ratio of 3:2 gave release 1.0's core of 240.624 x
160.380 um from the coarse-gated netlist, and gives release 1.1's core of
230.904 x 153.900 um (die 233.064 x 156.060 um) from the fine-gated one;
flow/config.mk fixes the outline. A later RTL change needs a reason from a
report, a review or a failing test, written in its commit message.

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
| `make signoff` | everything from a clean checkout to GDS, then a whole `signoff run` and the own checks; on the machine of run r20 the stages up to global route took half an hour at eight threads, the detailed route 1.9 hours, the ECO 50 minutes and the sign-off command with the own checks 40 minutes (runs/r20_clean_run_scan_reorder_fault.rst); on the machine of runs r14 to r19 each took about three times as long; it needs up to 40 GB, so nothing else large should run beside it, and it runs outside CI. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`. The timing ECO routes only the nets that it changes, with every other net held (flow/eco_route.tcl; about ten minutes for run r15's ECO), then runs the router's checker around them and routes the changed nets of any marker again, each pass a session of its own (flow/eco_drc.tcl); `ECO_NEW_CELLS=0` keeps it to threshold-voltage swaps, `ECO_ROUNDS` bounds its extracted rounds and `ECO_DRC_PASSES` its routes |
| `make own-checks` | the project's own checks (four-state reset run, scan shift, SLVT share, utilization, clock tree, power) |
| `make handoff` | the hand-off views in `build/granville_trq/handoff/` (release 1.1 on main, 1.0 at commit 2e28a16), each read back once; the LEF's pins are compared with release 1.0's (flow/handoff.mk) |
| `make insertion-delay` | clock insertion delay of the final block at SS and FF, a session for each |
| `make port-registers` | each port group's registers' mid clock arrival against the pin that the port budgets count from, at SS and FF, a session for each (a report, not a check) |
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
