run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,instances,note
lane-slots4-place,trg_lane,3b63bd5,detailed placement,208.9,0,-57.7 (ideal clock),not run,not run,8130,41617,PATTERN_SLOTS 4; outline 87.48 x 174.96 um at 49%
lane-slots2-synth,trg_lane,3b63bd5 with PATTERN_SLOTS 2,synthesis,,,,,,6590,31619,decides PATTERN_SLOTS
lane-place,trg_lane,ae84906,detailed placement,200.2,0,-50.6 (ideal clock),0 (trial global route),not run,6823,31808,outline 79.92 x 159.84 um at 53.4%; loop +402.2 ps
mutants-slots4,trg_top,3b63bd5,bench mutants,,,,,,,,19 of 30 and 12 of 20 caught
mutants-slots2,trg_top,ae84906,bench mutants,,,,,,,,19 of 30 and 11 of 20 caught
mutants-final,trg_top,8f8bc58,bench mutants,,,,,,,,29 of 30 and 19 of 20 caught; passed
lane-route,trg_lane,bc2b42f,global route (detailed route still running at 21:15 UTC),145.4 (after the tree),0,not read,0,not run,6823,33109,placement as lane-place; clock tree and global route with no overflow
top-place,trg_top,00a756e,detailed placement,-741.0,-549362.5,not read (ideal clock),not run,not run,107593,38049,die 716.40 x 189.27 um; channels 10.512 um; lane views from lane-route placement
ci-check,both,00a756e,CI in a clean clone,,,,,,,,10 passed 0 failed in about 33 minutes
top-place-2,trg_top,832e50d,detailed placement,-381.0,-54497.4,3.5 (ideal clock),not run,not run,107696,about 38000,lane views from a clock-only SDC; 173 failing endpoints: 153 global sequencer hold counters and 18 cross-lane compare
top-place-3,trg_top,49b9ced,detailed placement,-75.1,-267.3,0 violations (ideal clock),not run,not run,not kept,not kept,table read ahead and centre registers placed at the centre; 13 failing endpoints all in the cross-lane compare
top-place-4,trg_top,32f3949,detailed placement,-16.7,-69.1,0 violations (ideal clock),not run,not run,107513,37145,compare head picks registered; 8 failing endpoints from a centre register into the global sequencer's next arcs
lane-final-1,trg_lane,4559a04,detailed route and extraction (final report stopped at PSM-0069),130.0 (global route),0,10.0 (after the tree),0,0 (router),7084,34671,table macros 2.16 um apart; 2197 hold buffers; south row's VSS rail unconnected so no GDS
top-place-5,trg_top,74e5025,detailed placement,-19.5,-148.8,not judged (ideal clock),not run,not run,107490,36974,partition row on the 0.576 um grid; views of lane-final-1
mutants-32f3949,trg_top,32f3949,bench mutants,,,,,,,,28 of 30 and 19 of 20 caught; passed; new survivor is the hold counter of a hit tied to 0 at two slots
top-final-1,trg_top,74e5025,clock tree and repair (global route stopped at DRT-0073),0.8 (after the tree),0,10.0 (after the tree),not run,not run,,38109,trunk and taps; lanes 0 1 6 7 46 to 85 ps late; 6022 hold buffers; lane pins inside the routed lane abstract obstruction
coverage-32f3949,trg_top,32f3949,bench coverage,,,,,,,,lines 99.1% (1404 of 1417) and branches 98.9% (438 of 443); passed
top-cts-scan,trg_top,198bef6,scan shift and four-state reset on the netlist of top-final-1 after the tree,,,,,,,,36 chains traced and shifted with 0 mismatches (top chains 1805 to 1808 flops); lane netlist of lane-final-1
port-arrival-dev,both,d8c10ee,port-register arrival in development mode (estimated parasitics) on top-final-1 and lane-final-1,,,,,,,,lanes +35 to +170 ps at SS and up to +123 ps at FF; top port registers -66 to +63 ps; not a sign-off result
lane-final-2,trg_lane,c8526ac,GDS and sign-off (cut short by the machine's stop),151.4 (flow final),0,-2.2 (flow final); -0.3 at sign-off (FF; func and shift),0,0 (router),,34658,south row dropped; sign-off failed slack on one hold endpoint; ir drc gatesim rtl mutants levels goals faults record had not finished
lane-final-3,trg_lane,341531f,GDS,115.0 (flow final),0,0 (flow final tns),0,0 (router),12196,36555,north and south rows dropped; hold target 20 ps (4101 buffers); utilization 56.6%; flow IR VDD 9.2 mV VSS 10.0 mV
top-dev-cts,trg_top,4de5eb6,scratch tree and hold on a scratch placement (lane views of the placed and post-tree lane),2.7 (estimated),0,-216.5 with both corners; +19.8 after the fast-corner hold step (6472 buffers),not run,not run,,,register root delay and one tap buffer a pass: lanes -13.7 to +11.3 ps SS and +7.7 to +28.3 ps FF (estimated)
top-place-6,trg_top,6eb36eb,detailed placement,-21.7,-308.7,not judged (ideal clock),not run,not run,,36894,views of lane-final-3
top-final-2,trg_top,6eb36eb,clock tree (stopped),0.8 (after the tree),0,not repaired,not run,not run,,,3 root delay buffers; lanes -11.2 to +28.3 ps SS and +12.3 to +44.3 ps FF (estimated)
top-final-3,trg_top,c240426~1,clock tree (stopped),,,,not run,not run,,,4 root delay buffers; lanes unchanged against the mean (taps pad to the target)
top-final-4,trg_top,c240426,clock tree and fast-corner hold; global route stopped with overflow,,,-101.8 before and +19.9 after the fast-corner hold step (7033 buffers),1729 (10th congestion iteration),not run,,,lanes -26.2 to +2.7 ps SS and +10.3 to +31.0 ps FF (estimated); overflow around the global sequencer where 795 hold buffers sit
mutants-80f0440,both,80f0440,bench mutants at both levels,,,,,,,,lane 27 of 30 (survivors 9 12 27) and 20 of 20; top 28 of 30 (survivors 8 25) and 19 of 20 (survivor 102); passed
lane-final-3-signoff,trg_lane,f3996e5,full sign-off (signoff run -j 6 --record),112.4 (SS),0,9.1 (FF),0,0 (routing check); drc passed,4325 (cells) 2849 (macros),34815,failed rtl only (96 aligner registers differ from the RTL); IR 0.43%; power 28.7 mW; own checks passed (floorplan scan-shift xcheck withdrawn)
top-final-5,trg_top,121e4c7,clock tree and fast-corner hold; global route stopped with overflow,,,+19.9 after the hold step (6986 buffers),2892 (10th congestion iteration),not run,,,gates fed within 100 um: branches 389 to 481 ps; 6376 hold buffers on scan inputs
top-final-6,trg_top,121e4c7 + scratch chain reorder,fast-corner hold and global route (stopped),,,+19.9 after the hold step (5241 buffers),24713 (10th congestion iteration),not run,,,chains reordered by clock branch after the tree: 2127 hops between branches down to 205 but each chain crossed its stripe once per branch; dropped
top-final-7,trg_top,121e4c7 + delay cells allowed,fast-corner hold (stopped at global route),,,+19.9 after the hold step (6986 buffers),not read,not run,,,delay cells allowed in the hold step: repair still chose the same buffers; dropped
top-final-8,trg_top,e37a91c + hold target 10 ps,fast-corner hold and global route (stopped),,,+9.8 after the hold step (4428 buffers),988 to 2230 (iterations 10 to 25; not converging),not run,,,band of 25 um; the flow's utilization 80.6% counts the partitions (the band's rows about 29% full)
top-final-9,trg_top,15460b5,global route (detailed routing started),-0.6 (global route),-0.6,+9.4 after the fast-corner hold step (6977 buffers),0,not run,,,band 35 um; die 716.42 x 199.26 um; placed -20.1 ps; lanes -26.6 to -1.5 ps SS and +3.8 to +24.4 ps FF of the top's mean (estimated)
lane-final-4,trg_lane,56ea5c7,GDS,124.6 (flow final),0,0 (flow final tns),0,0 (router),,36807,aligner duplicate registers removed; 4222 hold buffers; insertion 166.8 to 257.5 ps SS
lane-final-4-signoff,trg_lane,56ea5c7,full sign-off (signoff run -j 8 --record),117.6 (SS),0,9.0 (FF),0,0 (routing check); drc passed,4335 (cells) 2849 (macros),35067,rtl passes (pending row to remove); clocks fails: slew 94.8 ps at 9 pins (two SRAM clock pins on one leaf); IR 0.43%; own checks passed
top-final-9-route,trg_top,15460b5,detailed routing (ended with the session in its first iteration after 70 minutes),,,,0 (global),not reached,,,six threads; no GDS
top-gates-1,trg_top,b99e558 + gates fed from the trunk (first form),clock tree and fast-corner hold step on top-final-9's placement with lane-final-4's views,,,+4.9 after the fast-corner hold step (5193 buffers; -123.4 before at 5049 endpoints),not run,not run,,,gated branches 497 to 536 ps against a free mean of 523 ps at SS; 636 delay buffers; lane 7 +11.1 ps SS and +33.0 ps FF of the top's mean
top-gates-2,trg_top,b99e558 + feed buffers on the trunk row and delays at the gate,clock tree on top-final-9's placement with lane-final-4's views,,,,not run,not run,,,gated 508.5 to 535.5 ps against 523.4 ps; lanes -25.7 to +5.3 ps SS and +3.1 to +31.8 ps FF (lane 7 over 30 ps at FF with no delay buffer)
top-gates-3,trg_top,b99e558 + root delays leave 10 ps,clock tree on top-final-9's placement with lane-final-4's views,,,,not run,not run,,,7 root delays; latest partition pin 317.3 ps against 290.9 without gate feeds (the feeds slow the trunk); lanes -25.7 to -10.1 ps SS and +3.0 to +19.3 ps FF
top-gates-4,trg_top,dbb05c1,clock tree on top-final-9's placement with lane-final-4's views,,,,not run,not run,,,one branch buffer per trunk stage carries the gate feeds: 6 root delays; latest partition pin 294.0 ps; gated 534.4 to 561.0 ps against 549.0 ps; lanes -24.5 to -9.2 ps SS and +10.9 to +19.6 ps FF; 680 gate delay buffers
lane-final-5,trg_lane,ad733f3,GDS (from the tree; synthesis and placement of lane-final-4),116.8 (flow final),0,6.9 (flow final),0,0 (router; 12693 2433 1823 71 14 11 11 7 7 0 over ten iterations),,36739,one SRAM clock pin per leaf; 4170 hold buffers; insertion 166.5 to 237.3 ps SS and 102.9 to 146.2 ps FF; worst clock-pin slew 50.2 ps at TT on the flow's own extraction (scratch session)
lane-final-5-signoff,trg_lane,ad733f3,full sign-off (signoff run -j 8 --record): SIGNOFF PASS,110.7 (SS),0,8.7 (FF),0,0 (routing check); drc passed,4330 (cells) 2849 (macros),36739,27 checks pass; clock slew 49.7 ps (at most 60); port skew 16.5 ps SS; IR 0.43%; power 28.69 mW; coverage 99.6/99.3%; mutants 27/30 and 20/20
top-final-9-route-2,trg_top,15460b5 (flow); lane-final-4's LEF (equal to lane-final-5's),detailed routing continued on top-final-9's global route (seven threads; iteration 5 running at the commit that recorded it; 280 at 70%),,,,0 (global),25519 6660 5735 946 339 after iterations 0 to 4 (router's count; 65 to 100 minutes an iteration),,,not converging fast enough for GDS in this session
top-final-10,trg_top,ff761f1 (gates fed from the trunk; target density 0.45),global route repair (running at this commit),-39.8 placed; +5.0 after the tree's setup repair; -614 at the start of global-route repair (366 endpoints),,+8.1 after the fast-corner hold step (6080 buffers; -153.4 before at 5288 endpoints),not yet read,not run,,,band rows 20.8% full with the centre's 20 x 5 um windows at 36 to 53% placed (55% before); SLVT 8.7% placed; gates 514 to 556 ps against a free mean of 526.5 ps; lanes -21.9 to -5.2 ps SS and +2.4 to +23.1 ps FF; hold buffers on scan inputs 4395 data 753 other 514
top-final-11,trg_top,010e1f1 (hold step in two sessions) on top-final-10's database after the tree,global route repair (running at this commit),-534.5 at the start of global-route repair (262 endpoints),,+9.9 after the fast-corner session (5893 hold cells; the two-corner session stopped at -76.8),not yet read,not run,,,at FF a gated arc register launches at 275.7 ps and the table-read register it feeds is clocked at 355.7 ps on a late leaf of the register tree (placement parasitics); stopped in global-route repair at -379.0 ps (iteration 70)
top-cluster-1,trg_top,010e1f1 + fast-corner report of the gated branches,clock tree on top-final-10's placement (four threads),,,,not run,not run,,,builder's own leaf clusters: free-running registers 301.4 to 341.3 ps at FF (5th to 95th percentile; max 356.9) and 505.3 to 555.5 ps at SS; table-read registers 298.0 to 356.5 ps at FF; gated means 261.1 to 291.6 ps against a free mean of 279.9 ps at FF in the tree step's own estimate
top-cluster-2,trg_top,010e1f1 + leaf clusters of at most 10 sinks within 20 um,clock tree on top-final-10's placement (four threads),,,,not run,not run,,,free-running registers 313.3 to 332.9 ps at FF (max 353.7) and 529.6 to 572.7 ps at SS; table-read registers 319.0 to 342.4 ps at FF; gated 267.7 to 290.5 ps against 284.2 ps at FF; lanes -26.5 to -2.3 ps SS and +9.6 to +24.4 ps FF
top-final-12,trg_top,ff95502 on top-final-10's placement (synthesis and placement are unchanged since),global route,+0.4 (global route after the flow's setup repair; it began at -265.8 on 211 endpoints),0,+10.0 after the fast-corner session (4045 hold cells); -193.1 in the flow's two-corner report (the AXI clock's mixed latency),0,not run,,43168,leaf clusters of at most 10 sinks within 20 um; the two-corner hold session found 4040 endpoints and ended at -15.6 ps; the fast-corner session 136; gated branches within 30 ps of the free mean at SS and FF; lanes -26.5 to -2.3 ps SS and +9.6 to +24.4 ps FF (estimate)
top-final-12-route,trg_top,ff95502 (flow); commit dfb3aab's hold sessions not in,detailed routing on top-final-12's global route (eight threads; stopped after the first iteration),,,-8.0 at FF alone on the global route (TNS -58.9),0,27102 after the first iteration (router's count; 69.6 minutes),,,old band grid: 4111 M3 shorts in the first iteration; compared with top-final-13 in runs/top_route.rst
top-route-hold-1,trg_top,dfb3aab + first hold_route.tcl (scratch),hold repair on top-final-13's global route: two-corner session then FF alone on every path,-152.8 (SS alone),,+5.0 (its own FF session),,not run,,,the FF-alone session put hold buffers on the global sequencer's table reads; dropped
top-route-hold-2,trg_top,dfb3aab + hold_route.tcl with setup repair (scratch),hold repair on top-final-13's global route: two-corner session (run twice) then the AXI clock's paths at FF alone,-3.1 (SS alone),,-22.1 (FF alone; TNS -1984; lane 7's lane_data),,not run,,,partitions left at -20.6 to +49.8 ps SS and +6.4 to +73.7 ps FF of the top's mean
top-retap-1,trg_top,dfb3aab + first retap_route.tcl (scratch),tap and gate-feed balance on top-final-13's global route,-43.8 (two-corner session),,,,not run,,,root delays and tap delays in one pass swung the partitions from +50 to -67 ps at SS; changed to a root delay in a pass of its own
top-retap-2,trg_top,3763f11 (scratch copy of top-final-13's global route),make top-route-hold's three sessions on top-final-13's global route,-5.6 (SS alone),,-20.1 (FF alone; TNS -516.9; global sequencer table reads),,not run,,,partitions -14.2 to -35.9 ps SS and +3.8 to +35.6 ps FF of the top's mean (five of sixteen over 30 ps by up to 5.9 ps); three root delays; register tree mean 642.7 ps SS and 342.9 ps FF; gated branches within 13.7 ps of the free-running mean
top-final-13,trg_top,dfb3aab (through global routing); 32fe4aa for detailed routing with TOP_ROUTE_ITERATIONS = 2,GDS (detailed routing stopped after three iterations),-1.9 placed; +0.1 after global-route repair; -42.3 in sign-off (SS),-418.2 (SS; flat timing),-45.9 in sign-off (FF; 219 endpoints); -38.7 at FF alone on the global route,0,2408 (router; 17880 2994 2408 over three iterations),5869 (cells) 102195 (partitions),42523,band grid on M5 and M6; 3455 hold cells; routing 3 h 34 min on eight threads; own floorplan scan Vt and withdrawn checks pass; scan shift 36 chains and four-state reset pass; flat timing lane inputs at FF worst +15.9 ps; port registers up to +70.2 ps (SS) and +66.0 ps (FF) from the top's mean
top-retap-3,trg_top,afc10f9 draft (scratch copy of top-final-13's global route),leaf split and tap balance with LVT buffers and a root buffer a pass,,,,,not run,,,stopped after five passes: partitions -73.6 to -29.4 ps SS and -20.8 to +32.8 ps FF of the top's mean moving apart with each root buffer; 105 leaf nets over 60 ps at SS split to none in two rounds
top-retap-4,trg_top,afc10f9 draft (scratch copy of top-final-13's global route),tap plan with RVT tap and SLVT root buffers,,,,,not run,,,partitions -12.7 to +6.1 ps SS and -9.6 to +31.4 ps FF; the root went in and out by turns over twelve passes
top-retap-5,trg_top,afc10f9 (scratch copy of top-final-13's global route),make top-route-hold's balance and core hold session,-1.6 (two corners),,-29.7 (two corners; TNS -1275; global sequencer table reads),,not run,,,partitions -18.4 to +4.3 ps SS and -2.0 to +21.4 ps FF; gated branches within 14.1 ps of the free-running mean
top-retap-6,trg_top,d5d0600 (scratch copy of top-final-13's global route),make top-route-hold's balance and core hold session with gates aimed 40 ps late,-4.7 (two corners),,-4.2 (two corners; TNS -15.6),,not run,,,partitions -22.6 to -5.8 ps SS and -5.4 to +11.6 ps FF; gated branches within 13.3 ps of their aim
top-eco-1,trg_top,eco.tcl trial (not committed; scratch copy of top-final-13's routed database),ECO on the routed database: repair on extracted parasitics then the touched nets rerouted,-42.3 before repair (two corners),,-24.3 before repair (two corners),,590482 at 30% of the router's first iteration,,,127 slew and 381 hold buffers added and 2072 nets unrouted; the router assigned tracks to all nets and was stopped; not in the flow
top-retap-7,trg_top,b9bab68 (scratch copy of top-final-13's global route),make top-route-hold's balance with the branches' shared chains,-8.4 (two corners after the balance),,,,not run,,,partitions -7.9 to +1.0 ps SS and -3.7 to +7.5 ps FF of the top's mean; gated branches within 15.5 ps of their aim; 31 delay steps moved from the gates into three branch chains; 21 gate delay buffers left in the global sequencer's 20 by 20 um window (551 in top-final-14)
top-final-15,trg_top,7e65abf (tree and global route of b9bab68 on four threads; placement copied from top-final-13; router on eight threads with TOP_ROUTE_ITERATIONS = 1),GDS (detailed routing stopped after two iterations),-2.0 on the global route (two corners); -43.5 in sign-off (SS; 28 endpoints),-503.2 (SS; flat timing),-62.4 in sign-off (SS); -39.7 (TT); -25.7 (FF); -7.4 on the global route (two corners),0,23221 5333 (router's two iterations),,40791 (cells without taps; global route),clock slew and port skew pass; slew 3 pins over (334.9 ps); LVS 189 shorts; port registers within 30 ps at FF but +44.1 to +60.0 ps (partitions) at SS after extraction; lane inputs at FF worst +34.5 ps; scan shift and four-state reset pass
top-final-14,trg_top,d5d0600 (tree and global route of afc10f9; placement copied from top-final-13),detailed routing stopped by hand after the router's second iteration,-7.2 (two corners after the hold session on the global route),,+4.6 (two corners); +10.1 at FF alone,0,26035 7231 (router's first two iterations),,41337 (cells without taps),partitions -11.1 to +5.4 ps SS and -0.6 to +14.8 ps FF on the global route; 551 gate delay buffers at the global sequencer's gates; superseded by top-final-15
top-grt-fresh-1,trg_top,7e65abf + a fresh global route (scratch script; copy of top-final-15's database after its hold sessions),fresh global route then the router's first iteration on four threads,,,,0,17830 (router's first iteration; 987 at 20% and 4106 at 30%),,,433275 route guides (474605 in top-final-15 and 434403 in top-final-13); 525752 um of wire
top-final-16,trg_top,1726934 with the fresh global route left out of the flow (synthesis and floorplan copied from top-final-15; all stages on eight threads),detailed routing (first iteration done; running at this commit),-30.2 placed (ideal clocks); +0.1 after the tree; +0.02 after the hold steps on the global route (two corners),-128.7 placed,-0.63 on the global route (two corners); +39.3 SS alone; +5.3 FF alone; +5.3 shift,0,25950 (router's first iteration),,,padding of one site in placement; cells placed over x = 80 to 660 um at 47% at most in 20 by 5 um windows; partitions within 6.2 ps of the mean at SS and FF on the global route; a fresh global route after the hold steps read setup -99.2 ps and slew 587.7 ps and was not used
top-eco-2,trg_top,second eco.tcl trial (not committed; copy of top-final-15's routed database),ECO on the routed database: two-corner repair then the 485 touched nets rerouted with guides on them alone,-43.5 before repair (two corners; extracted),,-10.2 before repair (two corners; hold TNS -152.8),,786603 at 40% of the router's first iteration (stopped),,,48 repair and 75 hold buffers; 8866 guides; cause of the rise not read
lane-final-6,trg_lane,ef608f3 (rebuilt from a clean checkout on eight threads),GDS and views,116.8 (flow final),0,6.9 (flow final),0,0 (router; 12693 2433 1823 71 14 11 11 7 7 0 over ten iterations),,,the same router counts as lane-final-5 in every iteration; the views of this run feed top-final-17 to -19
top-final-17,trg_top,ef608f3 with a global-routing hook setting the adjustment of M2 and M3 to 0.5 (not committed),global routing (stopped after 12 minutes),"-30.2 placed (ideal clocks); the same placement, tree and hold step as top-final-16",-128.7 placed,,42 to 49 overflowing gcells at x = 400 to 420 um through three rounds of extra iterations,,,,"the tree's database reproduced top-final-16's (1903 and 121 hold buffers); the band's column near the global sequencer lacks horizontal tracks, so the hook was left out"
top-final-18,trg_top,1f1e327 (BAND_HEIGHT = 50; router snapshots),GDS (detailed routing stopped in iteration 7; the snapshot of iteration 6 taken as the routed database),+18.4 placed (ideal clocks); +2.9 after the tree; +0.92 after the hold steps on the global route (two corners); -9.4 in the final report,0 placed; -11.3 in the final report,+5.20 on the global route (two corners); +36.8 SS alone; +10.8 FF alone,0,"18 (router; 16464 2236 1437 47 19 18 18 after iterations 0 to 6, 10.8 to 21.8 minutes each on eight threads)",,,die 716.42 by 214.38 um; 418036 um of wire after the first iteration (525752 in top-grt-fresh-1); partitions within 7.1 ps of the top's mean at SS and FF on the global route
top-probe-19,trg_top,top-final-18's tree database; global-routing hook with M2 and M3 at 0.5 (scratch),the router's first iteration alone on four threads,+0.52 after the hold steps on the global route (two corners),,+5.01 on the global route (two corners),0,13656 (router's first iteration; 30.0 minutes on four threads),,,"17% fewer first-iteration violations than top-final-18 (M2 end-of-line keep-outs 3738 against 4770, M2 shorts 1286 against 2031); not adopted while top-final-18 converges"
top-final-18-signoff,trg_top,1f1e327 (pending rows of the commit that records it),full sign-off (signoff run -j 6 --record): SIGNOFF FAIL,-9.4 (SS; 2 endpoints),-11.3 (SS),"-91.0 (SS); -57.0 (TT); -35.1 (FF); shift -91.0 (SS), -57.3 (TT), -39.7 (FF)",,18 (routing check); DRC 5 markers in 2 rules beyond a stock block's,,,"22 checks pass; clock slew 79.2 ps at TT at 1 pin (fails, no pending row at the run's start); slew 323.6 ps at 1 pin; 1 LVS short; levels failed (the rebuilt lane not yet judged in this build), so this run's power 12.9 mW and IR left out the lanes; after lane-final-6-signoff, levels, power and IR alone passed (242.5 mW; IR 0.50% VDD, 0.47% VSS); port arrival at SS +28.5 to +54.4 ps (partitions); lane inputs at FF worst +43.4 ps"
top-final-20,trg_top,"cec7b5a (the hold steps of top-final-18 global route again, AXI registers kept at SS and FF alone)","GDS (router converged in nine iterations, 82 minutes on eight threads)",+0.92 after the hold steps on the global route (two corners); +8.90 in the final report,0 in the final report,+5.20 (two corners); SS alone -87.04 before and +5.38 after repair; FF alone +6.35,0,0 (router; 16275 2260 1374 37 12 6 5 5 0 over nine iterations),,,sign-off in top-final-20-signoff
lane-final-6-signoff,trg_lane,ef608f3 (the lane of lane-final-6),full sign-off (signoff run -j 6 --record): SIGNOFF PASS,,,,,0 (routing check); drc passed,,,27 checks pass; the figures it wrote to runs/signoff.csv equal lane-final-5's
top-eco-3,trg_top,scratch eco.tcl on a copy of top-final-18's routed database (not committed),"ECO: extraction, repair at SS and FF with incremental global routing, then the router",-9.43 before and +9.50 after repair (SS; touched nets without parasitics),,-90.97 before and +5.69 after repair (SS); -11.82 at FF before,,1483595 after the router's first iteration (558938 at 30%); the session then crashed (exit 139),,,"19 slew buffers, 65 hold buffers at SS; 609002 guides; not in the flow"
top-final-20-signoff,trg_top,cec7b5a,"full sign-off (signoff run -j 12 --record): SIGNOFF FAIL (23 pass; routing, drc and lvs fail only on their emptied pending rows; slack, clocks and electrical open)",setup passes (SS),,"func -22.7 (SS), -24.4 (TT), -25.2 (FF); shift -85.9 (SS), -57.4 (TT), -39.3 (FF)",,0 (routing check passes); DRC and LVS pass,,,"slew 324.0 ps at 1 pin; clock slew 79.1 ps at TT at 1 pin; port skew 63.6 ps at SS at 1 of 12 (at most 62.5); flat timing func hold -22.7 ps SS and -25.2 ps FF, setup +5.8 ps; port arrival at SS partitions +28.0 to +54.7 ps and at FF one top output register +31.8 ps"
top-eco-21,trg_top,scratch copy of the first eco.tcl (working tree after c627952) on a copy of top-final-20's routed database,"ECO: extraction in a session of its own, func and shift repair, router (stopped in its first iteration)","+8.90 before and after the func repair (two corners, extracted)",,func -25.16 before and +5.02 after; shift -112.87 before and +5.02 after (scan_en free),,305 at 40% of the router's first iteration (the third trial met 558938 at 30%),,,"85 hold and 2 slew buffers in func, 88 hold buffers in shift; clock pin move and port-register upsizing found nothing (fixed in the next try); stopped for top-eco-22"
top-eco-22,trg_top,scratch copy of eco.tcl (working tree before cecda2d) on a copy of top-final-20's routed database,ECO through the router's first iteration (stopped),+8.90,,"func +5.02, shift +5.02 after repair",,1035 after the router's first iteration (14 minutes),,,clock pin of gen_lane[7] gather cfg_req_wdata[26] moved to a leaf 3.3 um away; three port-register leaf drivers upsized to BUFx12f (+58.0 to +63.6 ps became +49.5 to +51.5 ps); stopped for top-final-23
top-final-23,trg_top,"cecda2d (eco.tcl as committed, with the router's retry at DRT-1231 from the working tree) on top-final-20's routed database","GDS (ECO router: 1286 512 504 13 0, 47 minutes on eight threads after a first try stopped at DRT-1231 in its third iteration)",+8.75 in the final report,0,func -25.16 before and +5.02 after repair; shift -97.04 before and +5.02 after,,0 (router); 0 antenna violations,,,"Vt swaps: 21 on the lanes' taps, 56 leaf drivers, 16 above; port registers over 30 ps in the session 338 before and 4 after, of 1098; 108 hold and 2 slew buffers in func, 81 hold buffers in shift; sign-off in top-final-23-signoff"
top-final-23-signoff,trg_top,cecda2d (top-final-23),full sign-off (signoff run -j 10 --record): SIGNOFF FAIL (26 pass; slack and clocks fail only on their emptied pending rows; electrical open),setup +8.75 (SS),,"func +5.1 (SS), +8.3 (TT), +3.8 (FF); shift the same",,0 (routing check); DRC and LVS pass,,,slew 497.7 ps at SS at 6 pins behind two HB1xp67 that the ECO's slew repair had put on 90 um nets (the session had no dont_use); clock slew 48.4 ps at TT; port skew 49.5 ps at SS; port arrival (make port-arrival) passes at FF and fails at SS at 4 of the global sequencer's port registers (+32.5 to +49.5 ps); lanes -16.1 to +22.5 ps at SS; flat timing hold -1.2 ps at FF into lane 0's gather
top-eco-24,trg_top,scratch copy of eco.tcl (working tree after cecda2d) on a copy of top-final-20's routed database,"ECO func and shift steps, router stopped",,,,,,,,"port registers on the top's ports past 26 ps moved to the net above their leaf driver (+32.1 to +49.0 ps before, +5.0 to +12.2 ps predicted); hold margin 6 ps more into the 656 registers that capture from the partitions (235 hold buffers for 172 endpoints); set_dont_use added; 170 clock nets lost their wires to the incremental global route because the Vt swaps came after it started, so stopped for top-final-25"
top-final-25 (first route),trg_top,bd7ff84 (eco.tcl as committed) on a copy of top-final-20's routed database,ECO router: first try stopped at DRT-1231 in its third iteration (1395 611); the in-session second try met 1995 and stayed at 599 from its fifth iteration to its last (64); fill and GDS ran on it; set aside,,,,,599 (router; M1 and M2 spacing and shorts between gated clock nets and the rails),,,"235 hold buffers for 172 endpoints in func, 151 for 59 in shift; four port registers moved to the nets above their leaf drivers; nine clock nets without wires; the route step was run again in a fresh session"
top-final-25,trg_top,763cfe9 (eco.tcl and Makefile as committed) on a copy of top-final-20's routed database,"GDS (ECO router in a fresh session after DRT-1231: 1395 611 606 8 1 1 0, 54 minutes on eight threads)",+8.98 in the final report,0,func +5.02 after repair (session),,0 (router),,40032 placed,"own checks all pass: port arrival SS partitions -15.6 to +22.7 ps, top -24.3 to +19.1 ps; FF -13.6 to +13.6 and -19.2 to +18.8 ps; flat timing, final check, withdrawn, xcheck, scan shift pass"
top-final-25-signoff,trg_top,763cfe9 (top-final-25),"full sign-off (signoff run -j 12 --record, empty pending list): SIGNOFF PASS (29 checks); the run before it failed only on electrical's emptied pending row",setup +8.98 (SS),,"+4.9 (SS), +9.0 (TT), +1.8 (FF), func and shift",,0; DRC and LVS pass,,,clock slew 48.4 ps; port skew 47.8 ps; IR 0.50%; power 242.5 mW
top-s1,trg_top,96dc0af (scratch build on top-final-18's placement; four threads),"global route, balance and hold steps (stopped before detailed routing)",-11.33 after the hold steps (SS),,"+5.04 (shift, scan_en free: -103.64 before repair); +4.74 (two corners)",0,,,44780,"dont_use set in every repair session: 0 barred cells, 5,803 BUFx2 hold buffers (top-final-20: 3,771 HB4xp67); tree's hold step 457 buffers and -19.88 ps left (58 and +8.69 before the change)"
clock-rc-1,trg_top,scratch scripts on top-final-20's global route and extraction,clock arrival of the global route's estimate against extraction,,,,,,,,"estimate minus extraction, top's registers: +25.5 ps at SS and +10.0 at FF with the platform's layer RC, +4.9 and -1.6 with clock_rc.tcl; lanes against the top's mean -21.0 to -5.6 ps (SS) before, -12.0 to -0.2 after"
eco-pins-1,trg_top,scratch scripts on top-final-25's ECO databases,"DRT-1231 cause: pin access and wire geometry (no routing)",,,,,,,,"u_axi_slave.request_wdata[13] SI keeps its access point (pin_access: 0 pins without one) and no new cell abuts it (every cell keeps 2 free sites); its own M2 wire was cut at the gcell line x = 336.300 um inside the pin, where the third iteration's workers start; 28 nets on cell pins are cut so"
top-s1b,trg_top,9c16532 with clock_rc.tcl in the balance (scratch),"balance and hold steps on the global route again",-11.33 after the hold steps (SS),,+5.00,0,,,,"balance on the fitted clock estimate: top's mean 653.8 ps (SS) and 353.2 ps (FF), lanes -9.4 to -1.5 ps (SS) and -8.0 to +0.4 ps (FF) from it; core step: setup +0.12 ps before its hold repair, -11.33 after the legalisation and incremental route"
top-s1c,trg_top,c5054f9 working tree (scratch),"balance and hold steps on the global route, order core, FF, shift, SS with setup and hold repaired after the incremental route",+0.12 after the hold steps (SS),,"+5.00 (two corners), +5.02 (FF), +5.00 (shift), +5.51 (SS)",0,,,,"a setup repair alone in the SS step had left hold at SS at -11.77 ps (second trial), hence the hold repair after it"
top-eco-26,trg_top,c227da0 eco.tcl on a copy of top-final-25's routed database (scratch),"ECO steps extract, func, shift, slow (SS alone) and fast (FF alone); no routing",+8.90 before,,"SS alone +5.30 and FF alone +5.05 before their steps, nothing to repair",,,,,"the new steps run on the database that sign-off passed and find nothing, as sign-off did"
top-gates,trg_top,c5054f9 with the clock gates grouped on the register tree (scratch; adopted in the next commit),"tree, hold and global route with its balance and hold steps",+0.66 after the hold steps (SS),,"+5.86 (SS), +5.02 (FF), +5.01 (two corners, shift)",0,,,40332,"319 hold buffers on the global route (top-s1c 853); hold before that repair -6.08 ps (top-s1c -91.70); shared clock path with the free-running registers 428.6 ps at SS (45.3); partitions -6.3 to +5.9 ps (SS) and -9.6 to +6.1 ps (FF) from the top's mean"
liberty-check-1,trg_top,"scripts/liberty_check.tcl on the views of top-final-25 written with flow/trg_top/views.sdc as committed next (axi_clk undefined)","the top's Liberty views against its netlist and SPEF, SS and FF",,,,,,,,"FAIL (134 values): inputs' setup and hold equal at every port group; latest clock to output within 1.9 ps; earliest clock to output later in the view by 10.0 to 25.4 ps (SS) and up to 15.2 ps (FF); with axi_clk defined in the views' SDC the AXI ports had no arcs at all (504 values)"
signoff-clean (lane),trg_lane,"96dc0af to c5054f9 (restarts between commits that left the lane's inputs unchanged); eight threads","make signoff from a clean clone: lane to GDS, views and sign-off (signoff run --record): SIGNOFF PASS, 34 checks",+110.7 (SS),,+8.7,,0 (router); DRC and LVS pass,12774.4 (outline),34999 placed,"the same final netlist as lane-final-5; stage seconds: synth 97, floorplan 79, place 260, cts 119, grt 148, route 1629, finish 143, views 71, sign-off 482"
signoff-clean (top),trg_top,c5054f9 (every top stage); eight threads,"make signoff: top to GDS and views, sign-off (signoff run --record): SIGNOFF FAIL, 28 pass, slack fails",-3.09 (SS),-6.7,"-1.6 (SS), +2.4 (TT), +2.8 (FF), func and shift",0,"0 (router: 16221 2296 1359 62 2 2 0; ECO router 2098 658 595 5 1 1 0 without a retry); DRC and LVS pass",153585.7 (outline),41933 placed,"0 barred cells; clock slew 58.0 ps; port skew 50.1 ps; IR 0.56%; 242.5 mW; stage seconds: synth 65, floorplan 71, place 530, cts 213, hold 110, grt 227, route-hold 396, route 5199, eco 3779, finish 270, views 67, sign-off 2165; own checks: final-check, withdrawn, scan shift, xcheck pass, flat timing fails with sign-off's two misses"
top-eco-27,trg_top,working tree after c5054f9 (eco.tcl second round) on a copy of signoff-clean's routed database (scratch),"ECO second round: extraction, SS alone, FF alone; no routing",-3.09 before and +6.48 after (SS),,-1.61 before and +6.21 after (SS); FF +2.79 untouched (core-core),,,,,"3 hold buffers and 2 Vt-resized cells; the figures before repair equal the clean run's sign-off"
signoff-clean-2 (lane),trg_lane,"stages to GDS of signoff-clean (96dc0af, 9c16532); views and sign-off 459f092; --release aa4def7; eight threads","make release in the clean clone: views, sign-off (signoff run --record) and signoff run --release: SIGNOFF PASS (29 passed) and SIGNOFF PASS with the release bars (30 passed), rebuilt 7 of 7",+110.7 (SS),,+8.7,,0 (router); DRC and LVS pass,12774.4 (outline),34999 placed,"views equal to the committed views/trg_lane; stage seconds: views 78, sign-off 579, release 717"
signoff-clean-2 (top),trg_top,"synthesis to placement c5054f9; tree to views 459f092; sign-off aa4def7; eight threads","make release in the clean clone: top from its tree stage to GDS and views, sign-off (signoff run --record): SIGNOFF PASS, 30 passed, rebuilt 7 of 7",+6.2 (SS),0,"+4.6 (SS), +6.5 (TT), +4.7 (FF) in func; +4.6, +5.7, +0.1 in shift",0,"0 (router: 15766 2295 1339 45 0; ECO router 1844 666 621 42 7 0 without a retry, 27 nets' cut wires taken out); DRC and LVS pass",153585.7 (outline),40494 placed,"global route +0.66 setup, +5.86 hold; ECO func read -13.53 and -5.54 on extraction, 162 cells changed; second round read +6.20 and +4.59 (SS), +4.92 (FF), no change; clock slew 53.7 ps; port skew 18.3 ps; IR 0.38%; 242.2 mW; 4760 hold buffers; stage seconds: cts 217, hold 116, grt 207, route-hold 324, route 4201, eco 5202, finish 303, views 81, sign-off 2391"
liberty-check-2,trg_top,"scripts/liberty_check.tcl at f9873a0 (flat timing) on the views of signoff-clean-2","the top's Liberty views against flat timing of both levels, SS and FF",,,,,,,,"FAIL (309 values): lane inputs within 3.0 ps; AXI, trigger and reset inputs equal; latest clock to output within 1.9 ps (scan outputs 6.7 ps); earliest clock to output later in the views by 19.0 to 22.8 ps (SS) and 9.5 to 11.6 ps (FF) on the top's outputs; scan inputs into the lanes off by up to 16.9 ps (SS) and 10.6 ps (FF); about 13 min at 2 threads"
signoff-clean-3 (lane),trg_lane,"synth 64dd696, floorplan to views 166469f in a second clean clone; views again and sign-off df55688; eight threads","lane rebuilt from an empty build folder, views, sign-off (signoff run --record) and signoff run --release: SIGNOFF PASS (29 passed) and SIGNOFF PASS with the release bars (30 passed), rebuilt 7 of 7",+110.7 (SS),,+8.7,,0 (router: 12693 2433 1823 71 14 11 11 7 7 0); DRC and LVS pass,12774.4 (outline),34999 placed,"views equal byte for byte to the committed views/trg_lane; 11559 timed endpoints (11512 before: the 47 clock gates' SE pins); stage seconds: synth 132, floorplan 116, place 400, cts 186, grt 195, route 2460, finish 213, views 100, sign-off 1001 and 742, release 735"
signoff-clean-3 (top),trg_top,"synth 64dd696; floorplan to route 166469f; ECO, finish and views df55688; sign-off ea17c08; eight threads","top rebuilt from an empty build folder with the mended AXI slave and the new shift SDC, views, sign-off (signoff run --record): SIGNOFF FAIL, 28 passed; slack and clocks fail",+1.7 (SS),0,"-3.2 (SS), -1.2 (TT), -1.6 (FF) on one endpoint in func and shift",0,"0 (router: 18170 2975 1918 180 57 2 0; ECO router 1336 701 650 53 15 4 4 0 without a retry, 33 nets' cut wires taken out); DRC and LVS pass",153585.7 (outline),41183 placed,"placed setup -1.0; global route +0.5 setup; ECO func read -13.5 and -9.6 on extraction, 253 cells changed; second round +1.74 and +5.30 (SS), +4.23 (FF), no change; clock slew 64.4 ps at TT at 3 pins (limit 60); port skew 20.7 ps; IR 0.38%; 242.3 mW; 31493 timed endpoints; 5361 hold buffers; stage seconds: synth 90, floorplan 111, place 917, cts 278, hold 189, grt 362, route-hold 469, route 7478, eco 7100, finish 393, views 83"
liberty-check-3,trg_top,"scripts/liberty_check.tcl on the views of signoff-clean-3's first layout","the top's Liberty views against flat timing of both levels, SS and FF",,,,,,,,"FAIL (306 values): earliest clock to output later in the views by 18.3 to 22.9 ps (SS) and 8.5 to 11.9 ps (FF) on the top's outputs; scan inputs into the lanes off by up to 9.8 ps (SS)"
top-hold-probe,trg_top,"81aafa6 (layout after top-eco-hold), signoff run --only slack,clocks,electrical with its own --out","the sign-off command's timing alone on the first hold step's layout: slack fails, clocks and electrical pass",+1.9 (SS),,"-0.1 (FF) in func and shift, one endpoint: gen_arc[27].arc_register[26] into gen_arc[41].arc_register[26]/SI; next +2.8 (FF, shift)",,,,,"clock slew passes (was 64.4 ps at TT); the step's router reached 0 violations in its seventh iteration (387 317 315 18 3 3 0, 80 minutes); stage seconds: eco-hold 4885, finish 278, views 73"
signoff-clean-3 (top final),trg_top,"synth 64dd696; floorplan to route 166469f; ECO df55688; eco-hold 81aafa6; eco-hold-2, finish and views 2753d93; sign-off and --release 347b1f5; eight threads","second hold step, views, sign-off (signoff run --record) and signoff run --release: SIGNOFF PASS, 30 passed; SIGNOFF PASS with the release bars, 31 passed",+1.9 (SS),0,"+5.4 (SS), +4.0 (TT), +3.8 (FF) in func; +5.4, +4.0, +3.7 in shift",0,"0 (eco-hold-2 router: 275 275 275 14 4 0, 57 minutes); DRC and LVS pass",153585.7 (outline),41186 placed,"flow report after fill: setup +1.92, hold at FF +4.13; clock slew 59.5 ps; port skew 20.7 ps; IR 0.38%; 242.31 mW; 31493 timed endpoints; 5364 hold buffers; SLVT 9.2%; own checks: final-check, withdrawn, scan shift, xcheck, port arrival pass, flat timing passes (hold +2.3 FF shift, +2.5 FF func; lane inputs +44.9 at FF; endpoints equal to sign-off's; its first attempt failed because it ran before the sign-off report had its endpoint count); stage seconds: eco-hold-2 3455, finish 245, views 67, sign-off 1985, release 2052"
signoff-clean-3 (lane again),trg_lane,"2753d93 (Makefile gained the second hold step, an input of the views stage); eight threads","views, sign-off (signoff run --record) and signoff run --release again: SIGNOFF PASS (29 passed) and SIGNOFF PASS with the release bars (30 passed)",+110.7 (SS),,+8.7,,0 (router); DRC and LVS pass,12774.4 (outline),34999 placed,"views equal to the committed views/trg_lane; stage seconds: views 71, sign-off 554, release 541"
liberty-check-4,trg_top,"scripts/liberty_check.tcl at 347b1f5 on the views of release 1.1","the top's Liberty views against flat timing of both levels, SS and FF",,,,,,,,"FAIL (306 values): earliest clock to output later in the views by 18.2 to 20.3 ps (SS) and 9.2 to 9.7 ps (FF) on the top's outputs, up to 25.4 and 12.7 ps on scan_out; scan inputs into the lanes off by up to 14.5 ps (SS) and 10.4 ps (FF); latest clock to output within 1.8 ps (8.9 ps on scan_out at SS)"
faults-dc4e215,trg_top,"75c6944 tests on dc4e215 RTL with one line changed, in scratch copies",bench runs on two one-line faults,,,,,,,,"lane_aligner stage_shift + 7'd7 on lock: test=coding_128b130b fails 21 checks (lanes 0 to 6); cfg_hub TRIG_TS_LO = trigger_time[31:1]: test=trigger_time fails 16 checks; both pass on the RTL as it is"
ci-75c6944,both,75c6944,CI in a clean clone,,,,,,,,"10 passed 0 failed; top mutants 28 of 30 (survivors 8 25) and 19 of 20 (survivor 102) with the second testbench; coverage 98.9% lines and 98.7% branches; lock passes"
