name,figure,value
vcb,bench_cycles_per_row,53.3333
vcb,bench_engines,3
vcb,cell_area_um2,8683.37
vcb,core_area_um2,32302.7
vcb,die_area_um2,33087.1
vcb,engine_cycles_per_row,160
vcb,excepted_endpoints,82
vcb,exceptions,12
vcb,hold_slack_ns,0.00556
vcb,max_delays_ns,10.888
vcb,period_ns,0.888
vcb,power_mw,66.2146
vcb,setup_slack_ns,0.000833
vcb,synth_cells,46293
vcb,timed_endpoints,24159
vcb,wire_length_um,534370
