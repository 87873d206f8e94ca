name,figure,value
bicm,bench_mcells_per_s,452.8
bicm,cell_area_um2,3.66909e+06
bicm,core_area_um2,6.87457e+06
bicm,die_area_um2,6.98924e+06
bicm,excepted_endpoints,7040
bicm,exceptions,15
bicm,hold_slack_ns,0.037272
bicm,max_delays_ns,8
bicm,period_ns,8.772
bicm,power_mw,127.204
bicm,setup_slack_ns,0.670375
bicm,synth_cells,157031
bicm,timed_endpoints,187950
bicm,wire_length_um,1.14673e+07
