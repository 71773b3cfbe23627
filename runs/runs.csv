run,commit,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,note
first_synthesis,2aef572,synthesis,,,,,,2379157,LANES 16; 61748 cells without ABC buffers; record first_synthesis.rst
synthesis_lanes12,1bf0b8e,synthesis,,,,,,2266086,LANES 12; record first_synthesis.rst
trial_placement,1bf0b8e,global placement,-1.333,-5.343,-0.521,218.8 (GPL estimate),,1412890,slow corner; 50.5% utilisation; record trial_placement.rst
placement,7fa64ec,global placement,-0.105,-0.227,-0.651,13.4% tiles (GPL estimate),,1452175,slow corner; 51.5% placed utilisation; CA loop +0.927 ns; record placement.rst
placement_fence55,da78a52,global placement,-0.048,-0.203,-0.655,,,1453683,slow corner; updater fence 585.6 x 359.1 um at 55.0%; CA loop +0.761 ns; record placement.rst
clock_tree_100um,beff99f,clock tree,-0.19,,0.08,,,,clk_core slow 4.729-6.105 ns skew 1.377; 3788 hold buffers; record clock_tree.rst
clock_tree_400um,4363996,clock tree,-0.23,,0.09,,,,clk_core slow 2.893-3.719 ns skew 0.826; 6420 hold buffers; record clock_tree.rst
placement_ci,32bc1ce,global placement,-0.090,-0.230,-0.655,,,1456123,clean CI run (46 min); arrays one register per element in synthesis; CA loop +1.115 ns; record placement.rst
global_route,2ceeecc,global route,-0.22,,0.08,0,,,flow estimate; 37 extra iterations; record routing.rst
detailed_route,5012118,detailed route,,,,,0,,"0 violations after 99 min (45711 at iteration 0); antenna repair failed to place 69 diodes (DPL-0036), no database written; record routing.rst"
clock_tree_leaf_sram,4cb6a4e,clock tree,-0.71,-7.7,-0.02,,,,SRAM clock pins on capture leaves; SRAM read path -0.712 ns; recovery -0.211 ns; record clock_tree.rst
clock_tree_sram_buffers,6f26838,clock tree,-0.54,-2.3,-0.18,,,,own SRAM clock buffers three stages up; reset trees buf_4; 4 threads; clk_core slow 2.746-3.712 ns skew 0.966; 6853 hold buffers; record clock_tree.rst
first_signoff,6f26838,signoff,-1.326,-47.78,met,0,drc not finished,,func slow 210 endpoints; lvs/routing/antenna pass; electrical and clock slew fail; no ECO; record signoff.rst
flow_margins_cts,3dba25e,clock tree,-0.40,,0.09,,,,old placement of 4cb6a4e; SRAM clock two stages up; 253 leaf buffers split off; setup margin 0.4; 7109 hold buffers; 4 threads; record rtl_freeze.rst
rework_place,f7b58da,placement,-0.093,-0.178,-0.506,,,,reworked RTL before the former intake; old outline; CA loop +0.023 ns; record rtl_freeze.rst
rework_cts,f7b58da,clock tree,-0.47,-1.71,0.09,,,,worst lanes_hold from the loader's event_out; 269 leaf buffers; 7478 hold buffers; record rtl_freeze.rst
rework_grt,f7b58da,global route,,,,0 (136 extra iterations),,,repair at global route then stopped with GRT-0232 in incremental routing; wire 9.35 m; record rtl_freeze.rst
intake_place,c16d541,placement,-0.035,-0.132,-0.511,,,1558874,former intake registered; old outline; 51.3% at the floorplan; CA loop +0.158 ns; record rtl_freeze.rst
intake_cts,c16d541,clock tree,-0.72,-14.96,0.09,,,,worst u_hit_mem_1 read capture (macro clocked 1.1 ns after its registers); 257 leaf buffers; 4 threads; record rtl_freeze.rst
rework_grt_norepair,f7b58da,global route,-1.21,,-0.08,0 (about 140 extra iterations),,,same tree database routed again without repair at global route; flow estimate; detailed routing stopped unstarted; record rtl_freeze.rst
eco_first_routed,6f85d3f,ECO,-0.647,,,,0 (first reroute),,first routed database; sizing 41 cells and 25 pin swaps (resizer estimate); 2911 nets rerouted in 74 min on 4 threads; stopped in the reroute after antenna round 1; no database written
ci,481fe5f,placement,-0.120,-0.217,-0.516,,,1558965,clean CI run (.ci/run from an empty HOME) passed in 61 min 41 s: unit benches; lock design bench coverage mutants; floorplan check 29 of 29 (48.1% at the start); signoff --early PASS
freeze_place,481fe5f,placement,-0.120,-0.217,-0.516,,,1558965,frozen RTL on the new outline; 50.7% placed; CA loop +0.109 ns; same figures at 4 and 8 threads
freeze_cts,481fe5f,clock tree,0.23,0,0.09,,,,frozen RTL on the new outline; 29 endpoints inside the 0.4 ns margin (worst u_hit_mem_1 read capture +0.218); 306 leaf buffers on 218 nets; 6761 hold buffers; 4 threads; record rtl_freeze.rst
freeze_grt,0eed2eb,global route,-0.83,,-0.10,0 (131 extra iterations),,,frozen RTL on the new outline; no repair at global route (its design repair ran at about 1000 nets a minute); 27.5 min at 8 threads; Metal2 48.2% Metal3 52.0% of derated capacity; wire 8953934 um; record route_freeze.rst
freeze_route,0eed2eb,detailed route,,,,,0 (router),,frozen RTL; 6 iterations to 0 violations in 1 h 54 min then two antenna rounds (106 diodes) for 3 h 2 min in all at 8 threads; wire 6893951 um; 711184 vias; record route_freeze.rst
freeze_signoff_route,0100fd6,sign-off (timing and layout groups),-0.675,-4.212,-0.205,,,,sign-off on the routed database before the ECO stage: 33 setup endpoints (func slow); hold -0.205 fast (145 endpoints) and -0.046 slow; clocks placement antenna grid corners parasitics pass; electrical: 11 SRAM DOUT pins over 64 fF and 20 cloned gate SCE pins over slew; record route_freeze.rst
ci,d6139f7,placement,,,,,,,clean CI run (.ci/run from an empty HOME) passed in 54 min: unit benches; lock design bench coverage mutants; floorplan check; signoff --early
ci,fe49a22,placement,-0.145,-0.168,-0.512,,,1561335,clean CI run (.ci/run from an empty HOME) passed in 39 min 24 s at 12 threads: unit benches; lock design bench coverage mutants; four-state reset simulation; floorplan check (48.1% at the start); signoff --early
repair_place,fe49a22,placement,-0.145,-0.168,-0.512,,,1561335,whole flow from an empty build at 12 threads; RTL written for Icarus (equal to the frozen RTL); CA loop +0.104 ns; record route_repair.rst
repair_cts,fe49a22,clock tree,0.16,,0.09,,,,658 setup endpoints repaired at the 0.4 ns margin; 6331 hold buffers; 12 threads; record route_repair.rst
repair_grt,f10b373,global route,-0.17,,0.01,0 (186 extra iterations),,,timing repair on the global routes (124 setup endpoints to +0.052 then 143 hold buffers); 9 antenna diodes at a 30% margin; wire 9310716 um; 36 min 47 s; record route_repair.rst
repair_route,f10b373,detailed route,,,,,0 (router),,6 iterations to 0 violations in 50 min then two antenna rounds (49 nets then 1); 1 h 22 min at 12 threads; record route_repair.rst
repair_eco,671b51f,ECO,-0.256,-7.619,-0.020,,0 (router),,extraction before: setup -0.160 (TNS -2.443) and hold -0.079 fast; 200 resized and 89 buffers for slew and capacitance; 87 hold buffers; 2094 nets rerouted; three antenna rounds (30 then 1 then 0); 52 min; record route_repair.rst
repair_signoff,671b51f,sign-off (every check but drc),-0.256,-7.619,-0.020,,,1912757,SIGNOFF FAIL on one clock pin slew (218 ps typ) not yet pending; OPEN slack and electrical (10 SRAM DOUT pins up to 76.3 fF; 2 SRAM DIN slew); LVS pass in own run; IR 0.12/0.14%; clocks alone OPEN with the new row; record route_repair.rst
ci,6344195,placement,-0.145,-0.168,-0.512,,,1561335,clean CI run (.ci/run from an empty HOME) passed in 36 min 36 s at 12 threads: unit benches; lock design bench coverage mutants; four-state reset simulation; floorplan check; signoff --early
drc_671b51f,671b51f,sign-off drc,,,,,0 (3 of 3 items),,kit deck on the filled GDS of the 671b51f database in 21 min (extra rules left out as at a release; density no longer among the block's limits); PASS; record closure.rst
ci,ffd9672,global placement,,,,,,,clean CI run (.ci/run from an empty HOME) passed in 14 min 25 s beside a 12-thread flow: unit benches; lock design bench coverage mutants (-j 14; 4 survivors); four-state reset simulation; floorplan check on the global placement; signoff --early on it
closure_place,ffe28a9,placement,-0.207,-0.430,-0.501,,,2216279,neighbour decode over 86 to 255 only; 444 capture registers and 64 neighbour-table input buffers fixed at the macro pin edges; CA loop +0.046 ns; 34 min (timing repair 26 of them); record closure.rst
closure_cts,ffd9672,clock tree,0.12,,-0.53,,,2435202,1165 hold buffers (6331 before) and hold repair stopped at -0.544 on clk_reg scan inputs of the register port (RSZ-0064); 12 threads; record closure.rst
closure_grt,ffd9672,global route,-0.06,,-0.25,0 (62 extra iterations),,,"global route 7 min 17 s; repair on the global routes: setup 182 endpoints to -0.047 then 68 hold buffers to +0.050; 4 antenna diodes, legalised with the padding; hold -0.25 at the stage's last estimate; wire 9197532 um; record closure.rst"
closure_eco,972b3fc,ECO,-0.234,-0.779,0.036,,0 (router),,"two rounds; round 0 (extracted routed database) setup -0.212 hold -0.231 fast with 967 slew 2 cap; round 1: 156 resized and 91 buffers for slew, 105 hold buffers, 1652 nets rerouted, setup -0.431 hold +0.036, 158 slew; round 2: 18 resized 18 buffers, 184 nets rerouted, setup -0.234 hold +0.036, 57 slew; round 2 kept; 46 min; record closure.rst"
closure_signoff,972b3fc,sign-off (every check),-0.234,-0.779,0.024,,0 (drc 3 of 3),1906533,"SIGNOFF FAIL on stale pending rows only (electrical, clocks, hold now pass); setup OPEN -0.234 ns on 4 doublet-former endpoints; drc and lvs pass; IR 0.14/0.15%; 77.6 mW; 18 min at -j 12; --record; record closure.rst"
closure_signoff_open,972b3fc,sign-off slack electrical clocks,-0.234,-0.779,0.024,,,,same database with the pending rows brought up to date: electrical PASS (19 of 19); slack OPEN; clocks PASS (16 of 16); record closure.rst
ci,cd4802d,global placement,,,,,,,clean CI run (.ci/run from an empty HOME) passed in 11 min 49 s: unit benches; lock design bench coverage mutants (-j 14); four-state reset simulation; floorplan check and signoff --early on the global placement
eco_round3,3ca83ae,ECO (third round on a copy),0.052,0,0.025,,0 (router),,eco.tcl on the 972b3fc ECO result in a scratch build: 7 resized and 2 buffers for 26 slew misses; 1 setup resize; 50 nets rerouted; then a round with nothing to reroute; sign-off slack (every item) electrical (19 of 19) and clocks (16 of 16) pass on it; not streamed or fully signed off; record closure.rst section 11
ci,aee2dcb,global placement,,,,,,,clean CI run (.ci/run from an empty HOME) passed in 9 min 20 s: unit benches; lock design bench coverage mutants (-j 14); four-state reset simulation; floorplan check and signoff --early on the global placement
make_signoff,cec620e,make signoff (clean checkout; every check),0.090,0,0.024,0,0 (drc 3 of 3),1906564,make signoff from a fresh clone with an empty build folder in 196 min (12 threads; sign-off -j 8): place 21; CTS 5; GRT 15; DRT 51; ECO 3 rounds 62 (scores -0.442 -0.431 -0.234 0.000); finish and views 10; sign-off 25; own checks 4; SIGNOFF FAIL on the stale setup pending row only (28 passed); own checks pass except check_routed (1911 trunk nets); record closure.rst section 12
make_signoff_rerun,de31424,make signoff (same checkout; sign-off and own checks),0.090,0,0.024,0,0 (drc 3 of 3),1906564,setup pending row removed; flow stages stood (inputs unchanged); SIGNOFF PASS (29 passed); IR 0.14/0.15%; 77.6 mW; --record; check_routed fails on 1911 trunk nets; record closure.rst section 12
trunk_trial_free,de31424,detailed route of the trunk nets alone,,,,,0 (router),,flow/trials/trunk_route_trial.tcl on the 972b3fc global routes; Metal2 to TopMetal1; 506 s at 4 threads; 1904 of 1928 trunk nets below Metal5 off their pins; record closure.rst section 13
trunk_trial_top,de31424,detailed route of the trunk nets alone,,,,,17337 (router),,same with Metal5 to TopMetal1 only and lifted guides; 4 passes 24279 to 17337 violations in 1445 s; no wire below Metal5 but not legal; record closure.rst section 13
trunk_trial_windows,de31424,detailed route of the trunk nets alone,,,,,9073 (router),,same with Metal2 to Metal4 obstructed outside 1 um of trunk pins; 8 passes 26793 to 9073 violations in 3231 s; 1330 nets fail; record closure.rst section 13
release_bars,de31424,sign-off with --release (every check),0.090,0,0.024,0,0 (drc 3 of 3),1906564,signoff run signoff/gemfish_roi.toml -j 12 --release --out build/signoff_release on the cec620e database: SIGNOFF PASS (30 passed; record within 2% of runs/signoff.csv); no release made or tagged since check_routed still fails on the trunk layers; record closure.rst section 12
ci,4345598,global placement,,,,,,,clean CI run (.ci/run from an empty HOME) passed in 10 min 21 s: unit benches; lock design bench coverage mutants (-j 14); four-state reset simulation; floorplan check and signoff --early on the global placement
trunk_hold_trial,952add8,detailed route with half of the routed trunk nets held,,,,,0 (router),,flow/trials/trunk_hold_trial.tcl on the free-mode trunk routes: 964 nets held as special wiring with their pins disconnected and 964 rerouted in 204 s at 8 threads; no held shape changed; every wire released intact; with the pins left connected the router's writer crashes (signal 11 in dbITerm::setAccessPoint); record closure.rst section 13
ci,f85d70a,global placement,,,,,,,clean CI run (.ci/run from an empty HOME) passed in 9 min 20 s: unit benches; lock design bench coverage mutants (-j 14); four-state reset simulation; floorplan check and signoff --early on the global placement
make_signoff_b926f72,b926f72,make signoff from a clean clone,,,,,,,fresh clone and empty build folder on a new machine; 12 threads; 3 h 13 min; SIGNOFF PASS 29 checks; reset_sim scan_shift report_clocks report_rails abstract-check pass; check_routed FAIL on the trunk rule only (1911 nets) as on cec620e; record closure.rst section 14
trunk_site_trial,b926f72,clock tree database with trunk cells moved,,,,,,,flow/trials/trunk_site_trial.tcl: 5394 trunk cells; 3606 moved (mean 7.97 um); 24 without a site (updater fence); legaliser moved 17912 other cells (mean 6.30 um); record closure.rst section 14
trunk_trial_top_sited,b926f72,trunk nets alone detailed-routed in Metal5 and TopMetal1,,,,0,12041 (router),,flow/trials/trunk_route_trial.tcl TRIAL_MODE=top TRIAL_GRT=1 on the sited database; 13 passes at 3 threads in 5340 s; 16575 -> 12041 violations; 0 nets break the rule but the routing is not legal; record closure.rst section 14
ci,91fe467,global placement,,,,,,,clean CI run (.ci/run from an empty HOME) passed in 8 min 12 s: unit benches; lock design bench coverage mutants (-j 14); four-state reset simulation; floorplan check and signoff --early on the global placement
trunk_site_trial_6cb2628,6cb2628,clock tree database with trunk cells moved,,,,,,,flow/trials/trunk_site_trial.tcl with a second pass at half spacing: 5394 trunk cells; 3628 moved (mean 9.04 um); 22 sited in the second pass; 2 leaf buffers in the updater fence without a site (exit 1); legaliser moved 17925 other cells (mean 6.36 um); record closure.rst section 14.1
trunk_timing_trial_6cb2628,6cb2628,clock tree database before and after the trunk cell moves,0.121,,-0.514,,,,flow/trials/trunk_timing_trial.tcl at placement estimate before repair: clk_core insertion 3.066-4.085 ns before and 3.062-4.079 ns after at slow; setup +0.122/+0.121 ns; hold -0.526/-0.514 ns (one endpoint); record closure.rst section 14.1
trunk_trial_top_sited_tm1,6cb2628,trunk nets alone detailed-routed in Metal5 and TopMetal1,,,,0,17985 (router),,flow/trials/trunk_route_trial.tcl TRIAL_MODE=top TRIAL_GRT=1 TRIAL_TM1_PITCH=4.56 TRIAL_END_ITER=6 on the sited database; 7 passes at 3 threads in 2973 s; 20735 -> 17985 violations; 41% of markers inside the updater fence; third trunk attempt does not close the class; record closure.rst section 14.1
make_signoff_6cb2628,6cb2628,make signoff from a clean clone,0.090,0,0.024,0,0,1906564,fresh clone and empty build folder; 12 threads; 3 h 15 min; SIGNOFF PASS 29 checks with every figure equal to cec620e; reset_sim scan_shift report_clocks report_rails abstract-check pass; check_routed FAIL on the trunk rule only (1911 nets); record closure.rst section 15
release_1.0,0fcb0c0,signoff run --release on the database of make signoff 6cb2628,0.090,0,0.024,0,0,1906564,signoff run signoff/gemfish_roi.toml -j 12 --release --out build/signoff_release: SIGNOFF PASS 31 checks (rebuilt 5 of 5 on the committed views; record 21 of 21); release 1.0 with the trunk rule pending; not signed off; record closure.rst section 15
ci,400caf4,global placement,,,,,,,clean CI run (.ci/run from an empty HOME) passed in 10 min 52 s: unit benches; lock design bench coverage mutants (-j 14); four-state reset simulation; floorplan check and signoff --early on the global placement
trunk_gated_count_6cb2628,6cb2628,clock tree database,,,,,,,flow/trials/trunk_gated_count.tcl: 673 clock gates; 1929 trunk nets of which 1606 behind a clock gate; 573 driven in the updater fence of which 533 behind a clock gate; record closure.rst section 14.1
trunk_trial_top_ungated,6cb2628,ungated trunk nets alone detailed-routed in Metal5 and TopMetal1,,,,0,11 (router),,flow/trials/trunk_route_trial.tcl TRIAL_MODE=top TRIAL_GRT=1 TRIAL_UNGATED=1 on the sited database: 323 of 1929 trunk nets; 61 passes at 12 threads in 1345 s; 1595 -> 11 violations (5 at the two unsited fence cells; 4 at the clock ports); 0 nets break the rule; record closure.rst section 14.1
ci,8e91469,global placement,,,,,,,clean CI run (.ci/run from an empty HOME) passed in 10 min 10 s: unit benches; lock design bench coverage mutants (-j 14); four-state reset simulation; floorplan check and signoff --early on the global placement
gate_clone_cts_trial,3b9f981,clock tree stage on the placement of 6cb2628 (trial),0.218,,0.099,,,,"flow/gate_clone.tcl and CTS_ARGS -clk_nets on the make_signoff_6cb2628 placement, 12 threads: 5,260 clock gate clones (20 fF bound), 2,059 fanout buffers; 924 hold buffers; 438 trunk nets, none behind a gate (1,929 before); clk_core insertion slow 2.550 to 3.484 ns; worst gated register clock slew 120 ps typical (placement estimate); record closure.rst section 16.2"
gate_clone_cts_trial_26ff,3b9f981,clock tree stage on the placement of 6cb2628 (trial),0.202,,0.095,,,,"first trial with a 26 fF group bound: 4,055 clones; worst gated register clock slew 152 ps typical (15 pins over 150 ps), so the bound became 20 fF; record closure.rst section 16.2"
trunk_site_4th,3b9f981,clock tree database of gate_clone_cts_trial,,,,,,,"flow/trials/trunk_site_trial.tcl: 2,334 cells with a trunk pin on 438 trunk nets; 751 stay, 1,583 moved (mean 4.66 um, worst 17.64 um), 0 without a site; legaliser moved 10,773 others (worst 49.26 um); 18 s; record closure.rst section 16.2"
trunk_route_trial_4th,3b9f981,trunk nets alone detailed-routed in Metal5 and TopMetal1,,,,0,4 (router),,"flow/trials/trunk_route_trial.tcl TRIAL_MODE=top TRIAL_GRT=1 on the sited database: 438 trunk nets, 64 passes at 12 threads in 850 s; 4 markers, all Metal5 spacing of the clock roots beside the reserved-track blockage at the clock pins; 0 nets break the rule; record closure.rst section 16.2"
flow_trial_routing_4th,7d94cbc,trunk route + global route + detailed route stages (trial on gate_clone_cts_trial with the clock pins moved),,,,0,0,,"stages run by hand in the trial build at 12 threads: trunk route 438 nets no violation 18 min 51 s; global route no overflow 5 min 48 s, trunk unchanged; detailed route 0 violations 30 min 25 s, antenna 42 -> 0 nets; ECO, finish and sign-off not run; record closure.rst section 16.3"
check_routed_trial_4th,7d94cbc,routed trial database (5_3_fillcell.odb of flow_trial_routing_4th),,,,,,,"scripts/check_routed.tcl PASS: 438 trunk nets (408 clk_core, 30 clk_reg), 0 with wires off Metal5 and TopMetal1; padding 0; reserved tracks 0; TopMetal2 0; record closure.rst section 16.3"
ci,02f2aca,global placement,,,,,,,"clean CI run (.ci/run from an empty HOME) passed in 9 min 23 s: unit benches; lock design bench coverage mutants (-j 14); four-state reset simulation; floorplan check (clock pins on the middle free Metal5 track) and signoff --early on the global placement"
eco_trial_4th,af0ea41,ECO stage on the routed trial database (flow_trial_routing_4th),-0.225,-1.964,-0.071,,0,,"flow/eco.tcl at 12 threads, 14 min 51 s: round 0 slow setup -0.225 ns, fast hold -0.071 ns, 476 slew misses; round 1 (705 nets rerouted, 2 antenna passes with the trunk held, 0 router violations) read slow setup -2.440 ns (TNS -68.134), fast hold +0.035, fast setup 1.808 ns; round 0 kept; cause not yet read; record closure.rst section 16.3"
ci,7d8567c,global placement,,,,,,,"clean CI run (.ci/run from an empty HOME) passed in 9 min 36 s: unit benches; lock design bench coverage mutants (-j 14); four-state reset simulation; floorplan check and signoff --early on the global placement"
make_signoff_70c97a4,70c97a4,make signoff from a clean checkout (empty build folder),,,,,2,,"12 threads; stopped after 44 min 46 s in the trunk route step (FLW-0934): 568 trunk nets, the detailed router came down from 3,491 violations to 2 shorts between a Metal5 via and a reserved track's blockage (nets clknet_8_26__leaf_clk_core and clknet_8_34__leaf_clk_core); synthesis, placement and clock tree stages ran (5,263 gate clones, 2,472 trunk cells sited); record closure.rst section 16.5"
eco_diag_4th,ed31a55,ECO round 1 database of eco_trial_4th extracted again,-2.440,,,,,,"worst setup path split: launch clock 2.305 ns, capture clock 1.886 ns after the edge, data 8.847 ns of which 2.563 ns in fanout28390 (sg13g2_buf_1, new in round 1) driving 663 fF; repairs ran without a wire estimate (EST-0027); record closure.rst section 16.4"
eco_trial_4th_fix,ed31a55,ECO stage on the routed trial database (flow_trial_routing_4th),0.019,0.000,0.034,,0,,"flow/eco.tcl with the placement estimate in force, 3 threads: round 0 slow setup -0.225 ns, fast hold -0.071 ns, 476 slew; round 1 (684 nets rerouted, antenna 12 -> 1 -> 0, 0 router violations) slow setup +0.019 ns, fast setup 2.508 ns, fast hold +0.034 ns, 25 slew, 0 cap; stopped in round 2 to free threads; flow's estimate, not sign-off; record closure.rst section 16.4"
make_signoff_ed31a55,ed31a55,make signoff from a clean checkout (empty build folder),,,,,2,,"12 threads; stopped after 52 min 20 s in the trunk route step (FLW-0934): the same 2 shorts as make_signoff_70c97a4 at the same places, unchanged by two reroutes of the two nets (FLW-0942); stages before it equal to those of make_signoff_70c97a4; record closure.rst section 16.5"
trunk_ap_count,ed31a55,pin access on the clock-tree database of make_signoff_70c97a4 (other nets' pins off),,,,,,,"549 of 3,031 trunk pins have the detailed router's preferred access point on a reserved Metal5 track; record closure.rst section 16.5"
make_signoff_5c6278a,5c6278a,make signoff resumed from the placement of make_signoff_ed31a55 (stages through placement unchanged by their input hashes),,,,,1,,"12 threads; clock tree stage again, then the trunk route step with the reserved tracks out of the grids stopped with 1 short (FLW-0934): a Metal5 via on a reserved track at the output of clkbuf_7_12_0_clk_core, a driver under a TopMetal1, a Metal4 and a Metal5 strap; two reroutes of the net kept it; record closure.rst section 16.5"
make_signoff_71a414d,71a414d,make signoff resumed from the placement of make_signoff_ed31a55,,,,,5,,"12 threads; clock tree stage (2,472 trunk cells sited, 186 TopMetal1 straps kept clear of outputs), then the trunk route stopped with 5 shorts, 6 after the first reroute of the 4 named nets (delaynet_1_ three times near the clock spine, clknet_0_clk_core against clknet_8_125__leaf_clk_core, clknet_5_4_0_clk_core); stopped in the third try to run 92d1956; record closure.rst section 16.5"
ci,13b85a8,global placement,,,,,,,"clean CI run (.ci/run from an empty HOME) passed in 12 min 8 s, beside a 12-thread flow run: unit benches; lock design bench coverage mutants (-j 14); four-state reset simulation; floorplan check and signoff --early on the global placement"
make_signoff_92d1956,92d1956,make signoff resumed from the placement of make_signoff_ed31a55,,,,,6,,"12 threads; siting equal to make_signoff_71a414d's; the trunk route stopped with 5 shorts, then 6 and 6 after two reroutes of 22 and 20 nets (the named ones and those within 10 um): 3 vias of delaynet_1_ and one of net24075 on reserved tracks near the clock spine, one of clknet_5_4_0_clk_core, clknet_0_clk_core against clknet_8_125__leaf_clk_core; 48 min 10 s; record closure.rst section 16.5"
trunk_ap_count_grids,92d1956,pin access on the clock-tree database of make_signoff_70c97a4 with the trunk route's grids,,,,,,,"with the reserved tracks out of the Metal1 and Metal5 grids, 154 of 3,031 trunk pins still have the preferred access point on a reserved track (549 with the kit's grids); with only two of the three free tracks in the grids, 154 again and 1,799 on the track left out, so the access points do not follow the Metal1 grid alone; record closure.rst section 16.5"
make_signoff_bae78dd,bae78dd,make signoff resumed from the placement of make_signoff_ed31a55,,,,,1,,"12 threads; siting as 5c6278a (figures equal to make_signoff_70c97a4's); the trunk route left the same 1 short as make_signoff_5c6278a (a Metal5 via on a reserved track at the output of clkbuf_7_12_0_clk_core), kept after two reroutes of 7 and 5 nets (the named one and its neighbours within 10 um); 27 min 38 s; record closure.rst section 16.5"
ci,b975c13,global placement,,,,,,,"clean CI run (.ci/run from an empty HOME) passed in 8 min 31 s: unit benches; lock design bench coverage mutants (-j 14); four-state reset simulation; floorplan check and signoff --early on the global placement"
trunk_trial_baseline_a241155,a241155,trunk route step on the clock-tree database of a241155 (placement as make_signoff_70c97a4),,,,,1,,"8 threads; one short after the first route and both reroutes (clknet_7_12_0_clk_core: a wrong-way Metal5 jog across a reserved track, not a via); record closure.rst section 16.6"
trunk_trial_metal4_open,0d53e5c,trunk route trials on the same database,,,,,0,,"Metal4 open everywhere (6 threads): 0 violations, 1,731 trunk wires below Metal5 away from pins on 539 nets; Metal4 open within 0.9 um of every trunk pin (8 threads): 0 violations, 379 on 245 nets; Metal5 one-directional: 39 violations without convergence; record closure.rst section 16.6"
trunk_trial_reroute_session,383f58d,trunk reroute in a new session on the database of the first route of trunk_trial_baseline_a241155,,,,,0,,"8 threads; the named net rerouted with Metal4 open at its pins and the 567 other trunk nets held: 0 violations, 1 Metal4 pin stub, 0 other trunk wires below Metal5, held nets unchanged; record closure.rst section 16.6"
ci,0d53e5c,global placement,,,,,,,"clean CI run (.ci/run from an empty HOME) passed in 13 min 10 s, beside trunk route trials at 8 threads: unit benches; lock design bench coverage mutants (-j 14); four-state reset simulation; floorplan check and signoff --early on the global placement"
make_signoff_0d53e5c,0d53e5c,make signoff from a clean checkout stopped by hand in the trunk route step,,,,,,,"12 threads; synthesis floorplan and placement in 36 min (the four RTL mends of this release); stopped by a process kill meant for a trial; its placement is the one make_signoff_383f58d resumed from"
make_signoff_383f58d,383f58d,make signoff resumed from the placement of make_signoff_0d53e5c,,,,,3,,"12 threads; clock tree 6 min: 5,311 gate clones, 573 trunk nets sited; trunk route: 3 violations after the first route (one short between two trunk nets, two wrong-way Metal5 jogs across reserved tracks), 6 and 3 after two reroutes in sessions of their own; stopped with FLW-0934 after 36 min 25 s; record closure.rst section 16.7"
trunk_trial_reroute_unidirectional,383f58d,trunk reroute on the database of the second reroute of make_signoff_383f58d,,,,,6,,"12 threads; Metal5 one-directional in the reroute session (not committed): no reserved-track crossing left; 6 violations: Metal4 shorts against the blockages away from the pins and clknet_0_clk_reg against clknet_8_44__leaf_clk_core; record closure.rst section 16.7"
trunk_trial_reroute_open,bc1387e,trunk reroute on the database of the second reroute of make_signoff_383f58d,,,,,0,,"8 threads; the 5 named nets rerouted with Metal5 one-directional and Metal4 open to them, the 568 other trunk nets held: 0 violations, 6 Metal4 pin stubs and 22 other trunk wires on Metal4 on those 5 nets; record closure.rst section 16.7"
make_signoff_bc1387e,bc1387e,make signoff resumed from the placement of make_signoff_0d53e5c; trunk route step passed,,,,,0,,"12 threads; clock tree as make_signoff_383f58d; trunk route: 3 violations after the first route, 9 after the first reroute (4 nets, Metal4 windows), 0 after the second (4 nets, Metal4 open): 24 trunk wires on Metal4 away from pins on 4 nets, 6 pin stubs; the step took 30 min; the run went on into global routing, its later stages not recorded; record closure.rst section 16.7"
ci,c08c255,global placement,,,,,,,"clean CI run (.ci/run from an empty HOME) passed in 11 min 34 s, beside the make signoff run of bc1387e at 12 threads: unit benches; lock design bench coverage mutants (-j 14); four-state reset simulation; floorplan check and signoff --early on the global placement; after it only records changed"
make_signoff_0aa20e9,0aa20e9,make signoff resumed from the global route of make_signoff_bc1387e (same flow inputs); stopped in the ECO stage,-0.019,-0.021,-0.009,,0,,"12 threads; detailed routing 32 min with 0 violations at the end (antenna rounds included); ECO round 0 slow setup -0.159 ns, hold -0.066 ns (fast -0.057), 539 slew violations; round 1 slow setup -0.019 ns, fast hold -0.009 ns, 26 slew violations; round 2 stopped in its first repair with EST-0104 (inconsistent parasitics state); flow figures; record closure.rst section 16.8"
eco_trial_parasitics,0aa20e9,trials of the repair's parasitics state on the first ECO round's database of make_signoff_0aa20e9,,,,,,,"3 threads; repair after the fillers' removal alone: no stop; after the fillers' removal and the start of the incremental global route: EST-0104; a repair after the estimate and the extraction are put in force again ran; record closure.rst section 16.8"
make_signoff_30f13bd,30f13bd,make signoff resumed from the detailed route of make_signoff_0aa20e9; stopped in the ECO stage,,,,,,,"12 threads; ECO rounds 0 and 1 as make_signoff_0aa20e9 (same figures); round 2 repairs ran, then the hold of the trunk stopped (FLW-0937) on clknet_8_90__leaf_clk_core without a wire; record closure.rst section 16.8"
make_signoff_b4832ad,b4832ad,make signoff resumed from the detailed route of make_signoff_0aa20e9 through the sign-off command,0.101,0.000,0.052,,0,1920566,"12 threads; ECO 45 min in 3 rounds, round 2 kept (4 trunk wires lost in the incremental global route were put back, FLW-0986/0987); sign-off setup +0.101 ns, hold +0.052 ns, 85,458 endpoints; SIGNOFF FAIL: routing (48 Metal3 shorts, 1 Metal2 short, 231 spacing faults, each between a trunk net and another net, at the trunk pins' via stacks), DRC (M2.b 211, M3.b 1, M4.b 18), LVS (47 shorts), rebuilt (views of release 1.0); 26 checks passed; power 128.0 mW at typical, 91.8 mW of it in the clock network (estimate); own checks: scan shift, reset simulation, clocks and abstract pass, check_routed fails its trunk rule on 4 nets (24 Metal4 wires); record closure.rst section 16.8"
ci,526f588,global placement,,,,,,,"clean CI run (.ci/run from an empty HOME) passed in 11 min 44 s, beside the make signoff run of 2f7c9d0 at 12 threads: unit benches; lock design bench coverage mutants (-j 14); four-state reset simulation; floorplan check and signoff --early on the global placement"
make_signoff_2f7c9d0,2f7c9d0,make signoff resumed from the placement of make_signoff_0d53e5c; stopped in the trunk route step,,,,,3,,"12 threads; clock tree 6 min as before; first trunk route 3 violations, as in make_signoff_bc1387e; the first reroute stopped on its grid guard (FLW-0944: 631 Metal5 blockages, 68 on a kept track), which counted the held trunk's patch obstructions; record closure.rst section 16.8"
make_signoff_35491bf,35491bf,make signoff resumed from the placement of make_signoff_0d53e5c; trunk route step passed with the patches held,,,,,0,,"12 threads; clock tree and trunk route step 36 min: 3 violations after the first route, 9 after the first reroute, 0 after the second (4 nets each), 24 trunk wires on Metal4 on 4 nets and 6 pin stubs, as make_signoff_bc1387e; the run went on into global routing, its later stages not recorded; record closure.rst section 16.8"
ci,5f73fcb,global placement,,,,,,,"clean CI run (.ci/run from an empty HOME) passed in about 16 min, beside the make signoff run of 35491bf at 12 threads (global and detailed routing); after it only records changed"
make_signoff_756eb7d,756eb7d,make signoff of 35491bf resumed at 3e66835 from its global route through the views; sign-off command at 756eb7d with the views of this run,0.069,0.000,0.052,,0,1920550,"12 threads; detailed routing 34 min with 0 violations; ECO 34 min in 3 rounds, round 2 kept (1 trunk wire put back, FLW-0986/0987); finish and views 10 min; SIGNOFF PASS, 30 checks (routing, DRC and LVS pass with the trunk's patches held); setup +0.069 ns, hold +0.052 ns, 85,458 endpoints; power 128.0 mW at typical (estimate); own checks: reset simulation, scan shift, clocks and abstract pass, check_routed fails its trunk rule on 4 of 573 trunk nets (24 Metal4 wires); record closure.rst section 16.9"
release_53fba4f,53fba4f,signoff run --release on the database of make_signoff_756eb7d,0.069,0.000,0.052,,0,1920550,"-j 4, 45 min beside a clean make signoff at 12 threads; SIGNOFF PASS, 31 checks, record 21 of 21 figures equal to runs/signoff.csv; kit's extra DRC rules left out (release of over 10,000 cells); record closure.rst section 16.9"
ci,69e1c5c,global placement,,,,,,,"clean CI run (.ci/run from an empty HOME) passed in 16 min 16 s, beside a clean make signoff at 12 threads: unit benches; lock design bench coverage mutants (-j 14); four-state reset simulation; floorplan check and signoff --early on the global placement"
