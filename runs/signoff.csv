name,figure,value
torne_sas,bench_cycles_per_head,512
torne_sas,cell_area_um2,15668.8
torne_sas,core_area_um2,36418.6
torne_sas,die_area_um2,38727.3
torne_sas,excepted_endpoints,704
torne_sas,exceptions,20
torne_sas,hold_slack_ns,0.001155
torne_sas,max_delays_ns,0.889
torne_sas,period_ns,0.889
torne_sas,power_mw,80.8604
torne_sas,setup_slack_ns,0.002092
torne_sas,synth_cells,92077
torne_sas,timed_endpoints,75986
torne_sas,wire_length_um,692148
