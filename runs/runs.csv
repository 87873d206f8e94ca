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
r07,2026-12-24,278621a,synth,,,,,,2798558,,write-side funnel: 1528 fewer logic cells an engine against 3000 needed; reverted at eafadfa
r08,2026-12-24,22e0b61,synth,,,,,,2732047,,read-side slimming: eng_read 10227 to 7716 logic cells an engine; 130358 logic cells in all
r09,2026-12-24,2480434,route,0.849,0.000,0.009,18295,0,,83.9,frame buffer slimming at 3 threads: 0.9% less cell area for 2.5 times the overflow; reverted at 702d6ba
r11,2026-12-24,267a706,grt,0.720,0.000,0.100,1625,,,,r06 netlist with the Metal3 adjustment at 0.35; routed slow WNS 1.012 and fast hold 0.095 with 0 router violations
r12,2026-12-24,4b388cf,place,0.992,0.000,0.085,,,,91.1,r06 netlist placed on the schedule's SRAM latencies with setup repair; slow hold 0.283
r12,2026-12-24,4b388cf,route,0.271,0.000,0.065,4768,0,,,r06 netlist; Metal3 adjustment still 0.5; register mean 2.897 and latest 3.145 ns at slow
r13,2026-12-24,f0214e9,place,0.997,0.000,0.084,,,,88.4,release 1.0 layout from a clean clone; slow hold 0.281; 81.8% at floorplan with scan flops
r13,2026-12-24,f0214e9,cts,0.435,0.000,-0.025,,,,,fast hold after the tree's repair; slow hold 0.039
r13,2026-12-24,f0214e9,grt,,,,1153,,,,846 gcell edges over the adjusted capacity; 15 short of tracks
r13,2026-12-24,f0214e9,route,0.928,0.000,0.101,,0,,,register mean 3.135 and latest 3.293 ns at slow; all 22 schedule groups within 150 ps at both corners
r13,2026-12-24,f0214e9,signoff,0.689,0.000,0.040,,0,3585628,93,whole sign-off: SIGNOFF PASS with 29 checks; setup is func at slow; hold is shift at fast; power 112.8 mW; IR drop 0.11%
r15,2026-12-24,57425cc,place,0.888,0.000,0.084,,,3370221,88.3,placer's in-heap repair off (GPL_KEEP_OVERFLOW 0): 19216 buffers from the repair after global placement and 6316 tie cells; slow hold 0.281; not kept
r16,2026-12-24,7a55c7b,place,0.930,0.000,0.084,,,3368907,88.3,soft blockages over the last 100 um of each SRAM channel before the gap; slow hold 0.282; 81.8% at floorplan with scan flops
r16,2026-12-24,7a55c7b,cts,0.796,0.000,0.097,,,3545784,,hold repair after the tree on the flow's wire values; slow hold 0.228; 817 hold cells; all 22 schedule groups within 150 ps at both corners at this stage
r16,2026-12-24,7a55c7b,grt,,,,174,,,,151 gcell edges over the adjusted capacity (r13 1153 on 846); 1000 hold buffers added at this stage; detailed routing not started
r17,2026-12-24,7a55c7b,place,0.826,0.000,0.084,,,3364201,88.1,synthesis trees built to stay (not kept): 83.3% at floorplan with scan flops against 81.8%; slow hold 0.281
r21,2026-12-24,1557a12,synth,,,,,,2511889,,write side to its plan: eng_write 13667 to 9207 logic cells and 2373 to 2049 flops an engine; 124982 cells and 3007968 um2 with scan flops in all
r22,2026-12-24,5128a19,place,1.040,0.000,0.084,,,3365425,88.2,table SRAMs 20 um apart; soft blockages at the frame SRAMs' pin-edge corners; mouth blockages down to the row below; slow hold 0.281
r22,2026-12-24,5128a19,cts,0.824,0.000,0.052,,,3540803,,fast hold 0.052 at output port cell0_tuser[0] (registers repaired to 0.100); slow hold 0.095
r22,2026-12-24,5128a19,grt,,,,112,,,,88 gcell edges (r16 174 on 151); 112 on 98 after the stage's repairs; table gaps 42 tracks against 23
r23,2026-12-24,362918e,place,0.912,0.000,0.084,,,3364921,88.2,south row 400 um in place of 380; Metal4 and Metal5 adjustments 0.10; slow hold 0.282
r23,2026-12-24,362918e,cts,0.832,0.000,0.093,,,3552920,,slow hold 0.186; all 22 schedule groups within 150 ps at both corners; ring balance +0.239/+0.016
r23,2026-12-24,362918e,grt,,,,17,,,,16 gcell edges; 42 on 38 after the stage's repairs; detailed routing not started; mouths of 150 um (21 tracks) and corner blockages of 40 um (532) not kept
r18,2026-12-24,pre-9c5eab4,cts,,,,,,,,tree step alone on run r13's placement: builder latency 2.010-3.130 ns with the offsets asked of it and 2.597-2.865 without; 2.443-2.737 without offsets and with SRAM gate copies and engine gates moved
r18,2026-12-24,pre-9c5eab4,cts,0.604,0.000,-0.004,,,,,flow tree step with SRAMs tapped from tree nodes and the ring tree at the core mean: latest register 2.875 mean 2.726 ring_clk 2.731 scan_clk 2.924 ns at slow; every clock check passes at this stage; not routed
r19,2026-12-24,9c5eab4,cts,-0.023,-0.023,-0.013,,,,,r13 placement; early groups on a branch of their own; latest register 2.822 mean 2.719 ring_clk 2.750 scan_clk 2.856 ns at slow; all 22 groups in window; slow hold 0.021
r19,2026-12-24,9c5eab4,grt,,,,1055,,,,784 gcell edges over the adjusted capacity; 0 short of tracks
r19,2026-12-24,9c5eab4,route,0.729,0.000,0.092,,0,,,latest register 3.018 mean 2.761 ring_clk 2.825 scan_clk 3.051 ns at slow; 20 of 22 groups at slow (frame_sram_3a 151 ps and capture_0 192 ps off) and 22 at fast; hold buffers 0.59%
r20,2026-12-24,94b662d,cts,0.037,0.000,0.007,,,,,94b662d with -apply_ndr full added to CTS_ARGS (not committed); floorplan and placement rebuilt and equal to run r13's; slow hold 0.074
r20,2026-12-24,94b662d,grt,,,,1999,,,,1522 gcell edges over the adjusted capacity; 3 short of tracks; the rules nearly double the overflow of run r19
r20,2026-12-24,94b662d,route,0.728,0.000,0.100,,0,,,latest register 2.990 mean 2.749 ring_clk 2.851 scan_clk 3.019 ns at slow; 20 of 22 groups at slow (capture_0 and capture_1 159 ps off); hold buffers 1.16%; setting not kept
r24,2026-12-24,4929cd6,route,0.901,0.000,0.100,193,,,81.6,slimmer write side on the r16 floorplan; 76.0% at floorplan; latest register 3.241 ring 3.278 scan 3.300 ns at slow; sign-off electrical fails on core_rst_n without a port buffer
r24,2026-12-24,6221c88,route,0.885,0.000,0.114,11,,,81.7,second build with runs r22 and r23 and the port buffers; latest register 3.374 ring 3.545 scan 3.566 ns at slow; hold buffers 1.73%
r25,2026-12-24,fc9debe,place,0.820,0.000,0.084,,,3140124,82.3,engines fenced to their stripes and legalized there; every engine cell in its stripe; shared units all in the south row; worst path a table SRAM read; slow hold 0.281; 76.0% at floorplan with scan flops
r25,2026-12-24,fc9debe,cts,0.699,0.000,0.085,,,3329157,,engine gates in the middle of their stripes' gaps; latest register 3.288 and mean 3.215 ns at slow at this stage; ring_clk 3.461 and scan_clk 3.507; 22 of 22 groups at both corners; slow hold 0.184; routing not started
r26,2026-12-24,fc9debe,cts,,,,,,,,tree builder alone on the r25 placement: without the SRAM offsets register mean 2.774 and latest 2.848 ns at slow against 3.215 and 3.290 with them; gates at channel height 3.255; SRAM pins on buffers of their own 3.615; not in the flow
r28,2026-12-24,49d796c,cts,0.502,0.000,0.078,,,3296445,,SRAM clock pins off the tree builder's nets and hung on branches of their own after it; core_clk latest register 2.982 and mean 2.831 ns at slow at this stage; ring_clk 3.079 and scan_clk 3.091; 22 of 22 groups at both corners; slow hold 0.233; routing not started
r29,2026-12-24,edae2ca,cts,0.403,0.000,-0.006,,,3299439,,trials of the r28 hooks on the r25 placement: table SRAMs left to the tree builder padded it again to 3.321 ns; engine 3 hung on its gate without moving the gate gave latest 3.098 and mean 2.907 ns; not in the flow
r31,2026-12-24,311a424,cts,0.341,0.000,0.075,,,,,engine stripes and SRAM clock branches as merged; latest register 3.006 and mean 2.879 ns at slow; ring_clk 3.081 and scan_clk 3.114; 22 of 22 groups at both corners; ring balance +0.185/-0.002; slow hold 0.270
r31,2026-12-24,311a424,route,0.418,0.000,0.100,13729,0,3324507,,first routed layout of the stripes and SRAM branches; latest register 3.038 and mean 2.810 ns at slow; ring_clk 3.152 and scan_clk 3.185; skew 0.423/0.215; 17 of 22 groups at slow and 22 at fast; ring balance +0.325/+0.104 fails; hold buffers 0.51%; trunks detour round the SRAM rows; 6626 gcell edges; one antenna net (scan_en) in the router's log
r32,2026-12-24,f041bf8,cts,0.466,0.000,0.079,,,,,ring tree to within 0.05 ns of the core mean and a delay cell on each ring output port; ring mean 2.915 against core mean 2.874 ns at slow in the hook; clock checks give latest register 3.007, ring_clk 2.978 and scan_clk 3.066 ns at slow, 22 of 22 groups at both corners, ring balance +0.084/-0.046; slow hold 0.263
r32,2026-12-24,f041bf8,route,0.404,0.000,0.100,8903,0,3327693,,latest register 3.009 and mean 2.802 ns at slow; ring_clk 3.035 and scan_clk 3.073; skew 0.402/0.216; 20 of 22 groups at slow (table_sram_3 163 ps and capture_0 158 ps late) and 22 at fast; ring balance +0.216/+0.055; hold buffers 0.45%; 5199 gcell edges; route check fails on the scan_en antenna; equivalence proved in 17 s; 32 of 32 chains shift
r33,2026-12-24,f041bf8,route,0.756,0.000,0.096,8,0,3331687,,trial without the stripe hooks in flow/config.mk (placed WNS 1.071); 7 gcell edges; latest register 3.131 and mean 2.985 ns at slow; ring_clk 3.072 and scan_clk 3.165; skew 0.281/0.140; 21 of 22 groups at slow (frame_sram_0a 164 ps early); ring balance +0.072/-0.011; hold buffers 1.55%; three ring input antennas; not kept
r34,2026-12-24,b21202a,route,0.758,0.000,0.092,8,0,,,release 1.1 layout from a clean clone; latest register 3.130 ring 3.078 scan 3.164 ns at slow; 21 of 22 groups at slow and 22 of 22 at fast; hold buffers 1.55%
r34,2026-12-24,b21202a,signoff,0.585,0.000,0.079,8,0,3331732,89,whole sign-off: SIGNOFF PASS with 29 checks; setup is shift at slow (reset recovery through the bypass); func setup 0.974; hold is shift at fast; power 85.5 mW; IR drop 0.09%
r35,2026-12-24,1b93158,route,0.758,0.000,0.092,8,0,,,r34 layout with the schedule trim after the routed ECO; one buf_1 on frame_sram_0a (-1.163 to -1.016 ns at slow); 22 of 22 groups at slow and fast; trim 19 to 27 s
r36,2026-12-24,f1b3816,place,1.032,0.000,0.085,,,,,scan chains ordered by clock branch: 578 of 34140 hops change branch (12276 with the strip order) and 2 lockup latches; slow hold 0.285
r36,2026-12-24,f1b3816,cts,0.643,0.000,0.039,,,,,slow hold 0.154; 202 hold buffers (0.06%); frame_sram_3a 382 ps late at slow and 452 at fast at this stage
r36,2026-12-24,f1b3816,route,0.678,0.000,0.137,7,0,3283739,,hold buffers 1484 cells 0.39% (6634 and 1.55% in r34); latest register 2.997 mean 2.832 ring 2.978 scan 3.005 ns at slow; 21 of 22 groups at slow (frame_sram_0a 201 ps early) and 22 at fast; ring balance +0.135/+0.008; 7 gcell edges; route check 7 of 7; equivalence proved in 22 s; 32 of 32 chains shift; repeat build identical
r37,2026-12-24,cfba3a4,cts,,,0.044,,,,,trial a: clock trunk kept by the builder on run r34's placement; latest register 2.887 mean 2.783 ring 2.879 scan 2.933 ns at slow; skew 0.202
r37,2026-12-24,cfba3a4,route,0.751,0.000,0.098,5,0,,,trial a routed: latest register 3.029 mean 2.801 ring 2.935 scan 3.063 ns at slow; skew 0.399; capture_1 209 ps late; hold buffers 1.74%
r37,2026-12-24,f06f84a,route,0.630,0.000,0.108,4,0,,,trial f routed (second gates moved to their registers' middle before the tree): latest register 3.035 mean 2.846 scan 3.071 ns; skew 0.316; capture_0 150 ps late; hold buffers 1.36%
r38,2026-12-24,60e8ab7,place,1.032,0.000,0.085,,,,,release 1.2 layout from a clean clone; slow hold 0.285
r38,2026-12-24,60e8ab7,cts,0.743,0.000,0.069,,,,,slow hold 0.161; latest register 2.848 mean 2.761 ns at slow; skew 0.191; 22 of 22 groups at both corners
r38,2026-12-24,60e8ab7,route,0.706,0.000,0.140,6,0,3301114,,latest register 2.972 mean 2.797 ring 2.836 scan 2.979 ns at slow; skew 0.340 slow 0.124 fast; 22 of 22 groups at both corners; hold buffers 1443 cells 0.41%; trunk routed within 4% of its half-perimeter
r38,2026-12-24,84ada8b,signoff,0.740,0.000,0.051,6,0,3301114,89,whole sign-off: SIGNOFF PASS with 29 checks; setup is shift at slow (reset recovery through the bypass); func setup 0.802 (table broadcast to engine 3); hold at fast from an ungated register to engine 3 behind its gate; power 84.3 mW; IR 0.11%
r40,2026-12-24,2f841d9,eco,0.706,0.000,0.140,,0,3301161,,revision 2 ECO on release 1.2's routed database: 20 cells added and 10 removed with none moved; 74 nets rerouted; slow hold 0.313; latest register 2.972 ring 2.836 scan 2.979 ns at slow; 22 of 22 groups at both corners; hold buffers 1443 cells 0.41%
r41,2026-12-24,5d0e9c3,signoff,0.740,0.000,0.051,6,0,3301114,89,release 1.2 rebuilt from a clean clone and signed off: SIGNOFF PASS with 29 checks and the figures of run r38
r41,2026-12-24,2f841d9,signoff,0.740,0.000,0.051,1,0,3301161,89,revision 2 (bicm_eco1) in the same clone: SIGNOFF PASS with 30 checks; func setup 0.802 at slow; power 84.2 mW; IR 0.11%; frozen 8 of 8; overflow is a fresh global route of the ECO database (4 for release 1.2's read the same way)
r42,2026-12-25,21490ab,function,,,,,,,,revision 2 in rtl/ and tb/: lock design bench coverage and mutants pass at -j 4; bench 17 of 17 and 452.6 Mcells/s; lines 99.81% branches 99.75%; mutants 27 of 30 (90%) and 16 of 20 in control (80%); the same seven survivors as r39 argued again
r43,2026-12-25,21490ab,signoff,0.801,0.000,0.029,8,,,,revision 2 built with release 1.2's flow (baseline): sign-off slack only; 99 fast hold endpoints under 0.1 ns (93 from held_desc and held_count); routed latest register 3.070 ns and capture_1 155 ps off
r43,2026-12-25,b26818f,signoff,0.472,0.000,0.078,11,0,,,trial 7: spares, north strip, strap phase, Metal3 0.30, inner gates split, held registers' hold uncertainty, reset bound; sign-off slack, structure, equiv, rtl, crossings and electrical only; 24 hold endpoints under 0.1 ns (fifo_data to beat_cur)
r44,2026-12-25,c968e33,signoff,0.472,0.000,0.116,11,0,3357288,76.6,release 1.4 from a clean clone (sign-off rerun at c968e33 with the IR feed points rebuilt): SIGNOFF PASS with 29 checks; shift setup 1.809; power 85.9 mW; IR 0.09%; latest register 2.856 ring 2.813 scan 2.858 ns; 22 of 22 groups; hold buffers 1.74%; 60 spare groups 0.79%
r45,2026-12-25,a0239d0,signoff,0.629,0.000,0.118,11,,,,trial 1 (working tree): routed repair setup margin 1.0 ns; sign-off slack only; flow routed 0.722; engine 0 gate enable +0.629 at sign-off against +1.219 in the flow's extraction
r45,2026-12-25,710c312,signoff,0.784,0.000,0.115,15,,,,trial 2: trial 1 and capture flops in strips at the SRAM pin edges; sign-off slack and clocks only; flow routed 0.967; frame_sram_0a 152 ps off until the trim guard was taken per corner (74ae426)
r45,2026-12-25,f6fb992,signoff,0.707,0.000,0.106,6,,,,trial 3 (working tree): enable gates in the strips, strips clear of the channel mouths, chains ordered after the strips; sign-off slack only; latest register 3.485 ns at a take gate of engine 2 (not kept)
r45,2026-12-25,f6fb992,route,0.807,0.000,0.047,4,,,,trial 4 (working tree): trial 3 with inner gates split at an SRAM; flow only; latest register 3.188 ns and 7 schedule groups out (not kept)
r45,2026-12-25,f6fb992,route,0.764,0.000,0.115,10,,,,trial 5 (working tree): trial 3 with such a gate moved to its nearest register; flow only; latest register 3.126 ns and 8 schedule groups out and 2.08% hold buffers (not kept)
r45,2026-12-25,f6fb992,signoff,0.784,0.000,0.115,15,0,3360135,76.6,release 1.4 from a clean clone: SIGNOFF PASS with 29 checks; shift setup 2.105; power 86.0 mW; IR 0.11%; latest register 2.991 ring 2.947 scan 2.995 ns; 22 of 22 groups; hold buffers 1.72%; 60 spare groups 0.79%
r46,2026-12-25,ab2c586,eco,0.967,0.000,0.137,,0,,,try 1 (working tree) of revision 3's metal-only ECO on release 1.4's rebuilt layout: 31 spare gates; flow timing at slow (hold at fast); equivalence to the patched RTL gave no answer in 819 s (read term without ring_table)
r46,2026-12-25,d5fe27d,eco,,,,,0,,,try 2: ring_table in the read term; equivalence 24 s; sign-off frozen equiv rtl slack pass and electrical fails fanout (ring_state[1:0] 10 loads; ring_addr_q[1] and ring_table 9)
r46,2026-12-25,a90399f,eco,0.784,0.000,0.115,,0,,,try 3 (sign-off figures): fanout buffers; partial sign-off frozen equiv rtl electrical slack clocks routing pass; 0 cells added removed moved resized; 84 nets rerouted
r46,2026-12-25,cc2b47e,signoff,0.784,0.000,0.115,15,0,3360135,76.6,release 1.5: revision 3 from 37 spare cells on release 1.4 in one make signoff; SIGNOFF PASS bicm_eco2 30 checks and bicm 29 checks; 84 nets rerouted; 1643 spares left; shift setup 2.098; power 86.0 mW; IR 0.11%
r47,2026-12-25,0db3a79,function,,,,,,,,revision 3 ECO copy (eco/rev3_*): lock design bench coverage and mutants pass at -j 8; bench 17 of 17 and 452.6 Mcells/s; lines 99.81% branches 99.75%; mutants 27 of 30 and 16 of 20 as r42; no drawn mutant in the new logic; review seed 14 draws bicm_dispatch.v:126 (engine_wait) and the engine wait run catches it; seeds 4 7 9 13 under the all bar in revision 2 logic; eleven wrong copies each fail the engine wait checks
r49,2026-12-26,f5112d2,function,,,,,,,,revision 4 constellation labelling (y_0 negates Q; y_1 negates I; y_2 the index MSB; I from the odd bits at 1024 and 4096 points): lock design bench coverage and mutants pass at -j 4; bench 17 of 17 and 452.6 Mcells/s; lines 99.81% (1551 of 1554) branches 99.75%; mutants 27 of 30 and 16 of 20 with the survivors of r42; test=labels (30 hand-worked cells) fails in all six frames on the revision 3 RTL
r50,2026-12-26,8a938e3,function,,,,,,,,revision 4 input checks at the port (bicm_enc_rx): lock design bench coverage and mutants pass at -j 4; bench 17 of 17 and 452.6 Mcells/s; lines 99.81% branches 99.75%; mutants 27 of 30 and 16 of 20; new input_checks test fails 18 checks on the rtl of 7e5d0ae and passes; errors recorded at the second edge after the beat also behind a wait; synthesis worst slack +0.014 ns (-0.499 ns before)
r48,2026-12-26,e8b8419,function,,,,,,,,revision 4 block interleaver: type from the standard's table of modes (36 of 120 change) and Type A tail column-wise; block_interleaver test fails on 7e5d0ae (cell 7920 2d4d2c and cell 0 110210) and passes; lock design bench coverage mutants pass at -j 4; 452.6 Mcells/s; lines 99.82% branches 99.76%; mutants 28 of 30 and 17 of 20; eng_read 9341 cells 1833 flops (8310 and 1696)
r51,2026-12-26,6f75d9b,slack,0.794,0.000,0.067,16,,,78.4,revision 4 layout with decap cells before detailed routing (trial 9 of 14): sign-off slack clocks electrical pass; 22 of 22 schedule groups; 14551 decap cells; hold 0.067 ns at fast on u_tables.tbl_data into engine 0's order slices against release 1.5's 0.115 ns; trials 11 13 14 to add hold margin there missed and were taken back
r52,2026-12-26,bce9a09,signoff,0.794,0.000,0.067,16,0,3430989,78.4,release 1.6: revision 4 on a new base with decap cells in one make signoff from a clean clone; SIGNOFF PASS bicm 29 checks; shift setup 2.869; power 86.2 mW; IR 0.132%; 22 of 22 schedule groups; hold buffers 1.62%; own release check fails on hold (pending) and IR (row added after)
