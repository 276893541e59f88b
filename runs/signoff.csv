name,figure,value
torne_sas,bench_cycles_per_head,512
torne_sas,cell_area_um2,15736.2
torne_sas,core_area_um2,36418.6
torne_sas,die_area_um2,38727.3
torne_sas,excepted_endpoints,704
torne_sas,exceptions,20
torne_sas,hold_slack_ns,0.002533
torne_sas,max_delays_ns,0.889
torne_sas,period_ns,0.889
torne_sas,power_mw,81.8876
torne_sas,setup_slack_ns,0.002058
torne_sas,synth_cells,93304
torne_sas,timed_endpoints,75982
torne_sas,wire_length_um,739761
torne_sas_eco1,bench_cycles_per_head,512
torne_sas_eco1,cell_area_um2,15687.5
torne_sas_eco1,core_area_um2,36418.6
torne_sas_eco1,die_area_um2,38727.3
torne_sas_eco1,excepted_endpoints,704
torne_sas_eco1,exceptions,20
torne_sas_eco1,hold_slack_ns,0.001918
torne_sas_eco1,max_delays_ns,0.889
torne_sas_eco1,period_ns,0.889
torne_sas_eco1,power_mw,80.8974
torne_sas_eco1,setup_slack_ns,0.000237
torne_sas_eco1,synth_cells,93174
torne_sas_eco1,timed_endpoints,75986
torne_sas_eco1,wire_length_um,694226
