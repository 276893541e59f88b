run,stage,mac_lanes,cells,flops,clock_gates,cell_area_um2,core_um,utilization_pct,wns_ps,tns_ps,hold_wns_ps,overflow,drc,note
synth_1,synthesis,16,113512,18358,101,14216,,,,,,,,first full RTL; -noabc with the delay-mapping ABC script; 7349 buffers and 15949 inverters; Vt L 22% SL 35% R 43%
synth_2,synthesis,16,95758,18362,,12873,,,,,,,,comparison only: stock ABC speed script without -noabc on the same RTL; not used
place_1,legal placement,16,117244,18717,77,16128,241.97 x 172.80,55.85,0.0,0.0,0.0,0,not run,worst setup slack +53.8 ps at SS with ideal clocks; hold with ideal clocks; global route usage 22.3%
