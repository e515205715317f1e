name,figure,value
cpa,bench_latency_cycles,359
cpa,bench_record_cycles,560
cpa,block_power_mw,60.9774
cpa,cell_area_um2,756457
cpa,core_area_um2,6.04828e+06
cpa,die_area_um2,6.15495e+06
cpa,die_aspect,1.4989
cpa,excepted_endpoints,804
cpa,exceptions,26
cpa,hold_slack_ns,0.077495
cpa,max_delays_ns,93.5
cpa,period_ns,12.5
cpa,power_mw,124.977
cpa,setup_slack_ns,0.430755
cpa,synth_cells,94198
cpa,timed_endpoints,51484
cpa,wire_length_um,3.67312e+06
