run,date,commit,block,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
01_slice_repair_supplies,2026-12-20,debe19a,vfe_slice,3_place,-11.276,-814.131,,,,148055,stand-in RTL with the slice's ports; repair buffers had no supplies until global_connect was added after repair
02_top_slice_parameters,2026-12-20,aaa180a,vfe_top,2_floorplan,,,,,,,netlist rejected (STA-0171) until synthesis dropped the black-box slices' parameters
03_top_stage_order,2026-12-20,aaa180a,vfe_top,3_place,-8.931,-1288.520,,,,314060,stand-in slice; placement had started without global placement; stage order fixed in make
04_slice_first_placement,2026-12-20,b5fa13b,vfe_slice,3_place,-23.334,-13264.645,,,,643584,RTL 32773df; 38708 logic cells; 1072.32 x 1077.30 um at 58.0%; solver path of 122 cells; repair allowance 1.04
05_slice_ci_constraints,2026-12-20,b5fa13b,vfe_slice,3_1_global_place,-47.600,-43700.766,,,,619322,ci-flow passes; 8616 floating SCD/SCE pins of unstitched flops counted apart; faults shown failing
06_top_isolated_rails,2026-12-20,b5fa13b,vfe_top,2_floorplan,,,,,,,PSM-0069 on rails between the order RAMs; RAMs two halos apart and TopMetal1 every 37.8 um per net
07_top_first_placement,2026-12-20,b5fa13b,vfe_top,3_place,-2.739,-342.335,,,,338246,slice 980.64 um; die 4163.04 x 2336.04; own utilization 13.2% and aspect 1.78 miss their targets; scan pins freed in the flow; repair twice
08_top_legalization_reach,2026-12-20,576d378,vfe_top,3_1_global_place,-56.157,,,,,,DPL-0036 on a repair buffer over a slice; legalization reach raised to 600 um
09_placement_both_levels,2026-12-20,9063585,vfe_slice,3_place,-23.517,-12746.054,,,,643495,1072.32 x 1077.30 um at 58.0%; 46361 cells; all floorplan targets met; static drop 0.19% VDD and 0.56% VSS at activity 0.2
09_placement_both_levels,2026-12-20,9063585,vfe_top,3_place,-3.740,-757.757,,,,345946,die 4529.76 x 2430.54; own utilization 11.4% and aspect 1.86 missed with the oversized slice; crossbar -3.66 ns; bank read +0.54 ns
10_top_timing_repair,2026-12-20,be79105,vfe_top,3_place,0.000,0.000,,,,345523,own row select per bank column and channel select per slice; present bit looked up a cycle early; setup repair at placement; slice views of 1072 um; reorder -3.74 to +0.16 ns; crossbar -3.66 to +0.05 ns
11_top_check_setup,2026-12-20,be79105,vfe_top,3_1_global_place,,,,,,,check_setup clean in func and shift; unstitched slice scan outputs held at 0 where the view has no arc; rst_core_n input delay 0; input delay on inner pins refused by early sign-off
12_slice_placement_closure,2026-12-20,1cfd20a,vfe_slice,3_place,-0.454,-5.147,,,,,968.64 x 971.46 um at 57.8%; 36363 cells; lane hand-over and power pipelined; rebuffer chains removed after setup repair
12_slice_placement_closure,2026-12-20,1cfd20a,vfe_top,3_place,0.000,0.000,,,,340427,die 4091.04 x 2324.70 (1.76:1); own utilization 11.3%; crossbar +0.06 ns; bank read +0.59 ns
13_mutants_first_draw,2026-12-20,e09f115,vfe_top,function,,,,,,,mutants 25 of 30 (26 needed) and 14 of 20 in control; slice 25 of 30 and 17 of 20; bench 11 of 11
14_top_lookup_and_read_data,2026-12-20,9343682,vfe_top,3_place,-0.101,-0.231,,,,347372,present lookup indexed by a registered pointer plus one (-0.32 to +0.19 ns); AHB read word decoded in the address phase (-0.03 to +0.07 ns); slice views of 1072 um
15_setup_repair_chains,2026-12-20,ecfcf90,vfe_slice,3_place,-0.436,-4.574,,,,519851,setup repair without rebuffering; stacked rebuffer chains of up to 65 cells had cost 1.5 ns at legalization; repair-strip-repair variant -0.454 ns
16_top_compact_floorplan,2026-12-20,1021328,vfe_top,3_place,0.000,0.000,,,,340176,bands cut to content (fill 22.68; channels 52.92; crossbar 34.02; south 45.36 after DPL-0036 at 30.24); gaps 417 um; die 4091.04 x 2241.54 (1.83:1); own utilization 15.9% (16.2% of free rows); crossbar +0.08 ns; bank read +0.46 ns
16_top_compact_floorplan,2026-12-20,1021328,vfe_slice,3_place,-0.436,-4.574,,,,519853,968.64 x 971.46 um at 57.8%; solver weighted sums at -0.44 ns
17_slice_backend_stages,2026-12-20,ecfcf90,vfe_slice,6_final,-0.627,-16.009,0.040,0,0,587857,chains of 1807 flops; 1198 clock buffers (all buf_16) on 105 clock nets; register clock spread 0.73 ns slow aged; 244 hold buffers; 24 diodes; routed wire 1.40 m; trunk check fails on 10 nets with Metal2 and Metal3 off the guides; 3 pins at 1.28 ns slew; placed database to GDS in 59 minutes on 8 threads
18_slice_first_signoff,2026-12-21,d07969c,vfe_slice,signoff,-0.426,-39.710,0.062,0,0,586144,first whole sign-off; FAIL on setup (247 endpoints; normalizer sum rippled) electrical (fanout 16 on a gated root; 3 slew pins) gatesim (reset edge in the bench) and record; DRC 0; LVS and IR (0.81 mV) pass
18_slice_first_signoff,2026-12-21,eedf615,vfe_slice,signoff,-0.504,-3.393,0.071,0,0,591886,second pass with prefix adder; RC x1.12 in repair; clock fanout clone; FAIL on setup only (9 endpoints in the exponent sum); IR 0.80 mV; 34.9 mW; trunk check 11 faults
19_top_first_route,2026-12-21,6ee4125,vfe_top,5_1_grt,-1.413,-183.669,,0,,443242,global route converges (0 overflow) with the clock rule lifted for it at 1253221; before that: slice pins under the abstract's blockage and a south strip of 45.36 um fixed; global route stopped after 50 rounds with overflow left (8998 with no round) from clock trunks with the clock rule across slices and banks; 2607 hold buffers; banks clocked up to 6.93 ns and slice pins at 2.44 ns
21_second_pass,2026-12-21,6e85f10,vfe_slice,signoff,-0.413,-15.770,0.057,0,0,589197,step decodes registered (my_amount path gone); outline frozen at 971.04 x 975.24; FAIL on setup (130 endpoints in normalizer divider mantissa and CORDIC) and 2 slew pins; four-state and scan shift pass; trunks 4 of 477; IR 0.83 mV; 33.7 mW
21_second_pass,2026-12-21,e29f2e2,vfe_top,4_cts,-0.071,-0.140,,,,412780,SRAM clock pins off the tree then tapped 0.8 ns early; clock gates retapped; buffers 300 um apart; 114 hold buffers (2607 in run 19)
21_second_pass,2026-12-21,b31ab6b,vfe_top,signoff,-0.368,-1.882,-0.245,0,,426007,first whole top sign-off; global route 16 min; routed clean; FAIL on setup (slice res_valid into result_data) hold (order RAM inputs) 131 slew pins clock slew 416 ps at typ one antenna IR 3.92% and levels; LVS pass; flat setup -0.476 and hold -0.217; trunks 36 of 263
21_second_pass,2026-12-21,ad438e7,vfe_top,signoff,-0.299,-1.069,-0.229,0,,426143,second build with TopMetal2 straps of 12 um and slew repaired again after hold repair; layout checks of sign-off only (no DRC or LVS); VDD IR 3.80% (was 3.92%) at the clock root buffers; 110 slew pins; clock slew 423 ps at typ
22_slice_one_lane_route,2026-12-21,919f49d,vfe_slice,5_1_grt,-0.317,-0.781,0.043,0,,420868,RTL 792e759 (one lane); 19394 logic cells with 2938 flops; outline frozen at 823.68 x 824.04 (58.1% placed); placement repaired to a 0.3 ns margin (+0.300 placed; -0.397 and 12 endpoints at global route without it); 10 endpoints miss: info_coh (coherence sum and compare) side sums (select fan-out and 20-bit add) norm_lead (source select and lead search); views from 3_place and 5_1_grt
23_solver_select_registers,2026-12-21,c6e376f,vfe_slice,5_1_grt,0.003,0.000,0.05,0,,400719,solver selects and gate enables from registers with low-bit copies under the fan-out limit; coherence sum registered; no nested gates (register latency 1.77 to 2.32 ns); 8d77340 gave -0.007 on 3 endpoints; 4 slew pins at 1.23 ns on side-select copies
24_one_lane_both_levels,2026-12-21,7bc53a7,vfe_slice,5_1_grt,0.000,0.000,0.051,0,,396900,RTL c6e376f; outline frozen again at 804.00 x 805.14 (core 783.84 x 782.46) from 356277 um2 placed at 58.1%; +0.299 placed; +0.044 after the tree; +0.023 worst slack at global route; no slew pin; 361 of 361 trunks on Metal4 and Metal5 in the guides; views from 5_1_grt
24_one_lane_both_levels,2026-12-21,8d0a603,vfe_top,5_1_grt,-0.384,-0.993,-0.03,0,,397970,run-21 floorplan scripts on the one-lane slice views and netlist; die 3429.60 x 2196.18 (1.56:1); own logic 19.3% of free rows; +0.009 placed; -0.370 after the tree; 3 endpoints at global route (u_cfg.tiles_count[31:29]); 7 slew pins (bank A_DIN 1.17 ns; order RAM A_CLK 1.09 ns); 16 of 236 trunks off Metal4 and Metal5 in the guides; drop estimate after the tree VDD 1.83% VSS 2.10% with run 21's slice power
25_top_outline_study,2026-12-21,1f28d2f,vfe_top,4_cts,-1.343,-10.648,,38598,,411201,quad arrangement (slices two by two with the north row MX; banks of C1 stacked west and of C2 east); die 3240.48 x 2090.34 (6.77 mm2; 1.55:1); own logic 36.4% of 962175 um2 free rows; -1.065 placed on u_cfg.tiles_count spread over 1.5 mm; crossbar +0.25 and bank read +0.21 placed; global route stopped after 19 extra rounds; overflow from a congestion-allowed route of 12 rounds (22103 over the slices; 2992 in the crossbar strip)
25_top_outline_study,2026-12-21,ea10ece,vfe_top,4_cts,-0.228,-0.540,-0.06,1473,,400516,quad with the order RAMs together at the west end; B-mode in the north strip; crossbar strip 200.34 and spines 101.76; die 3316.32 x 2207.52 (7.32 mm2; 1.50:1); own logic 23.2% of 1505301 um2 free rows; +0.029 placed; 73 bmode_out slew pins placed; hold after the tree; global route stopped after 21 extra rounds; overflow from a congestion-allowed route of 12 rounds (415 in the north strip; 654 over slice 3)
26_top_closure_at_global_route,2026-12-21,eadfc73,vfe_top,5_1_grt,-0.379,-0.977,-0.039,0,,397047,build A: macro grids 7.5 um off the macros north and south; placement and tree as run 24; drop estimate after the tree VDD 0.275% VSS 0.264% (run 24: 1.83% 2.10%); make check-rail-vias-top worst via-free stretch 37.8 um and the 10 um grid halo fails on 3 rails (857 um); 17 hold endpoints; 8 drv pins; 15 of 236 trunks off Metal4/Metal5
26_top_closure_at_global_route,2026-12-21,e03d454,vfe_top,5_1_grt,0.007,0.000,-0.03,0,,397871,build F: top bytes of u_cfg.tiles_count and parity_count clocked 0.6 ns after their leaf (useful skew); no failing setup endpoint (run 24: -0.384 on 3); -0.370 after the tree as run 24; hold -0.03 on 6 SRAM inputs; 4 slew pins (bank A_DIN 1.32 ns; order RAM 0 A_CLK 0.94 ns; xnor 1.48 ns); 13 of 255 trunks off Metal4/Metal5; drop estimate VDD 0.260% VSS 0.254%; row block between bank rows 1 and 2 did not converge at global route; taps kept on branch top-fix-taps (130c357)
27_both_levels_routed,2026-12-21,22785bc,vfe_slice,signoff,0.593,0.000,0.060,0,0,396905,SIGNOFF PASS (29 checks); routed at 7149d67 in 15 min plus one antenna round; ECO stage copied the database (nothing to repair); first ECO version had left 38 trunks open and 65 min-area markers; IR 0.079%; 23.85 mW; trunk check 441 faults (Metal2 and Metal3 jogs and runs)
27_both_levels_routed,2026-12-21,fd5f836,vfe_top,signoff,-0.247,-0.256,-0.078,0,,395701,first whole sign-off of the one-lane top: FAIL on setup (2 endpoints, crossbar into slice 0) hold (3, reorder pointers) 12 slew and 1 cap pins and clock slew 473 ps at typ; LVS routing IR (0.17%) pass; one ECO round (-0.697 to -0.247 ns); trunk check 307 faults
27_both_levels_routed,2026-12-21,fd5f836,vfe_top,5_3_eco,-0.014,,0.020,0,,,second ECO round by hand on the first round's output (340 nets); 12 electrical violations left; not signed off
27_both_levels_routed,2026-12-21,12af927,vfe_top,5_3_eco,-0.301,,-0.128,0,,,counters' useful skew (run 26) routed; one ECO round (622 nets); 21 electrical violations; not signed off
27_both_levels_routed,2026-12-21,fd5f836,vfe_top,5_3_eco,-0.015,,0.037,0,,,third ECO round by hand (251 nets); 11 electrical violations left (two clock leaves with 12 loads; six bank address pins at 0.60 to 0.62 ns; one B_DOUT at 70 fF; two data nets at 1.37 ns); not signed off
29_trunks_held_in_routing,2026-12-21,314d935,vfe_slice,6_final,0.671,0.000,0.018,,0,396900,trunks routed alone then held as special wires through the signal route; trunk check 0 faults (run 27: 441); hold 5 ps below the unheld route; ECO copied the database; not signed off
29_trunks_held_in_routing,2026-12-21,314d935,vfe_top,5_2_route,-0.165,-0.383,-0.125,,0,,copy of the top-close global route routed by hand at 4 threads; trunk check 4 faults (TopMetal1 hops at bank edges from the guides) against 342 unheld
29_trunks_held_in_routing,2026-12-21,314d935,vfe_top,6_final,-0.025,-0.025,0.032,,0,,same copy through three ECO rounds and the final stage by hand; every round held the trunks; trunk check 4 faults against 366 unheld; setup miss on the crossbar into slice 0; 2 electrical (order RAM 0 clock pins)
28_rebuilt_levels_and_top_clock,2026-12-21,78e948c,vfe_slice,signoff,0.593,0.000,0.060,0,0,396905,rebuilt from an empty build folder in 11.5 min at 8 threads; same figures as run 27; SIGNOFF PASS (28 checks) in 5.5 min
28_rebuilt_levels_and_top_clock,2026-12-21,78e948c,vfe_top,5_1_grt,-0.085,-0.258,-0.25,0,,,wire RC of Metal5 and TopMetal1 from the extraction; 10 slew and fanout pins (two nets with 16 and 9 antenna diodes)
28_rebuilt_levels_and_top_clock,2026-12-21,78e948c,vfe_top,signoff,0.070,0.000,0.051,0,0,411570,three ECO rounds; FAIL (24 checks pass, DRC 0): setup and hold pass; order RAM 0 B_CLK 0.664 ns; port skew 0.679 ns (scan head parity_count[31]); 11 clock pins over 150 ps at typical; LVS and levels on a slice GDS rewritten after its sign-off; slice clock pins 0.79 and 0.93 ns
28_rebuilt_levels_and_top_clock,2026-12-21,f743cfe,vfe_top,5_3_eco,0.051,0.000,0.035,0,,,slice clock spine and tap delay by distance; GRT -0.038 ns; 0 electrical after three ECO rounds; slice clock pins 0.061 ns; 14 clock pins over 150 ps at typical; not signed off
30_release_build,2026-12-22,c8294ee,vfe_slice,signoff,0.639,0.000,0.055,0,0,396900,make signoff from an empty build folder; SIGNOFF PASS (29 checks) and with --release (30); trunk check 0 faults
30_release_build,2026-12-22,c8294ee,vfe_top,5_2_route,0.011,,-0.02,0,,,global route +0.011 ns with no electrical violation; detailed route stopped on 3 shorts between a held trunk and the Metal4 track to slice 1's cfg_geom[118]
30_release_build,2026-12-22,2c740af,vfe_slice,signoff,0.639,0.000,0.055,0,0,396900,make signoff from an empty build folder again; same figures; SIGNOFF PASS (29) and with --release (30); trunk check 0 faults; LOCK PASS
30_release_build,2026-12-22,2c740af,vfe_top,signoff,0.171,0.000,0.060,0,0,411392,release 1.0; FAIL (28 checks pass): B_DOUT[18] at 64.88 fF; port skew 0.585 ns at a scan head; 9 clock pins over 150 ps at typical; die-area goal open; trunk check 0 faults; flat hold -0.054 ns on 7 fill inputs; 72 min at 8 threads
31_top_after_release,2026-12-22,0806cb4,vfe_top,signoff,0.134,0.000,0.052,0,0,415450,built at 3734508 on the release slice; SIGNOFF OPEN (29 checks pass; only the die-area goal open); branch-net registers split; no useful skew; ECO pin margin 5%; trunk check 1 fault (TopMetal1 hop); flat hold -0.066 ns on 6 port inputs
32_clean_rebuild_after_release,2026-12-22,d25ba14,vfe_top,5_2_route,,,,0,,,trunk stage left the block's layer range at Metal4 to Metal5 after the trunks' second global route; signal route stopped on DRT-0155
32_clean_rebuild_after_release,2026-12-22,214671b,vfe_slice,signoff,0.639,0.000,0.055,0,0,396900,make signoff from an empty build folder; identical to run 30; SIGNOFF PASS (29) and with --release (30); trunk check 0 faults on 361
32_clean_rebuild_after_release,2026-12-22,214671b,vfe_top,signoff,0.078,0.000,0.049,0,0,415418,SIGNOFF OPEN (30 pass; die-area goal open); trunk check 0 faults on 269; flat hold -0.010 ns at fill_valid; on the kit's fast library sign-off reads hold -0.003 ns; 85 min at 8 threads
33_release_build,2026-12-22,acbff57,vfe_slice,signoff,0.639,0.000,0.018,0,0,396900,make signoff from an empty build folder; kit's fast and typical libraries at sign-off; SIGNOFF PASS (29) and with --release (30); trunk check 0 faults on 361
33_release_build,2026-12-22,acbff57,vfe_top,signoff,0.078,0.000,0.033,0,0,415472,release 1.1; SIGNOFF OPEN (30 pass; only the die-area goal open); trunk check 0 faults on 269; flat setup +0.048 ns and hold +0.033 ns fast; drop of both levels 3.14 mV; 78 min at 8 threads
34_rebuild_and_make_reruns,2026-12-22,e2f610b,vfe_slice,signoff,0.639,0.000,0.018,0,0,396900,make signoff from an empty build folder on signoff 1.6d; identical to run 33; SIGNOFF PASS (29) and with --release (30); trunk check 0 faults on 361
34_rebuild_and_make_reruns,2026-12-22,e2f610b,vfe_top,signoff,0.078,0.000,0.033,0,0,415470,SIGNOFF OPEN (30 pass; only the die-area goal open); identical to run 33; trunk check 0 faults on 269; the slice's final stage ran again in eight later makes (cause fixed in c5c4549); 62 min at 8 threads
35_release_rebuild_and_measurements,2026-12-22,781138f,vfe_slice,signoff,0.639,0.000,0.018,0,0,396900,make signoff from an empty build folder on a new machine with the bench locked; identical to runs 33 and 34; SIGNOFF PASS (29) and with --release (30); placed area by unit: 356247 um2 of which flops 176097 and repair 33886 (2583 tie cells 18746)
35_release_rebuild_and_measurements,2026-12-22,781138f,vfe_top,signoff,0.078,0.000,0.033,0,0,415470,SIGNOFF OPEN (30 pass; only the die-area goal open); identical to runs 33 and 34; no stage ran twice; 76 min at 8 threads (slice layout 701 s top layout 1897 s top sign-off 1798 s); south strip busiest cut 449 nets (results 2 configuration 136 others 311); LOCK PASS
36_area_recovery_gate_1,2026-12-22,a58e7e0,vfe_slice,3_place,0.353,0.000,,,,339331,flop sharing (2507 flops) and byte-wide result port; own outline 784.80 x 790.02 um at 57.8%; gate 1 (at most 310000 um2 and 752 um) missed
36_area_recovery_gate_1,2026-12-22,5b04c7a,vfe_slice,3_place,0.209,0.000,,,,325509,with shared tie cells (1896 of 2361 removed); own outline 769.44 x 774.90 um at 57.8%; gate 1 missed by 15509 um2 and 23 um; main returned to the release 1.1 design (93b321f); top not rebuilt
36_area_recovery_gate_1,2026-12-22,a32d7cc,vfe_slice,3_place,0.335,0.000,,,,317883,with a one-entry result buffer (2434 flops) and tie tiles of 80 um; own outline 760.32 x 763.56 um at 58.0%; gate 1 missed by 7883 um2 and 12 um; area mapping on top 315272 um2 at +0.105 ns
37_release_1_2_layouts,2026-12-22,b173ea1,vfe_slice,signoff,0.716,0.000,0.047,0,0,360233,merged area-recovery RTL with 25 spare groups (4309 um2) and decap (7138 cells 80343 um2 at insertion and final); core 745.44 x 744.66 um at 58.1% placed; every sign-off check but the record passes
37_release_1_2_layouts,2026-12-23,3545752,vfe_top,5_2_route,-0.064,-0.103,,0,0,380815,3278.40 x 2116.80 um (6.94 mm2 1.55:1) with the south strip at 124.74 um; no overflow at global route; decap 37423 cells; antenna repair clears decap near listed pins (0 nets after 3 rounds); row-height spare candidates with 30 groups gave -1.10 ns and a fixed reset synchronizer -2.98 ns with overflow 41 and were reverted
38_release_1_2_build,2026-12-23,3545752,vfe_slice,signoff,0.716,0.000,0.047,0,0,360233,make signoff from a fresh clone; SIGNOFF PASS (29) and with --release (30); decap 7138 at insertion and final; spare reach 158 um; slice layout 933 s
38_release_1_2_build,2026-12-23,59de82b,vfe_top,6_final,0.042,0.000,0.032,0,,382434,ECO stopped on a port among the violators at 3545752 and the folder was taken up again at 59de82b; 55 bmode_out port slews up to 2.75 ns (second pass-through stage and port buffers placed at the west edge); decap 37423 at insertion 33888 final; strip busiest cut 369 nets; sign-off not finished when recorded
39_pass_through_placement_and_trunk_antennas,2026-12-23,d1976a4,vfe_top,5_1_grt,-2.385,-3.374,,0,,397081,pass-through stages moved beside their pins after global placement (768 cells): 10 slew violations at placement against 139; placement regions left the global placer's result unchanged; the trunk route stopped on 830 um of Metal4 at a leaf pin (ratio 229) at 7 threads and in a clean build at 819cac8 at 8 threads
39_pass_through_placement_and_trunk_antennas,2026-12-23,11df22f,vfe_top,5_3_eco,0.077,0.000,0.032,0,,,a diode on the trunk pin's track cleared the trunk in one round; ECO from -0.967 ns to +0.077 ns; one fanout violation left (nine loads with the repair diodes)
39_pass_through_placement_and_trunk_antennas,2026-12-23,9a3c437,vfe_top,5_3_eco,0.074,0.000,0.031,0,,,the track round removes the repair diodes of its trunk; ECO from -0.957 ns to +0.074 ns with no electrical violation
40_release_1_2_build,2026-12-23,9a3c437,vfe_slice,signoff,0.716,0.000,0.047,0,0,360233,make signoff from a fresh clone (98 min); SIGNOFF PASS (29) and with --release (30); byte for byte run 38's slice; decap 7138 at insertion and 7064 final
40_release_1_2_build,2026-12-23,9a3c437,vfe_top,signoff,0.074,0.000,0.031,0,0,398348,SIGNOFF FAIL on clocks: port skew 0.813 ns (vector output gate tapped 1.4 mm away and 0.74 ns late); 29 checks pass; die area open; electrical passes; flat crossing -0.068 ns; drop of both levels 2.43 and 2.67 mV; decap 36865 and 34465
40_release_1_2_build,2026-12-23,6f5d2c8,vfe_top,signoff (clocks slack electrical),0.046,0.000,0.033,0,,,iteration on branch tap-reaim: second aim of late clock taps; port skew 0.599 ns (vec_valid_reg); flat crossing -0.070 ns; not taken onto main
41_clock_wire_model_and_two_buffer_taps,2026-12-23,555fa5d,vfe_top,signoff (clocks slack electrical),0.055,0.000,0.033,0,,,iteration from run 40's placed top: routed clock wire estimate after the tree and two-buffer taps; port skew 0.325 ns; flat crossing -0.052 ns
41_clock_wire_model_and_two_buffer_taps,2026-12-23,0a1542f,vfe_top,signoff (clocks slack electrical),0.150,0.000,0.031,0,,,second iteration with selects 0.6 ns early; port skew 0.362 ns; flat crossing +0.004 ns; stage reports equal to run 42's
42_release_1_2_build,2026-12-23,0a1542f,vfe_slice,signoff,0.716,0.000,0.047,0,0,360233,make signoff from a fresh clone (94 min); SIGNOFF PASS (29) and with --release (30); byte for byte run 40's slice
42_release_1_2_build,2026-12-23,0a1542f,vfe_top,signoff,0.150,0.000,0.031,0,0,383029,release 1.2: SIGNOFF OPEN on the die-area goal alone (30 checks pass); port skew 0.362 ns; flat crossing +0.004 ns; drop of both levels 2.41 and 2.70 mV; decap 37555 and 35483
43_release_run_and_strict_antennas,2026-12-23,7eb69ce,vfe_top,signoff --release on run 42's build,0.150,0.000,0.031,0,0,383029,record passes with run 42's figures and only the die-area goal fails; excepted endpoints traced to a reset-net diode of run 40; strict antenna deck: 2 nets over (260 and 208 against 200)
44_release_1_2_rebuild,2026-12-23,5c743ca,vfe_slice,signoff,0.716,0.000,0.047,0,0,360233,make signoff from a fresh clone (103 min); GDS byte for byte run 42's; SIGNOFF PASS (29) and with --release (30)
44_release_1_2_rebuild,2026-12-23,5c743ca,vfe_top,signoff,0.150,0.000,0.031,0,0,383029,GDS byte for byte run 42's; SIGNOFF OPEN on the die-area goal; release run fails on goals alone; antenna step failed on a relative report path (fixed after)
45_release_1_2_on_a_new_machine,2026-12-23,eac0f65,vfe_slice,signoff,0.716,0.000,0.047,0,0,360233,make signoff from a fresh clone on a new machine (125 min); every figure equals run 42's; lock fails because the locked limits gained the ECO's file after eac0f65
45_release_1_2_on_a_new_machine,2026-12-23,eac0f65,vfe_top,signoff,0.150,0.000,0.031,0,0,383029,GDS checksums committed in eco/release_1_2.sha256; OPEN on the die area besides lock and levels (from the slice's lock); strict antenna 6 gates up to 260.3 as in run 43
46_release_1_3_eco,2026-12-23,c8026c2,vfe_top_eco1,signoff,0.142,0.000,0.031,0,0,383029,metal-only ECO on run 45's top; first mapping failed slew 1.289 ns on the NOR4 hop; final one SIGNOFF OPEN on the die area alone (31 pass); 0 cells changed; 7 spares; 21 nets rerouted; net12429 repaired and net12329 still 260.3
47_release_1_3_build,2026-12-24,c8026c2,vfe_top_eco1,signoff,0.142,0.000,0.031,0,0,383029,make signoff from a fresh clone (143 min); base GDS match eco/release_1_2.sha256; ECO GDS byte for byte run 46's; SIGNOFF OPEN on the die area alone; 29 passed 7 failed all listed misses
48_top_layout_core_load_clock_limit_models,2026-12-24,c389a5b,vfe_top,signoff,0.069,0.000,0.030,0,0,380752,not a release; crossings FAIL on the inverter after core_loaded (mended in f1282f8 and not laid out); port skew 0.308 ns; clock pins 0.520 ns top and 0.309 ns slice at the aged slow corner; flat crossing +0.036 ns; hand-off rst_core_n arc 0.125 ns (mended in f1282f8)
49_top_layout_load_request_long_trunks,2026-12-25,00d3b89,vfe_top,signoff,0.271,0.000,0.028,0,0,385809,not a release (built in the main folder); SIGNOFF OPEN on the die area alone with crossings passing; port skew 0.461 ns; clock pins 0.550 ns top and 0.309 ns slice at the aged slow corner; flat crossing setup +0.220 ns and hold +0.006 ns; strict antenna 8 gates up to 200.9; release run failed record on excepted_endpoints 2094 against 2090 (recorded in f04ea91)
50_release_1_4_build,2026-12-25,f04ea91,vfe_top,signoff,0.271,0.000,0.028,0,0,385809,release 1.4: make signoff from a fresh clone (115 min); both GDS equal to run 49's byte for byte; SIGNOFF OPEN on the die area alone; record passes; 29 passed 4 failed all listed misses
51_corner_views_and_planted_fault_output,2026-12-26,adb61a4,vfe_top,signoff,0.271,0.000,0.028,0,0,385809,not a release; make signoff from a fresh clone (157 min); both GDS equal to run 49's; SRAM views named once per corner; top power 138.706 mW (138.439 with the SRAMs defined twice); SIGNOFF OPEN on the die area alone; 31 passed 4 failed (listed misses)
