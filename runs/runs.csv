run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,util_pct,note
r03,2026-12-23,e88701a,place,-1.611,-14.357,-0.525,,,3468804,91,slow corner with ideal clocks; scan flops and 32 chains; worst paths are table SRAM reads before the early SRAM clock; fast WNS 2.904 hold -0.219
r03,2026-12-23,e88701a,cts,0.481,0.000,0.079,,,3517873,92,slow WNS and TNS; hold is the worse of slow 0.214 and fast 0.079; 860 hold buffers; SRAM clocks built 0.92 to 1.05 ns early at slow
r03,2026-12-23,e88701a,grt,-3.817,-544.297,-0.464,4854,,3535287,92,slow corner with global-route parasitics after the flow's repair; overflow in tracks over the adjusted capacity (5242 gcell-edge units in the final report); detailed routing not started
r01,2026-12-23,ac9f720,synth,,,,,,2864000,,141884 to 142586 logic cells with 15929 buffers; 30% over the planned 110000
r02,2026-12-23,pre-e18b372,place,-1.222,-38.922,,,,,82,slow corner with ideal clocks before scan; all misses in the descriptor decode of bicm_enc_rx
r02,2026-12-23,ac9f720,place,0.233,0.000,-0.68,,,,82,after the descriptor decode fix; worst paths frame SRAM reads; hold at SRAM inputs before the tree
r04,2026-12-23,3aaa4be,place,-0.276,-2.374,-0.571,,,,90,CI flow from a clean clone with the lockup latch paths bounded between the clocks instead of false; fast hold -0.236 before the tree
r04,2026-12-23,dcf2441,cts,0.441,0.000,0.023,,,,,CI flow; slow hold 0.140 and fast hold 0.023; fast WNS 2.953
r04,2026-12-23,dcf2441,grt,,,,1628,,,,CI flow; overflow 1628 tracks on 1227 gcell edges; timing at global route not reported by this target
r05,2026-12-23,fdb39d7,route,,,,,0,,92,detailed route clean in 64 s; the flow's routed timing report lacked wire delays and is not given
r05,2026-12-23,fdb39d7,signoff,-1.189,-18.33,-0.201,,0,3536137,92,whole sign-off: FAIL with 21 checks passed; setup at slow and hold at fast; clock arrival 3.98 ns and skew 0.92 ns at slow
r06,2026-12-23,5c065cf,route,0.955,0.000,0.101,,0,,94,flow's routed report with read-back SPEF; ECO kept two rounds; hold is the fast corner
r06,2026-12-23,5c065cf,signoff,0.670,0.000,0.037,,0,3669091,94,whole sign-off: SIGNOFF PASS with 29 checks; setup is shift at slow (func 0.725); hold at fast
