run,stage,rtl,mode,wns_ns,tns_ns,failing_endpoints,hold_ns,overflow,drc,std_cell_area_um2,cells,notes
01_first_synthesis,synth,first full RTL,-,,,,,,,617386,96664,hierarchical; -noabc; ABC_AREA=1
02_first_placement,place,first full RTL,func,0.465,0.000,0,0.173,,,617386,96664,ideal clocks; ss_100C_1v60; no repair_timing
02_first_placement,place,first full RTL,shift,14.905,0.000,0,0.173,,,617386,96664,clk_test 40 ns
03_k3_placement,place,K = 3 with revised resampler and packer,func,-0.958,,85,0.173,,,585753,90555,worst path in u_resampler ring_head select
03_k3_placement,place,K = 3 with revised resampler and packer,shift,15.333,0.000,0,0.173,,,585753,90555,clk_test 40 ns
05_walk_queue_placement,place,resampler walk as a shift queue,func,1.489,0.000,0,0.173,,,594234,92761,ideal clocks; keep-out obstruction 2 um wider
05_walk_queue_placement,place,resampler walk as a shift queue,shift,15.174,0.000,0,0.173,,,594234,92761,clk_test 40 ns
