run,date,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,power_mw,note
wre_tile_r01_first_place,2026-12-22,wre_tile,place,82.5,0,-6.5,,,2299,12700,,first full-size run; flow buffers scan_en itself; swap lost the rf path groups
wre_tile_r02_guides,2026-12-22,wre_tile,place,74.2,0,-5.8,,,2302,12747,,lanes and register file guided during global placement
wre_tile_r03_power_grid,2026-12-22,wre_tile,place,76.1,0,-6.0,,,2302,12747,,M5 straps at 1.8 um and M6 at 2.7 um; estimated drop 34 to 7.9 mV
wre_tile_r04_placed,2026-12-22,wre_tile,place,52.4,0,-6.9,,,2303,12749,,die aspect 1.3; current placed tile
wre_engine_r01_floorplan,2026-12-22,wre_engine,floorplan,,,,,,,,,drawn stand-in tile 79.0 x 61.0 um; rows cut at the keep-out; grid reaches every tile and memory
wre_engine_r02_place_a,2026-12-22,wre_engine,place,25.8,0,-15.9,3,,5009,30621,,drawn stand-in tile; density 0.60
wre_engine_r02_place_b,2026-12-22,wre_engine,place,30.9,0,-19.0,56,,5900,37988,,views from an earlier tile placement; density 0.60
wre_engine_r02_place_c,2026-12-22,wre_engine,place,-42.8,-91.9,-19.7,8,,5973,38514,,density 0.50
wre_engine_r02_place_d,2026-12-22,wre_engine,place,30.6,0,-19.4,13,,5928,38230,,density 0.55; clock tree trial
wre_engine_r02_place_e0,2026-12-22,wre_engine,place,-78.4,-147.4,-19.1,,,5950,38418,,tile's own views; no setup repair after placement
wre_engine_r02_place_e,2026-12-22,wre_engine,place,76.5,0,-19.5,30,,5933,37931,,setup repair after placement; turned memory has no pin access
wre_engine_r02_place_f,2026-12-22,wre_engine,place,75.0,0,-18.9,17,0,5973,38461,,third source memory upright; trial route 0 violations
wre_engine_r03_ci_place,2026-12-22,wre_engine,place,65.5,0,-19.3,,,6055,38237,,clean rebuild at 8 threads before the ingress change; every layout target item passed
wre_ci_5069a13_tile,2026-12-22,wre_tile,place,52.4,0,-6.9,,,2303,12749,,landing checks in a fresh clone of 5069a13; placed DEF equal to run r04
wre_ci_5069a13_engine,2026-12-22,wre_engine,place,51.0,0,-19.0,,,5912,37303,,landing checks in a fresh clone of 5069a13; early checks and layout targets passed
wre_ci_c8f69dd_tile,2026-12-22,wre_tile,place,52.4,0,-6.9,,,2303,12749,,landing checks in a fresh clone of c8f69dd: 14 passed 0 failed in 27 minutes
wre_ci_c8f69dd_engine,2026-12-22,wre_engine,place,53.6,0,-19.1,,,5978,37236,,landing checks in a fresh clone of c8f69dd; mutants passed with 3 survivors; both levels equivalent
wre_tile_r05_routed_a,2026-12-23,wre_tile,signoff,106.9,0,10.4,0,0,2573.5,15812,,first routed tile; SIGNOFF PASS but hold buffers 9.2% of the cell area against 7%
wre_tile_r05_routed_b,2026-12-23,wre_tile,signoff slack,79.0,0,13.3,0,,,,,delay cells freed for hold repair; 2631 hold buffers; about 6.5% of the cell area
wre_tile_r05_routed_c,2026-12-23,wre_tile,signoff,78.9,0,6.8,0,0,2393.4,14089,,hold margin 8 ps; 1160 hold buffers (3.0%); SIGNOFF PASS; current tile
wre_engine_r04_routed_a,2026-12-23,wre_engine,signoff,87.5,0,6.0,0,0,6687.5,48851,,first routed top; 27 of 29 checks passed; power not computed because the workload ran pclk at 0.9 ns
wre_engine_r04_routed_b,2026-12-23,wre_engine,final,57.7,0,6.6,0,,,,,delay cells freed for hold repair at the top; 6460 hold buffers in 407.5 um2 (final report)
wre_engine_r04_routed_c,2026-12-23,wre_engine,signoff power ir,54.5,0,4.7,0,,,,,memories on M5 and M6 straps of their own; M8 and M9 at 10.8 um; drop 2.25% VDD 2.14% VSS from the bumps
wre_engine_r04_routed_d,2026-12-23,wre_engine,signoff,42.3,0,6.1,0,0,6626.4,50044,,M7 at 5.4 um; drop 1.39% VDD 1.56% VSS; 28 passed; electrical failed on the unbuffered presetn
wre_engine_r04_routed_e,2026-12-23,wre_engine,signoff,48.8,0,5.3,0,0,6581.6,49480,,port buffer kept on presetn; SIGNOFF PASS in both modes; 195.8 mW; current top
wre_ci_564a840_tile,2026-12-23,wre_tile,signoff,78.9,0,6.8,0,0,2393.4,14089,,landing checks in a fresh clone of 564a840: SIGNOFF PASS; routed DEF equal to run r05 C
wre_ci_564a840_engine,2026-12-23,wre_engine,signoff,48.8,0,5.3,0,0,6581.6,49480,,landing checks in a fresh clone of 564a840: SIGNOFF PASS; 11 passed 0 failed in 67 minutes; routed DEF equal to run r04 E
wre_engine_r05_place_a,2026-12-23,wre_engine,place,58.2,0,,,,5996.4,38652,,keep-out in the south-west hub slot and tile 7 mirrored; rating 93.5% / 93.6%; chosen
wre_engine_r05_place_b,2026-12-23,wre_engine,place,57.7,0,,,,6033.5,38385,,keep-out north of the source mouth and tile 2 mirrored; rating 88.3% / 79.1%
wre_engine_r05_place_d,2026-12-23,wre_engine,place,65.0,0,,,,6036.3,38620,,as A without the mirrored tile; rating 93.0% / 88.6%
wre_engine_r05_routed_e,2026-12-23,wre_engine,route,20.6,0,6.9,0,0,,,,as A with the window-start and coupling memories facing east; final report only; setup 34 ps worse than A
eco_stage_tile,2026-12-23,wre_tile,signoff timing routing placement,78.9,0,6.8,,0,2393.4,14089,,ECO stage found nothing to repair and kept the routed database; final DEF unchanged (6bdad2f1); 10 checks passed
eco_stage_engine,2026-12-23,wre_engine,signoff timing routing placement,48.8,0,5.3,,0,6581.6,49480,,ECO stage found nothing to repair and kept the routed database; final DEF unchanged (9c9493a3); 10 checks passed
eco_fault_tile_setup,2026-12-23,wre_tile,eco,11.7,0,7.3,,0,,,,planted -19.9 ps and 28 slew violations with 14 drivers downsized; repaired with 3 resized cells and 1 buffer (stage's extraction)
eco_fault_tile_hold,2026-12-23,wre_tile,signoff timing routing placement,78.9,0,7.6,,0,2393.8,,,planted -22.7 ps hold with 1 hold buffer removed; repaired with 9 hold buffers; final stage and 10 checks passed
eco_fault_tile_slew,2026-12-23,wre_tile,eco,75.0,0,7.3,,0,,,,planted 66 slew and 1 capacitance violation with a BUFx16f set to HB1xp67; repaired with 1 resized cell and 1 buffer (stage's extraction)
eco_fault_engine_setup,2026-12-23,wre_engine,eco,11.3,0,6.2,,0,,,,planted -29.5 ps with 7 drivers downsized; repaired with 4 resized cells (stage's extraction)
eco_fault_engine_hold,2026-12-23,wre_engine,signoff timing routing placement,48.8,0,7.6,,0,6582.0,,,planted -7.7 ps hold with 4 hold buffers removed; repaired with 12 hold buffers; final stage and 10 checks passed
eco_fault_engine_slew,2026-12-23,wre_engine,eco,47.8,0,6.2,,0,,,,planted 29 slew and 1 capacitance violation with a BUFx16f set to HB1xp67; repaired with 3 resized cells and 6 buffers (stage's extraction)
wre_tile_r05_signoff_6c2261a,2026-12-23,wre_tile,signoff,78.9,0,6.8,0,0,2393.4,14089,13.203,whole sign-off with --record at commit 6c2261a: SIGNOFF PASS 28 checks; goals die 3943.9 um2
wre_engine_r06_signoff_19ca73e,2026-12-23,wre_engine,signoff,65.2,0,7.3,0,0,6644.2,,195.874,re-closed top: keep-out in the south-west hub slot and commit sent with the decision; whole sign-off with --record: SIGNOFF PASS 31 checks; 195.9 mW
wre_tile_release_12d2e70,2026-12-23,wre_tile,signoff,78.9,0,6.8,0,0,2393.4,14089,13.203,signoff run --release at commit 12d2e70 on the r05 C layout: SIGNOFF PASS 29 checks; DRC on 36 of 48 windows
wre_engine_release_12d2e70,2026-12-23,wre_engine,signoff,65.2,0,7.3,0,0,6644.2,50043,195.874,signoff run --release at commit 12d2e70 on the r06 layout: SIGNOFF PASS 32 checks incl. levels goals rebuilt faults; DRC on 191 of 952 windows
checks_12d2e70,2026-12-23,both,checks,75.0,0,6.3,,,,,,make checks and make checks-faults at 12d2e70 on the r06 layouts: all pass; flat setup +75.03 hold +6.33 ps; IR sums 1.764%/1.904%; keep-out 93.7%/96.5%
drc_seed2_tile_0bbe43d,2026-12-23,wre_tile,signoff drc,,,,,0,,,,signoff run --seed 2 --only drc at commit 0bbe43d on the r05 C layout (6bdad2f1): PASS on another draw of 36 of 48 windows in 324 s
drc_seed2_engine_0bbe43d,2026-12-23,wre_engine,signoff drc,,,,,0,,,,signoff run --seed 2 --only drc at commit 0bbe43d on the r06 layout (2e30099b): PASS on another draw of 191 of 952 windows in 2615 s
wre_ci_0bbe43d,2026-12-23,both,signoff,65.2,0,7.3,0,0,6644.2,,,landing checks in a fresh clone of 0bbe43d with an empty HOME: 14 passed 0 failed in 90 minutes; make signoff SIGNOFF PASS tile 28 and top 31 checks; routed DEFs 6bdad2f1 and 2e30099b
wre_ci_177037c,2026-12-24,both,signoff,65.2,0,7.3,0,0,6644.2,,,landing checks in a fresh clone of 177037c with an empty HOME: 14 passed 0 failed in 90 minutes; make signoff SIGNOFF PASS tile 28 and top 31 checks in 38 minutes
wre_power_r01_release_1.0,2026-12-24,both,power breakdown,,,,,,,,195.874,make power-breakdown on the release 1.0 layouts (6bdad2f1 and 2e30099b) with the activity of signoff run --only power at a892ef1: tile 13.195 and engine 195.493 mW against the signed-off 13.203 and 195.874; memory clock pins 5.97 mW a tile and 14.9 mW at the top
wre_power_r02_memory_gates,2026-12-24,both,signoff power slack,71.9,0,6.6,,,,,110.84,attempt 1 at ccca231 (memory clocks gated by their enables) routed at 8 threads: tile 7.264 mW setup +71.9 hold +6.6 ps; top own 23.671 mW setup +77.5 hold +5.4 ps; engine 23.671 + 12 x 7.264 = 110.84 mW (signoff --only power;slack; top counted without the tile)
wre_tile_r06_signoff_727637d,2026-12-24,wre_tile,signoff,71.9,0,6.6,0,0,2372.7,,7.264,whole signoff run --record at 727637d on the gated-memory tile (43bf16df): SIGNOFF PASS 28 checks; goals include power_mw at most 8.0; IR 0.112%
wre_engine_r07a_signoff_727637d,2026-12-24,wre_engine,signoff,77.5,0,5.4,0,0,6623.4,,110.84,whole signoff run --record at 727637d on the gated-memory top (6d67a765): SIGNOFF FAIL; 30 passed; faults failed because the clean hand-off model check failed (res_ready setup 6.53 ps optimistic at SS); fixed at d363634
checks_17c3efe,2026-12-24,both,checks,54.6,0,5.7,,,,,,make checks at 17c3efe on the 1.1 layouts: all pass; flat setup +54.62 hold +5.69 ps; IR sums 0.880%/0.838%; keep-out 96.4%/96.4%; tile SLVT 2.3% hold buffers 2.53%; top SLVT 8.8%
handoff_check_d363634,2026-12-24,wre_engine,handoff check,,,,,,,,,make handoff-check at d363634: LEF GDS netlist model SDC checks and both routed equivalences pass; model gaps at most 0.05 ps setup at SS and 1.99 ps hold at FF
wre_engine_r07_signoff_d363634,2026-12-24,wre_engine,signoff,77.5,0,5.4,0,0,6623.4,,110.84,whole signoff run --record at d363634 on the gated-memory top (6d67a765): SIGNOFF PASS 31 checks incl. levels goals rebuilt faults; DRC 191 of 952 windows; IR 0.768%/0.732%
wre_power_r02_breakdown_b7fd29c,2026-12-24,both,power breakdown,,,,,,,,110.84,make power-breakdown and make gate-activity on the 1.1 layouts: tile 7.263 mW and engine 110.83 mW; memories Liberty 0.265 mW a tile and 2.007 mW at the top; memory gates open 2.25% (tile) 13.9% 3.3% 0.3% (top)
wre_tile_release_b7fd29c,2026-12-24,wre_tile,signoff,71.9,0,6.6,0,0,2372.7,,7.264,signoff run --release at b7fd29c on the 1.1 tile (43bf16df): SIGNOFF PASS 29 checks
wre_engine_release_b7fd29c,2026-12-24,wre_engine,signoff,77.5,0,5.4,0,0,6623.4,,110.84,signoff run --release at b7fd29c on the 1.1 top (6d67a765): SIGNOFF PASS 32 checks incl. levels goals rebuilt faults record
wre_ci_b7fd29c,2026-12-24,both,signoff,77.5,0,5.4,0,0,6623.4,,110.84,landing checks in a fresh clone of b7fd29c with an empty HOME and an emptied build folder: 18 passed 0 failed in 97 minutes; routed DEFs 43bf16df and 6d67a765; all nine hand-off views equal to the release table
wre_engine_eco_r01,2026-12-24,wre_engine_eco,final,54.3,0,5.9,,0,,,,functional ECO on release 1.1's routed top: 357 cells added (309 logic and 48 scan flops) and 125 removed and 1007 nets rerouted (sign-off count); nothing for the timing ECO to repair
wre_engine_eco_r02_signoff,2026-12-24,wre_engine_eco,signoff,77.1,0,5.35,0,0,6656.8,49409,110.93,whole sign-off with --record at 52a55fd on the ECO'd top (23ebb261) with the patched testbench: SIGNOFF PASS 30 checks (rebuilt and faults not yet listed); scan and X checks and layout check pass
wre_engine_eco_drc_seed2,2026-12-24,wre_engine_eco,signoff,,,,,0,,,,signoff --only drc --seed 2 on the ECO'd top (23ebb261): PASS 0 violations on a second draw of 191 of 952 windows
wre_engine_eco_flat_5037add,2026-12-24,wre_engine_eco,signoff,55.3,0,5.69,,,,,,flat timing of the ECO'd top with the routed tile (make wre_engine_eco-flat-timing): FLAT TIMING PASS; ir split 0.880/0.838%; keep-out 96.4/96.5%
wre_tile_release_5037add,2026-12-24,wre_tile,signoff,71.9,0,6.6,0,0,2372.7,,7.264,signoff run --release at 5037add on the unchanged tile (43bf16df): SIGNOFF PASS 29 checks
wre_ci_5037add,2026-12-24,all,signoff,,,,0,,,,,landing checks (make ci) in a fresh clone of 5037add with an empty HOME and an emptied build folder: 16 passed 0 failed in 29 minutes; routed DEFs 43bf16df 6d67a765 and 23ebb261
wre_engine_eco_release_f041ee5,2026-12-24,wre_engine_eco,signoff,77.1,0,5.35,0,0,6656.8,49409,110.93,signoff run --release at f041ee5 on the ECO'd top (23ebb261): SIGNOFF PASS 33 checks incl. frozen levels goals rebuilt faults record; bench runs 38.4 s in sign-off (bound 40 s)
wre_engine_eco_release_961bf09,2026-12-24,wre_engine_eco,signoff,77.1,0,5.35,0,0,6656.8,49409,110.93,signoff run --release at 961bf09 with the final testbench patch on the ECO'd top (23ebb261): SIGNOFF PASS 33 checks incl. frozen levels goals rebuilt faults record; mutants 30 of 30; bench runs 30.4 s (bound 40 s)
wre_signoff_d53ab66,2026-12-24,all,signoff,,,,,,,,,make signoff in the fresh-clone build at d53ab66: build and both hand-off builds pass; whole sign-off SIGNOFF PASS tile 28 checks (687 s) and top 31 (2149 s) and ECO top 32 (2779 s); hand-off checks of both releases and the pin comparison pass (9 of 9 steps); the project checks and fault runs were still running when recorded; the same 12 check and fault steps passed separately in the development build
wre_g1250_r01_trial,2026-12-24,wre_engine_g1250,global route,-43.8,,,2653,,,,,first trial at 800 ps (runs/wre_g1250_closure.rst): tile routed +47.4 ps setup and +6.5 ps hold in the flow; top -43.8 ps after the tree at g_tile[0] to scan_out[16] and global routing stopped (GRT-0232) beside u_src_ingress.g_memory[0]
wre_g1250_r02_long_nets,2026-12-24,wre_engine_g1250,route,22.5,0,5.1,32,0,,,,nets between ports and tiles on M5 to M7 before the first repair; tile +67.4 ps and +7.2 ps; top routed with the flow's figures; pins moved against release 1.2
wre_g1250_r03_release_pins,2026-12-24,wre_engine_g1250,route,9.7,0,5.5,,0,,,,pins from release 1.2's LEF; frozen check passes; sign-off slack -3.4 ps at SS on 2 ends behind src_data (surplus hold buffers)
wre_g1250_r04_margin30,2026-12-24,wre_engine_g1250,route,1.3,0,5.8,,0,,,,flow setup margin 30 ps and an ECO allowed to take out buffers; no hold buffer taken out; dropped
wre_g1250_r05_trim_hold,2026-12-24,wre_engine_g1250,route,21.3,0,5.5,,0,,,,ECO takes 204 surplus hold buffers off ends under 50 ps; sign-off slack +12.8 ps at SS and +5.3 ps hold at FF
wre_g1250_r06_port_margin,2026-12-24,wre_engine_g1250,route,10.9,0,7.5,,0,6749.7,51169,,compute ports 30 ps tighter in the flow only (figures with that margin); class_slacks worst +39.5 ps at SS; top a297375d and tile 9ab4b5c6
wre_tile_g1250_signoff,2026-12-25,wre_tile_g1250,signoff,73.7,0,6.9,0,0,2415.6,14187,8.06,whole sign-off of the grade tile 9ab4b5c6: SIGNOFF PASS 28 checks
wre_engine_g1250_signoff,2026-12-25,wre_engine_g1250,signoff,43.2,0,7.6,0,0,6749.7,51169,122.10,whole sign-off of the grade top a297375d: every check passed except rebuilt (views/1.3 not yet committed); step 31.2 ns and iteration 1028.8 ns
wre_g1250_flat,2026-12-25,all,signoff,35.8,0,7.15,,,,,,make GRADE=g1250 flat-timing on a297375d and 9ab4b5c6: FLAT TIMING PASS; top ends +43.9 ps and tile ends +35.8 ps at SS
wre_tile_g1250_release,2026-12-25,wre_tile_g1250,signoff,73.7,0,6.9,0,0,2415.6,14187,8.06,signoff run --release on the grade tile 9ab4b5c6 started at 463c702: SIGNOFF PASS 29 checks incl. record
wre_engine_g1250_release_c660646,2026-12-25,wre_engine_g1250,signoff,43.2,0,7.6,0,0,6749.7,51169,122.10,signoff run --release on the grade top a297375d at c660646: SIGNOFF PASS 32 checks incl. frozen levels goals rebuilt record; IR 0.851%
wre_g1250_ir_keepout,2026-12-25,all,signoff,,,,,,,,,make GRADE=g1250 ir-split keepout-rating: IR SPLIT PASS (VDD 0.123% + 0.851% = 0.974%; VSS 0.106% + 0.813% = 0.919%); keep-out 95.4% and 93.6% of the warmest position
wre_ci_c660646,2026-12-25,all,ci,,,,,,,,,.ci/run on a fresh clone of c660646 with an empty HOME: 26 passed 0 failed in 59.8 min beside make signoff and a release run (load about 15 on 15 cores; CI at nice 5); the grade's 10 steps took 735 s of the 3583 s of steps
wre_tile_g1250_drc_seed2,2026-12-25,wre_tile_g1250,signoff,,,,,0,,,,signoff --only drc --seed 2 on the grade tile 9ab4b5c6: 0 violations on 36 of 48 windows
wre_engine_g1250_drc_seed2,2026-12-25,wre_engine_g1250,signoff,,,,,0,,,,signoff --only drc --seed 2 on the grade top a297375d: 0 violations on 191 of 952 windows
wre_signoff_463c702,2026-12-25,all,signoff,,,,,,,,,make signoff on a fresh clone of 463c702 with an empty HOME: 39 passed 0 failed in 188.7 min; all five whole sign-offs SIGNOFF PASS (28 31 32 28 31 checks) and every layout rebuilt byte for byte; ran beside the c660646 landing checks and two release runs
wre_r14_layout,2026-12-25,wre_engine_g1250,route,-1.5,-1.5,5.9,,0,,,,release 1.4: the grade's top laid out anew from synthesis with eco/iter_cycles.patch; flow figures carry the 30 ps port margin; ECO stage took 4 hold buffers out; 6443 hold buffers; top 18d1f70f and tile 9ab4b5c6 rebuilt byte for byte
wre_tile_g1250_r14,2026-12-25,wre_tile_g1250,signoff,73.7,0,6.9,0,0,2415.6,14187,8.06,whole sign-off of the grade tile 9ab4b5c6 early in release 1.4's work: SIGNOFF PASS 29 checks; its bench ran before eco/tb_iter_cycles.patch was final
wre_engine_g1250_r14,2026-12-25,wre_engine_g1250,signoff,28.3,0,5.1,0,0,6835.9,51928,122.28,signoff run --record on release 1.4's top 18d1f70f at 1.25 GHz: SIGNOFF PASS 31 checks incl. frozen levels goals rebuilt; step 31.2 ns and iteration 1028.8 ns; IR 0.887%; bench 43 s
wre_tile_g1250_base_r14,2026-12-25,wre_tile_g1250_base,signoff,137.9,0,6.9,0,0,2415.6,14187,7.43,signoff run --record on the grade tile 9ab4b5c6 at 1.11 GHz (wre_tile.limits.toml): SIGNOFF PASS 28 checks
wre_engine_g1250_base_r14,2026-12-25,wre_engine_g1250_base,signoff,97.7,0,5.1,0,0,6835.9,51928,113.22,signoff run --record on release 1.4's top 18d1f70f at 1.11 GHz (wre_engine.limits.toml): SIGNOFF PASS 30 checks incl. frozen levels goals; IR 0.805%
wre_tile_g1250_release_r14,2026-12-25,wre_tile_g1250,signoff,73.7,0,6.9,0,0,2415.6,14187,8.06,signoff run --release on the grade tile 9ab4b5c6 at 6621c8d: SIGNOFF PASS 29 checks incl. record
wre_tile_g1250_base_release_r14,2026-12-25,wre_tile_g1250_base,signoff,137.9,0,6.9,0,0,2415.6,14187,7.43,signoff run --release on the grade tile 9ab4b5c6 at 1.11 GHz at 2daddfd: SIGNOFF PASS 29 checks incl. record
wre_ci_65cf6f8,2026-12-25,all,ci,,,,,,,,,.ci/run on a fresh clone of 65cf6f8 with an empty HOME: 28 passed 0 failed in 85.2 min beside release sign-offs (load 9 to 16 on 15 cores; CI at nice 5); the 12 steps of release 1.4 took 2075 s of the 5101 s of steps
wre_engine_g1250_r14_drc_seed2,2026-12-25,wre_engine_g1250,signoff,,,,,0,,,,signoff --only drc --seed 2 on release 1.4's top 18d1f70f: 0 violations on 191 of 952 windows
wre_engine_g1250_release_r14,2026-12-25,wre_engine_g1250,signoff,28.3,0,5.1,0,0,6835.9,51928,122.28,signoff run --release on release 1.4's top 18d1f70f at e085411: SIGNOFF PASS 32 checks incl. frozen levels goals rebuilt record
wre_r14_ir_keepout,2026-12-25,all,signoff,,,,,,,,,make GRADE=g1250 ir-split keepout-rating on release 1.4 (top 18d1f70f): IR SPLIT PASS (VDD 0.123% + 0.887% = 1.010%; VSS 0.106% + 0.813% = 0.919%); keep-out 95.6% and 93.8% of the warmest position
wre_engine_g1250_base_release_r14,2026-12-25,wre_engine_g1250_base,signoff,97.7,0,5.1,0,0,6835.9,51928,113.22,signoff run --release on release 1.4's top 18d1f70f at 1.11 GHz at e085411: SIGNOFF PASS 32 checks incl. frozen levels goals rebuilt (views/1.4/base) record
wre_r14_flat,2026-12-25,all,signoff,22.55,0,5.83,,,,,,make GRADE=g1250 flat-timing on release 1.4 (top 18d1f70f and tile 9ab4b5c6): FLAT TIMING PASS; top ends +22.55 ps and tile ends +50.18 ps at SS; hold +5.83 ps at FF
wre_r14_flat_base,2026-12-25,all,signoff,97.6,0,5.83,,,,,,make GRADE=g1250 base-flat-timing on release 1.4 under the 1.11 GHz constraints: FLAT TIMING PASS; tile ends +97.60 ps and top ends +115.43 ps at SS; hold +5.83 ps at FF
wre_tile_save_kind,2026-12-26,wre_tile,test,,,,,,,,,held word answered with the state kind (rtl/wre_tile.sv line 413 slice fault): engine bench 5 of 5 pass with it; tile unit bench catches it (lint at -Wall; 8 fails at one lane seed 1; make bench-faults save_held_kind fails at edge 182 from seeds 1 to 3); record
wre_bench_faults_8baf673,2026-12-26,all,test,,,,,,,,,make bench-faults at 8baf673: 14 passed 0 failed in 14.1 min beside the landing checks (8 faults incl. save_held_kind)
wre_ci_8baf673,2026-12-26,all,ci,,,,,,,,,.ci/run on a fresh clone of 8baf673 with an empty HOME: 30 passed 0 failed in 67.8 min (steps 4060 s); tile-unit 60 s and tile-unit-fault 119 s; the three tops' bench mutants coverage 1964 s
wre_ci_a5f3d7b,2026-12-26,all,ci,,,,,,,,,.ci/run on a fresh clone of a5f3d7b with an empty HOME and the lock reachable so that sign-off's lock check compares: 30 passed 0 failed in 68.5 min (steps 4109 s); lock 3 of 3 at every sign-off step; tile-unit 58 s and tile-unit-fault 119 s; the three tops' bench mutants coverage 2021 s
