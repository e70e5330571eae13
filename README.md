# Granville-TRQ

Granville-TRQ is a rate-distortion trellis requantizer for HEVC 4x4
coefficient groups, one slice of a statistical-multiplex transcoder. For each
coefficient it forms three candidate levels at a new QP, and a four-state
Viterbi search picks the levels with the lowest rate-distortion cost for the
group. It is hardened in ASAP7 as one flat block, `granville_trq`, with two
trellis engines and six `fakeram7_64x256` macros, for an 800 MHz core clock.

![Routed block, run r21 (release 1.1)](doc/figures/routed_r21.png)

The picture is the final database of run r21, release 1.1
(flow/layout_image.py, scaled down with ImageMagick): the input RAMs on the
west edge, the output banks on the east edge and the two rate RAMs in the
centre column, under the M8 and M9 supply mesh, with fill cells over the
rows. The picture below is the same database with each placed cell
coloured by its unit and fill, taps and tie cells left out
(flow/unit_image.py). Logic cells that synthesis renamed take the unit of
the cells they connect to. Release 1.0's pictures, of run r16, are
doc/figures/routed_r16.png and doc/figures/placed_units_r16.png.

![Placed cells by unit, run r21 (release 1.1)](doc/figures/placed_units_r21.png)

## Releases

