run,commit,grade,luma_bins,stage,cells,std_area_um2,wns_ss_ps,tns_ss_ps,hold_ff_ps,overflow,drc,note
001a,b56beb5,1100,8,place,61127,,-511.7,-144646,,,,all Vt open in synthesis; crossing exceptions lost at the scan swap
001b,b56beb5,1100,8,place,64537,8631,-120.8,-4361,,,,LVT synthesis; exceptions bound after the swap; worst path grid_pass blur stream
002a,8eb6d80,1100,8,synth,63588,8524,,,,,,radix-4 grid pass
002b,8eb6d80,1100,7,synth,64058,8465,,,,,,
002c,8eb6d80,1100,6,synth,61658,8174,,,,,,nearest 48000; chosen
003a,550552c,1100,6,place,59501,,-29.8,-645.6,,0.195,,chains stitched; die 136.944 x 270 (1.97); RTL before 3244eff
003b,3244eff,1100,6,place,,,-142.4,-22442.5,,,,die made 2:1; line end select and splat hand-off ahead of carry chains
003c,3244eff,1100,6,place,61504,,-157.5,-12254.8,,,,select after add: splat -19.8; grid_pass folded back by synthesis; not committed
003d,ef111db,1100,6,place,60798,9251,-54.0,-565.6,,0.195,,line end copies kept apart; die 136.08 x 272.16; start utilization 53.03%
003e,059e88c,1100,6,place,60808,,-26.8,-605.1,,,,CI run from a clean clone (6 threads; 003a-d had 8); scan ports timed in functional mode
004,ef111db,1100,6,final,71685,10299,+5.9,0,-78.4,0,0,routed; sign-off 24 passed; fails structure (allow names) slack (scan_in heads and shift removal) clocks (one port register 59 ps late) electrical (scan_en unbuffered) record
005,a9ca414,1100,6,eco,,,,,,,,"ECO on run 004: scan_en tree, chain head and reset delays placed; detailed route stopped at DRT-1231 (u_splat.queue[0].set[215] SI without access point) after the 0th iteration left 710 violations"
006,2b8e76f,1100,6,final,71740,10306,+8.8,0,+9.5,0,0,flow SDC frees scan_en and scan_mode and times the resets for hold; chain ends on ungated flops; scan_in buffers; sign-off 25 passed; fails only slew (46 pins at up to 0.389 ns on two placement buffers)
007,1f102e3,1100,6,eco,,,,,,,,ECO trial on run 006: extraction in the edit session re-encoded the wires (1.06 million router violations); in a session of its own the first pass met 2462; stopped for memory beside run 008
008,1f102e3,1100,6,eco,72049,10309,+12.9,0,+13.0,0,0,make signoff from a clean clone (flow at 5e63978); ECO added 2 hold buffers for one chain head (-4.1 ps at 008a); SIGNOFF PASS 28 passed (recorded at cca67d0); hold +7.4 ps at SS
009,,1100,6,recover,71685,,+8.3,,,,,leakage recovery trial on run 004 (runs/vt-report.rst calls it run 004 recovered): RVT 70.4% SLVT 1.1%; cell leakage at TT 0.1215 to 0.0600 mW; run 004 misses unchanged; not on the signed-off database
010,8c1caef,1100,6,recover,72049,10309,+10.0,0,+14.1,0,0,make recover on run 008 (scripts at 0ccd471): 51725 cells swapped and none moved; SIGNOFF PASS 29 passed with frozen and leakage goal; RVT 70.68% SLVT 0.99%; leakage at TT 1.1487 to 1.0897 mW (cells 0.1175 to 0.0585)
011,589aff9,1100,6,recover,72049,10309,+10.0,0,+14.1,0,0,release: make signoff from a clean clone (taken at 8c1caef; 589aff9 from detailed routing on; docs and records only between); 16 of 16 steps; closed SIGNOFF PASS 29 and recovered SIGNOFF PASS 30 with records compared; same swaps and figures as runs 008 and 010
012a,bec36ad,1200,6,place,64346,,-82.9,-12546,,,,1.2 GHz grade; synthesis at 833 ps and the 1.1 GHz outline; no setup repair before the clock tree; SLVT 0.1%
012b,bd376f6,1200,6,place,64437,,-4.6,-34.8,,,,"setup repair after the placement buffers (541 SLVT swaps, 85 upsized, 90 buffers); SLVT 0.9%; starting utilization 53.04%"
012b-cts,bd376f6,1200,6,cts,,,-37.1,-474.9,-8.8,,,clock tree and one setup and hold repair; 34 endpoints fail; global route repair stopped at -60.0 ps (724 endpoints)
012c,738c04c,1200,6,cts,,,+0.08,0,+19.4,,,gate skew between two repairs: partial and result gates fed 40 ps later; hold on its 20 ps margin
013,bec36ad,1100,6,recover,72049,10309,+10.0,0,+14.1,0,0,"1.1 GHz grade rebuilt from a clean clone after the grade variant: 16 of 16 steps; closed and recovered SIGNOFF PASS; same placed, routed, final and recovered databases byte for byte as run 011"
012c-route,738c04c,1200,6,final,75440,10598,+6.4,0,+2.2,0,0,"routed before the ECO: sign-off 26 passed; power and ir failed on the workload period (909 ps), record has no row; SLVT 5.89%; ECO router killed for memory beside run 013, then stopped on DRT-1231 twice"
012c-eco,0eda642,1200,6,eco,75461,10600,+11.6,0,+9.0,0,0,"ECO with pin access computed again: 22 cells, 536 nets, router 15060 to 0 violations in 7 passes; sign-off 28 passed, record open; IR 1.60%; 69.3 mW; SLVT 5.89%"
014,56e4ecf,1200,6,eco,75461,10600,+11.6,0,+9.0,0,0,"make signoff GRADE=1200 NUM_CORES=8 from a clean clone: rebuilt run 012c's block (placement -4.59 ps, same 22-cell ECO, every sign-off figure equal); SIGNOFF PASS 29 passed with the record"
014-recover,ba518a1,1200,6,recover,75461,10600,+10.0,0,+12.5,0,0,"make recover in the same run: 52969 cells swapped and none moved; record row committed while the step loop was held; SIGNOFF PASS 30 passed, and with --release; RVT 67.19%, SLVT 2.51%; leakage at TT 1.190 to 1.107 mW"
015,74a5621,1200,6,eco,75461,10600,+11.6,0,+9.0,0,0,"make signoff GRADE=1200 NUM_CORES=8 from a clean clone, no hold: 20 of 20 steps passed in 4 h 30 min; databases byte for byte those of run 014; SIGNOFF PASS 29 passed with the record"
015-recover,74a5621,1200,6,recover,75461,10600,+10.0,0,+12.5,0,0,"make recover in the same run: recovered database byte for byte run 014's; SIGNOFF PASS 30 passed; Vt report and views (822 of 822 arcs within 5 ps) equal run 014's"
016,f6422ad,1100,6,eco,72049,10309,+12.9,0,+13.0,0,0,"release 1.1 run of the 1.1 GHz grade: make signoff NUM_CORES=8 from a clean clone, no hold: 20 of 20 steps in 4 h 1 min; same ECO (2 hold buffers, 32 nets) and figures as runs 008, 011 and 013; SIGNOFF PASS 29 passed with the record"
016-recover,f6422ad,1100,6,recover,72049,10309,+10.0,0,+14.1,0,0,"make recover in the same run: 51725 cells swapped, none moved; SIGNOFF PASS 30 passed, and with --release; RVT 70.68%, SLVT 0.99%; leakage at TT 1.1487 to 1.0897 mW; clock tree and views records (822 of 822 arcs within 5 ps) written again byte for byte"
017a,654bdff,1100,6,unity_gain,72054,,,,,0,,"unity gain ECO on run 016's recovered block, held wires as special wiring: routed clean, but the new flop's scan enable came from a frame_control peer 75 um away and 26 pins of that net broke slew (345-365 ps against 320); not signed off"
017b,773e353,1100,6,unity_gain,72054,10311,+8.6,0,+10.7,0,12,"new flop linked to the nearest flop: timing clean; sign-off failed DRC (2 M1.A.1 stubs of removed loads, 3 M2.S.6 and 7 M3.S.6 corner spacing against special wiring) and frozen (two except names matching nothing); run before those fixes were committed"
017,773e353,1100,6,unity_gain,72054,10311,+8.6,0,+10.7,0,0,"held wires near the ECO as obstructions, removed loads' nets routed again: 239 nets routed in 11 min at 16.6 GB; 33 cells added, 28 removed, 252 nets rerouted; SIGNOFF PASS refiner_unity_gain 29 passed, record written at cb66089's constraints; leakage 1.0897 mW; views 822 of 822"
018,773e353,1200,6,unity_gain,75470,10602,+4.7,0,+12.6,0,0,"the same ECO on run 015's recovered block: 241 nets routed in 12 min at 20.3 GB; 33 cells added, 24 removed, 249 nets rerouted; SIGNOFF PASS refiner_1200_unity_gain 29 passed, record written; setup -5.3 ps from coupling on an untouched path; leakage 1.1073 mW"
019,23cfaec,1100,6,eco,72049,10309,+12.9,0,+13.0,0,0,"1.1 GHz grade's make signoff NUM_CORES=8 from a clean clone at 23cfaec (new shift SDC, stage input lists), with the unity gain ECO in the loop: 32 of 32 steps in 4 h 5 min; closed databases equal run 016's SHA-1; SIGNOFF PASS refiner 29 passed"
019-recover,23cfaec,1100,6,recover,72049,10309,+10.0,0,+14.1,0,0,"make recover in the same run: the same 51725 swaps and database as run 016; SIGNOFF PASS refiner_recovered 30 passed, and with --release"
019-unity-gain,23cfaec,1100,6,unity_gain,72054,10311,+8.6,0,+10.7,0,0,"make unity_gain in the same run: database equals run 017's (89347a3d); 33 cells added, 28 removed, 252 nets rerouted; pin access 2 min, route 3 min, router peak 15.4 GB; SIGNOFF PASS refiner_unity_gain 30 passed, and with --release; views 822 of 822"
