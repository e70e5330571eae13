run,commit,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,cells,note
r01,a4cfd4e,synthesis,,,,,,13162,113000,first full-size synthesis; ENGINES = 2
r02,a4cfd4e,placement,-130.5,-82.9,,,,13162,114203,first placement with repair at SS; 1913 failing endpoints
r03,2f22141,placement,-2.1,-0.007,,,,12071,99501,front end and rate control rebalanced; trellis first-step select moved; non-timing-driven global placement
r05,9c7be3f,placement,-0.2,-0.0002,,,,12294,100136,carry-save front end, rate lookup and rate control; non-timing-driven global placement
r04,c478af6,global route,-2.3,-0.005,19.4,0,,14382,120130,clock tree and global route on r03's placement; 13464 hold buffers
r04,c478af6,detailed route (stopped),,,,,13535,14423,120567,iteration 1 at 90% with 13535 router markers when the pass ended; scan_en unbuffered
r06,6439f86,placement,-0.2,-0.0003,,,,13372,101556,ports buffered; scan_en buffer tree; plain global placement; first try without the scan_en setup exclusion was -50.9 ps
r06,6439f86,clock tree,0.0,0.0,9.3,,,,,chains reordered by clock leaf; 4611 hold buffers (r04: 13464)
r06,6439f86,global route,-0.2,-0.0002,7.5,0,,14141,109147,per-layer adjustments; 320 more hold buffers
r06,6439f86,detailed route (failed at fill),,,,,2,,,2 Metal Spacing markers at the abutted RAM stacks; DPL-0050 at fill; no database written
r07,3e4eedc,placement,0.1,0.0,,,,13379,101609,stacked RAMs 2.88 um apart; clean clone
r07,3e4eedc,clock tree,0.1,0.0,9.8,,,,,3656 hold buffers
r07,3e4eedc,global route,0.0,0.0,9.8,0,,14073,108199,256 more hold buffers
r07,3e4eedc,detailed route,-26.0,-0.0747,-0.2,,0,,,extracted; 0 markers after 8 iterations in 50 min
r07,3e4eedc,ECO and final,0.7,0.0,2.1,,0,13964,108224,7 threshold swaps and 3 hold buffers; flow's extraction
r07,3e4eedc,sign-off,0.7,0.0,-6.9,,171,13964,108224,SIGNOFF FAIL: rtl; open drc (grid vias) slack (hold) electrical (62 slew pins) ir (9.96%)
r08,a3bc075,placement,0.2,0.0,,,,,101557,constant-free quantizer rows; M7 grid straps
r08,a3bc075,clock tree,-0.2,-0.0002,3.7,,,,,4644 hold buffers
r08,a3bc075,global route,-2.5,-0.0059,5.9,0,,14252,110017,30% slew margin: 859 buffers in 362 nets
r08,a3bc075,detailed route,-4.3,-0.0134,2.3,,0,,,extracted; 0 markers after 6 iterations in 62 min; stopped in the ECO stage when the pass ended
r08,d091d56,ECO (killed),,,,,,,,ECO at d091d56 on r08's routed database: one DRT-1231 retry; killed for memory (signal 9 at 39 GB) beside another run; no final database
r09,d387544,placement,0.7,0.0,,,,13373,101587,M8 and M9 straps at 10 um through every bump
r09,d387544,clock tree,0.0,0.0,9.8,,,,,4283 hold buffers
r09,d387544,global route,-1.8,-0.0077,8.7,0,,14216,113343,853 slew buffers in 358 nets; 272 hold buffers
r09,d387544,detailed route,-7.5,-0.011,1.0,,0,,,extracted; 0 markers after 7 iterations in 48 min
r09,d387544,ECO and final,10.0,0.0,9.8,,0,14110,109614,1 threshold swap and 45 hold buffers; flow's extraction
r09,d387544,sign-off,10.0,0.0,6.3,,0,14110,109614,SIGNOFF FAIL: stale pending rows (rtl drc slack ir now pass); open electrical (3 slew pins; worst 332 ps) and clocks (one clock pin 60.6 ps at TT); IR 1.17%
r10,9370ee7,placement,0.1,0.0,,,,11710,83694,fine clock gates from synthesis: 170 gates over 9445 flip-flops; 51.5% at the floorplan
r10,9370ee7,clock tree,0.2,0.0,9.9,,,,,11166 hold buffers; -247.1 ps and -124.4 ps as built; power check on this database: idle 5.9% and quarter 30.7%
r10,9370ee7,global route (failed),,,,,,,,setup repair stuck at -16.5 ps then GRT-0228 in the incremental router; fine gates taken out in 2b8a157
r11,8a8a84f,ECO and final,10.0,0.0,8.4,,0,14110,109620,ECO on r09's routed database: 10% slew margin (4 buffers); 2 clock buffers for slow clock sinks; 45 hold buffers; flow's extraction
r11,8a8a84f,sign-off,10.0,0.0,6.5,,0,14110,109620,SIGNOFF PASS (default DRC draw); seed 1 DRC draw found 348 M4.W.5 on unused RAM pins; own power check fails (idle and quarter ratios)
r12,943dfdc,placement,-0.6,-0.0006,,,,,83871,fine gates on one level (159 of 176 moved off the coarse gates); 51.5% at the floorplan
r12,943dfdc,clock tree,-0.7,-0.0007,6.6,,,,,446 delay buffers balance 248 branch means to 455-465 ps at SS; 6099 hold buffers; power on placement parasitics idle 9.7% and quarter 32.9%
r12,943dfdc,global route (incremental),,,,,,,,repair reached +1.2 ps and +10.0 ps; the incremental route after legalization ended with GRT-0116 congestion
r12,943dfdc,global route,-6.1,-0.0189,-14.3,0,,22091,97541,repair then a full second route with no overflow; stopped here for the clean-checkout run r13
r13,943dfdc,detailed route,,,,,,,,clean-checkout make signoff of 943dfdc; reproduced r12 to global route exactly; the machine stopped in detailed route (iteration 2) and the run was lost
r14,eb6aac9,detailed route,7.5,0.0,-3.6,,0,,,clean checkout (began at 6df110f); reproduced r12 to global route; 0 markers after 3.95 h of detailed route; finish on a copy drew 290 M4 stubs and DRC seeds 1 and 4 passed on its GDS
r14,5b9a653,sign-off,7.7,0.0,2.3,,0,12644.1,93767,make signoff ECO_NEW_CELLS=0 after two buffer-round ECOs did not finish (OOM; DRT-1231 after 3 h); 9 Vt swaps; SIGNOFF FAIL on clocks only (15 clock pins over 60 ps at TT; worst 72.1 ps)
r15,5ef67b7,eco,1.7,0.0,-8.8,,0,,,continues r14's routed database; ECO routes changed nets alone (others held as special wires); 4 nets in about a minute; 10 clock nets lost their wires to the incremental global router; stopped
r15,8ccad9a,eco,7.4,0.0,-3.4,,0,,,nets without wire routed too (14 nets; 7 min); hold estimated +2.3 ps before the route with the new buffer's nets unestimated; stopped
r15,8cc1849,eco,,,,,,,,extracted rounds without the incremental global router; round 2 hold repair crashed (signal 11 in GlobalRouter::addDirtyNet)
r15,c09971c,sign-off (stopped),7.5,0.0,0.3,,0,,,placement estimates for repaired nets; in-session extraction re-encoded every wire and dropped patch rectangles; lvs: 11 wires missing from the GDS; stopped
r15,9092bd1,sign-off (stopped),7.5,0.0,0.3,,0,,,extraction on a saved copy; sign-off passed all but two stale pending rows (clock-pin slew now met); DRC seeds 1 and 2: 3 M3.S.6 markers between the rerouted clock leaf and held nets; stopped in own checks
r15,68bf7c6,eco,7.5,0.0,0.3,,0,,,router's checker in the ECO's session saw no marker; stopped
r15,21f2824,eco,,,,,,,,checker on a saved copy found the 3 markers; pass 2 stopped on DRT-0218
r15,4ba3b1c,eco,,,,,,,,guides kept for held nets; pass 2 stopped on DRT-0218
r15,aea145b,eco,,,,,,,,pass 2 with obstructions drew a wire on a held net: the router keeps the design read in its first call of a session
r15,a0ad854,sign-off,7.7,0.0,1.8,,3,12644.3,93769,make signoff at a0ad854 (r14 build; stages from the ECO on): 10 swaps and 2 clock buffers; SIGNOFF FAIL on routing only (3 M3 corner-spacing markers between the rerouted clock leaf and held nets; the same 3 in DRC seeds 1 2 4); clock-pin slew 54.8 ps met
r16,7c8cd78,eco,7.5,0.0,0.3,,0,,,ECO as r15 then checker passes in sessions of their own: pass 2 routed engine 1's clock leaf again around 3 obstructions; pass 3 found 0 markers on changed nets
r16,7c8cd78,sign-off,7.7,0.0,1.8,,0,12644.3,93769,make signoff at 7c8cd78 (r14 build; stages from the ECO on): SIGNOFF FAIL only on the stale routing row of signoff/pending (router's checker 0 markers); own checks 6 of 6 (idle 10.5% quarter 33.5%); DRC seeds 1 2 clean
r17,2e28a16,sign-off,7.7,0.0,1.8,,0,12644.3,93769,make signoff at 2e28a16 on r16's final database (pending row removed; flow up to date): SIGNOFF PASS 27 checks; own checks 6 of 6; make signoff exit 0
r16,2e28a16,release,7.7,0.0,1.8,,0,12644.3,93769,signoff run --release on r16's final database after make signoff and make handoff: SIGNOFF PASS 28 checks incl. record; DRC seeds 1 to 5 clean
r18,1f18506,tree,-187.6,-75.3,-66.7,,,,,release 1.0's tree replayed up to its repair in a build of its own (r14 placement): 2428 endpoints under the 10 ps hold margin at FF, 1238 of them RAM writes; rate RAM clocks 41 and 47 ps after the register mean at FF
r18,1f18506,tree repaired,-0.7,,6.6,,,,,release 1.0's 6_cts.odb: 6099 BUFx2 hold buffers (4542 in front of RAM inputs)
t2,0d94cd0+,tree,-186.7,-74.6,-37.5,,,,,trial from the uncommitted flow that became 3634571 (branch balancing still counted CTS dummy loads) on r14's netlist in the 1.1 outline: RAM clock buffers at their registers' latency; hold repair 2310 HB4xp67 and 90 BUFx2 (2400)
t2,0d94cd0+,global route,-0.7,0.0,0.2,0,,,,no overflow (M2 54.2%); 238 hold cells at global route; 2638 hold cells in all against 6334 in release 1.0
r19,3f5c911,tree,-186.7,-75.0,-43.3,,,,,make signoff in a clean clone with an empty build (1.1 outline): before repair 2272 endpoints under 10 ps at FF (1127 RAM writes); 2399 hold cells (2308 HB4xp67 91 BUFx2)
r19,3f5c911,global route,-37.9,-0.3,-3.1,0,,,,no overflow (M2 54.3%); 193 hold cells; 2592 in all against 6334 in release 1.0
t4,98bc977,global route,-5.7,0.0,6.0,0,,,,r19's tree database with a second repair after the second route and a third route: 38 more hold cells
r19,3f5c911,detailed route,,,,,2594,,,alone at 8 threads: 24497 markers after iteration 0 (48 min) 3648 after 1 (71 min) 2594 after 2 (54 min) against r14's 25555 3872 2903; stopped in iteration 3 by the end of the session
r20,bacca51,tree,0.0,0.0,9.0,,,,,make signoff SIGNOFF_ARGS=--record NUM_THREADS=8 in a clean clone on a faster machine; 2399 hold cells as r19; the scan reorder rewired engine 1's trellis here (found at sign-off)
r20,bacca51,global route,-2.5,-0.0069,5.7,0,,,,three routes with repair (98bc977): -127.2 -7.1 -2.5 ps; 193 and 23 hold cells; M2 54.2%
r20,bacca51,detailed route,-16.2,-0.0172,0.9,,0,,,0 markers after 9 iterations in 1.86 h alone at 8 threads (24413 3719 2600 60 5 after the first five); 34.1 GB peak; timing after fill and extraction
r20,bacca51,final,6.9,0.0,5.2,,1,12511,90497,SIGNOFF FAIL (20 passed): equiv rtl gatesim power ir for the scan reorder fault (fixed in 752c1d1); routing and lvs for one M2 short left by the ECO's checker passes; 2615 hold cells against 6334; own checks 5 of 6 (power: bench fails)
r21,e65161b,tree,0.0,0.0,9.0,,,,,make signoff SIGNOFF_ARGS=--record NUM_THREADS=8 in a clean clone: 16 scan_out paths carry their chains alone; 2399 hold cells; the tree database passes the sign-off command's equivalence check (6 of 6)
r21,e65161b,global route,-1.6,-0.0057,7.0,0,,,,three routes with repair: -131.3 -1.6 -1.6 ps; 171 and 41 hold cells (2611 in all so far); no overflow (M2 54.2%)
r21,e65161b,detailed route,8.4,0.0,-1.1,,0,,,0 markers after 7 iterations in 1.85 h alone at 8 threads (24395 3654 2863 41 5 5 0); 32.4 GB peak; timing after fill and extraction
r21,e65161b,timing ECO,8.1,0.0,8.0,,2,,,15 swaps and 62 cells (two clock buffers and hold buffers); five checker passes moved the markers from net to net (35 then 5 4 2 2 on changed nets) and ended open with 2 M3 corner-spacing markers on the 11-pin net _070848_; the checker's sessions peaked at 45.5 GB
r21,fa7496c,ECO fix,8.1,0.0,8.0,,0,,,new stage (flow/eco_fix.tcl): routed the 4-pin and 2-pin nets of the two markers around them with _070848_ held; the next check around them found no marker on their shapes; one routing pass
r21,fa7496c,sign-off,8.1,0.0,8.05,,0,12516.5,90569,make signoff SIGNOFF_ARGS=--record NUM_THREADS=8 (stages up to the ECO at e65161b; ECO fix on): SIGNOFF PASS 27 checks; own checks 6 of 6; 2668 hold cells against 6334; IR 1.31% VDD 0.86% VSS; 46.87 mW
r21,fa7496c,release,8.1,0.0,8.05,,0,12516.5,90569,signoff run --release after make signoff and make handoff (9 views read back): SIGNOFF PASS 28 checks incl. record; own-bench mutants 27 of 30 and 19 of 20; DRC seeds 1 to 5 clean
r22,5ab2365,clock tree,0.0,0.0,9.0,,,,,make signoff SIGNOFF_ARGS=--record NUM_THREADS=8 in a clean clone with an empty build folder: synthesis to the tree stage repeat r21 exactly (2399 hold cells; setup 0.0 ps at SS and hold +9.0 ps at FF after the tree); stopped during global route to free the machine for release 1.2's ECO
r23,08f3803,netlist change,8.1,0.0,8.1,,2,,,release 1.2 on run r21's release 1.1 database (8_eco_fix.odb): 51 cells (50 logic and u_regs.evaluate_q) placed in free sites and 139 nets routed with every other net held in 1196 s at 8 threads; the router ended with 2 markers; 3 pins over their slew limit
r23,aee8b9c,sign-off,8.1,0.0,8.07,,0,12522.9,90621,release 1.2: checker passes in 5 um tiles (56 22 17 12 6 markers on changed nets) and ECO fix in 3 passes closed them; SIGNOFF FAIL 25 passed: equiv and rtl (select_q's clock-gate enable left out the reset) and frozen (an unused exception for fill); gatesim 22 of 22
r24,d2e8b38,sign-off,8.1,0.0,8.1,,1,,90622,release 1.2 with 52 cells: checker passes (51 24 18 15 10), ECO fix left one M2 corner-spacing marker; last stage by hand (a0b82c4) reported none, but the ECO fix's passes ran again after it and their database, with the marker, was signed off; SIGNOFF FAIL 28 passed, routing failed on that marker; own checks 6 of 6, ECO counts, RTL probes and DRC seeds 1 to 5 passed
r25,63da302,sign-off,8.1,0.0,8.1,,0,12523.0,90622,release 1.2 on run r21's release 1.1 build with every ECO rule under make: checker passes (51 24 18 15 10) and ECO fix as r24; the fix's last stage closed the M2 corner-spacing marker in two rounds; SIGNOFF PASS 29 checks; own checks 6 of 6; ECO counts; RTL probes; DRC seeds 1 to 5 clean; hand-off views read back with every LEF pin equal to release 1.1's
r25,3533c9d,make signoff-eco,8.1,0.0,8.1,,0,12523.0,90622,make signoff-eco SIGNOFF_ARGS=--record on r25's build (no flow stage ran): release 1.1 SIGNOFF PASS 28 checks and own checks 6 of 6 with r21's figures; release 1.2 SIGNOFF PASS 29 checks and own checks 6 of 6 with ECO counts and RTL probes; 3735 s
r26,f6ee215,tree,0.0,0.0,9.0,,,,,make signoff-eco SIGNOFF_ARGS=--record NUM_THREADS=8 in a clean clone with an empty build folder: synthesis to global route repeat r21 exactly (2399 hold cells; every cts: line; 171 and 41 hold cells at global route)
r26,f6ee215,detailed route,11.8,0.0,-1.4,,0,,,0 markers after 7 iterations in 4753 s at 8 threads (24688 3887 2366 59 3 3 0); 34.3 GB; timing after fill and extraction
r26,f6ee215,timing ECO,12.4,0.0,8.4,,1,,,64 cells (59 hold buffers) and 1 resize; checker passes (25 5 5 1 1 markers on changed nets) ended open with one M2 corner-spacing marker; checker sessions 45.5 GB with 1.4 GB of the machine left free
r26,f6ee215,ECO fix,12.4,0.0,8.4,,1,,,each pass routed the 3-pin _040657_ and drew its marker with the 6-pin _033652_ again; stopped in pass 3
r26,1eca4cb,ECO fix,12.4,0.0,8.4,,0,,,the ECO fix's passes again, then its new last stage: round 1 routed both nets and no marker remained on their shapes
r26,1eca4cb,sign-off,12.4,0.0,8.45,,0,12516.8,90571,release 1.1 from a clean checkout (stages to the ECO fix at f6ee215): SIGNOFF PASS 28 checks with the lock; 2670 hold cells; then release 1.2's timing ECO stopped on DRT-0218 in its second round (two buffers on the x1 4-input decode OR's net)
r26,eda0480,timing ECO,12.4,0.0,8.5,,,,,release 1.2 with x2 decode ORs on r26's release 1.1 database: netlist change 52 cells 140 nets (setup +8.3 ps, 4 slew pins); timing ECO one routed round (3 buffers in 2 nets); checker passes 64 then 35 markers on changed nets (40 and 48 nets routed); stopped by the session's end in the checker passes
r27,b361605,global route,-57.1,-0.108,5.4,0,,,,release 1.1 from a clean checkout on a slower machine: tree as r21 and r26; global route differs from the first repair on (-3.6 ps after the second route; r21 -1.6)
r27,b361605,detailed route,-59.0,-0.098,0.8,,0,,,13329 s at 8 threads; 0 markers after 7 iterations; 34.2 GB; 21 slew pins
r27,b361605,timing ECO,4.8,0.0,4.0,,0,,,round 1 setup +3.7 hold +2.6 extracted; round 2 crashed (signal 11 in GlobalRouter::addDirtyNet during repair_timing -hold); make stopped; release 1.2 not built
r27,edd8bf1,netlist change trial,-59.0,-0.098,0.8,,4,,,release 1.2 netlist change by hand on r27's 8_route.odb: 57 cells; 153 nets routed; 4 router markers; 22 slew pins
r28,0f2152f,timing ECO,4.8,0.0,9.5,,3,,,make signoff-eco on r27's build (stages to fill from r27): each ECO round a session of its own with repairs on the placement source; round 2 inserted 79 hold buffers without a crash; first checker pass ran 64 router iterations in 3907 s (6 to 12 markers from the 6th on); stopped for the iteration bound
r28,a6a2e08,timing ECO,4.8,0.0,9.5,,13,,,ECO again with 16 router iterations: rounds as at 0f2152f (87 cells added in two rounds; 174 nets routed; 678 s and 1363 s); checker passes 50 16 22 5 13 markers on changed nets in about 1500 s each at up to 46.3 GB; ended open with 13 markers for the ECO fix
r28,a6a2e08,ECO fix,4.9,0.0,9.5,,15,,,fix pass 1 (1741 s) routed 9 nets; the check before pass 2 found 15 markers on changed nets; pass 2 1404 s; stopped in pass 3; no final database; release 1.1 sign-off and release 1.2 not run
r29,8492ee6,global route,-57.1,-0.108,5.4,0,,,,release 1.1 from a clean checkout on a new machine (r28's build folder lost); tree as r21 r26 and r27; global route repeats r27's figures exactly (-3.6 ps after the second route)
r29,8492ee6,detailed route,-62.3,-0.104,0.1,,0,,,5843 s at 8 threads; 0 markers after 7 iterations (24322 3802 2656 46 15 15 0); 34.1 GB; timing after fill and extraction
r29,8492ee6,timing ECO,8.2,0.0,9.7,,14,,,two rounds in sessions of their own (81 cells added; 431 s and 746 s); tiled checker passes 33 4 13 12 14 markers on changed nets (1412 1080 1021 1116 and 555 s; at most 18.1 GB); ended open for the ECO fix
r29,8492ee6,ECO fix,8.2,0.0,9.7,,0,,,fix passes routed 13 then 10 then 6 nets (1367 631 and 281 s); the check before pass 4 found no marker on pass 3's nets (63 s); last stage not needed
r29,8492ee6,sign-off,8.19,0.0,9.70,,0,12518.3,90590,release 1.1 from a clean checkout: SIGNOFF PASS 27 checks (lock not applicable) in 2057 s beside release 1.2's stages; 668016 um of wire; 46.88 mW
r29,8492ee6,release 1.2 timing ECO,10.9,0.0,9.4,,66,,,netlist change on r29's release 1.1 database (905 s): 57 cells; 153 nets routed; 6 router markers; setup -7.3 ps; timing ECO one round (1 cell added and 1 resized); first checker pass 66 markers on changed nets and 44 nets routed (1271 s); second 25; stopped in the checker passes at the session's end
