name,figure,value
bicm,bench_mcells_per_s,452.6
bicm,cell_area_um2,3.33173e+06
bicm,core_area_um2,6.87457e+06
bicm,die_area_um2,6.98924e+06
bicm,excepted_endpoints,6544
bicm,exceptions,15
bicm,hold_slack_ns,0.078795
bicm,max_delays_ns,8
bicm,period_ns,8.772
bicm,power_mw,85.4876
bicm,setup_slack_ns,0.584572
bicm,synth_cells,124982
bicm,timed_endpoints,180178
bicm,wire_length_um,1.00915e+07
