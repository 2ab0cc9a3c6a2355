run,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
2026-12-22-tracker-size (128 entries),placement,+25.4,0.0,,,,23303
2026-12-22-clock-gates (old die),placement,-108.3,-6213.5,,,,20346
2026-12-22-clock-gates (old die; repair price),placement,-90.0,-9631.0,,,,20358
2026-12-22-clock-gates (new die),placement,+14.4,0.0,,,,20482
2026-12-22-clock-gates (scan_in false path),placement,-6.3,-6.3,,,,20427
2026-12-22-clock-trees run 1,clock tree,-118.9,-1705.9,-181.3,,,23117
2026-12-22-clock-trees run 2,clock tree,-110.0,-1449.0,,,,21385
2026-12-22-clock-trees run 5,clock tree,+1.5,0.0,,,,21395
2026-12-22-clock-trees run 6,clock tree,+13.7,0.0,+8.1,,,21176
2026-12-22-clock-trees run 10 (kept borders; SRAM feed by arrival),clock tree,+2.0,0.0,+8.5,,,20335
2026-12-22-global-route run 1,global route,,,,746383 tracks,,21176
2026-12-22-global-route run 2 (kept borders),global route,-347.2,-30013.0,-8.8,4223 gcells,,
2026-12-22-global-route run 3 (M4 to M7 at 15 %),global route,-219.3,-14012.1,-52.7,765 gcells,,20335
2026-12-22-global-route run 4 (host cells on the request side) placement,placement,-38.5,-149.0,,,,19738
2026-12-22-global-route run 4 clock tree,clock tree,-5.2,-6.7,+9.2,,,20388
2026-12-22-global-route run 4 global route,global route,-148.8,-5179.3,+3.6,372 gcells,,20388
2026-12-22-global-route run 5 (50 rounds),global route,-145.8,-5189.1,+3.6,149 gcells,,20388
2026-12-22-tracker-160 (160 entries),placement,-38.9,-121.3,,,,20866
2026-12-22-global-route-2 run 1 (transmit 15 um wider to the west) placement,placement,-139.5,-2250.1,,,,
2026-12-22-global-route-2 run 1 (transmit 15 um wider to the west) global route,global route,-177.4,-15470.2,-3.9,212 gcells,,
2026-12-22-global-route-2 run 2 (north margin 2.70 um) placement,placement,-78.4,-1080.4,,,,
2026-12-22-global-route-2 run 2 (north margin 2.70 um) global route,global route,-153.3,-5427.6,+4.4,146 gcells,,
2026-12-22-global-route-2 run 3 (lone replay SRAM east of the middle channel) placement,placement,-100.2,-1245.9,,,,19874
2026-12-22-global-route-2 run 3 (lone replay SRAM east of the middle channel) global route,global route,-110.3,-11036.9,-2.9,99 gcells,,
2026-12-22-floorplan-order (new order; commit dbc16b2),routed,+28.1,0.0,+10.4,1 gcell,0,20629
2026-12-22-signoff-whole (last run; commit dbc16b2),sign-off,+37.6,0.0,-45.9 (shift),1 gcell,0,20629
2026-12-22-clock-insertion run e (commit 7fe32eb),routed,+27.2,0.0,+10.2,1 gcell,0,
2026-12-22-clock-insertion run j (commit 908f409),routed,+30.5,0.0,+4.1,3 gcells,0,
2026-12-22-clock-insertion run k (commit 8af5954),routed,+25.9,0.0,+2.3,5 gcells,0,21138
2026-12-22-signoff-8af5954 (commit 8af5954),sign-off,+32.8,0.0,+1.7 (FF),5 gcells,0,21138
2026-12-23-closure-32 run c (32 entries),routed,+57.6,0.0,+9.2,3 gcells,0,16863
2026-12-23-closure-32 run e (32 entries),routed,+34.1,0.0,+15.1,14 gcells,0,16692
2026-12-23-closure-32 run f (32 entries),routed,+50.3,0.0,+17.2,7 gcells,0,16668
2026-12-23-closure-32 run k (commit f524b53),routed,+67.3,0.0,+2.1,11 gcells,0,
2026-12-23-closure-32 run l (commit 42ac3ec),routed,+52.3,0.0,+15.4,5 gcells,0,
2026-12-23-closure-32 run m (commit 6e1be6d),routed,+33.3,0.0,+2.4,4 gcells,0,16197
2026-12-23-closure-32 sign-off (commit 2c88759),sign-off (stopped),+37.9,0.0,-4.3 (FF shift),4 gcells,0,16197
2026-12-23-closure-32 run o (commit 432d821),routed,+35.8,0.0,+17.5,4 gcells,0,
2026-12-23-closure-32 sign-off (commit 432d821),sign-off (stopped),,,-7.6 (FF shift),4 gcells,0,
2026-12-23-closure-32 run p (commit 641e10d),routed,+47.4,0.0,+21.6,4 gcells,0,16216
2026-12-23-closure-32 run q (commit bda8e3f),routed; sign-off slack and electrical,+61.2,0.0,+10.4 (FF),4 gcells,0,16219
2026-12-23-closure-32 run r (commit ed41773 with routability-driven placement; not landed),global route,+23.0,0.0,+11.6,6 gcells,,
2026-12-23-release (commit ed41773),sign-off PASS,+61.2,0.0,+10.4 (FF),4 gcells,0,16219
2026-12-23-closure-32 run s (commit ed41773 with M6 straps at 10.8 um; not landed),global route,+54.0,0.0,+14.5,3 gcells,,
2026-12-23-eco-link-errors (commit f2d6740 ECO on the 1.0 database),sign-off FAIL (listed),+59.8,0.0,-2.5 (shift FF),6 gcells,0,16329
2026-12-24-release-1-1 whole run (commit 75506d9 ECO with balanced chains),sign-off FAIL (gatesim time-out),+60.0,0.0,+3.5 (func FF),6 gcells,0,16331
2026-12-24-release-1-1 whole run (commit 50ef682 ECO of release 1.1),sign-off PASS,+60.0,0.0,+3.5 (func FF),6 gcells,0,16331
2026-12-24-derivative-floorplan run 1 (354 rows; frozen-order regions; 16 taps),global route,+10.8,0.0,+10.9,3 gcells,,
2026-12-24-derivative-floorplan run 2 (358 rows; clear boxes; 32 taps),global route,+35.0,0.0,+12.6,8 gcells,,
2026-12-24-derivative-floorplan run 3 (response side over the deskew unit),routed,+34.5,0.0,+11.6,1 gcell,0,
2026-12-24-derivative-floorplan run 4 (strip under the response SRAMs; root repeaters),global route,+44.1,0.0,+12.8,1 gcell,,
2026-12-24-derivative-floorplan run 5 (tap tolerance 20 ps),routed,+77.0,0.0,+9.2,2 gcells,0,
2026-12-24-derivative-floorplan run 6 (run 5 with the strip; branches at 105 um),global route,+22.1,0.0,+9.7,4 gcells,,
2026-12-24-derivative-floorplan run 7 (run 5; branches at 105 um),routed,+26.7,0.0,+8.3,2 gcells,0,
2026-12-24-derivative-floorplan run 8 (run 7 without the SRAM gap),global route,+15.6,0.0,+12.9,4 gcells,,
2026-12-24-derivative-floorplan run 9 (SLVT branch stages; gate copies for two flops),routed,+33.2,0.0,+10.9,1 gcell,0,
2026-12-24-derivative-floorplan run 10 (branch stage at half a stage of lead),routed,+72.4,0.0,+10.3,0 gcells,0,20149
2026-12-24-derivative-signoff run 10 whole sign-off (working build),sign-off FAIL (hold capture FF; record),+85.2,0.0,-3.6 (capture FF),0 gcells,0,20149
2026-12-24-derivative-signoff run 11 (commit 418a4fe; capture hold of host inputs),sign-off slack only PASS,+85.2,0.0,+1.0 (capture FF),0 gcells,0,
2026-12-24-release-1-2 ECO of the mends on the 1.0 database (working build; not landed),routed,-36.4,-43.5,,129 gcells,0,
2026-12-24-release-1-2 ECO with padded new cells (working build; not landed),route (final stage stopped),,,,133 gcells,362,
2026-12-24-release-1-2 new run (working build; 14 request pins one track off),sign-off slack only PASS,+54.1,0.0,+9.9 (FF),8 gcells,0,16345
2026-12-24-release-1-2 whole run (commit 152434e; 14 request pins one track off),sign-off PASS,+54.1,0.0,+9.9 (FF),8 gcells,0,16345
2026-12-24-release-1-2 whole run (commit 885ab03 release 1.2),sign-off PASS,+35.8,0.0,+4.4 (capture FF),4 gcells,0,16437
