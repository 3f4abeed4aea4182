run,date,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,core area um2,cells,note
place-1,2026-12-21,621c3e8,detailed placement,-0.190,-3.023,0.009,0.099 placement,not run,59566,69670,first placement of the RTL; flow scripts before 38c3d2f; fetch link to dense-window flag
place-2,2026-12-21,0b9ab1f,detailed placement,-0.150,-1.383,0.009,0.099 placement,not run,60231,73010,RTL with the threshold count; fetch link to fetch_ready and credit remains
place-2r,2026-12-21,0b9ab1f,detailed placement with setup repair,-0.001,-0.003,not read,0.099 placement,not run,60231,73011,trial setup repair and second legalization on the place-2 database
place-3,2026-12-21,5f4b53c,detailed placement with setup repair,-0.002,-0.003,0.008,0.099 placement,not run,60231,72508,flow of 1a1b42e; target of -0.062 met; 443 SLVT cells
place-merge,2026-12-21,67fea54,detailed placement with setup repair,-0.003,not read,not read,0.099 placement,not run,59096,69011,trial of the joined template-read stage; macro read to output buffer +102 ps; flow of 1a1b42e
cts-1,2026-12-21,before c713461,clock tree (trial),-0.025,-0.408,0.006,not run,not run,60231,79144,macro pairs tapped straight from root nets with long wires; all registers 100 ps later; place-3 database
route-1,2026-12-21,c713461,global route; detailed route stopped in its first pass,-0.033,-0.191,0.015,0,not run,60231,79199,two-buffer macro taps within 13 ps of target; 4298 hold buffers at the tree; fetch link fails on 7 endpoints; stopped when the RTL moved to 67fea54
route-2,2026-12-21,092979c,global route,-0.026,-0.110,0.014,0,not run,60231,79672,9 buffers ahead of early clock gates; 54 ports beyond 30 ps of the mean against 186
place-4,2026-12-21,a04e907,detailed placement with setup repair,-0.075,-0.353,0.009,0.100 placement,not run,59301,not read,west pins over the middle band; fetch link 75 ps short; flow of f50519f
route-3,2026-12-21,a04e907,global route; detailed route stopped in its first pass,-0.100,-0.687,0.015,0,not run,59301,not read,place-4 database; 2075 hold buffers at the tree; fetch link only; stopped for the variant of place-5
place-5,2026-12-21,a04e907,detailed placement with setup repair,0.000,0.000,0.008,0.099 placement,not run,59301,not read,west pins grouped at 0.192 um (flow of f8d43da); same netlist as place-4
place-6,2026-12-21,a04e907,detailed placement with setup repair,-0.022,-0.052,0.009,0.100 placement,not run,59301,not read,trial of a global-placement density of 0.45 against 0.60 (variant spread); fetch link 22 ps short
route-4,2026-12-21,a04e907,GDS and full sign-off run,-0.037,-2.948,-0.002,0,0 after 8 router passes,59301,75278,place-5 database in variant route_pins; flow of f8d43da with the final stage of 58ac093; 3983 hold buffers; IR 19.3% VDD and 24.7% VSS
place-7,2026-12-21,a04e907,detailed placement with setup repair,-0.017,-0.024,0.009,not read,not run,59301,not read,placement of route-5 (variant grid) with the rebuilt grid and 20% slew and capacitance margins; fetch link
route-5,2026-12-22,a04e907,GDS and full sign-off run,-0.037,-0.793,-0.004,0,0 after 8 router passes,59301,75631,rebuilt grid and flow of 8142b6f (variants grid and route_grid); IR 2.43% VDD and 2.29% VSS; DRC and LVS pass; setup on the fetch link; slew on two nets; the ECO did not finish its routing
route-6,2026-12-22,a04e907,GDS and full sign-off run,-0.033,-0.337,0.008,0,0 after 8 router passes,59301,76317,flow of 2639b62 (variants base and route) with the port register window and a fanout limit of 32; 3845 hold buffers at the tree; slew and hold pass; clocks 20.1 ps of 62.5; IR 2.46% VDD and 2.28% VSS; DRC and LVS pass; setup on the fetch link and 37 fetch-to-length paths
place-8,2026-12-22,34eadac,detailed placement with setup repair; clock tree (trial),0.0015,0.000,0.009,not read,not run,59301,72026 at synthesis,fetch link cones mapped for delay in synthesis; fetch link +7.1 ps at placement; setup repair after the tree +20.1 ps with none left (trial exp1r stopped in hold repair)
route-7,2026-12-23,161ae6c,GDS and full sign-off run after the ECO,-0.002,-0.002,0.010,0,0 after 7 router passes,59301,75206,frozen RTL with the fetch link mapped for delay in synthesis (34eadac); scan flops sized from the tree; hold margin 12 ps (1631 hold buffers); route variant from an empty build folder at 3dccd81 -15.8 ps on 50 fetch-to-length paths; ECO on extracted parasitics with every net routed again; SIGNOFF OPEN on one fetch-link endpoint
route-8,2026-12-23,4cd85d3,GDS and full sign-off run after the ECO and the threshold-voltage swap; release 1.1,0.0107,0.000,0.0098,0,0 (route and ECO),59301,75206,route-7 flow reproduced from an empty build folder; threshold-voltage swap on the routed database (140 cells to SLVT; SLVT 2.18%); SIGNOFF PASS from make signoff and from --release
route-9,2026-12-23,8cb7d61,GDS and full sign-off run after the ECO and the threshold-voltage swap; release 1.2,0.0111,0.000,0.0097,0,0 (route and ECO),59301,75046,clock tree in SLVT (mean latency 312.6 ps at SS from the pin; route-8: 353.3); ECO on sign-off's view (extraction and constraints read on the extracted tree); swap 134 cells; SIGNOFF PASS from make signoff and from --release
route-10,2026-12-24,b017c71,detailed routing (stopped in the ECO),not read,not read,not read,0,0 after detailed routing,59301,not read,release 1.3 attempt from an empty build folder; reproduces route-9 to global routing (1497 hold buffers; 18.16% routing usage); detailed routing 2 h 38 min; stopped in the ECO before sign-off; views tried on its routed database
route-11,2026-12-24,ecb6883,GDS and full sign-off run after the ECO and the threshold-voltage swap; release 1.3,0.0111,0.000,0.0097,0,0 (route and ECO),59301,75046,release run from an empty build folder; detailed routing at fourteen threads (1 h 46 min; DEF equal to route-10 at eight); every sign-off figure equal to route-9; models within 0.0 ps of the block without drivers at SS/TT/FF; SIGNOFF PASS from make signoff and from --release
lock-rule-1,2026-12-24,a604d04,ECO on release 1.3 to GDS and full sign-off run of the lock rule (release 1.4 attempt),0.0109,0.000,0.0097,not run (ECO routes 26 nets),0 router violations; 5 corner-spacing markers in sign-off,59301,75054,release 1.4 attempt over route-11's build folder; 8 cells added and 26 nets routed again; ECO 24 min 36 s to GDS; SIGNOFF FAIL on routing and drc (corner spacing to held wiring); --release not run
lock-rule-2,2026-12-25,6426172,ECO on release 1.3 to GDS and full sign-off run of the lock rule; release 1.4,0.0109,0.000,0.0097,not run (ECO routes 30 nets),0 router violations and no marker in three passes,59301,75054,release 1.4 run over route-11's build folder; 8 cells added and 30 nets routed again (24 changed; 6 neighbours made ordinary and moved by the router's repair); ECO 27 min 0 s to GDS; SIGNOFF PASS from make signoff; SIGNOFF PASS from --release; views-bad passes
route-trial-1,2026-12-25,2040474,router's first iteration on a window of the placed design (x 45 to 145 um),-0.0015,not read,not read,0 global route,"24,564 (no padding) to 11,659 (two sites, M2 0.6) in the window",59301,not read,placement padding and M2 adjustment judged by the window's first-iteration markers a cell: 0.460 none; 0.399 one site; 0.292 one site and M2 0.6; 0.276 one site and M2 0.8; 0.260 two sites and M2 0.6
tree-trial-1,2026-12-25,25e9d7a,tree stage (trials),0.0194,0.000,0.0116,not run,not run,59301,not read,leaf clusters of 24 within 50 um without dummy loads and a straight trunk: SS mean 320.7 ps estimated against 362.7 and 4.07 mW clock power against 6.06 on the unpadded placement; hold by class on route-11's tree 289 buffers against 1496
eco-trial-1,2026-12-25,4ad2bed,ECO repair and one routing pass on route-11's database (stopped),0.0103,0.000,0.0120,not run,"1,734 after the first iteration of one pass",59301,not read,closure ECO with only the 565 changed nets routed; the extraction re-encodes every wire and the router reads them badly; a restore of the start's wires kept the repair's result; passes not run through
recover-trial-1,2026-12-25,0b51d61,threshold-voltage recovery on release 1.3's swapped database (timing and power of sign-off),0.0060,0.000,0.0096,not run,not run,59301,75046,47872 cells LVT to RVT and 465 SLVT to LVT: 104.07 to 103.66 mW and leakage 2.197 to 2.146 mW; downsizing freed 16.9 um2 and broke setup
route-12,2026-12-25,25e9d7a,"detailed routing, 0 violations (no ECO or sign-off)",0.0191,0.000,0.0034,0,"22,706 after the first iteration; 0 after six",59301,not read,two sites of padding and M2 0.6; tree mean 364.6 ps at SS estimated with port registers 63.5 ps early; 566 hold buffers at the tree stage and 92 at global routing; first iteration 23 min 33 s and the whole step 1 h 22 min 22 s at fourteen threads
bench-credit-1,2026-12-25,debd1ff,bench only (make bench and direct bench runs; no synthesis),not run,not run,not run,not run,not run,not run,not run,latency credit counts owed marker groups and the dense-window flag is refuted by two bounds: latency case 14 to 10 cycles and rate case 0.741 to 1.0; probes outside the committed cases reach 11 to 15 cycles on streams that turn heavier than the forecast
layout-1,2026-12-25,debd1ff,detailed placement (stopped in the tree stage),-0.2882,-2.542,0.0088,not run,not run,59301,73248 at synthesis,make signoff from a clean checkout; the refutation's adder form left the fetch link (fetch_data to the credit and ready registers) at -288.2 ps at placement; an earlier start on 6f8791c stopped in synthesis (credit cone 6359 cells over the selection's bound of 3000)
t1,2026-12-25,ddc3fbd,detailed placement (trial),-0.0040,-0.0241,0.0087,not run,not run,59301,not read,refutation as at-least counts in a tree: fetch link -4.0 ps at placement over the six credit and ready registers and two queue-entry bits; its placement is reused by layout-2
layout-2,2026-12-25,ddc3fbd,global routing repair (stopped after 1223 iterations),-0.0527 in global routing's repair (tree stage -0.0359),-0.278 at the tree stage,0.0023 at the tree stage,0,not run,59301,73304 at synthesis,make signoff over t1's placement; fetch link to the credit and ready registers misses; tree mean 345.2 ps at SS estimated with port registers -10.6 to +15.1 ps; 386 hold buffers at the tree stage; global route 0 overflow 21.33%
t2,2026-12-25,5a7a7df,"detailed placement, then the tree stage's setup repair at -16.4 ps on nine endpoints (trial, stopped in hold repair)",-0.0034,-0.0059,0.0086,not run,not run,59301,73227 at synthesis,long bytes of the refutation decoded from the byte values: fetch link -3.4 ps at placement (TNS -5.9 ps) against t1's -4.0 (TNS -24.1); the fetch buffer alone without wires -15.2 to +72.5 ps
layout-3,2026-12-26,8e0c17c,"signed off (make signoff through the swap and own checks, then signoff run --record of the figure checks and signoff run --release)",0.012195,0,0.004892,0,0 judged (46146 in rules stock blocks break),59301,"72697 at synthesis, 77141 placed","dense flag in a register of its own: fetch link -2.2 ps at placement, +2.0 ps after the tree stage, +20.9 ps at sign-off (fetch_data to u_fetch.dense_taken); global route 0 overflow 21.29%; detailed route 0 violations in 1 h 20 min 46 s; ECO -10.1 to +10.9 ps; swap 59 cells to +12.2 ps; hold +4.9 ps at FF; power 102.53 mW"
layout-4,2026-12-26,d154911,"threshold-voltage swap, own checks (pass) and signoff slack (fails: -21.054 ps on 4 endpoints); the whole signoff run unfinished when the session ended","-0.021054 at SS in func and bist (signoff slack, fetch link into the entries' dense bit)",-0.04114 (signoff slack),0.004918 (signoff slack),0,0 after detailed route and after the ECO's routing,59301,72494 at synthesis,"credit change with the dense flag's bound over bytes 12 to 15: fetch link -2.5 ps at placement, -23.6 ps after the tree stage, -37.4 ps after global routing's repair against the tree stage's mean, ECO -18.8 to +10.0 ps before its routing; swap 209 cells, -22.91 to -21.13 ps; the entries' gated clock 51.3 ps before the link's reference; global route 0 overflow 21.30%; detailed route 0 violations in 1 h 16 min 26 s, the ECO's in 1 h 19 min 8 s; first try at 71c6800 stopped at placement (-64.4 ps)"
layout-5,2026-12-26,caac113,"threshold-voltage swap, own checks (pass) and signoff slack (all timing items pass; it asks for layout-4's slack row to go); the whole signoff run unfinished when the session ended",0.010224 at SS in func and bist (signoff slack),0 (signoff slack),0.003454 (signoff slack),0,0 after detailed route and after the ECO's routing,59301,"71544 at synthesis, 73620 after the swap","dense flag's counts registered at the transfer: fetch link -1.7 ps at placement (dense_candidate), +17.2 ps after the tree stage, +19.2 ps after global routing, +20.8 ps at sign-off (fetch_data[51] to u_fetch.pair_high_taken[2]); global route 0 overflow 20.67%; detailed route 0 violations in 1 h 29 min 29 s, the ECO's in 1 h 19 min 52 s; ECO -15.6 to +10.2 ps; swap 79 cells, -11.98 to +9.03 ps; hold +3.45 ps at FF"
bench-credit-3,2026-12-27,7ed6da2,"bench and synthesis only (Verilator bench runs, make bench, and the flow's synthesis read in OpenSTA with ideal clocks; no layout)",0.1263 at synthesis (ideal clocks),not run,not run,not run,not run,not run,84672 at synthesis,"known-bound credit: LA takes each window without waiting for the next, every window charged its most groups and refunded at the marker's early end of window; turn 16 to 9 cycles, heavy 15 to 9, mixed 14 to 10, imm32 0.3155 to 1.0, recover 12 cycles and 0.9441 to 8 and 0.9620; fetch_ready -318.6 to +155.7 ps at synthesis over six syntheses"
layout-6,2026-12-27,"7ed6da2, then 3199a50 over the same build folder","detailed routing (running when recorded); ECO, swap, own checks and the signoff run not reached",0.019677 after global routing's repair,0 after global routing's repair,not read,0,not run,59301,84672 at synthesis,"first layout of the known-bound credit: fetch_ready +155.7 ps at synthesis with its cone mapped for delay, -1.6 ps at placement, +21.6 ps after global routing; starting utilization 55.3% of the frozen core (the floorplan check's 52% item failed at 7ed6da2 and holds the frozen core from 3199a50); tree stage +10.5 ps with 885 hold buffers; global route 0 overflow 25.64%; starts at 2750e1e and 0ca32fa stopped after synthesis"
layout-7,2026-12-28,"1424c16 through the ECO, then a3f75ae over the same checkout","make signoff SIGNOFF_ARGS=--record: SIGNOFF PASS (29 passed), record renewed; signoff run --release beside it SIGNOFF PASS (30 passed); release 1.7",0.010297 at SS (signoff slack),0 (signoff),0.004116 at FF (signoff slack),0,0 after detailed route and after the ECO's routing,59301,"84656 standard cells at synthesis, 89151 in the final netlist","first layout of the known-bound credit; swap stage slew step: 2 pins over (worst -31.17 ps slack) to 0, 3 cells to SLVT (wire32786, an HB1xp67 the ECO added as a wire buffer, and two cells before it); worst slew 0.305 ns of 0.32; global route 0 overflow 25.64%; detailed route 0 violations in 1 h 35 min 40 s, the ECO's in 1 h 43 min 31 s; power 104.34 mW"
held-group-t1,2026-12-28,working tree before 7a51197 (scripts of the held-group ECO as they were written),held-group ECO's edit and routing passes on a copy of layout-7's build folder; signoff run --only equiv and --only routing,not read,not read,not read,not run (ECO routes changed nets only),router reported the wiring clean in a third pass; 5 single-net markers on net31257 after pass 2,59301,10 cells added to 89151,"trial of the held-group ECO: the edit's database passed sign-off's equivalence check against the patched RTL's synthesis before routing; the rule check's single box over every net routed again was stopped by the system at about 48 GB in pass 2, so the check now runs one region a net, merged by area; signoff run --only routing on the pass-2 database passed (1,492 s) with the five markers in place"
held-group-1,2026-12-28,"7a51197, then 46ed079 over the same checkout","make signoff SIGNOFF_ARGS=--record: SIGNOFF FAIL at 7a51197 (29 passed, faults failed on the copy script), SIGNOFF PASS at 46ed079 (30 passed, record rewritten unchanged); signoff run --release at 46ed079 SIGNOFF PASS (31 passed); views step not read",0.010298 at SS (signoff slack),0 (signoff),0.0041 at FF (signoff slack),not run (ECO routes 28 nets),"0 router violations in both passes; drc 3 of 3, routing passed",59301,"84518 at synthesis of the patched copy, 89161 placed","held-group ECO over a copy of layout-7's build folder (every frozen stage current by its stamp): 10 cells added, 0 moved, 28 nets routed again (22 changed, 6 neighbours); ECO stage 27 min 56 s; power 104.34 mW; IR 2.46% VDD, 2.28% VSS; latency cases 10 cycles with four and five lanes; build folder and logs no longer available"
held-group-2,2026-12-28,46ed079,"make signoff SIGNOFF_ARGS=--record from an empty build folder to its end, views step included: SIGNOFF PASS (29 passed, lock not applicable in the clone), record equal to the committed one; signoff run --release SIGNOFF PASS (31 passed) twice, the second started after the record run ended; release 1.8",0.010298 at SS (signoff slack),0 (signoff),0.004116 at FF (signoff slack),0,"0 after detailed route, the closure ECO's and both held-group passes",59301,"84518 at synthesis of the patched copy (84672 of rtl/), 89161 placed","release 1.8: every stage of layout-7 rebuilt with its figures (885 hold buffers, 25.64% global route, detailed route 44 min 55 s, closure ECO routing 37 min 18 s, 226 cells swapped) and the held-group ECO of held-group-1 (10 cells, 28 nets, 7 min 46 s); make signoff 3 h 48 min; views read back (clock latency 320.6 ps at SS, models within 0.0 ps without the input drivers, 540 and 425 feed points on pins); layout pictures equal to held-group-1's"
