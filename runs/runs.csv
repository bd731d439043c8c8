run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth-lanes1,2026-12-22,9aaa32f,synthesis,-1.70,-234.8,,,,1541921,"48,683 cells, 8,483 registers; wire estimate by fan-out, before repair"
synth-lanes2,2026-12-22,9aaa32f,synthesis,,,,,,1927041,"76,774 cells, 11,348 registers; over the 64,000-cell ceiling"
place-1,2026-12-22,b36b40c,detailed placement,-2.06,-185.5,-0.73,,,1737883,"before the setup repair stage; hold misses at SRAM inputs wait for the tree"
place-1-repaired,2026-12-22,b36b40c,placement repair,0.00,0.00,-0.73,,,1737883,"worst setup slack +0.31 ns at the slow corner"
place-2,2026-12-22,47200f5,detailed placement,-2.12,-100.2,-0.70,,,,"register-file port registers; 179 failing endpoints before repair, from 304"
place-2-repaired,2026-12-22,47200f5,placement repair,0.00,0.00,-0.70,,,,"worst setup slack +0.19 ns, now in the lane's second multiply cycle"
cts-1,2026-12-22,79850f9,clock tree,0.93,0.00,0.10,,,,"gate copies for 8 registers within 100 um, regions removed; core 2.27 to 2.42 ns, ports 2.60 to 2.67 ns; uncommitted flow"
grt-1a,2026-12-22,79850f9,global route,,,,33368,,,"layer adjustments 0.65, 0.50, 0.15 on cts-1"
grt-1b,2026-12-22,79850f9,global route,,,,4478,,,"layer adjustments 0.30, 0.20, 0.10 on cts-1"
grt-1c,2026-12-22,79850f9,global route,0.49,0.00,0.10,2322,,1846500,"layer adjustments 0.20, 0.15, 0.05 on cts-1, kept"
route-1,2026-12-22,79850f9,final report,-0.51,-0.64,0.10,2322,0,1840740,"first ECO timed without its extraction; sign-off read -1.22 ns setup, 32 slew and 36 capacitance misses"
cts-2,2026-12-22,79850f9,clock tree,0.51,0.00,0.10,,,,"gate copies for 4 registers within 60 um, trunk of three buffers; core 2.26 to 2.45 ns, ports 2.58 to 2.67 ns"
route-2,2026-12-22,79850f9,final report,0.10,0.00,0.13,2731,0,1878710,"ECO on extracted wires read through SPEF; flow's nominal extraction, slow corner"
route-3,2026-12-22,da8ec42,sign-off,0.23,0.00,0.004,2731,0,1890049,"flow inputs of route-2 rebuilt; SIGNOFF PASS in both modes and all corners (signoff-1); routed clock up to 2.713 ns at sign-off's extraction, over the 2.7 ns cap"
cts-3,2026-12-22,19f0673,clock tree,,,,,,,"targets 2.20 ns core and 2.53 ns ports; core 2.20 to 2.40 ns with no delay cell, ports 2.52 to 2.61 ns"
route-4,2026-12-22,19f0673,sign-off,0.11,0.00,0.005,2882,0,1899100,"SIGNOFF PASS in both modes and all corners (signoff-2); routed clock 2.29 to 2.64 ns; ECO +0.02 ns setup at the flow's extraction; 1,946 overflow in the register file region"
