name,figure,value
cpa,bench_latency_cycles,359
cpa,bench_record_cycles,560
cpa,block_power_mw,60.0381
cpa,cell_area_um2,750953
cpa,core_area_um2,6.04828e+06
cpa,die_area_um2,6.15495e+06
cpa,die_aspect,1.4989
cpa,excepted_endpoints,802
cpa,exceptions,26
cpa,hold_slack_ns,0.092676
cpa,max_delays_ns,93.5
cpa,period_ns,12.5
cpa,power_mw,124.038
cpa,setup_slack_ns,0.467897
cpa,synth_cells,94064
cpa,timed_endpoints,51466
cpa,wire_length_um,3.63465e+06
