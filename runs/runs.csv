run,stage,taps,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,hold_buffers,clock_buffers,power_mw,note
001,synth,2,,,,,,27585,139326,,,,first synthesis of the complete RTL; area includes the six SRAMs at their Liberty area (8260)
001,synth,1,,,,,,21256,93672,,,,same RTL with TAPS = 1 in a scratch build
001,synth,3,,,,,,33991,186464,,,,same RTL with TAPS = 3 in a scratch build
002,place,2,-5.2,-68.7,-6.3,,,21187,144585,,,,placed at SS with ideal clocks; 27 endpoints fail; area is standard cells without taps
003,check,2,,,,,,,,,,,floorplan check fails on a database with sc_in_data[0] moved to the north edge
004,cts,2,-9.6,-24.6,-88.2,,,22814,160986,,,,clock tree trial on the run 002 database; port registers clocked 141 ps after the mean; about 10800 hold buffers
005,synth,2,,,,,,24190,114824,,,,synthesis after the adaptation engine dropped its separate Booth and compressor modules
006,early,2,,,,,,,,,,,early sign-off on the run 002 global placement passes after the func scan ports moved to set_max_delay
007,synth,1,,,,,,19049,77130,,,,synthesis at TAPS = 1 after the TAPS change; SRAMs at their Liberty area (8260)
008,place,1,-2.3,-4.6,-6.4,,,12209,81711,,,,placed at SS with ideal clocks after the TAPS change; 6 endpoints fail
009,cts,1,-24.4,-24.4,-75.5,,,13351,93152,,,,tree with SRAMs hung 50 ps early; lb_in registers +22 to +68 ps from the mean at SS; hold repair stopped at RSZ-0064 without -allow_setup_violations
010,global_route,1,-51.2,-4282.0,-65.6,0,,13351,93152,,,,first global route on the run 009 tree; hold repair on global routes too slow and stopped
010,global_route,1,,,,11312,,13676,97607,,,,after 4455 hold buffers ahead of routing; GRT-0116 at 0.45/0.35/0.15 derating with all overflow at the pt_in corner
010,global_route,1,-49.3,-4463.2,-0.1,5511,,13676,97607,,,,derating 0.30/0.25/0.10 with congestion allowed; hold +19.8 ps at SS and -0.1 ps at FF
011,route,1,-49.3,-4463.2,-0.1,5511,9021,13676,97607,,,,unfinished; 9021 violations halfway through the first detailed-routing pass; timing is at global route
012,global_route,1,-164.3,-4149.4,-2.6,0,,13746,98579,,,,pt_in and pt_out pins spread to 0.192 um; first route before setup repair and tie split
013,route,1,-81.7,-81.7,-11.3,0,0,13752,98677,,,,"first complete detailed route in 27 min; extracted timing; scan-input hold, port buffers and 7 slew pins left to the ECO"
014,global_route,1,-23.2,-25.6,-3.3,0,,13853,100072,,,,port buffers; setup repair and 6 lent clock buffers on band_ok_reg; scan-input hold; 628 hold buffers
014,route,1,17.1,0.0,-15.8,0,0,13853,100072,,,,detailed route in 7 passes; extracted timing; hold misses on 19 endpoints at FF
014,eco,1,-19.9,-19.9,0.8,0,0,13861,100179,,,,107 hold buffers and a full reroute; setup then misses on band_ok_reg
015,synth,1,,,,,,19050,77189,,,,single gate level (channelizer on clk with a register enable) and the band check without negation; 221 gates none nested
015,place,1,0.9,0.0,-6.2,,,12163,81217,,,,old pin order; ideal clocks
015,cts,1,0.5,0.0,7.0,,,13450,94722,10600,1852,,builder defaults; clk mean 432.0 ps and spread 91.6 ps at SS; 2447 scan links under 10 ps hold slack before repair
015,global_route,1,0.5,0.0,-0.2,0,,13512,95599,,,,no lent skew
015,route,1,18.6,0.0,-11.5,0,0,13512,95599,,,,extracted; band_ok_reg met without lent skew
015,eco,1,,,,,2297519,,,23,,,incremental detailed route failed (checkConnectivity breaks); not used
016,place,1,-5.0,-5.0,-6.4,,,12160,81145,,,,pins by bands; pre-filter centroid y 199 um in its band
016,cts,1,0.2,0.0,6.8,,,13165,90790,6836,1861,,lb_in registers hung near the mean (-12.8..+13.3 ps); chains reordered by arrival; 57 of the hold buffers from the shift session
016,global_route,1,0.7,0.0,-5.2,0,,13228,91674,,,,34 input and 725 output port buffers
016,route,1,28.5,0.0,-2.5,0,0,13293,92574,900,,,hold repaired on global routes with 12 ps margin (73 shift and 827 func buffers); extracted hold misses on one scan link at FF
016,final,1,28.5,0.0,-55.1,0,0,13293,92574,,,69.9,"sign-off: route stage with fill, no ECO; hold -2.5 ps func FF (1 endpoint) and -55.1 ps shift SS (9); clock slew 69.0 ps at TT; DRC clean; IR 1.32%"
017,cts,1,0.2,0.0,6.4,,,13163,90762,6781,,,clean build; SDC read after the wire estimate; 10 far leaf buffers moved; worst clock-pin slew 37.4 ps at SS on estimates; shift session repaired -74.1 ps with 31 buffers
017,route,1,25.7,0.0,-1.1,0,0,13365,93560,1938,,,"482 func and 47 shift hold buffers on global routes (margin 12 ps) and 1,409 scan-link buffers; extracted hold -1.1 ps at FF on 3 endpoints"
017,eco,1,27.3,0.0,6.5,0,0,13383,93801,240,,,ECO on extracted wires: 240 hold buffers; kept global routes and a full detailed route of 2578 s; shift session found +6.5 ps
017,final,1,27.3,0.0,6.5,0,0,13383,93801,8959,2869,69.9,"sign-off: every check passes on the design (slack and clocks reported only for stale pending rows); clock slew 27.1 ps at TT; IR 1.33%; hold buffers 7,550 plus 1,409 scan-link buffers"
019,cts,1,,,,,,,,,2853,,tree trial v0 on the run 017 placement: clk mean 416.4 ps and spread 95.7 ps at SS on estimates
019,cts,1,,,,,,,,,1224,,"tree trial v5: gates copied without subtrees and -no_insertion_delay: mean 388.4 ps, spread 161.6 ps"
019,cts,1,0.5,0.0,9.3,,,12884,88345,6372,,,"tree stage real1 on the run 017 placement with gates moved up where it helps and the pin buffer: mean 339.5 ps, spread 124.0 ps; 5,569 func and 803 shift hold buffers"
019,cts,1,0.5,0.0,10.0,,,,,2433,,,"hold repair of real1 again with HB delay cells: 2,433 HB4xp67 for 6,372 BUFx2"
019,cts,1,,,,,,,,,1039,,"tree trial v7: gates copied without subtrees, counted as insertion delay, pin buffer: mean 321.0 ps, spread 48.0 ps"
019,cts,1,1.0,0.0,9.8,,,12703,84938,2259,1073,,"trial build of the new netlist: mean 321.9 ps, spread 59.2 ps at SS on estimates; 2,229 func and 30 shift hold cells; 616 gate copies"
019,global_route,1,0.4,0.0,6.0,0,,12762,85771,2259,1073,,trial build: setup -34.6 ps before the repair on global routes
020,place,1,-0.9,-1.4,-6.4,,,12165,81189,,,,clean build of d5ae43c by make signoff; ideal clocks
020,cts,1,1.0,0.0,9.8,,,12701,84916,2237,1073,,clk mean 321.9 ps and spread 58.9 ps at SS on estimates; 616 gate copies; shift session 30 more hold cells
020,global_route,1,2.3,0.0,6.1,0,,12763,85780,2267,1073,,
020,route,1,20.3,0.0,-3.8,0,0,12771,85859,2346,1073,,"extracted after the detailed route; 74 route-stage and 5 shift hold cells at a 10 ps margin, no scan-link pads"
020,eco,1,21.1,0.0,7.2,0,0,12784,85984,2468,1073,,122 hold cells on extraction and a full detailed route of 2708 s; shift session +8.3 ps
020,final,1,21.1,0.0,7.2,0,0,12784,85984,2468,1073,68.2,"sign-off: setup +21.1 ps SS, hold +7.2 ps FF in func and shift; clk insertion 312.8 ps and skew 54.1 ps at SS; IR 1.20%"
021,synth,1,,,,,,,77185,,,,"SRAM wrapper clocks each macro through its own gate (227 gates, 6 of them SRAM gates); bench, coverage, mutants, equiv, rtl and gatesim pass before the build"
021,place,1,-5.6,-6.0,-6.3,,,12162,81172,,,,ideal clocks; placement differs from run 020 (-0.9 ps)
021,cts,1,3.9,0.0,10.0,,,12674,84690,2067,,,"588 gate copies and 6 SRAM gates (ICGx8DC); clk 321.4 ps mean, 63.5 ps skew at SS on estimates; SRAM pins 41.6 to 52.7 ps ahead"
021,global_route,1,0.2,0.0,3.0,0,,12744,85621,,,,no overflow
021,route,1,15.4,0.0,4.7,0,0,12749,85671,2203,,,"extracted after the detailed route; 45 route-stage and 5 shift hold cells at 10 ps; flow extraction skew 62.2 ps at SS, one late gate copy"
021,eco,1,19.3,0.0,8.0,0,0,12759,85773,2302,1067,,"setup repaired to +25.1 ps on extraction, 99 hold cells; the full detailed route of 3126 s took 5.8 ps of setup back"
021,final,1,19.3,0.0,8.0,0,0,12759,85773,2302,1067,54.5,"sign-off: setup +19.3 ps SS, hold +8.0 ps FF; clk insertion 302.1 ps and skew 60.8 ps at SS; IR 1.43%; power 54.5 mW"
021,cts,1,3.9,0.0,10.0,,,12674,84692,,,,"trial of commit df098de on run 021's placement: two late gates moved to earlier taps, skew 57.5 ps at SS on estimates"
021,global_route,1,0.2,0.0,3.1,0,,12744,85621,,,,"trial of commit df098de: skew about 52 ps on the global-route estimate (62 ps without); not routed"
022,place,1,-5.6,-6.0,-6.3,,,12162,81172,,,,"clean build of 4b737d1 by make signoff; same placement as run 021"
022,cts,1,3.9,0.0,10.0,,,12674,84692,2069,,,"two late gates hung from earlier taps (+31.1 to +3.3 and +25.8 to +16.2 ps); clk 321.3 ps mean, 57.5 ps skew at SS on estimates"
022,global_route,1,0.2,0.0,3.1,0,,12744,85621,,,,no overflow
022,route,1,8.4,0.0,3.7,0,0,12749,85677,,,,"extracted after the detailed route; 50 route-stage hold cells at 10 ps"
022,eco,1,17.6,0.0,6.4,0,0,12759,85771,2299,1067,,"setup repaired to +31.4 ps on extraction (30 ps margin), 90 hold cells; the full detailed route of 2947 s took 13.8 ps of setup back"
022,final,1,17.6,0.0,6.7,0,0,12759,85771,2299,1067,54.5,"sign-off: setup +17.6 ps SS (goal +20 missed), hold +6.7 ps FF; clk insertion 302.3 ps and skew 55.2 ps at SS; IR 1.43%; power 54.5 mW"
022,eco_vt,1,32.4,0.0,6.8,0,,12759,85771,2299,1067,,"trial of commit 96d2a9c on run 022's ECO database: 4 LVT-to-SLVT swaps, no cell moved; +17.6 to +31.4 ps on the flow's extraction, +32.4 ps by signoff slack"
022,eco,1,,,,,,,,,,,"trial on run 022's route database: the same repair with the untouched wires kept and 268 nets to route; the first detailed pass reached 855,094 markers at 30% and 1,357,184 at 60%; stopped"
023,eco,1,17.6,0.0,6.4,0,0,12759,85771,2299,1067,,"make signoff at 1c047b8: every stage to the ECO as run 022; ECO route 1697 s"
023,eco_vt,1,31.4,0.0,6.4,0,,12759,85771,2299,1067,,"eco_vt.tcl swapped the four cells of the run 022 trial and wrote its own extracted database"
023,final,1,,,,,,12759,85771,2299,1067,54.5,"SIGNOFF FAIL: routing, lvs, parasitics, drc; 15 open nets on the swapped cells, wire patches dropped by the extraction; own checks passed, release not run"
024,eco,1,17.6,0.0,6.4,0,0,12759,85771,2299,1067,,"make signoff at 389da5b: every stage to the ECO as runs 022 and 023; ECO route 1559 s"
024,eco_vt,1,31.4,0.0,6.2,0,,12759,85771,2299,1067,,"four LVT-to-SLVT swaps chosen in eco_vt.tcl and applied in eco_vt_apply.tcl to the routed database, 86,965 routed nets kept"
024,final,1,31.4,0.0,6.7,0,0,12759,85771,2299,1067,54.5,"sign-off: SIGNOFF PASS; setup +31.4 ps SS (goal +20 met), hold +6.7 ps FF; clk insertion 302.3 ps and skew 55.2 ps at SS; IR 1.43%; power 54.5 mW"
025,place,1,0.9,0.0,-6.4,,,12175,81262,,,,"make signoff at 8d60f6c: run settings copied at the trigger (17 more hclk flops, 174 in all); ideal clocks"
025,global_route,1,1.9,0.0,5.5,0,,12771,85798,,,,"after the tree and repair on the global routes"
025,route,1,12.4,0.0,-7.4,0,0,12778,85864,,,,"extracted after the detailed route; hold -7.4 ps at FF, so the ECO repairs"
025,eco,1,29.8,0.0,7.9,0,0,12792,86006,,,,"ECO route 2462 s; one LVT-to-SLVT swap (fanout7452) then gave +32.4 ps"
025,finish,1,32.4,0.0,7.9,,,12792,86006,,,,"stopped at check_placement: fanout6849 resized in place by the ECO while locked (BUFx2 SL to BUFx3 L) overlaps _089986_; no sign-off"
026,eco,1,31.6,0.0,8.5,0,0,12792,86006,2394,1089,,"run 025 carried on from route.odb with b4d09a8: 21 resized cells legalized, ECO route 2034 s, no Vt swap"
026,final,1,31.6,0.0,8.5,0,0,12792,86006,2394,1089,54.7,"signoff without --record: structure failed on scan_out[1] driven from two nets; after the rename (ef45379) 25 checks passed, size, equiv and synth gatesim not run, record failed; not a sign-off"
027,route,1,1.9,0.0,10.0,0,0,12778,85864,,,,"make signoff at ef45379: every stage to the route stage as run 025; stopped with the session"
028,place,1,0.9,0.0,-6.4,,,12175,81262,,,,"make signoff at 9541c4b: every stage to the route stage as runs 025 and 027; ideal clocks"
028,global_route,1,1.9,0.0,5.5,0,,12771,85798,,,,"after the tree and repair on the global routes"
028,route,1,12.4,0.0,-7.4,0,0,12778,85864,,,,"extracted after the detailed route; hold -7.4 ps at FF, so the ECO repairs"
028,eco,1,31.6,0.0,8.5,0,0,12792,86006,2394,1089,,"ECO as run 026: 21 resized cells legalized, route 1164 s, no Vt swap, shift session had nothing to repair"
028,final,1,31.6,0.0,8.5,0,0,12792,86006,2394,1089,54.7,"sign-off: SIGNOFF PASS (record and release); hold +8.5 ps FF; clk insertion 316.0 ps and skew 53.4 ps at SS; IR 1.54%; power 54.7 mW"
029,eco,1,31.6,0.0,8.5,0,0,12792,86006,2394,1089,,"as run 028: 21 resized cells legalized, route 1131 s, no Vt swap, shift session had nothing to repair"
029,final,1,31.6,0.0,8.5,0,0,12792,86006,2394,1089,54.7,"sign-off at 8495d08 (dr4 vectors take band 2 beyond the shadow range): SIGNOFF PASS (record and release); every figure equals run 028"
030,eco,1,31.6,0.0,8.5,0,0,12792,86006,2394,1089,,"as run 029: 21 resized cells legalized, route 1195 s, no Vt swap, shift session had nothing to repair"
030,final,1,31.6,0.0,8.5,0,0,12792,86006,2394,1089,54.7,"sign-off at aa2a39a (dr3 vectors reach both ends of the tap update's scaling): SIGNOFF PASS (record and release); every figure equals run 029"
