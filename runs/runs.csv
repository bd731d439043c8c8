run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth-lanes1,2026-12-22,9aaa32f,synthesis,-1.70,-234.8,,,,1541921,"48,683 cells, 8,483 registers; wire estimate by fan-out, before repair"
synth-lanes2,2026-12-22,9aaa32f,synthesis,,,,,,1927041,"76,774 cells, 11,348 registers; over the 64,000-cell ceiling"
place-1,2026-12-22,b36b40c,detailed placement,-2.06,-185.5,-0.73,,,1737883,"before the setup repair stage; hold misses at SRAM inputs wait for the tree"
place-1-repaired,2026-12-22,b36b40c,placement repair,0.00,0.00,-0.73,,,1737883,"worst setup slack +0.31 ns at the slow corner"
place-2,2026-12-22,47200f5,detailed placement,-2.12,-100.2,-0.70,,,,"register-file port registers; 179 failing endpoints before repair, from 304"
place-2-repaired,2026-12-22,47200f5,placement repair,0.00,0.00,-0.70,,,,"worst setup slack +0.19 ns, now in the lane's second multiply cycle"
