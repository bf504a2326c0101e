run,date,commit,stage,wns_ns,tns_ns,worst_hold_ns,overflow,drc,cell_area_um2,utilization,cells
001,2026-12-22,7c571dc (working tree),placement,-6.457,-6562.510,-0.683,0.0994,,1403573,0.798,92862
002,2026-12-22,afdfedd,placement,0.622,0.000,-0.671,0.1000,,1390839,0.505,93391
003,2026-12-22,afdfedd,"placement (bad inputs, 3 checks failed)",0.738,0.000,-0.674,0.0993,,1397843,0.506,93664
004,2026-12-22,c19a246,placement,0.752,0.000,-0.670,0.0987,,1389326,0.504,92972
005,2026-12-22,c19a246 (working tree),placement,0.623,0.000,-0.664,0.0997,,1364563,0.499,90022
008,2026-12-22,1eeb5c4 (working tree),clock tree,0.634,0.000,0.097,,,2253542,0.51,
009,2026-12-22,1eeb5c4 (working tree),global route (Metal2 0.65),0.59,0.000,,649 tracks,,,,
010,2026-12-22,1eeb5c4 (working tree),global route (Metal2 0.5 Metal3 0.4),0.49,0.000,,22 tracks,,,,
011,2026-12-22,d3e6ade,detailed route and fill,0.49,0.000,,,36,,,
012,2026-12-22,7e5d4dd,"routed, sign-off timing",-0.553,-8.502,0.005,0,0,,,
013,2026-12-22,7e5d4dd (working tree),"routed, sign-off timing",-0.149,-0.432,-0.051,0,0,,,
014,2026-12-22,4fff550,"timing ECO, whole sign-off (netlist checks stopped)",0.096,0.000,0.106,0,0,1443876,0.517,96120
015,2026-12-22,41397aa,"timing ECO, whole sign-off (crossings failed, DRC stopped)",0.075,0.000,0.092,0,0,1445380,0.531,
016,2026-12-22,87ab2a9,"routed, sign-off timing before ECO",-0.344,-1.7,0.025,0,0,,,
017,2026-12-22,c87361e (working tree),"routed, sign-off timing before ECO",-0.129,-0.610,-0.056,0,0,,,
018,2026-12-22,5877765,"timing ECO, sign-off timing before ECO",0.283,0.000,0.004,0,0,,,
019,2026-12-22,a354265,"timing ECO, whole sign-off: SIGNOFF PASS",0.283,0.000,0.096,0,0,1436186,0.529,
020,2026-12-22,45a998a,"timing ECO, sign-off but DRC on the rebuilt layout",0.236,0.000,0.097,0,0,1436517,0.529,
021,2026-12-23,fe01fc9,"release: clean build of 45a998a, sign-off --release: SIGNOFF PASS",0.236,0.000,0.097,0,0,1436517,0.529,
022,2026-12-23,bbc22d5 (rebuilt) and 59e15ff,"release 1.0's layout rebuilt: its models fail the model check (33 of 36 slacks over 20 ps), its netlist and SPEF differ by 9 diodes; layout figures as run 021",,,,,,,,
023,2026-12-23,7efd0a3 and 5a572af,"bench at each build's line rate: sky130 misses 2,560 cycles a set (3,532) and latency 10,240 (18,478); schedule probe",,,,,,,,
024,2026-12-23,d168be0 (layout of run 025 rebuilt),"DRC with the kit's extra rules alone: SIGNOFF drc pass, 862 rules, 0 markers, 12,610 s",,,,,0,,,
025,2026-12-23,4f94653,"release 1.0.1: clean build of 75bce4c, sign-off --release: SIGNOFF PASS",0.338,0.000,0.098,0,0,1439808,0.530,95574
026,2026-12-23,0f257c8 (with the schedule script change),"schedule probe grouped by program step: solve parts 290, 636, 661 (1,587)",,,,,,,,
027,2026-12-23,ae4a473,"bench: solve_wait checks its stimulus, waits as figures (5, 998 cycles at 8.68 ns); IHP bench 16 of 16, sky130 8 of 16 as pending",,,,,,,,
028,2026-12-23,9de6039,"mutant survivors in kept units: equivalence check differs at a compare point for both; soft_output proof and arbiter read-return proof in SymbiYosys",,,,,,,,
029,2026-12-23,e8e72a6,"bench for release 1.1: tracking bound of 400 cycles, sample holds, workload solve gaps, three core resets by phase, look-ahead count; IHP bench 16 of 16, coverage, mutants 26 of 30; sky130 8 of 16 as pending",,,,,,,,
030,2026-12-23,1135043,"bench: queue case with 16 users at delay 127 and delays falling to 0 to 3, as the second part of solve_wait (twelve runs at most); IHP bench 16 of 16 (queue latency 14,331, 7 waits up to 2,548), coverage, mutants 26 of 30; sky130 8 of 16 as pending",,,,,,,,
037,2026-12-24,3d889ad,"despreader passes of up to three users: IHP bench 16 of 16 (solve-wait 13,546, queue 13,631), coverage, mutants, gatesim on the synthesized netlist; despreader 4,646 logic cells (two users 3,846), block 77,155; placement with setup repair",0.562,0.000,-0.673,0.0984,,1433291,0.530,94949
040,2026-12-24,96eed3f,"timing ECO, sign-off slack and electrical: tree cells moved off nets across macro rows; clk slow skew 0.255 ns and insertion 2.031 ns on sign-off's extraction (0.477, 2.258 before)",0.402,0.000,0.096,0,0,1440973,0.530,95284
041,2026-12-24,ce0f0b5,"model check on every port: 242 ports, 478 slacks a corner, 6, 5 and 5 ps at most (slow, fast, typical); release 1.0.1's views pass (5, 4, 5 ps); release 1.0.1's models on this layout fail (255, 146, 185 beyond 20 ps)",,,,,,,,
042,2026-12-24,c69600f,"placement with the outline 1.8% larger and smaller: check-floorplan fails on utilization alone (50.15%, 52.04% against 50.59% to 51.61%)",,,,,,,,
043,2026-12-24,ce0f0b5,"sign-off crossings on the layout of run 040: 430 crossings, all mode func, shift not searched; crossing-check in mode func, 835 phases",,,,,,,,
031,2026-12-24,fe83785,"engine of release 1.1 in RTL, first cut: 2,586 cycles a set (model 2,295); IHP bench 16 of 16, coverage 98.4/96.9, mutants 27 of 30, faults 2 of 2; sky130 8 of 16 as pending; synthesis 78,783 logic cells, estimate +0.06 ns",,,,,,,,
044,2026-12-24,5fcc456,"trial layout of the release 1.1 first cut: 80,875 logic cells; placed on release 1.0.1 outline (54.21%, band fails), then provisional outline 2,624.16 x 1,753.92 through global route: setup +0.08 ns, hold +0.089 ns, insertion 2.081 ns, skew 0.149 ns",0.080,0.000,0.089,0,,,0.520,
032,2026-12-24,15e0a92,"engine of release 1.1 to 2,353 cycles a set (model 2,295, target 2,432); IHP bench 16 of 16, faults 3 of 3, coverage 98.6/97.4 and mutants 2 of 2 at 529b0ed; sky130 bench 16 of 16 at 13.02 ns; synthesis 81,391 logic cells, estimate +0.24 ns",,,,,,,,
046,2026-12-24,15e0a92,"function of the release 1.1 RTL: both builds 12 of 12 runs, 2,353 cycles a set, latency 12,804 / 8,999 (worst 13,322 / 9,492), coverage 98.6/97.4, mutants 27 of 30 and 16 of 20, gatesim synthesized on both and routed (trial) on IHP, gate-compare 192 of 192",,,,,,,,
047,2026-12-24,15e0a92,"trial layout of the release 1.1 RTL to the timing ECO on a provisional outline (2,629.92 x 1,757.70): sign-off setup +0.567 ns, hold +0.077 ns, clocks and electrical pass; insertion/skew 2.052/0.364 ns on sign-off extraction; cells after ECO 1,564,185 um2; RTL frozen",0.567,0.000,0.077,0,0,1564185,,103612
045,2026-12-24,7c44333,"equivalence of the placed netlist on the release 1.1 RTL: INCONCLUSIVE (285 s) to EQUIVALENT (78 s) once the despreader's slot reads stay within their arrays; engine's unread bits narrowed, 86,846 cells; one gate changed gives NOT-EQUIVALENT; sign-off equiv and rtl pass on the placed DEF",,,,,,,,
048,2026-12-24,8fd31c9,"outline of release 1.1, 2,613.12 x 1,746.36 um (die-area goal open, 5.4% over): check-floorplan 80 of 80 at 51.59% (band 51.09 to 52.13, growth 1.042); ECO on the new outline, sign-off setup +0.217 ns, hold +0.091 ns, electrical and clocks pass; clk 2.011/0.238 ns on sign-off extraction",0.217,0.000,0.091,0,0,1567946,0.530,103423
049,2026-12-24,d50d8ca,"sign-off groups on the new outline ECO layout: structure, crossings, equiv, parasitics, corners, power 53.3 mW, constrained, exceptions, sdc, ir 0.089%, lvs pass; rtl fails against an RTL that was not the netlist's and passes 7 of 7 on the matching RTL (80f1ef9)",,,,,,,,
050,2026-12-24,30c680a,"survivors of the mutants check on the release 1.1 RTL: vector-return-proof (sky130 u_vector), engine-return-proof (MEMORY_FACTOR0 select) and lane-accumulator-proof pass and fail on their bad copies; lane 4 toggles a bit that nothing reads in IDLE, lane-accumulator-proof passes in 301 s with result_accumulator held by its inputs; y_in_lanes and queue_empty cost 25 and 4 cycles a set",,,,,,,,
051,2026-12-24,d38a91c,"setup margin of the new outline against the trial: all of the 0.35 ns lost is on the enables of the lanes' clock gates (lane 7 +1.747 to +0.217 ns), whose cones kept size-1 drivers with 1.0 to 1.4 ns transitions; layout left as it is",0.217,,,,,,,
052,2026-12-24,e5ca4f3,"whole make signoff of release 1.1 from clean checkouts with empty build folders: SIGNOFF OPEN mud_top, 31 passed, goals open on die_area_um2 alone; DRC clean with the extra rules (16,131 s), LVS, rtl, record pass; every own check passes (model-check 5 ps, current 25.7%, end-fed IR 0.21%)",0.217,0.000,0.091,0,0,1567946,0.530,103423
053,2026-12-24,45eb2c2,"antennas of the run-052 GDS under a stricter reading of the kit's deck (a diffusion protects a gate on a layer only once the layers so far join them): 0 markers in 39 min 26 s; a bad input of our own gives 14 markers under it and none under the kit's deck",,,,,0,,,
054,2026-12-24,42bb819,"release 1.1: clean build of 42bb819, make signoff --release: SIGNOFF PASS mud_top (32 passed), every own check passes; sky130 open on its listed routed-netlist row alone; 61 min 11 s; same ECO DEF and GDS (but dates) and figures as run 052",0.217,0.000,0.091,0,0,1567946,0.530,103423
055,2026-12-24,c52e82a,"testbench of release 1.1.1 on the release 1.1 RTL: engine cycles a set held to 2,353 (survivors 93 and 98 caught), operand-file gates measured (mutant 9 unreachable from the ports), scale-clip and pivots cases, queue fault, slip beside a queue, status window, scan-mode resets; release draw 27/30 and 18/20, seeds 2 and 3 29/30 with 19/20 and 16/20; coverage 98.73% and 97.61%",,,,,,,,
056,2026-12-24,c52e82a,"release 1.1.1: clean build of c52e82a, make signoff --release: SIGNOFF PASS mud_top (32 passed), every own check passes; sky130 open on its listed routed-netlist row alone; 61 min 33 s; netlist and ECO DEF equal to run 054 byte for byte, GDS but 409 date records; mutants 27/30 and 18/20, coverage 98.73% and 97.61%",0.217,0.000,0.091,0,0,1567946,0.530,103423
057,2026-12-25,a4c5546,"DRC with the kit extra rules passed afterwards on the same build (15,757 s); status loop mended (82cf0e0: snapshot without reset from counts a cycle old, toggle only while the core runs, handshake cleared only by both resets) and the block laid out again from synthesis; crossing bench status sweep 12,560 phases (427 fail on the RTL before); make signoff-record: 30 checks pass; own checks pass; mutants 26/30 and 18/20 with mutant 3 (core_running stuck at 1) new, answered in 5e21e17; 81,539 logic cells",0.484,0.000,0.091,0,0,1564350,0.530,102339
058,2026-12-25,5e21e17,"release 1.1.2: clean build of 5e21e17, make signoff --release: SIGNOFF PASS mud_top (32 passed), every own check passes; sky130 open on its listed routed-netlist row alone; 54 min 37 s; netlist and ECO DEF equal to run 057 byte for byte, GDS but 412 date records; mutants 27/30 and 18/20, coverage 98.73% and 97.62%; status sweep 12,560 phases pass",0.484,0.000,0.091,0,0,1564350,0.530,102339
059,2026-12-25,be4c4db,"mutant draws on release 1.1.2 RTL: seed 2 left mutant 20 (ring_rst_n stuck at 1 in the status loop reset OR), caught by reads after both resets in the ring run (be4c4db); release draw 27/30 18/20, seed 2 29/30 19/20, seed 3 29/30 16/20; coverage 98.73% 97.62%",,,,,,,,