| Release | Outline | State | Build it with |
|---|---|---|---|
| 1.0 | 242.784 x 162.540 um, 39,462 um2 | signed off (run r16's final database, SIGNOFF PASS in `make signoff` and in the release run) | `git checkout 2e28a16 && make signoff NUM_THREADS=8` |
| 1.1 | 233.064 x 156.060 um, 36,372 um2 (3,090 um2 or 7.8% less) | signed off (run r21's final database, SIGNOFF PASS in `make signoff` and in the release run); built again from a clean checkout in runs r26 and r29, SIGNOFF PASS each time | `make signoff NUM_THREADS=8` on main |
| 1.2 | release 1.1's | not signed off at main: from commit 90f2d46 the ECO also ends a rate-table write command cut by a core reset without `apb_pslverr`, and that ECO has not been built to its sign-off (runs r27 and r28 stopped in release 1.1's timing ECO and its fix; run r29, from a clean checkout, reached release 1.1's final database and release 1.2's netlist change when it was stopped). The last finished layout of release 1.2 is run r25's, at commit 63da302, and it lacks that change. The ECO without that change was signed off on run r25's final database (commit 63da302, SIGNOFF PASS of the ECO's configuration and in its release run) | `make signoff-eco NUM_THREADS=8` on main (release 1.1 with `make signoff`, then the ECO) |

Release 1.1 recovers the area that release 1.0 left when fine clock gating
cut the synthesized netlist from 99,705 to 81,697 cells after its outline
was fixed. Its outline is 56% starting utilization of that netlist at 3:2
(55.97% at the floorplan). Its pins keep release 1.0's places, except the
two of scan chain 14, and the block's origin stays on the chip's 50 um bump
grid, where 12 VDD and 15 VSS sites fall on the smaller die
(doc/integration.rst). The synthesized netlist is release 1.0's, bit for
bit: the RTL has not changed.

Release 1.2 adds one command, `CTRL.evaluate`, which evaluates the last
fullness word again against the lambda table as it stands, and a revision
in `ID` bits 7:4 (doc/interface.rst, section Evaluate command). It also
ends a rate-table write command whose RAM write was performed just before
a core reset took effect without `apb_pslverr`, as section Resets of the
interface requires; release 1.1 ends it with an error. It is an
ECO of release 1.1's routed database: main's RTL and flow stay release
1.1's, the RTL, model and bench changes are patches in eco/ that make
applies to a copy in build/granville_trq_eco/src, and a scripted stage
(flow/eco_function.tcl) adds 57 cells in free sites and routes only the
nets that it changes. No cell of release 1.1 moves, and the pins and
outline are release 1.1's.

## Release 1.2: what is closed and what is open

Main's release 1.2 is not signed off. From commit 90f2d46 its ECO carries
the answer of a rate-table write command cut by a core reset (below), and
no build of that ECO has reached its sign-off. The last finished layout of
release 1.2 is run r25's final database, at commit 63da302, and it does
not carry that change: it ends such a write command with `apb_pslverr`.
The figures below, and the release 1.2 column under Targets and results,
are of that layout.

Release 1.2's figures are those of run r25's final database
(runs/r25_release_1_2.rst, commit 63da302). Run r25 builds release 1.2 on
run r21's release 1.1 build: a clone of main at 63da302 with a build
folder holding r21's build/granville_trq (every release 1.1 stage stamp
matched, so only the ECO's targets ran), `make eco-synth eco-finish
NUM_THREADS=8` with every ECO rule run by make (the checker passes, the
ECO fix and its last stage, the finish), then `signoff run
signoff/granville_trq_eco.toml --record` and `make own-checks-eco`. The
sign-off command gave SIGNOFF PASS, 29 checks, among them the lock,
equivalence with the patched RTL, frozen (no cell of release 1.1 moved,
removed or resized), slack in both modes at SS, TT and FF, gatesim,
mutants, coverage, LVS, DRC, routing, IR and the goals (53 cells added of
at most 92, 181 nets rerouted of at most 200). All six own checks, the ECO
counts and the RTL-probe runs passed, the DRC draws with seeds 1 to 5 were
clean, `make handoff-eco` wrote and read back the nine views with every
LEF pin equal to release 1.1's, and the release run of the ECO's
configuration (`--release`) gave SIGNOFF PASS, 30 checks, with the
record check and the mutants' release bars (27 of 30 and 19 of 20).

The picture shows where the netlist change's 52 cells went (red), in a
window of 63 x 93 um around them on r25's final layout (flow/eco_image.py,
`make eco-image`, scaled down with ImageMagick): most of them in one
cluster in the core's west half.

![Release 1.2's added cells, run r25](doc/figures/eco_cells_r25.png)

Done on main, each in a commit of its own with its run record:

- The specification of the command and the revision (doc/interface.rst,
  section Evaluate command), reviewed with only the requirements and the
  changed specification by working cases through it in simulation
  (doc/design_review.rst, C1 to C8): a table write can never meet the
  command, because the bridge performs two accesses at least 55 `clk`
  cycles apart; the command opens rate control's clock gate in cycles
  e + 2 to e + 6; and a release 1.1 statement about the first APB transfer
  after a core reset was wrong.
- The RTL change as eco/rtl.patch, the model and case generator as
  eco/model.patch (the cases in tests/cases/evaluate), and the bench as
  eco/bench.patch, whose only change to a release 1.1 test is the `ID`
  value (B3). The new tests sit in the existing runs: a sweep of a
  fullness word across the command's transfer in `test=tables`, twelve
  table rewrites followed by the command with the next group's levels
  checked in `test=replay`, the command during a core reset in
  `test=core_reset`, and the revision in `test=errors`. Each failed once on
  a planted fault.
- The netlist change as a scripted stage (flow/eco_function.tcl) that finds
  every object by query: 52 cells (57 from 90f2d46), one of them the scan flip-flop
  `u_regs.evaluate_q` on its neighbour's `clk` leaf and stitched into
  chain 3 (680 flip-flops), with 140 nets routed and every other net held.
  Its counts were written down before the run (eco/expected.toml) and are
  checked after it (scripts/check_eco_counts.py, B5).
- The timing ECO of release 1.1 with every start cell kept on its site
  (flow/eco_function_timing.tcl, B4), and the checker passes and the ECO
  fix on the union of its changed nets and the netlist change's (B2). The
  checker checks 5 um tiles along the changed nets' wires, since release
  1.1's boxes over their pins merged over half the core and the checker's
  session was killed at 33.6 GB (run r23); in r24 and r25 it stayed
  under 4 GB and every pass under 15.4 GB. From 8492ee6 release 1.1's
  checker passes, ECO fix and last stage check tiles too (run r29).
- The ECO's sign-off configuration (signoff/granville_trq_eco.toml), which
  includes the locked limits, with a `[frozen]` table against release
  1.1's final database (ports, pins, pin order, outline, placement) and
  goals on the cells added and nets rerouted.

- A rate-table write command whose RAM write was performed before a core
  reset took effect ended with `apb_pslverr` when the reset took effect in
  the cycle of the command's done flag (`rst_n` falling in cycle e): the
  reset cleared the response register one cycle before it answered, and
  the bridge answered the acting reset with an error. From 90f2d46 the
  register bank answers such a write command in that cycle, and loads the
  response's error and data on every request (eco/rtl.patch); the
  netlist change moves the response registers' fine clock-gate enable to
  `request` and adds five cells (doc/integration.rst, section Release
  1.2). A read command cut in that phase still ends with an error, since
  the reset clears the staging words it would have loaded; every other
  access sets its effect and its response at one clock edge. From 5805b91
  `test=core_reset` cuts a write command with `rst_n` at each of 64 `clk`
  offsets around its transfer and checks each answer against the row
  read back. It fails on the RTL before the change, at offset 3
  (pslverr 1 with the row written), and the bench, coverage (lines
  100.0%, branches 99.8%) and mutants (90.0% all, 95.0% control) pass on
  the changed RTL, each run by the sign-off command with `--only`
  (runs/r27_command_answer_in_reset.rst).

Open, or done otherwise than the plan said:

- The ECO with the command's answer in a reset (90f2d46 on) has not been
  built, and equivalence, timing, the frozen check, routing and the rest
  of its sign-off have not run on it. Run r27
  (runs/r27_command_answer_in_reset.rst) is `make signoff-eco` from a
  clean checkout on a machine that ran the stages up to 2.8 times as
  long as r26's (detailed route 13,329 s). Release 1.1's stages differed
  from r21's and r26's from the global route's setup repair on (setup
  -59.0 ps at SS after the detailed route, on two paths into engine 1's
  quantizer), and its timing ECO crashed in its second round's hold
  repair (signal 11 in the global router's `addDirtyNet`, the crash of run
  r15 that the ECO's placement parasitics were meant to avoid), after a
  first round that reached setup +3.7 ps and hold +2.6 ps. So release 1.1
  has no final database in r27 and release 1.2 was not built on it. The
  netlist change, run by hand on a copy of r27's routed release 1.1
  database, found every object, added its 57 cells and routed 153 nets
  with 4 router markers; the goal on rerouted nets follows it (213).
  Run r28 (runs/r28_eco_round_sessions.rst) took r27's build on from its
  routed database with the changes below: release 1.1's timing ECO ended
  its two rounds with setup +4.8 ps at SS and hold +9.5 ps at FF (87
  cells added, 174 nets routed), and five checker passes of about 25
  minutes each left 13 markers on the changed nets' shapes for the ECO
  fix, whose third pass was running when the make was stopped (15
  markers before its second). Release 1.1's sign-off on that database
  and the whole of release 1.2 have not run. r28's build folder was then
  lost with its machine, and run r29 (runs/r29_clean_checkout_tiled_checker.rst)
  is `make signoff-eco SIGNOFF_ARGS=--record NUM_THREADS=8` again from a
  clean checkout, at 8492ee6, with release 1.1's checker in tiles (below).
  Release 1.1 reached its final database and its sign-off gave SIGNOFF
  PASS (section Release 1.1 below). Release 1.2's netlist change then ran
  on it (905 s): it found every object, added its 57 cells and routed 153
  nets with 6 router markers, with setup -7.3 ps at SS and one pin over
  its slew limit. The timing ECO closed in one round (one cell added and
  one resized in place; setup +10.9 ps at SS, hold +9.4 ps at FF), and the
  first checker pass found 66 markers on the 155 changed nets' shapes
  (r25: 51) and routed 44 nets again (1,271 s), and the second found 25
  (r25: 24). The make was stopped in the checker
  passes, at the session's end, so release 1.2's fix, finish, sign-off and
  own checks have not run on r29. r29's build folder is kept outside the
  repository; where it survives, the same make in its clone goes on from
  release 1.2's timing ECO database, since the passes work on it in place
  and a stopped pass leaves the database of the pass before it.
- The timing ECO's second round crashed in r27 because OpenROAD's
  `repair_timing` takes the detailed routes as the parasitics source
  whenever every net has a wire, overriding the placement source that the
  ECO sets, and that source runs the incremental global router. From
  0f2152f the ECO's repairs keep the placement source and each round is
  an OpenROAD session of its own, and from a6a2e08 each of the ECO's
  detailed routes stops after 16 iterations. In run r28
  (runs/r28_eco_round_sessions.rst) release 1.1's second round, on r27's
  routed database, inserted 79 hold buffers without a crash and ended
  with setup +4.8 ps at SS and hold +9.5 ps at FF. In r26 release 1.2's
  second round stopped on DRT-0218 (below); whether a round in a session
  of its own meets it was not tried.
- Release 1.2 has not been built to its sign-off from a clean checkout,
  so the plan's condition for release 1.2 is not met in full. Run r26
  (runs/r26_clean_checkout.rst) is `make signoff-eco SIGNOFF_ARGS=--record
  NUM_THREADS=8` in a clean clone with an empty build folder. It built
  and signed off release 1.1 on the way (above), after the fix of one
  fault of release 1.1's ECO fix. Release 1.2's timing ECO then stopped on
  the router's DRT-0218 in its second round, after buffering the x1
  4-input address-decode OR's net, whose two loads sat 54 um apart. The
  cause in the router was not found. From eda0480 both decode ORs are x2
  cells, and with them the timing ECO closed in one round. The make at
  eda0480 was in release 1.2's checker passes when the session ended,
  which stopped it: 64 and then 35 markers on the changed nets' shapes
  in the first two checks (r25: 51 and 24), 40 and then 48 nets routed,
  22 of them held nets that markers named. So the goal of at most 200
  rerouted nets may not hold on this build. The build folder is kept, and
  the same make there goes on from the timing ECO's database. Release
  1.2's figures are still r25's, on run r21's release
  1.1 build, with x1 decode ORs. The stage times of r26's machine are
  about 0.7 of r21's: release 1.1 to its final database in about 3.6
  hours, its sign-off in 30 minutes, release 1.2's netlist change and
  timing ECO in 15 minutes.
- Run r23, the first build of release 1.2, failed equivalence: the
  segment pick's clock-gate enable left out the reset (runs/r23_release_1_2_eco.rst).
  The bench on r23's netlist passed, because no test raises the core reset
  in the cycle after a command's write.
- Run r24 failed the routing check on one M2 corner-spacing marker: its
  last stage ran by hand and reported no marker, but the ECO fix's passes
  then ran again in the same folder and their database, with the marker,
  became the final one (runs/r24_release_1_2.rst). In r25 every stage ran
  under make and the last stage closed the marker in two rounds.
- The ECO fix's passes route only the net of fewer pins of a marker and
  drew the same M2 corner-spacing marker three times in r24 and r25; the
  last stage then routes every net of the marker. The checker passes
  converge slowly (51, 24, 18, 15 and 10 markers on the changed nets'
  shapes) and take most of the ECO's time (3,701 s of 6,469 s).

## Release 1.1: what is closed and what is open

Release 1.1's figures are those of run r21's final database
(runs/r21_clean_run_eco_fix.rst). Run r21 is `make signoff
SIGNOFF_ARGS=--record NUM_THREADS=8` in a clean clone with an empty build
folder, on a machine of 15 cores and 47 GB, alone up to the sign-off
command's verdict (its own checks ran beside the hand-off, the DRC draws
and the release run): the stages up to the ECO
ran at commit e65161b, and the ECO's checker passes ended with two
corner-spacing markers open, so a new stage, the ECO fix (fa7496c,
flow/eco_fix.tcl), was added, the clone was brought to that commit and
the make went on from the ECO's database (no input of an earlier stage
changed). Release 1.1 is signed off: in that make the sign-off command gave
SIGNOFF PASS (27 checks) and all six own checks passed; then `make
handoff` built the nine views and read each back, the DRC draws with seeds
1 to 5 on the final GDS were clean, and the release run (`signoff run
signoff/granville_trq.toml --release`) gave SIGNOFF PASS with 28 checks,
the record check against the committed runs/signoff.csv included. The
table under Targets and results gives every figure beside release 1.0's.

Run r26 built release 1.1 again from a clean checkout, as the first half
of `make signoff-eco` (runs/r26_clean_checkout.rst). Up to global route it
repeats r21 exactly (2,399 hold cells at the tree, setup 0.0 ps at SS and
hold +9.0 ps at FF); its detailed route differs, as two routes of one
netlist do. Its ECO fix drew one M2 corner-spacing marker again in each
pass, because a pass routes only the net of fewer pins, so the make was
stopped at f6ee215 and the fix was given the last stage of release 1.2's
(1eca4cb, flow/eco_function_last.tcl): every net of a marker that remains
is routed again, and in r26 one round closed it. At 1eca4cb the make went
on from the ECO fix, and the sign-off command gave SIGNOFF PASS for
release 1.1 (28 checks, the lock included), with setup +12.4 ps at SS and
hold +8.45 ps at FF. r21's database, whose ECO fix closed its markers in
one pass, stays the signed-off release 1.1. Figures of the two builds,
each from the sign-off command's report on its final database:

| Figure | r26 (clean checkout, f6ee215 and 1eca4cb) | r21 (signed off, fa7496c) |
|---|---|---|
| Sign-off command | SIGNOFF PASS, 28 checks, the lock included | SIGNOFF PASS, 27 checks |
| Setup, SS | +12.4 ps | +8.1 ps |
| Hold, FF | +8.45 ps | +8.05 ps |
| Setup in shift mode, SS | +51.9 ps | +45.8 ps |
| Port-register skew | 44.5 ps | 44.3 ps |
| Register clock-pin slew, TT | 51.5 ps | 51.5 ps |
| IR drop, VDD | 1.31% | 1.31% |
| Power at the workload, TT | 46.87 mW | 46.87 mW |
| Hold cells | 2,670 (59 at the ECO) | 2,668 (57 at the ECO) |
| Cells, final | 90,571 | 90,569 |
| Wire length | 668,188 um | 668,293 um |
| Detailed route at 8 threads | 4,753 s, 34.3 GB | 6,948 s, 32.4 GB (a slower machine of the same kind) |

Run r29 built release 1.1 a third time from a clean checkout, as the first
half of `make signoff-eco SIGNOFF_ARGS=--record NUM_THREADS=8` at 8492ee6,
whose ECO checker checks tiles (runs/r29_clean_checkout_tiled_checker.rst).
Its global route repeated run r27's, not r21's and r26's (setup -57.1 ps
at SS after its third route), and its detailed route read -62.3 ps at SS
before the ECO. The timing ECO's two rounds added 81 cells and ended with
setup +8.2 ps and hold +9.7 ps; the checker passes left 14 markers on the
changed nets, and the ECO fix's passes closed them. The sign-off command,
run by that make on its final database, gave SIGNOFF PASS for release 1.1
with 27 checks (lock, frozen, antenna, rebuilt, levels, faults and record
not applicable): setup +8.19 ps at SS, hold +9.70 ps at FF, 90,590 cells,
12,518.3 um2 of cells, 668,016 um of wire and 46.88 mW at the workload.
All six own checks passed ("make signoff: flow, signoff and own checks
passed"; idle 10.5% and quarter rate 33.6% of 25.257 mW at full load).
r21's database stays the signed-off release 1.1, and main's
runs/signoff.csv keeps r21's figures.

The make at eda0480 ran release 1.1's `make signoff` again on the same
database (no flow stage ran) beside release 1.2's stages: SIGNOFF PASS,
28 checks, the same figures, and all six own checks passed ("make
signoff: flow, signoff and own checks passed"). `--record` wrote r26's
figures into the clone's runs/signoff.csv; main's keeps r21's, the
signed-off database's.

Done on main, each in a commit of its own with its run record:

- The outline, pins and bumps above. The hand-off's LEF read-back compares
  every pin with release 1.0's (doc/pins_release_1_0.txt): 165 in place,
  247 moved with the north or east edge only, and the two pins of scan
  chain 14 moved along the south edge (r21).
- The clock tree and hold repair, from release 1.0's tree measured before
  its repair in a build of its own (run r18). RAM writes made 1,238 of the
  2,428 endpoints under the 10 ps hold margin at FF, because the rate RAMs'
  clocks arrived 41 and 47 ps after their registers. Each RAM now has a
  clock buffer of its own at the latency of the registers that it
  exchanges data with, the branch balancing delays a register leaf in
  front of its buffer, and the hold repair takes the kit's delay cells
  (HB4xp67) first. Run r21's final netlist has 2,668 hold cells (2,517
  HB4xp67 and 151 BUFx2: 2,399 at the tree, 212 at global route, 57 at
  the ECO) against release 1.0's 6,334 BUFx2, 58% fewer.
- One measure of skew: the mid arrival (mean of early and late) at
  register clock pins, at SS and FF, with the ECO's clock buffers apart,
  in the own clock-tree check and the tree stage's report
  (scripts/report_clock_skew.tcl). `make port-registers` gives each port
  group's registers against the pin that the port budgets count from.
- A data slew target of 250 ps for every repair, 70 ps under the
  Liberty's limit (worst 244.5 ps at SS in r21, against release 1.0's
  317.7 ps), and an ECO that must leave 5 ps of hold at FF in its own
  session (flow/backend.mk gives the reasons; r21's ECO left +7.9 ps and
  the sign-off command read +8.05 ps).
- Shift mode: the block's shift constraints held `scan_en` at 1, which
  makes OpenSTA pass no rising edge through the clock gates, so 16,966
  endpoints and 9,836 of the 10,272 chain links were untimed in shift in
  release 1.0's sign-off. They now hold `scan_mode` alone
  (runs/r16_shift_timing_at_chip.rst); on r21 the hand-off's read-back of
  the shift SDC times all 10,272 links with no endpoint unconstrained.
- The power check counts each RAM from its accesses: 5.85 mW for the six
  at a quarter of the rate, not 4.50 mW (runs/r16_power_quarter_rate.rst).
- The router's checker on the whole of release 1.0's final database: its
  markers sit on the checker's own tile edges and move with them, so none
  is a property of the layout (runs/r16_router_check_whole.rst).
- Two faults of the flow found by the first clean run, r20
  (runs/r20_clean_run_scan_reorder_fault.rst): the scan reorder rewired
  engine 1's trellis through a repair buffer that also fed a chain's
  scan_out (752c1d1, with a check that stops the tree stage on such a
  netlist), and the ECO's checker passes left an M2 short to a net that
  they held (e65161b).
- The ECO fix stage (fa7496c): when the ECO's checker passes end with
  markers open, it routes, for each marker that is not a short, only the
  net of fewer pins of the two, and both nets of a short. In r21 one pass
  closed the two markers that five checker passes had moved from net to
  net. Its last stage (1eca4cb) routes every net of each marker left
  after the passes (run r26).

Open, or done otherwise than the plan said:

- Run r21's make ran at two commits: the stages up to the ECO at e65161b,
  the ECO fix and the stages after it at fa7496c, whose changes touch no
  input of the earlier stages (each stage is redone when its inputs'
  content changes). Run r26's make also ran release 1.1 at two commits
  (f6ee215 up to the ECO fix's third pass, 1eca4cb from the ECO fix on,
  whose change touches no input of an earlier stage), so one
  uninterrupted `make signoff` at main's commit from synthesis on has
  still not been run. On r21's build, with every stage stamp
  matching, main's `make signoff-eco` at 3533c9d ran release 1.1's
  sign-off (SIGNOFF PASS, 28 checks, the lock check included) and own
  checks (6 of 6) with r21's figures (runs/r25_release_1_2.rst).
- With `--release` the mutant bars count the design's own bench alone: 27
  of 30 and 19 of 20 in control logic (bars 85% and 70%), as in release
  1.0, before and after this release's bench work. The four survivors
  cannot be caught at the ports: the APB bridge's `access_active` and
  engine 1's `ram_enable` held at 1 only keep a clock gate open or a RAM
  enabled in idle cycles, which the clock-gate and RAM probes of the
  sign-off configuration's extra bench catch (`test=idle +probes`), but
  the release bar does not count that bench; the input's `input_empty` and
  the output's `bank_write_row` differ only in states that the design
  never reaches (the input never waits for beat 2 without an admission
  slot, and two results never reach the output within one cycle), which
  the bench's RTL-probe runs now assert in every test
  (tb/trq_rtl_probes.sv). A second draw (`--seed 2`) showed a fifth,
  catchable survivor, a missing cancel at rate control's offset stage;
  `test=tables` now sweeps one word across a table write and catches it.
- The port registers were not moved to a leaf of their own; every one is
  within 18.7 ps of its clock's reference at SS and 13.8 ps at FF
  (`make port-registers`), and release 1.0's case of 60.4 ps at FF does
  not occur.
- The shift-timing table of the integration notes was measured on release
  1.0's database; on release 1.1's the hand-off's read-back times every
  chain link with no endpoint unconstrained.

## Targets and results

The figures of both releases come from the sign-off command's checks on
the final database and GDS, its bench runs, and the project's own checks
(`make own-checks`). Release 1.0's are those of run r16's final database:
`make signoff` at commit 2e28a16 (run r17) ended with SIGNOFF PASS and all
six own checks passing, the release run gave SIGNOFF PASS with all 28
applicable checks, the DRC draws with seeds 1 to 5 were clean, and every
hand-off view was built and read back (runs/r16_eco_checker_passes.rst,
runs/r16_handoff.rst). Release 1.2's are those of run r25's final database
(commit 63da302, runs/r25_release_1_2.rst), built on run r21's release 1.1
build, and are of the ECO before main's change to a rate-table command's
answer in a reset (90f2d46), which has not been built. Release 1.1's are those of run r21's final database
(commit fa7496c, runs/r21_clean_run_eco_fix.rst).

| Target | Limit | Release 1.0 (run r16; commit 7c8cd78, signed off at 2e28a16) | Release 1.1 (run r21, commit fa7496c) | Release 1.2 (run r25, commit 63da302) |
|---|---|---|---|---|
| Sign-off command, every check | SIGNOFF PASS | SIGNOFF PASS, 27 checks (r17) | SIGNOFF PASS, 27 checks; lock, frozen, antenna, rebuilt, levels, faults and record not applicable | SIGNOFF PASS, 29 checks; lock, equiv, rtl, frozen and goals run; antenna, rebuilt, levels, faults and record not applicable |
| Release run (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks, the record check included | SIGNOFF PASS, 30 checks, the record check included (27 of 30 and 19 of 20 mutants) |
| Own checks (`make own-checks`) | all pass | 6 of 6 | 6 of 6 | 6 of 6, with the ECO counts and the RTL-probe runs |
| DRC draws, seeds 1 to 5 | no marker judged | clean | clean: 0 markers judged at each seed | clean at each seed |
| Sustained rate at 2 engines | at most 8.0 cycles a group | 8.0 | 8.0 (same RTL) | 8 (patched bench) |
| Latency, header to output beat 1 | at most 56 cycles | 55 | 55 (same RTL) | 55 (patched bench) |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 20 of 20 | 28 of 30 and 20 of 20 | 27 of 30 and 19 of 20 by the own bench (28 and 20 with the RTL-probe runs); the mutants check passed |
| Coverage | 90% of lines and branches | 100% and 99.8% | 100% and 99.8% | 100% and 99.8% (lines 849 of 849, branches 413 of 414) |
| Setup, routed, extracted, every mode and corner | 0 | +7.7 ps, SS | +8.1 ps, SS (engine 1's `booth_one_q8[2]` to `weighted_sum_q9[23]`); +8.4 ps before the ECO | +8.1 ps, SS (shift mode +17.3 ps) |
| Hold, routed, extracted, every mode and corner | 0 | +1.8 ps, FF | +8.05 ps, FF; -1.1 ps before the ECO | +8.1 ps, FF |
| Hold cells | (fewer than release 1.0) | 6,334 BUFx2: 6,099 at the tree, 235 at global route (r14) | 2,668 (2,517 HB4xp67, 151 BUFx2): 2,399 at the tree, 212 at global route, 57 at the ECO | release 1.1's 2,668; the ECO added one buffer |
| Router's markers after detailed route | 0 | 0 | 0 after 7 iterations (24,395, 3,654 and 2,863 after the first three, against r14's 25,555, 3,872 and 2,903); 0 on the ECO's changed nets after the ECO fix | 0 on the changed nets after the ECO fix's last stage (one marker left by the fix, closed in two rounds) |
| Detailed route, time at 8 threads | (reported) | 3.79 h in r14, beside other work | 1.85 h alone, 32.4 GB peak | not rerouted; the netlist change's routes took 531 s, its checker passes 3,701 s, the ECO fix 1,131 s and its last stage 545 s |
| Data slew at SS | 320 ps (Liberty) | worst 317.7 ps | worst 244.5 ps | within the limit (electrical check passed) |
| Port-register skew | 62.5 ps | 44.2 ps, SS | 44.3 ps (shift mode at SS, scan flip-flops counted as scan_in's registers); 17.5 ps in functional mode at SS | 44.2 ps (shift mode at SS); 15.9 ps in functional mode at SS |
| Register clock-pin slew at TT | 60 ps | 54.6 ps | 51.5 ps | 51.5 ps |
| Static IR drop | 3% per rail | 1.10% VDD, 1.04% VSS | 1.31% VDD (9.2 mV, at output bank 0's RAM), 0.86% VSS (6.0 mV) | 1.31% VDD (9.2 mV), 0.86% VSS (6.0 mV) |
| Power at the workload, TT | (reported) | 46.8 mW, six RAMs 31.8 mW (estimate) | 46.9 mW, six RAMs 31.8 mW (estimate) | 46.88 mW, six RAMs 31.82 mW (estimate) |
| Cells | 100,000 | 81,697 synthesized, 93,769 final | 81,697 synthesized, 90,569 final | 81,292 synthesized (patched RTL), 90,622 final (53 added) |
| Utilization | 56% at the floorplan | 51.53% at the floorplan, 57.24% final | 55.97% at the floorplan, 61.78% final | 61.80% final |
| Outline | at most 39,463 um2 | 242.784 x 162.540 um, 39,462.1 um2 | 233.064 x 156.060 um, 36,372.0 um2 | release 1.1's (frozen check) |
| Clock tree, `clk`, mid arrival at register pins | (reported) | 372.2 to 420.2 ps at SS, 211.7 to 246.5 ps at FF in the tree, up to 442.9 ps at SS with the ECO's two clock buffers (run r18's measure) | 353.4 to 412.9 ps at SS, 200.4 to 240.6 ps at FF in the tree; 420.7 to 431.9 ps at SS for the 21 registers behind the ECO's two clock buffers | 353.4 to 413.2 ps at SS, 200.4 to 240.7 ps at FF (own clock-tree check); 420.7 to 431.9 ps at SS behind release 1.1's two ECO clock buffers |
| RAM clock past the register mean, before repair, FF | (reported) | up to 47.1 ps (r18) | up to 8.4 ps (r19) | not measured |
| Idle and quarter-rate standard-cell power | at most 15% and 40% of full load | 10.5% and 33.5% of 25.11 mW | 10.5% and 33.6% of 25.25 mW | 10.5% and 33.6% of 25.25 mW |
| Power at full load, a quarter and idle (standard cells + six RAMs, each 0.3 mW idle plus 2.7 mW scaled by its counted accesses) | (reported) | 25.11 + 18.0 = 43.1 mW, 8.42 + 5.85 = 14.3 mW, 2.63 + 1.8 = 4.4 mW (corrected check; RAM figures are the specification's budget scaled by access counts) | 25.25 + 18.0 = 43.2 mW, 8.48 + 5.85 = 14.3 mW, 2.65 + 1.8 = 4.5 mW | 25.25 + 18.0 = 43.3 mW, 8.48 + 5.85 = 14.3 mW, 2.66 + 1.8 = 4.5 mW |
| Hand-off views, each read back | 9 views | 9 built and read back | 9 built and read back | 9 built and read back; 416 LEF pins equal to release 1.1's |

The plan's estimate of about 50,000 cells was corrected to about 110,000
after the first synthesis gave 113,000 at two engines, mostly in the front
end's multipliers, the survivor registers and the registers; two engines
are the fewest that keep one group every 8 cycles (doc/plan.rst, section
Size). The specification's limit is 100,000 cells, and the sign-off size
check lets the synthesized netlist hold 1.5 times that.

## Noticed and not worked on

- The ECO's checker passes move a marker from net to net: a net that the
  router draws again can break the corner rule against any held net on its
  path, and from the third pass the held neighbours are routed too, so the
  markers spread to longer nets (run r21). The ECO fix closes what they
  leave; the passes themselves were not changed.
- The checker's session in r21's ECO passes peaked at 45.5 GB on a
  machine of 47 GB without swap, because the boxes around the changed
  nets covered most of the core (r20: 20.1 GB). Release 1.2's passes
  check 5 um tiles along the changed nets' wires instead and stayed under
  4 GB; release 1.1's flow kept its boxes up to a19be05 (runs r21, r26 and
  r28 checked boxes). In run r26 its checker sessions again took
  45.5 GB, and the machine's memory in use peaked at 46,952 MB of
  48,327 MB, so a route with wider boxes could run out of memory. In run
  r28, with 174 to 199 changed nets in two or three boxes, they peaked at
  46.3 GB and left 686 MB of the machine free, and a 24 GB swap file was
  added to the machine (outside the repository) for the later passes.
  From 8492ee6 release 1.1's passes, ECO fix and last stage run through
  flow/eco_function_pass.tcl with the tiled checker, as release 1.2's do,
  and in run r29 a pass peaked at 18.1 GB. flow/eco_check_drc.tcl, the
  session with boxes, stays in the tree; make runs it at a19be05 and
  before.
- The router stopped on DRT-0218 in release 1.2's timing ECO in run r26
  ("Guide is not connected to design", with both pins of the net reported
  as not covered by its guides, though the guides printed before the
  route lie over both pins' gcells). The netlist change now avoids the
  buffering that led to it; the cause in the router was not found, and
  a later timing ECO that buffers a net in a second round could meet it
  again.
- Release 1.1's final netlist holds 186 TIELOx1 cells whose outputs
  reach no pin (found by the ECO's count of cells driving nothing, which
  counts them apart). Where they come from was not looked into.
- The router's checker finds 80 to 120 markers in the tiles around release
  1.2's changed nets, most of them among held nets, where the sign-off
  command's fresh check of the whole layout finds none; the passes act
  only on markers that touch a changed net's shapes.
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
  against the wires that the ECO holds as special nets (runs r15, r20 and
  r21).
- In r21's final database the registers' mid arrivals at SS span 59.5 ps
  in the tree (32.3 ps between the leaves of one branch), and the 21
  registers behind the ECO's clock buffers come up to 19 ps later.
- The two routes of one netlist, r20 and r21, ended 24.6 ps apart in setup
  before the ECO (-16.2 and +8.4 ps at SS).
- The kit's SIMPLE RVT FF Liberty of 211120 is a link to its 250407
  release (STA-1111 warnings).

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
| `make cts grt route eco eco-fix finish` | clock tree with scan chains reordered by clock leaf, global route, detailed route, fill and extraction, a timing ECO on extracted wires, the ECO fix of any router's checker markers that the ECO leaves open (flow/eco_fix.tcl), and the final database, netlists, SPEF, LEF, SS and FF Liberty models and GDS (flow/backend.mk) |
| `make signoff` | everything from a clean checkout to GDS, then a whole `signoff run` and the own checks; on the machine of runs r20 and r21 the stages up to global route took about 40 minutes at eight threads, the detailed route 1.9 hours, the ECO with its checker passes 50 to 110 minutes, the ECO fix 10 minutes when it runs, and the sign-off command with the own checks about 40 minutes (runs/r21_clean_run_eco_fix.rst); on the machine of runs r14 to r19 each took about three times as long; it needed up to 46 GB while release 1.1's ECO checker checked boxes (r21 to r28), and up to 34 GB (the detailed route) with tiles from 8492ee6 (run r29), so nothing else large should run beside it, and it runs outside CI. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`. The timing ECO routes only the nets that it changes, with every other net held (flow/eco_route.tcl; about ten minutes for run r15's ECO), then runs the router's checker around them and routes the changed nets of any marker again, each pass a session of its own (flow/eco_drc.tcl, through flow/eco_function_pass.tcl); `ECO_NEW_CELLS=0` keeps it to threshold-voltage swaps, `ECO_ROUNDS` bounds its extracted rounds, each an OpenROAD session of its own, `ECO_DRC_PASSES` its checker passes and `ECO_ROUTE_ITERATIONS` (16) the iterations of each of its detailed routes |
| `make own-checks` | the project's own checks (four-state reset run, scan shift, SLVT share, utilization, clock tree, power) |
| `make signoff-eco` | release 1.2: `make signoff` for release 1.1, then the ECO (`make eco-synth eco-finish`: the patched RTL's synthesis, the netlist change on release 1.1's database, the timing ECO with every start cell kept on its site, the checker passes and the ECO fix on the changed nets, and the final views, all in build/granville_trq_eco), `signoff run signoff/granville_trq_eco.toml` and `make own-checks-eco` (the own checks on release 1.2's database, the ECO counts against eco/expected.toml and the RTL-probe runs of the patched bench); release 1.1's sign-off and own checks run beside the ECO's stages, and release 1.2's own checks beside its sign-off, with their logs in build/ |
| `make eco-src` | release 1.1's RTL, model and bench copied to build/granville_trq_eco/src with eco/'s patches applied |
| `make handoff-eco` | release 1.2's hand-off views in build/granville_trq_eco/handoff, each read back, and its LEF's pins compared with release 1.1's (scripts/lef_pins_equal.py) |
| `make eco-image` | a picture of release 1.2's added cells on its final layout, build/granville_trq_eco/reports/eco_cells.png (flow/eco_image.py) |
| `make shift-timing` | scan shift timing of a release's hand-off views at SS and FF (`SHIFT_TIMING_FROM`, default release 1.2's folder) |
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
