name,figure,value
bicm,bench_mcells_per_s,452.6
bicm,cell_area_um2,3.43099e+06
bicm,core_area_um2,6.87457e+06
bicm,die_area_um2,6.98924e+06
bicm,excepted_endpoints,6702
bicm,exceptions,15
bicm,hold_slack_ns,0.066608
bicm,max_delays_ns,8
bicm,period_ns,8.772
bicm,power_mw,86.1917
bicm,setup_slack_ns,0.794195
bicm,synth_cells,129227
bicm,timed_endpoints,183192
bicm,wire_length_um,1.07732e+07
bicm_eco1,bench_mcells_per_s,452.6
bicm_eco1,cell_area_um2,3.30116e+06
bicm_eco1,core_area_um2,6.87457e+06
bicm_eco1,die_area_um2,6.98924e+06
bicm_eco1,excepted_endpoints,6504
bicm_eco1,exceptions,15
bicm_eco1,hold_slack_ns,0.050689
bicm_eco1,max_delays_ns,8
bicm_eco1,period_ns,8.772
bicm_eco1,power_mw,84.1897
bicm_eco1,setup_slack_ns,0.739643
bicm_eco1,synth_cells,125010
bicm_eco1,timed_endpoints,180138
bicm_eco1,wire_length_um,1.02742e+07
bicm_eco2,bench_mcells_per_s,452.6
bicm_eco2,cell_area_um2,3.36013e+06
bicm_eco2,core_area_um2,6.87457e+06
bicm_eco2,die_area_um2,6.98924e+06
bicm_eco2,excepted_endpoints,6506
bicm_eco2,exceptions,15
bicm_eco2,hold_slack_ns,0.114676
bicm_eco2,max_delays_ns,8
bicm_eco2,period_ns,8.772
bicm_eco2,power_mw,85.9958
bicm_eco2,setup_slack_ns,0.783606
bicm_eco2,synth_cells,125018
bicm_eco2,timed_endpoints,180160
bicm_eco2,wire_length_um,1.07603e+07
