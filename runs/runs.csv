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
