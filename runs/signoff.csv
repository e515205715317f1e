name,figure,value
cpa,bench_latency_cycles,359
cpa,bench_record_cycles,533
cpa,block_power_mw,59.1109
cpa,cell_area_um2,738037
cpa,core_area_um2,6.04828e+06
cpa,die_area_um2,6.15495e+06
cpa,die_aspect,1.4989
cpa,excepted_endpoints,874
cpa,exceptions,26
cpa,hold_slack_ns,0.065632
cpa,max_delays_ns,93.5
cpa,period_ns,12.5
cpa,power_mw,123.111
cpa,setup_slack_ns,0.590454
cpa,synth_cells,92808
cpa,timed_endpoints,50358
cpa,wire_length_um,3.62871e+06
