run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,util_pct,note
r03,2026-12-23,e88701a,place,-1.611,-14.357,-0.525,,,3468804,91,slow corner with ideal clocks; scan flops and 32 chains; worst paths are table SRAM reads before the early SRAM clock; fast WNS 2.904 hold -0.219
r03,2026-12-23,e88701a,cts,0.481,0.000,0.079,,,3517873,92,slow WNS and TNS; hold is the worse of slow 0.214 and fast 0.079; 860 hold buffers; SRAM clocks built 0.92 to 1.05 ns early at slow
r03,2026-12-23,e88701a,grt,-3.817,-544.297,-0.464,4854,,3535287,92,slow corner with global-route parasitics after the flow's repair; overflow in tracks over the adjusted capacity (5242 gcell-edge units in the final report); detailed routing not started
