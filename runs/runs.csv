run,level,flow_commit,stage,setup_wns_ps,setup_tns_ps,hold_ps,overflow,drc,cells,area_um2,util_pct,note
P0-tile,rqu_tile,d5e2714,place,0.0,0.0,-9.9,,,16449,,58.3,SIG_W 16 side 64.80; runs/rqu_tile_synthesis.rst
P0-top,rqu_top,d5e2714,place,-1075,,,,,11179,,49.0,tile views before scan stitching; superseded
T1-tile,rqu_tile,7cb3498,place,0.0,0.0,-10.1,,,17798,2470.6,58.84,SIG_W 20 side 66.96
T1-tile,rqu_tile,7cb3498,cts,0.0,0.0,,,,,,,stopped RSZ-0060 after 3788 hold buffers; runs/rqu_tile_trial.rst
T1-tile,rqu_tile,7cb3498,cts,0.0,0.0,4.6,,,19683,2749.6,65.48,clock wires on M5 and HB cells freed
T1-tile,rqu_tile,7cb3498,grt,0.0,0.0,,0,,,,,
T1-tile,rqu_tile,7cb3498,signoff,0.0,0.0,1.6,0,0,19829,2739.6,65.74,fails gatesim electrical record; runs/rqu_tile_trial.rst
T1-top,rqu_top,7cb3498,place,-68.0,-268.5,-0.2,,,11551,37825.7,49.40,early tile views; scan_en to tile pins
T1-top,rqu_top,7cb3498,cts,-217.9,,-362.1,,,,,,early views give 404 ps of tile clock tree; stopped
T2-tile,rqu_tile,7cb3498,cts,0.0,0.0,4.9,,,19735,2752.8,61.40,side 69.12
T2-tile,rqu_tile,7cb3498,final,0.0,0.0,,0,0,,,,worst setup +15.4 ps
T2-tile,rqu_tile,7cb3498,signoff,0.0,0.0,-0.5,0,0,,2747.5,,fails slack: hold -0.5 ps at FF on 2 scan inputs
T2-top,rqu_top,7cb3498,cts,-2.6,-2.6,9.7,,,13992,40534.3,49.97,routed tile views
T2-top,rqu_top,7cb3498,grt,0.0,0.0,10.0,0,,,,,955 more hold buffers
T2-top,rqu_top,ef78541,signoff,0.0,,-21.4,0,0,14963,2244.9,50.06,before the ECO: slew 61 pins at SS and hold at drain inputs; runs/rqu_top_routed.rst
T2-tile,rqu_tile,01d3168,signoff,0.0,0.0,3.5,0,0,20001,2751.6,61.85,after the hold ECO (40 cells): SIGNOFF PASS
T2-top,rqu_top,ef78541,eco1 signoff,-2.4,,-14.5,0,0,,2259.6,,slew 25 pins at SS; setup -2.4 and hold -7.1 ps at SS on drain inputs
T2-top,rqu_top,aee379c,eco2 signoff,-71.3,,-15.3,0,0,,,,slew 13 pins at SS; drain-port registers far from their pins; signoff/pending
T3-tile,rqu_tile,aee379c,eco signoff,0.0,0.0,4.1,0,0,20001,2737.2,61.53,rebuilt from the committed flow; hold ECO 16 cells; SIGNOFF PASS (+13.0 ps setup SS); views from the ECO database
T3x-top,rqu_top,89f3966,grt,,,,2301,,,,,drain regions kept as fences (band 12.4 um); overflow above the band after 5 passes; stopped at pass 24; runs/rqu_top_t3.rst
T3y-top,rqu_top,89f3966,grt,,,,7412,,,,,band 15.4 um at PLACE_DENSITY 0.45; overflow after 5 passes; stopped
T3a-top,rqu_top,89f3966,grt,6.0,,5.1,0,,21311,,,regions released after global placement; 3716 HB cells and 2049 BUFx2 on drain inputs; route stopped at 30% for T3
T3-top,rqu_top,81684f6,place,-363.8,,-0.5,,,12195,40162.0,49.51,stage 1 farthest 24.1 um from its pin; setup on scan_en before the tree only
T3-top,rqu_top,81684f6,cts,25.8,,3.9,,,19829,,,drain port buffers HB4xp67; 4360 HB cells
T3-top,rqu_top,81684f6,grt,6.0,,3.2,0,,,,,4 extra passes; 13 more hold buffers
T3-top,rqu_top,81684f6,route,,,,0,0,,,,22 min at 8 threads; 28.1 GB
T3-top,rqu_top,81684f6,signoff routed,27.0,,-42.9,0,,,,,hold on 5 scan inputs into tiles; slew 72 pins at SS
T3-top,rqu_top,81684f6,eco,22.9,,5.0,0,,,,,ring clock ECO; DRT-1231 three times on an untouched pin; every net rerouted
T3-top,rqu_top,81684f6,eco2 signoff,-83.2,,,0,,,,,dropped: locked legalization displaced new buffers; slew 0.905 ns
T3-top,rqu_top,81684f6,eco signoff,22.9,,5.0,0,0,15054,2260.7,,SIGNOFF OPEN: electrical only (57 slew pins at SS up to 0.477 ns; scan_clk port buffer); flat hold -34.2 ps stage 1 to tile 1 at FF
T3-top,rqu_top,ca5a06a,eco round 2 trial,,,,,,,,,scan_clk buffer; tile 7 ring stages; 356 drain hold cells at tiles 0 and 1; stalled 30 min in incremental global route; stopped
T4-top,rqu_top,07c971a,cts,13.9,,3.9,,,,,,main build with T3 tile views; tile clock pin buffers; 2385 hold buffers after the tree; runs/rqu_top_t4.rst
T4-top,rqu_top,07c971a,grt,,,,0,,,,,159 slew misses at the 65% target repaired with 77 buffers; 36 hold buffers; clk lag behind ring_clk -12.3 to +38.4 ps
T4-top,rqu_top,07c971a,route,,,,,638,,,,stopped after the first optimization pass to free memory for the release run
R0-tile,rqu_tile,bcb99e4,signoff,13.0,0.0,4.1,0,0,19812,2737.2,61.53,empty build folder; make tile 53.7 min; SIGNOFF PASS; runs/release_r1.rst
R0-top,rqu_top,e482428,signoff routed,64.5,,-6.4,0,,,,,before the ECO round: electrical pass; hold 5 endpoints at FF; clock slew 62.6 ps at TT on 3 pins
R0-top,rqu_top,e482428,eco signoff,63.2,,3.6,0,0,15341,2319.1,50.16,SIGNOFF FAIL: clocks (62.7 ps at TT) and electrical (10 slew pins up to 0.390 ns after the round's slew repair and full reroute); flat check passes in every mode
R1-top,rqu_top,911f1ae,final,,,,0,0,,,,release build; stopped at sign-off's extraction before the ECO round: clock leaf net named like a buffer (u_row_pipe/clkleaf12050)
R1-tile,rqu_tile,911f1ae,signoff,13.0,0.0,4.1,0,0,19812,2737.2,61.53,release build from an empty folder; views equal R0's; SIGNOFF PASS with --record and --release; runs/release_r1.rst
R1-top,rqu_top,ce7fc35,eco signoff,59.8,,1.0,0,0,15324,2318.8,50.16,hold-only ECO round with incremental route (19 hold and 3 ring cells); SIGNOFF PASS with --record and --release; all own checks pass
R2-tile,rqu_tile,c6dbcd8,signoff,13.0,0.0,4.1,0,0,19812,2737.2,61.53,release run: one make signoff from an empty folder (2 h 29 min); SIGNOFF PASS with --record and --release; figures equal R1's; runs/release_r2.rst
R2-top,rqu_top,c6dbcd8,eco signoff,59.8,,1.0,0,0,15324,2318.8,50.16,release run; hold -8.9 ps before and +6.0 ps after the ECO round on its own reading; SIGNOFF PASS with --record and --release; all own checks pass
N1-A,rqu_top,b07d501,place,,,,0,,,64995,7.53,pins on every free track of M5 and M7; stage 1 farthest 30.168 um (1 over 30); tile placement views; runs/rqu_top_n1.rst
N1-B,rqu_top,b07d501,place,,,,0,,,64995,7.52,pins on every second free track of M3 M5 M7; stage 1 farthest 26.697 um; taken; runs/rqu_top_n1.rst
N2,rqu_top,b407c54,cts,,,,,,,64995,7.42,tree as built; 2277 hold buffers; 4096 cells on drain data inputs; runs/rqu_top_n1.rst
N2-branch,rqu_top,b407c54,cts,,,,,,,64995,7.42,stage-1 gates moved up 2 delay buffers; 2594 hold buffers; 4352 cells on drain data inputs; not taken; runs/rqu_top_n1.rst
R3-tile,rqu_tile,b407c54,signoff,13.0,0.0,4.1,0,0,19812,2737.2,61.53,release run of release 1.1 (one make signoff from an empty folder); tile signed off beside the top's build; SIGNOFF PASS with --record and --release; figures equal R2's; runs/release_r3.rst
R3-top,rqu_top,b407c54,eco signoff,43.3,,6.1,0,0,14483,2199.7,63.44,release run of release 1.1 on the 82.08 um spine (64995 um2); SIGNOFF FAIL on one slew pin (0.3245 ns); flat func fails scan_in[20] to tile 5 (-4.4 ps); runs/release_r3.rst
R3b-top,rqu_top,e5bdf6e,eco signoff,40.3,,5.9,0,0,14491,2200.5,63.44,R3's routed top with the ECO loop of e5bdf6e (2 rounds; 8 scan input delay cells; one driver resized); SIGNOFF PASS with --record and --release; all own checks pass; not a release build; runs/release_r3.rst
R4,rqu_tile,60d3d83,grt,,,,,,,,,release run of release 1.1 stopped in the tile's global route when the views were found to carry no wires; no result; runs/release_r5.rst
R5-tile,rqu_tile,13c0822,signoff,13.0,0.0,4.1,0,0,19812,2737.2,61.53,release run of release 1.1 with views that carry the wires; netlist and DEF equal R3's; SIGNOFF PASS with --record and --release; view-check passes at 0.00 ps; runs/release_r5.rst
R5-top,rqu_top,13c0822,eco signoff,33.4,,5.2,0,0,14595,2213.6,,ECO settled in round 3 at +5.8 ps; SIGNOFF FAIL on clocks: row_valid 48.7 ps from the port registers' mean at SS (bound 47.2); every own check passes; runs/release_r5.rst
R5b-top,rqu_top,04bf7c2,eco signoff,28.7,,3.8,0,0,14594,2213.4,,R5 routed top with the ECO of 04bf7c2 (drain port control gate and slice 1 gate moved one buffer up; 2 rounds); port skew 35.2 ps; SIGNOFF PASS with --record and --release; all own checks pass; not a release build; runs/release_r5.rst
R6-tile,rqu_tile,bf1cb71,signoff,13.0,0.0,4.1,0,0,19812,2737.2,61.53,release run of release 1.1 from an empty build folder; figures equal R5's; SIGNOFF PASS with --record (27) and --release (28); view-check passes at 0.00 ps; runs/release_r6.rst
R6-top,rqu_top,bf1cb71,eco signoff,28.7,,3.8,0,0,14594,2213.4,,release run of release 1.1; ECO settled in round 2 at +5.9 ps as in R5b; port skew 35.2 ps; SIGNOFF PASS with --record (29) and --release (30); runs/release_r6.rst
X1a-tile,rqu_tile,before 3fa7419,eco1 patch,,,,,0,19845,,,ECO 1 first patch on R6's tile: each new cell named like its net; sign-off's extraction left those 17 nets without parasitics; cells renamed; runs/eco1_x1.rst
X1-tile,rqu_tile,15a7083,eco1 signoff,12.5,0.0,4.0,0,0,19845,2740.4,61.61,ECO 1 trial on R6's tile: 33 cells added and 0 moved; 195 of 19951 nets rerouted; detailed route 54.9 min on 4 threads; SIGNOFF PASS with --record (27) and --release (28); runs/eco1_x1.rst
X1-top,rqu_top,15a7083,eco1 signoff,28.7,,3.8,0,0,14594,2213.4,,R6's top with its GDS merged with X1's tile; frozen 0 changes; SIGNOFF PASS with --record (29) and --release (30); every own check passes; runs/eco1_x1.rst
R7-tile,rqu_tile,66bf408,signoff,4.1,0.0,0.8,0,0,,2902.0,64.7,first build of release 1.3 (staged registers and unsigned zero elements); SIGNOFF FAIL on electrical alone: 16 slew pins on the scan_en input buffer's net up to 0.3375 ns; one hold ECO round rerouted every net after DRT-1231; runs/release_r8.rst
R7-top,rqu_top,66bf408,final,7.1,,-8.7,0,,,,,top base flow on R7's tile; figures on sign-off's extraction before the first ECO round; stopped in that round once R8 started; runs/release_r8.rst
R8-tile,rqu_tile,767dc07,signoff,8.0,0.0,4.0,0,0,,2904.3,64.8,release run of release 1.3; tile ECO in three rounds (input306 BUFx8 to BUFx16f cleared 14 slew misses; hold 1.7 ps after round 1 repaired in round 2; round 3 settled at 4.0 ps); SIGNOFF PASS with --record (26; lock not applicable in the clone); runs/release_r8.rst
R8-top,rqu_top,767dc07,eco signoff,9.2,,4.4,0,0,14696,2226.9,,release run of release 1.3; ECO three rounds (hold -2.8 ps before; DRT-1231 full reroute in round 2; settled at +5.7 ps); SIGNOFF FAIL on clocks alone: 153.56 ps of clock slew at TT on 4 row pipe pins from a 138 um leaf that the leaf split skipped for its dummy load; own floorplan check fails on tile utilization 65.26%; runs/release_r8.rst
R9,rqu_tile,f824424,route,,,,,,,,,release run of release 1.3 started at 84cbed2 (stopped in floorplan: a pending row over a passing check fails design) and again at f824424; stopped in the tile's detailed route once T5 showed the far split buffers' clock slew; runs/release_r10.rst
T5,rqu_top,f824424,grt,,,,0,,,,,top preview on R8's tile: 9fd80b2's split left clkbuf_3_2_0 and clkbuf_3_3_0 driving split buffers up to 140 um away; 188.6 ps clock slew at TT on the global route estimate; stopped in detailed route; runs/release_r10.rst
T5b,rqu_top,80b326f,eco signoff,25.0,,5.4,0,0,14730,2233.8,,T5 from its placement with repeaters on far split buffers (17 buffers and 11 repeaters); clocks pass on the base route (31.27 ps); full sign-off fails only levels and record (no tile sign-off in its build); runs/release_r10.rst
R10-tile,rqu_tile,80b326f,signoff,8.0,0.0,4.0,0,0,,2904.3,64.8,release run of release 1.3; figures equal R8's; SIGNOFF PASS with --record (27) and --release (28); own floorplan check fails on utilization 65.26%; runs/release_r10.rst
R10-top,rqu_top,80b326f,eco signoff,25.0,,5.4,0,0,14730,2233.8,,release run of release 1.3; ECO two rounds (41 hold cells and three inverters resized; incremental route); clock slew 31.27 ps; SIGNOFF PASS with --record (29) and --release (30); runs/release_r10.rst
A0-tile,rqu_tile,bf1cb71,cts,4.3,0.0,4.8,,,19726,2730.4,61.38,release 1.1's tile rebuilt to the tree on 4 threads beside R10; synthesis repeats R6's 2310.9 um2; runs/rqu_tile_area.rst
A1-tile,rqu_tile,2fb9415,cts,6.7,0.0,4.7,,,20981,2816.5,63.30,R10's placed tile; tree from BUFx4f to BUFx12f with BUFx6f leaves and a BUFx12f root; clock 96.9 um2 against 141.9; runs/rqu_tile_area.rst
A2-tile,rqu_tile,2fb9415,cts,1.2,0.0,-0.1,,,20491,2826.8,63.53,R10's placed tile; hold margin 0 ps at the tree; 880 hold cells against 1475; runs/rqu_tile_area.rst
A3-tile,rqu_tile,2fb9415,cts,6.7,0.0,1.7,,,20535,2770.9,62.29,A1 with hold margin 2 ps; runs/rqu_tile_area.rst
A4-tile,rqu_tile,2fb9415,cts,1.2,0.0,4.4,,,21177,2815.8,63.29,tree from BUFx4f to BUFx8 with BUFx4f leaves; tree 32 ps longer and more hold cells; runs/rqu_tile_area.rst
A5-tile,rqu_tile,2fb9415,cts,6.2,0.0,3.6,,,21940,2819.0,63.36,A1 with HB1xp67 the only delay cell; runs/rqu_tile_area.rst
A6-tile,rqu_tile,2fb9415,cts,8.5,0.0,5.0,,,22464,2831.2,63.63,A4 with HB1xp67 the only delay cell; runs/rqu_tile_area.rst
A7-tile,rqu_tile,2fb9415,cts,7.7,0.0,5.0,,,20644,2784.6,62.59,A1 without dummy loads; clock 72.7 um2; runs/rqu_tile_area.rst
A8-tile,rqu_tile,2fb9415,cts,7.7,0.0,3.0,,,20359,2755.5,61.94,A7 with hold margin 3 ps; taken by a3d9332; runs/rqu_tile_area.rst
A9-tile,rqu_tile,2fb9415,cts,0.1,0.0,5.0,,,17576,2501.7,56.28,flat synthesis (2099.4 um2 against 2441.5) with A7's tree on 8 threads; not taken; runs/rqu_tile_area.rst
R11-tile,rqu_tile,f5a48d4,signoff,13.6,0.0,2.1,0,0,20423,2760.5,62.05,release run after the tile's tree and hold margins (a3d9332); ECO settled in round 2 with no full reroute; SIGNOFF PASS with --record (27) and --release (28); floorplan check passes; runs/release_r11.rst
R11-top,rqu_top,f5a48d4,eco signoff,-10.8,,6.0,0,0,14861,2233.9,,release run; ECO three rounds repaired hold only and ended with setup -4.6 ps on its own timing; SIGNOFF FAIL on slack alone (scan_out[6] -10.8 ps and the drain port control gate enable -4.2 ps at SS); flat func hold -1.9 ps from stage 1 into tile 1; runs/release_r11.rst
T6-top,rqu_top,cb33e1e,eco,,,,,,,,,R11's routed top through the ECO that repairs setup, with the setup margin raised to 15 ps in the trial's clone, on 6 threads; stopped in round 1's route at 05:03; runs/release_r11.rst
R12-top,rqu_top,cb33e1e,eco,,,,,,,,,release run; tile as R11; top ECO round 1 repaired setup on 2 endpoints and round 2 read +16.1 ps on a fresh extraction; stopped at 06:26 in round 2's detailed route when the session ended; no sign-off; runs/release_r14.rst
R13,rqu_tile,240854e,route,,,,,,,,,release run of the commit that re-reads the flow SDC and adds the tile-input hold allowance; stopped at about 07:30 in the tile's detailed route once T7 showed the allowance's repair broke routing; runs/release_r14.rst
T7-top,rqu_top,240854e,eco,-511.5,,5.3,,,,,,R11's routed top through the ECO of 240854e on 8 threads; round 1 added 340 cells (HB4xp67 on tile 1's drain inputs legalized 8 to 10 um from their drivers); round 2's extraction read 41 slew misses up to 1.31 ns and setup -511 ps at SS; stopped at 07:33; runs/release_r14.rst
T8-top,rqu_top,da14a51,eco signoff,24.3,,5.4,,,,,,R11's routed top through the ECO of da14a51 on 8 threads; tile 1's clk pin buffer moved up the tree; rounds added 58 and 5 cells and round 3 settled (53 min); sign-off timing group alone 8 of 8 passed; flat check func/shift/capture pass; runs/release_r14.rst
R14-tile,rqu_tile,da14a51,signoff,13.6,0.0,2.1,0,0,20423,2760.5,62.05,release run; tile equal to R11's; SIGNOFF PASS with --record (27) and --release (28); floorplan check passes; runs/release_r14.rst
R14-top,rqu_top,da14a51,eco signoff,24.3,,5.4,0,0,14781,2225.7,,release run; ECO moved tile 1's clk pin buffer up the tree and settled in round 3 (as T8); SIGNOFF PASS with --record (29) and --release (30); flat check passes in func/shift/capture; views check fails its setup derate-gap items at SS and TT against 20 ps (bound split in 9cefcd1); runs/release_r14.rst
T9-top,rqu_top,c67fe8d,eco,24.6,,5.4,,,,,,R14's routed top through the ECO of c67fe8d (30 ps setup allowance at the tile inputs) on 8 threads; same rounds as R14; final netlist and DEF equal R14's and GDS equal but for its dates; not signed off; runs/release_r14.rst
R15-tile,rqu_tile,7a3cac1,signoff,13.6,0.0,2.1,0,0,20423,2760.5,62.05,release run; netlist and DEF equal R14's; SIGNOFF PASS with --record (27) and --release (28); every own check passes; runs/release_r15.rst
R15-top,rqu_top,7a3cac1,eco signoff,24.3,,5.4,0,0,14781,2225.7,,release run; ECO moved tile 1's clk pin buffer up the tree and settled in round 3; netlist and DEF equal R14's; SIGNOFF PASS with --record (29) and --release (30); views check and flat check pass; hand-off clean; runs/release_r15.rst
