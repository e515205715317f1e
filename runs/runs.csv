run,stage,rtl,mode,wns_ns,tns_ns,failing_endpoints,hold_ns,overflow,drc,std_cell_area_um2,cells,notes
01_first_synthesis,synth,first full RTL,-,,,,,,,617386,96664,hierarchical; -noabc; ABC_AREA=1
02_first_placement,place,first full RTL,func,0.465,0.000,0,0.173,,,617386,96664,ideal clocks; ss_100C_1v60; no repair_timing
02_first_placement,place,first full RTL,shift,14.905,0.000,0,0.173,,,617386,96664,clk_test 40 ns
03_k3_placement,place,K = 3 with revised resampler and packer,func,-0.958,,85,0.173,,,585753,90555,worst path in u_resampler ring_head select
03_k3_placement,place,K = 3 with revised resampler and packer,shift,15.333,0.000,0,0.173,,,585753,90555,clk_test 40 ns
05_walk_queue_placement,place,resampler walk as a shift queue,func,1.489,0.000,0,0.173,,,594234,92761,ideal clocks; keep-out obstruction 2 um wider
05_walk_queue_placement,place,resampler walk as a shift queue,shift,15.174,0.000,0,0.173,,,594234,92761,clk_test 40 ns
04_clock_tree_1,cts,K = 3 with revised resampler and packer,func,0.073,0.000,0,-0.085,,,,,core insertion 5.45 to 7.73 ns at ss; reset tree 2.00 to 2.31 ns ss
04_clock_tree_1,cts,K = 3 with revised resampler and packer,shift,15.315,0.000,0,-5.306,,,,,370 hold misses between domain trees; 6 removal misses
04_clock_tree_3,cts,K = 3 with revised resampler and packer,func,0.075,0.000,0,0.060,,,,94321,gates at the root and balanced trees; core insertion 5.80 ns at ss
04_clock_tree_3,cts,K = 3 with revised resampler and packer,shift,15.240,0.000,0,-2.764,,,,94321,201 hold misses between domain trees
04_clock_tree_3,global_route,K = 3 with revised resampler and packer,func,-0.720,,63,0.058,144,,,101707,met2 55 met3 79 met4 10 at the SRAM pin rows; 31 antenna violations left; 949 slew misses
04_clock_tree_3,global_route,K = 3 with revised resampler and packer,shift,14.864,,0,-2.588,144,,,101707,166 hold misses between domain trees
06_own_clock_trees,place,full scan; macros at grid offset; 7.5 um row halo,func,1.676,0.000,0,0.173,,,594234,92761,ideal clocks; 7989 flops in 11 chains
06_own_clock_trees,place,full scan; macros at grid offset; 7.5 um row halo,shift,14.773,0.000,0,0.173,,,594234,92761,clk_test 40 ns
06_own_clock_trees,cts,bisection trees; repair in both modes,func,0.982,0.000,0,0.051,,,,,core insertion 4.40 ns at ss; reset tree 2.08 to 2.33 ns ss
06_own_clock_trees,cts,bisection trees; repair in both modes,shift,14.587,0.000,0,0.051,,,,,
06_own_clock_trees,global_route,trial on 2 um row halos,func,,,,,43,0,,,detailed route of the trial: 0 violations in 18 min on 8 threads; 85 antenna nets; database lost to a keep-out check error
06_own_clock_trees,global_route,bisection trees; repair in both modes,func,0.532,0.000,0,-0.105,0,,711796,102956,54 hold endpoints in u_line_fit; 73 slew misses; 30 antenna violations before detailed route
06_own_clock_trees,global_route,bisection trees; repair in both modes,shift,14.254,0.000,0,-0.105,0,,711796,102956,59 hold endpoints
07_first_signoff,route,bisection trees; repair in both modes,func,0.412,0.000,0,-0.068,0,0,,,47 hold endpoints on partial tree parasitics; 10 antenna nets left
07_first_signoff,eco,tree nets renamed,func,0.548,0.000,0,0.017,0,0,714640,,sign-off FAIL; setup and hold met in func
07_first_signoff,eco,tree nets renamed,shift,14.258,0.000,0,-0.097,0,0,714640,,12 shift hold endpoints at ff in sign-off; root gate rail short
08_release_rebuild,cts,leaves split by spread; test clock per mux; SRAM pin buffers,func,,,,,,,,,trial on run 07 placement; tt clock slew 118 ps worst at placement (310 ps in run 07)
08_release_rebuild,route,trial on run 07 placement,func,0.159,0.000,0,0.046,0,0,,,no slew or capacitance miss
08_release_rebuild,route,trial on run 07 placement,shift,14.467,0.000,0,-0.072,0,0,,,6 hold endpoints at ff between ADC and core trees
08_release_rebuild,global_route,make signoff from a clean clone at d8c32e4,func,-0.220,,1,0.105,0,,,,47 slew pins on host_root_clk
08_release_rebuild,route,make signoff from a clean clone at d8c32e4,func,-0.075,,1,0.070,0,0,,,m_axis_tready through four hold cells
08_release_rebuild,route,make signoff from a clean clone at d8c32e4,shift,14.516,,0,-0.043,0,0,,,2 hold endpoints at ff
08_release_rebuild,signoff,make signoff from a clean clone at d8c32e4,func,-0.213,,1,0.073,0,0,734199,105063,sign-off FAIL; DRC 0 LVS clean; 1 antenna net; 142.02 mW
08_release_rebuild,signoff,make signoff from a clean clone at d8c32e4,shift,14.397,,0,-0.003,0,0,734199,105063,1 hold endpoint at ff
08_release_rebuild,global_route,trial: mux-fed registers beside their mux,func,0.571,0.000,0,0.107,0,,,,no slew or capacitance miss
08_release_rebuild,global_route,trial: mux-fed registers beside their mux,shift,14.624,0.000,0,0.001,0,,,,
08_release_rebuild,route,trial: mux-fed registers beside their mux,func,0.728,0.000,0,0.070,0,0,,,48 scan-enable slew pins in u_bank_etalon_0
08_release_rebuild,route,trial: mux-fed registers beside their mux,shift,14.489,0.000,0,0.001,0,0,,,
09_closure_rebuild,cts,trial D on run 08 placement: buf_16 trees and mux2_8 roots,func,,,,,,,,,free tree latest 4.389 ns estimated
09_closure_rebuild,global_route,make signoff from a clean clone at 8e12664,func,0.284,0.000,0,0.102,0,,,,
09_closure_rebuild,global_route,make signoff from a clean clone at 8e12664,shift,14.349,0.000,0,0.038,0,,,,
09_closure_rebuild,route,make signoff from a clean clone at 8e12664,func,0.800,0.000,0,0.078,0,0,,,
09_closure_rebuild,route,make signoff from a clean clone at 8e12664,shift,14.225,0.000,0,-0.093,0,0,,,36 hold endpoints at host stream outputs
09_closure_rebuild,signoff,make signoff from a clean clone at 8e12664,func,0.542,,0,0.063,0,0,740282,105157,
09_closure_rebuild,signoff,make signoff from a clean clone at 8e12664,shift,14.153,,0,-0.185,0,0,740282,105157,34 output hold endpoints and 3 register hold endpoints at worst corner
10_release,signoff,make signoff on the release commit 5bf0979,func,0.542,,0,0.063,0,0,740282,105157,SIGNOFF OPEN; equal to run 09
10_release,signoff,make signoff on the release commit 5bf0979,shift,14.153,,0,-0.185,0,0,740282,105157,SIGNOFF OPEN; equal to run 09
11_eco_closure,eco,ECO with the flow of 6d4f03c on run 10's routed database,shift,14.225,,0,0.045,0,0,,,54 hold buffers; route stopped on 2 pins without access and passed with their 12 nets released; stage report on eco.spef
11_eco_closure,signoff,make signoff on a clean clone of 6d4f03c,func,0.542,,0,0.063,0,0,740823,105211,SIGNOFF PASS (29 passed)
11_eco_closure,signoff,make signoff on a clean clone of 6d4f03c,shift,14.153,,0,0.059,0,0,740823,105211,SIGNOFF PASS; clock report fails on clk_core only
11_eco_closure,release,signoff run --release on the files of 6d4f03c,-,0.542,,0,0.059,0,0,740823,105211,SIGNOFF PASS (30 passed); record check passed
12_core_tree,cts,trial F2 of the core tree on the v1.1 placement,func,,,,,,,,,placement estimates: clk_core 3.382 ns func and 3.506 ns shift; skew 0.204 ns; 14 trials in runs/12_core_tree.rst
12_core_tree,global_route,first build at d2183e4,func,0.548,,0,0.107,0,,,,clk_core 3.616 ns in shift at global route; stopped in detailed route
12_core_tree,global_route,second build at c7032f5,func,0.605,,0,0.117,0,,,,every clock limit met (3.494 ns shift); stopped in detailed route for margin
12_core_tree,global_route,third build at ead8ad7,func,0.721,,0,0.113,0,,,,clk_core 3.258 ns func and 3.352 ns shift; skew 0.432 ns; 189 hold buffers at the clock-tree stage
12_core_tree,global_route,third build at ead8ad7,shift,14.326,,0,0.113,0,,,,
12_core_tree,signoff,make signoff at a883a3b (placement kept by signature),func,0.365,,0,0.111,0,0,749227,109974,SIGNOFF FAIL: clock slew 201 ps at tt (413 pins) and 22 diode pins at 1.518 ns; clock report passed; stop report failed on gate-copy names
12_core_tree,signoff,make signoff at c2f0837 (placement kept by signature),func,0.408,,0,0.109,0,0,750861,109973,SIGNOFF FAIL (28 passed): electrical slew 1.556 ns on 22 diode pins of axis_wdata[29]; clock report and every project check passed
12_core_tree,signoff,make signoff at c2f0837 (placement kept by signature),shift,14.055,,0,0.013,0,0,750861,109973,clk_core 3.370 ns in shift against 3.5 ns
13_kit_extraction,eco,ECO at f7f131e on run 12's route (kit's extraction per corner),func,0.406,,0,0.078,,,,,five tree buffers split; clk_core 3.380 ns func and 3.430 ns shift on the kit's rules; axis_wdata[29] still 1.55 ns
13_kit_extraction,signoff,make signoff at f7f131e (route of run 12 kept by signature),func,0.406,,0,0.090,0,0,751730,110016,SIGNOFF OPEN (28 passed): the same 22 diode pins at 1.55 ns; every project check passed
13_kit_extraction,eco,ECO at 120eb24 (four nets near the slew limit buffered),func,0.414,,0,0.077,,,,,stage report on max rules at both corners; no slew miss; clk_core 3.379 ns func and 3.428 ns shift; 14 hold buffers
13_kit_extraction,signoff,make signoff at 120eb24,func,0.413,,0,0.089,0,0,751830,110016,SIGNOFF FAIL (28 passed): only the two pending slew rows with nothing under them; every project check passed
13_kit_extraction,signoff,make signoff at 42c9984 (pending rows removed),func,0.413,,0,0.089,0,0,751830,110016,SIGNOFF PASS (29 passed); every project check passed; clk_core 3.379/3.428 ns; skew 0.455 ns
13_kit_extraction,release,signoff run --release at 23a29cd on the files of make signoff at 42c9984,func,0.413,,0,0.089,0,0,751830,110016,SIGNOFF PASS (30 passed); record 18 items; mutants 26 of 30 and 18 of 20
14_one_chain,global_route,trial on run 13's placement at c0fbbda and b189ed6,func,0.986,,0,0.115,0,,,,clk_core 3.121 ns func and 3.229 ns shift on global-route parasitics; 11 root gates and 44 first-level buffers
14_one_chain,place,make signoff at ab542a7 from an empty build folder (8 threads),func,1.488,0.000,0,0.022,,,741393,94171,placement repeated the trial's byte for byte at global route
14_one_chain,cts,make signoff at ab542a7 from an empty build folder (8 threads),func,1.117,0.000,0,0.067,,,,,189 hold buffers; first-level slew 0.419 ns on placement estimates
14_one_chain,global_route,make signoff at ab542a7 from an empty build folder (8 threads),func,0.986,,0,0.115,0,,,,26 hold buffers; slew margin 35%
14_one_chain,route,make signoff at ab542a7 from an empty build folder (8 threads),func,0.687,,0,0.106,0,0,,,kit's extraction per corner; clk_core 3.395 ns shift before the ECO; antenna rounds 43 and 1 nets
14_one_chain,route,make signoff at ab542a7 from an empty build folder (8 threads),shift,14.276,,0,0.004,0,0,,,
14_one_chain,eco,make signoff at ab542a7 from an empty build folder (8 threads),func,0.719,,0,0.096,0,0,,,no tree split and no near-limit net; 50 leaves resized and 71 gate copies split; 5 hold buffers; one route session without DRT-1231
14_one_chain,eco,make signoff at ab542a7 from an empty build folder (8 threads),shift,14.194,,0,0.050,0,0,,,
14_one_chain,signoff,make signoff at ab542a7 from an empty build folder (8 threads),func,0.718,,0,0.097,0,0,740788,105534,SIGNOFF PASS (29 passed); every project check passed; clk_core 3.306/3.393 ns; skew 0.477 ns
14_one_chain,signoff,make signoff at ab542a7 from an empty build folder (8 threads),shift,14.194,,0,0.051,0,0,740788,105534,
14_one_chain,release,signoff run --release at c907416 on the files of make signoff at ab542a7,func,0.718,,0,0.097,0,0,740788,105534,SIGNOFF PASS (30 passed); record 18 items; mutants 26 of 30 and 18 of 20
15_sram_clock_gates,signoff,make signoff at a25066f from an empty build folder (8 threads),func,0.347,,0,0.098,0,0,740072,105056,SIGNOFF PASS (29 passed); every project check passed; clk_core 3.291/3.454 ns (0.046 ns in shift; floor of 0.1 ns missed); power 124.31 mW; not released
15_sram_clock_gates,signoff,make signoff at a25066f from an empty build folder (8 threads),shift,14.044,,0,0.044,0,0,740072,105056,
16_clock_trunks,signoff,make signoff at db9ad6f from an empty build folder (8 threads),func,0.203,,0,0.103,0,0,739490,104925,SIGNOFF PASS (29 passed); every project check passed; clk_core 3.230/3.366 ns; skew 0.479 ns; power 124.25 mW (block 60.25 mW)
16_clock_trunks,signoff,make signoff at db9ad6f from an empty build folder (8 threads),shift,14.177,,0,0.043,0,0,739490,104925,
16_clock_trunks,release,signoff run --release at 83f47b0 on the files of make signoff at db9ad6f,func,0.203,,0,0.103,0,0,739490,104925,SIGNOFF PASS (30 passed); record 19 items; mutants 27 of 30 and 18 of 20
17_clock_stage,global_route,trial E from run 16's placed database with the flow of 0c8c4b6 (8 threads),func,0.679,,0,0.113,0,,,,clk_core 3.261/3.382 ns and 0.534 ns skew at global route; block power 60.65 mW on global-route parasitics
17_clock_stage,signoff,make signoff at 0c8c4b6 from an empty build folder (8 threads),func,0.230,,0,0.109,0,0,739983,105363,SIGNOFF PASS (29 passed); every project check passed; clk_core 3.354/3.431 ns (0.069 ns in shift; floor of 0.1 ns missed); skew 0.484 ns; power 123.53 mW (block 59.53 mW); ECO clock steps 1 tree split 5 resized 1 split; not released
17_clock_stage,signoff,make signoff at 0c8c4b6 from an empty build folder (8 threads),shift,14.052,,0,0.076,0,0,739983,105363,
18_clock_layers,global_route,trial L from run 17's clock-tree database with the flow of 57d4425 (8 threads),func,0.696,,0,0.109,0,,,,clk_core 3.245/3.363 ns and 0.513 ns skew at global route; clock routes lifted on 16/13/5 nets
18_clock_layers,final,trial L from run 17's clock-tree database with the flow of 57d4425 (8 threads),func,0.256,,0,0.106,,,,,five antenna rounds (62/4/1/3/16 nets) left 19 nets; latest shift core sink 3.423 ns (u_bank_etalon_0 port-0 gate); core mux 0.063 ns later with the lifted clk_test trunk
18_clock_layers,final,trial L from run 17's clock-tree database with the flow of 57d4425 (8 threads),shift,14.145,,0,-0.024,,,,,2 shift hold misses at ff before the ECO
18_clock_layers,eco,trial L from run 17's clock-tree database with the flow of 57d4425 (8 threads),func,,,,,,,,,stopped on its antenna check: u_bank_etalon_1/u_macro/addr0[8] over the rule after two rounds of one diode each at the macro's corner
18_clock_layers,global_route,make signoff at 45aaa21 from an empty build folder (8 threads),func,0.679,,0,0.110,0,,,,clock routes lifted on 14/11/2 distribution nets; trunks left as routed
18_clock_layers,final,make signoff at 45aaa21 from an empty build folder (8 threads),func,0.241,,0,0.111,,0,,,five antenna rounds (61/11/2/5/7 nets) left 14 nets; latest shift core sink 3.466 ns (u_bank_etalon_0 port-0 gate; floor of 0.1 ns missed); test trunk load 0.253 pF against run 17's 0.202 pF; chain stopped in the ECO
18_clock_layers,final,make signoff at 45aaa21 from an empty build folder (8 threads),shift,14.082,,0,-0.029,,0,,,2 shift hold misses at ff before the ECO
18_clock_layers,global_route,trial N from run 18's clock-tree database: trunks at double width and spacing (8 threads),func,0.178,,0,0.114,170,,,,170 overflows; core tree 2.358 ns from the mux; latest shift core sink 3.431 ns at global route; stopped before the detailed route
18_clock_layers,global_route,trial S from run 18's clock-tree database: trunks at double spacing (8 threads),func,0.175,,0,0.114,167,,,,no overflow on the first full route; 167 (162 on met4) on the second; stopped before the detailed route
18_clock_layers,global_route,trial S0: trial S without the clock-route lift (8 threads),func,,,,,167,,,,the same overflows as trial S; stopped during the global-route repairs
19_core_mux,global_route,trial A from run 18's placed database with the flow of 83f5ab4 (8 threads),func,0.604,,0,0.116,0,,,,core mux at its ports; clk_core 3.027/3.139 ns and 0.420 ns skew at global route (run 18: 3.242/3.356 and 0.514)
19_core_mux,final,trial A from run 18's placed database with the flow of 83f5ab4 (8 threads),func,0.163,,0,0.105,,0,,,two antenna rounds (72/2 nets) left none; latest shift core sink 3.290 ns
19_core_mux,eco,trial A from run 18's placed database with the flow of 83f5ab4 (6 threads),func,,,,,,,,,no func endpoint under 0.4 ns at ss; latest shift core sink 3.296 ns; antenna check passed
19_core_mux,global_route,make signoff at 83f5ab4 from an empty build folder (8 threads),func,0.604,,0,0.116,0,,,,4 second-level buffers split; 44 hold buffers
19_core_mux,final,make signoff at 83f5ab4 from an empty build folder (8 threads),func,0.163,,0,0.105,,0,,,two antenna rounds (72/2 nets) left none
19_core_mux,signoff,make signoff at 83f5ab4 from an empty build folder (8 threads),func,0.413,,0,0.104,0,0,737227,104326,SIGNOFF PASS (29 passed); every project check passed; clk_core 3.194/3.296 ns; skew 0.482 ns; block power 59.59 mW; ECO clock steps 1/3/2
19_core_mux,signoff,make signoff at 83f5ab4 from an empty build folder (8 threads),shift,14.144,,0,0.058,0,0,737227,104326,
20_flow_rules,place,trial P1 on run 19's pdn database: synthesis buffers removed ahead of global placement (8 threads),func,1.461,0.000,0,0.005,,,,,432 s against 852 s for run 19's placement in trial P0 beside other jobs; shift 15.004 ns
20_flow_rules,global_route,trial B from run 19's placed database: one level-2 driver a leaf behind a macro; mid-span trunk repeater; fitted RC; leaf target 0.19 ns (4 threads),func,0.615,,0,0.114,0,,,,latest shift core sink 3.554 ns and 0.610 ns skew at global route; 238 leaves mended; repeater cost 0.25 ns at the root gate copies
20_flow_rules,global_route,trial E from run 19's placed database: leaves behind a macro on a second driver; fitted RC; targets 0.47/0.37 ns (4 threads),func,0.620,,0,0.115,0,,,,latest shift core sink 3.341 ns and 0.504 ns skew; core_tree_2_160 at 0.500 ns after one split
20_flow_rules,global_route,trial F: trial E with one driver per 200 um of the leaves behind (4 threads),func,0.635,,0,0.118,0,,,,latest shift core sink 3.350 ns and 0.495 ns skew; core_tree_2_3 0.548 ns and core_tree_2_59 0.486 ns after one split
20_flow_rules,global_route,trial G from run 19's clock-tree database: fitted RC; targets 0.47/0.37 ns; one round (4 threads),func,0.587,,0,0.114,0,,,,latest shift core sink 3.223 ns and 0.397 ns skew; core_tree_2_56 at 0.413 ns after one split; 401 s
20_flow_rules,global_route,trial H: trial G with a second round for level-2 halves (4 threads),func,0.587,,0,0.114,0,,,,5 then 3 level-2 drivers split; none over 0.37 ns; latest shift core sink 3.233 ns and 0.407 ns skew; 479 s
20_flow_rules,eco,trial L2: the ECO's route step with the SRAM-pin buffer on trial L's eco_placed database (3 threads),func,,,,,,0,,,eco_antenna_buffer_0 on u_bank_etalon_1/u_macro/addr0[8]; 0 antenna nets; pin setup 7.708 to 7.300 ns at ss
20_flow_rules,eco,trial 19E: the same on run 19's eco_placed database (3 threads),func,,,,,,0,,,no pin over the rule; DEF byte for byte equal to run 19's
20_flow_rules,place,make signoff at 7bfb11a from an empty build folder (8 threads),func,1.495,0.000,0,0.005,,,,,425 s; core mux at its ports from the floorplan; synthesis buffers removed ahead of global placement; shift 14.843 ns
20_flow_rules,global_route,make signoff at 7bfb11a from an empty build folder (8 threads),func,0.535,,0,0.113,0,,,,fitted layer RC; 3 then 4 level-2 drivers split in two rounds; trunk 952.2 um of met4 guide on a 961.6 um rise; latest shift core sink 3.261 ns; 27 hold buffers; 510 s
20_flow_rules,final,make signoff at 7bfb11a from an empty build folder (8 threads),func,0.588,,0,0.102,,0,,,three antenna rounds (68/5/1 nets) left none; latest shift core sink 3.268 ns and 0.536 ns skew
20_flow_rules,signoff,make signoff at 7bfb11a from an empty build folder (8 threads),func,0.590,,0,0.099,0,0,738037,,SIGNOFF PASS (29 passed); every project check passed; clk_core 3.166/3.268 ns; skew 0.529 ns; block power 59.11 mW; ECO clock steps 0/2/4; no ECO setup or hold repair
20_flow_rules,signoff,make signoff at 7bfb11a from an empty build folder (8 threads),shift,14.008,,0,0.066,0,0,738037,,
21_reset_crossings,place,make signoff at c510dab from an empty build folder (8 threads),func,1.348,,0,0.003,,,,,reset mends and the stage-2 hold release in the RTL; 8152 scan flops
21_reset_crossings,global_route,make signoff at d0550c6 in the same build folder from the clock-tree stage (8 threads),func,0.572,,0,0.113,0,,,,five tree buffers split in two rounds; trunk 963.9 um with a 959.1 um met4 guide
21_reset_crossings,final,make signoff at d0550c6 (8 threads),func,0.350,,0,0.108,,0,,,detailed route converged to 0 violations; four data pins over the slew limit left to the ECO
21_reset_crossings,signoff,make signoff at 7517c6d from the ECO stages (8 threads),func,0.511,,0,0.107,0,0,746913,,SIGNOFF PASS (29 passed); every project check passed; clk_core 3.183/3.286 ns; skew 0.496 ns; block power 60.60 mW; ECO split one balance cell and five leaves and resized two
21_reset_crossings,signoff,make signoff at 7517c6d from the ECO stages (8 threads),shift,14.311,,0,0.052,0,0,746913,,
22_split_words,place,make signoff at ead9c29 in a build folder that started empty at 0bb1943 (8 threads),func,1.323,,0,0.013,,,,,whole words at one-sided resets in the RTL; 8189 scan flops
22_split_words,global_route,make signoff at ead9c29 in the same build folder (8 threads),func,0.642,,0,0.111,0,,,,eight tree buffers split in two rounds
22_split_words,final,make signoff at ead9c29 (8 threads),func,0.439,,0,0.095,,0,,,detailed route converged to 0 violations; antenna repair left 14 nets after five rounds
22_split_words,signoff,make signoff at 1656ddb from the ECO stages (8 threads),func,0.431,,0,0.096,0,0,756457,,SIGNOFF FAIL (28 passed; failed: goals; power_mw 124.98 against 124.75); every project check passed; clk_core 3.197/3.301 ns; skew 0.497 ns; block power 60.98 mW; ECO split one balance cell and nine leaves and resized four
22_split_words,signoff,make signoff at 1656ddb from the ECO stages (8 threads),shift,14.223,,0,0.077,0,0,756457,,
23_abort_word,place,make signoff at c388258 in a build folder that started empty (8 threads),func,1.238,,0,0.020,,,,,ADC reset closed in the ADC FIFO and paused level carried with its pointer in the RTL; 8194 scan flops
23_abort_word,global_route,make signoff at c388258 in the same build folder (8 threads),func,0.612,,0,0.117,0,,,,five tree buffers split in two rounds
23_abort_word,final,make signoff at c388258 (8 threads),func,0.369,,0,0.107,,0,,,detailed route converged to 0 violations; antenna repair left 14 nets after five rounds
23_abort_word,signoff,make signoff at c388258 (8 threads),func,0.468,,0,0.103,0,0,750953,,SIGNOFF PASS (29 passed); every project check passed; clk_core 3.126/3.226 ns; skew 0.429 ns; block power 60.04 mW; ECO split one tree buffer and one balance cell and four leaves and resized five
23_abort_word,signoff,make signoff at c388258 (8 threads),shift,14.178,,0,0.093,0,0,750953,,
24_interface_codes,place,make signoff at 4b27271 in a build folder that started empty (8 threads),func,1.238,,0,0.020,,,,,RTL and flow of run 23; bench with interface codes of its own after the chain's commit; 8194 scan flops
24_interface_codes,global_route,make signoff at 4b27271 in the same build folder (8 threads),func,0.612,,0,0.117,0,,,,"five tree buffers split in two rounds, as in run 23"
24_interface_codes,final,make signoff at 4b27271 (8 threads),func,0.369,,0,0.107,,0,,,"detailed route converged to 0 violations; antenna repair left 14 nets, as in run 23"
24_interface_codes,signoff,make signoff at 4b27271 (8 threads),func,0.468,,0,0.103,0,0,750953,,SIGNOFF PASS (29 passed); every figure equal to run 23; runs/signoff.csv unchanged
24_interface_codes,signoff,make signoff at 4b27271 (8 threads),shift,14.178,,0,0.093,0,0,750953,,
