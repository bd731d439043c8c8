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
grt-5a,2026-12-22,9e48033,global route,,,,2882,,,"inputs of route-4 rebuilt; 1,946 in the register file region; 2,731 after the stage's repairs"
grt-5b,2026-12-22,9e48033,global route,0.75,,0.10,4693,,,"chains on a Hilbert curve and scan_en tree rebuilt after placement, tree buffers still outside the regions; uncommitted flow"
grt-5c,2026-12-22,9e48033,global route,0.88,,0.10,13,,,"register file and lane at 0.52, 30 um strip, 100 um band; 7 in the region; 30 after repairs; uncommitted flow"
grt-5d,2026-12-22,9e48033,global route,,,,5,,,"tree buffers join their region, via stacks of four cuts; -2.81 ns after placement from late legalization; uncommitted flow"
grt-5e,2026-12-22,9e48033,global route,0.16,,0.10,7,,,"legalization before the setup repair; 0 in the region; 8 after repairs; uncommitted flow"
grt-5f,2026-12-22,9e48033,global route,0.77,,0.10,51,,,"grt-5e with the old region sizes; 40 after repairs; uncommitted flow"
grt-5g,2026-12-22,9e48033,global route,0.16,,0.10,1,,,"100 rip-up rounds, scan hold step in shift mode; 4 after repairs; uncommitted flow"
grt-5h,2026-12-22,9e48033,global route,0.62,,0.10,1,,,"TopMetal1 straps of 6 um; 2 after repairs; uncommitted flow"
grt-5i,2026-12-22,9e48033,global route,0.64,,0.10,7,,,"shared input buffer logic in channel C2; 23 after repairs; dropped"
grt-5j,2026-12-22,9e48033,global route,0.82,,0.10,0,,,"mask unit as a strip west of the file; 1 after repairs; uncommitted flow"
grt-5k,2026-12-22,0428b74,global route,0.82,,0.10,0,,,"full global route after the repairs; 0 after repairs, 0 in the region; demand 800,037 tracks"
route-5,2026-12-22,9279f12,sign-off,0.28,0.00,-0.010,0,0,,"layout of grt-5k; signoff-3 failed port_buffers (7 ports) and shift hold at the fast corner (-0.010 ns, scan_in[0])"
grt-5l,2026-12-22,9771ac4,global route,1.05,,0.10,1,,,"port buffers held, chains behind scan_in buffers, clock targets 2.32 and 2.60 ns; 10 on TopMetal1 over the SRAMs after the final route; uncommitted flow"
grt-5m,2026-12-22,9771ac4,global route,0.92,,0.10,1,,,"hard blockage under the SRAM column; 2 on Metal3 at the west entry of the u_wm0 strip after the final route; uncommitted flow"
grt-5n,2026-12-22,9771ac4,global route,0.83,,0.10,1,,,"u_wm0 strip of 60 um; 0 after the final route"
route-6,2026-12-22,9771ac4,sign-off,0.22,0.00,0.076,0,0,,"SIGNOFF PASS (signoff-4); routed core 2.321 to 2.552 ns, ports 2.633 to 2.658 ns; scan shift of chain 1 one cycle short in zero-delay models"
grt-5n-b,2026-12-22,bc83fac,global route,,,,1,,,"clock targets 2.27 and 2.57 ns; 2 on Metal3 along the u_wm0 strip after the final route; uncommitted flow"
grt-5o,2026-12-22,12ed6a1,global route,0.41,,0.10,0,,,"u_wm0 strip of 80 um; 0 after the final route, 0 in the region"
route-7,2026-12-22,12ed6a1,sign-off,0.12,0.00,0.064,0,0,,"layout of grt-5o; SIGNOFF PASS in both modes and all corners (signoff-5), every own check of make signoff passes; routed clock core 2.287 to 2.481 ns, ports 2.509 to 2.644 ns"
route-8,2026-12-23,8a93648,sign-off,0.33,0.00,0.067,0,0,,"port target 2.62 ns, overshooting delay cells taken back; sign-off run signoff-6 failed only its record check (setup moved); ports 2.602 to 2.629 ns, core 2.196 to 2.463 ns, under the plan's 2.20 ns"
route-9,2026-12-23,bd70c7b,sign-off,0.08,0.00,0.115,0,0,,"a near tie keeps the delay cell; SIGNOFF PASS (signoff-7, recorded), every own check of make signoff passes; ports 2.602 to 2.629 ns, core 2.265 to 2.460 ns, latest clk sink 2.629 ns"
signoff-8,2026-12-23,9845abc,sign-off,0.08,0.00,0.115,0,0,,"make signoff from a clean checkout with a new build folder: same DEF as route-9 (29d0ce1a4f), SIGNOFF PASS with the recorded figures, every own step passes"
drc-extra-9,2026-12-23,9845abc,sign-off,,,,,0,,"sign-off's design rule check with the kit's extra rules on route-9: 862 rules, no marker, 5,083 s on six threads"
release-1,2026-12-23,4cec7da,sign-off,0.08,0.00,0.115,0,0,,"signoff run --release on v1.0: SIGNOFF PASS, 31 checks, nothing pending"
signoff-9,2026-12-23,4cec7da,sign-off,0.08,0.00,0.115,0,0,,"make signoff from a clean checkout of v1.0: same DEF and figures, all fourteen steps pass"
eco-1,2026-12-23,2ab4712,sign-off,0.08,0.00,0.057,,0,,"first release 1.1 ECO layout: signoff --only slack electrical clocks crossings failed clocks, 219 ps of clock slew behind report gate copies with four sinks"
eco-2,2026-12-23,fefbe61,sign-off,0.08,0.00,0.104,,0,,"release 1.1 ECO layout: every check of both partial runs passes, but 70 clk_control registers of 1.0 arrive up to 0.077 ns later"
eco-3,2026-12-23,7db17f6,sign-off,0.08,0.00,0.115,,0,,"release 1.1 ECO layout: frozen, equiv, structure, placement, routing, antenna, slack, electrical, clocks and crossings pass; bench checks not run"
eco-4,2026-12-23,acf9c4b,sign-off,0.08,0.00,0.115,,0,,"release 1.1 ECO with 657 spares and the borrowed clk leaves: make eco-signoff passes (frozen: 1,788 added, 276 removed, 0 moved, 2,849 nets rerouted); spare flops in the clock report's core group"
eco-5,2026-12-23,acf9c4b,route,-0.27,,-0.003,,0,,"uncommitted trial: spare flops on leaves without clock gates only: register file spares 200 to 560 um from their leaves; the repair stage read 1.0 setup at -0.273 ns on the flow's extraction; withdrawn"
eco-6,2026-12-23,381d930,sign-off,0.08,0.00,0.115,,0,,"layout equal to eco-4; full sign-off failed parasitics (206 nets) and stopped power and ir on new register names with bare brackets"
eco-7,2026-12-23,0cbad37,sign-off,0.08,0.00,0.115,,0,,"new register names escaped; parasitics, power (64.08 mW) and IR drop (0.17%) pass; views equal to eco-4's; the layout of release 1.1"
signoff-10,2026-12-23,0cbad37,sign-off,0.08,0.00,0.115,0,0,,"release 1.1 (eco-7), make signoff --record: SIGNOFF PASS, 31 checks, frozen judged against the 1.0 DEF; every own step passes but the register file report, run again in its ECO form and passed"
signoff-11,2026-12-23,33cdb7e,sign-off,0.08,0.00,0.115,0,0,,"make signoff from a clean checkout with a new build folder: 1.0 DEF as route-9 (29d0ce1a4f), ECO DEF as signoff-10 (98ed1c4186), SIGNOFF PASS with the same figures, all 25 own steps pass"
drc-extra-10,2026-12-23,0cbad37,sign-off,,,,,0,,"sign-off's design rule check with the kit's extra rules on eco-7: 862 rules, no marker, 4,172 s on six threads"
release-2,2026-12-23,1c69ef8,sign-off,0.08,0.00,0.115,0,0,,"signoff run --release of fkf_eco.toml on the release 1.1 commit: SIGNOFF PASS, 31 checks, nothing pending"
metal-1,2026-12-23,d42f755,sign-off,0.00,0.00,0.115,,0,,"release 1.2 metal-only ECO, first mapping: frozen 7 of 7 with base_layers, equiv 6 of 6, route 0 violations, but the hrdata[0] read path at +0.003 ns (--only runs)"
metal-2,2026-12-23,d24c6ea,sign-off,0.08,0.00,0.115,,0,,"ID bit 0 on the control-group term of hrdata[0]: setup +0.077 ns (hrdata[6]), 14 spares, 9 mask layers changed (Metal1-5, Via1-4), no base layer; the layout of release 1.2 (DEF 66272572ad)"
signoff-12,2026-12-23,75515ad,sign-off,0.08,0.00,0.115,0,0,,"make signoff --record on metal-2: SIGNOFF FAIL, the 1.2 bench reached inside the design (design: bench/inside, 5 places), so gatesim, mutants, power and ir could not build it; 26 checks and every own step pass"
drc-extra-11,2026-12-23,1f3e1e5,sign-off,,,,,0,,"sign-off's design rule check with the kit's extra rules on metal-2: 862 rules, no marker, 5,412 s on six threads"
signoff-13,2026-12-23,ed56b6b,sign-off,0.08,0.00,0.115,0,0,,"release 1.2 (metal-2), make signoff --record after the bench saw only the ports: SIGNOFF PASS, 31 checks, frozen with base_layers judged against the 1.1 DEF (0 added, removed, moved, resized; 41 nets rerouted); all 28 own steps pass"
signoff-14,2026-12-23,b00eab1,sign-off,0.08,0.00,0.115,0,0,,"make signoff from a clean checkout of ed56b6b with a new build folder: DEFs of 1.0, 1.1 and 1.2 rebuilt as 29d0ce1a4f, 98ed1c4186 and 66272572ad, all own steps pass; its sign-off run failed only record (no committed row); after b00eab1 make signoff-command in that folder: SIGNOFF PASS, 31 checks, record 16 of 16"
release-3,2026-12-23,46973e8,sign-off,0.08,0.00,0.115,0,0,,"signoff run --release of fkf_metal.toml on the release 1.2 commit: SIGNOFF PASS, 31 checks, nothing pending"
rebuild-1,2026-12-23,63c7423,layout,,,,,,,"make base-layout eco-layout metal-layout after the sources moved to written copies (checkout = 1.2): DEFs 29d0ce1a4f, 98ed1c4186, 66272572ad, each equal to its release"
power-1,2026-12-23,63c7423,power,,,,,,,"make power-run power-table on the 1.2 layout (metal-2): sign-off power 64.08 mW; clock tree 17.87, clock gates 6.65, register clock pins 18.75, register data 8.66, combinational 8.89, SRAMs 3.25; 2869 full-clock flops hold (14.8 mW)"
v2-1,2026-12-23,3574f2b,sign-off,0.16,0.00,0.110,,,,"1.2 RTL through the 2.0 flow (spares placed with the logic): power, timing, clocks and electrical only; 66.19 mW, clock slew 102.7 ps"
v2-2,2026-12-23,3574f2b,placement,-2.19,-59.95,,,,,"first 2.0 RTL: SRAM read data compares into gate enables miss by 2.19 ns; stopped at global route"
v2-3,2026-12-23,b2bf35c,sign-off,,,,,,,"2.0 RTL with the SRAM output registers on the free clock: 50.32 mW, but the die grew to 2334.72 x 1459.08 um (frozen fails on outline and 317 pins) and two clock branches had fanout 34 and 9"
v2-4,2026-12-23,d190add,sign-off,-0.05,-0.07,0.067,0,0,,"1.2 outline and pins held, over-fanout clock nets split: 30 of 32 checks pass, 51.32 mW; setup -0.050 on two register file read paths, record without a row; shift hold +0.067"
v2-5,2026-12-24,5d0b559,sign-off,0.13,0.00,0.067,,,,"ECO setup margin 0.25 ns: power, timing, clocks, electrical, frozen pass; 51.32 mW"
v2-6,2026-12-24,5e0a300,layout,,,,,,,"port target 2.60 ns with a stop over the cap, spare ties per kit, port spares on port branches, chains' hold to 0.13 ns: 728 spares, control 4 hclk flops; DEF b1dee59ef1"
signoff-15,2026-12-24,5e0a300,sign-off,0.20,0.00,0.150,0,0,,"release 2.0 (v2-6), signoff run fkf_2.toml --record: SIGNOFF PASS, 31 checks; power 51.08 mW (goal 54.4), frozen ports, pins, pin order and outline equal to 1.2's"
signoff-15-steps,2026-12-24,d11fdc2,sign-off,0.20,0.00,0.150,,0,,"own steps of make signoff on v2-6 (without the sign-off run itself): 24 of 26 pass; report-regfile fails (1 global-route overflow marker in the register file region), test-own-checks failed on a missing 1.0 placed.v and passed when run again with it built"
v2-7,2026-12-24,44d34c3,layout,0.41,,0.151,2,,,"trial of v2-6 with the register file region filled to 0.50 (0.52): no global-route overflow marker in the region, 2 in the design after the last repairs; flow's own slack figures"
v2-8,2026-12-24,f442fab,sign-off,0.17,0.00,0.152,8,0,,"tree balanced on each branch's step from v2-6, leaf delays on the port gate copies, port range aimed at 2.625 ns (run without the ECO values): signoff-16 fails parasitics (spare_input_buffer_zero_2_net read open); ports 2.586 to 2.725 ns on its extraction, 16 sinks over the 2.7 ns cap; 51.95 mW"
v2-9,2026-12-24,f442fab,layout,0.20,,0.151,8,0,,"v2-8 with the ECO on the routed database: spare_input_buffer_nor2_0 one site east, port group 0.035 ns earlier, one win port leaf delayed; rebuilt from synthesis with the committed settings; DEF 78297bedbe"
signoff-16,2026-12-24,f442fab,sign-off,0.17,0.00,0.152,,0,,"v2-8, signoff run fkf_2.toml --record: SIGNOFF FAIL, 30 checks pass, parasitics fails on one spare tie net that LVS and the flow's extraction have whole"
signoff-17,2026-12-24,f442fab,sign-off,0.14,0.00,0.152,0,0,,"v2-9, signoff run fkf_2.toml --record: SIGNOFF PASS, 31 checks; power 51.95 mW; make report-clock on its extraction: ports 2.563 to 2.685 ns, core 2.225 to 2.433 ns; make report-regfile: 0 overflow in the region; make report-ports fails: res_ready -0.209 ns against the neighbor's 2.70 ns"
v2-10,2026-12-24,ac6b089,layout,0.24,,0.152,8,0,,"v2-9 with res_ready's fanout tree at x4 in the last repair (24 cells); rebuilt from synthesis with the committed settings; DEF de25fb6b9c"
signoff-18,2026-12-24,ac6b089,sign-off,0.24,0.00,0.152,0,0,,"release 2.0 (v2-10), signoff run fkf_2.toml --record: SIGNOFF PASS, 31 checks; power 51.95 mW (goal 54.4), typical clock slew 108.8 ps, IR 0.16%; make reports-2 on its extraction: ports 2.563 to 2.685 ns, core 2.225 to 2.433 ns, 0 overflow in the register file region, every stream port meets the neighbor (res_ready +0.237 ns)"
signoff-19,2026-12-24,33c7709,sign-off,0.24,0.00,0.152,0,0,,"make signoff from a clean checkout of 33c7709 with a new build folder: DEFs of 1.0, 1.1, 1.2 and 2.0 rebuilt as 29d0ce1a4f, 98ed1c4186, 66272572ad and de25fb6b9c; 28 of 28 steps pass, its sign-off run (SIGNOFF PASS) among them, lock N/A for want of the reference copy beside that checkout"
release-4,2026-12-24,33c7709,sign-off,0.24,0.00,0.152,0,0,,"make release (signoff run --release of fkf_2.toml) in the clean checkout of signoff-19 with the reference copy in place: SIGNOFF PASS, 32 checks, nothing pending; the same run in the working build also passed"
drc-extra-12,2026-12-24,ac6b089,sign-off,,,,,0,,"sign-off's design rule check with the kit's extra rules on v2-10 (the GDS of signoff-18): 862 rules, no marker, 5,607 s on four threads"
classes-2,2026-12-24,41f449b,sign-off,-0.623,-140.9,,,,,"the 2.0 layout (v2-10) timed at 6.66 ns with the 3.0 constraints on signoff-18's extraction (make classes-2): 630 failing endpoints in 7 classes, most cell delay in x1 cells"
v3-1,2026-12-24,41f449b,layout,-0.094,-0.24,,,,,"2.0 RTL and flow at 6.66 ns, plain port budgets in the flow; sign-off timing: only res_ready misses against the DMA neighbor"
v3-2,2026-12-24,41f449b,layout,-0.047,-0.08,,,,,"flow with the neighbor offsets (from the mean arrival); res_ready -0.047 ns"
v3-3,2026-12-24,41f449b,clock tree,,,,,,,"stopped at the tree stage: port leaves 2.537 to 2.738 ns on the estimate, over the cap"
v3-5,2026-12-24,80ee956,layout,-0.059,,,,,,"last repair aims the port window; two nets with bracketed names read partly unextracted; tail_data[10] -0.059 ns"
v3-6,2026-12-24,80ee956,layout,-0.161,-0.57,0.148,,,,"port round ahead of the repair; res_ready -0.161 ns with hold cells +0.33 ns over hold at the fast corner"
v3-8,2026-12-24,80ee956,layout,-0.016,,0.148,,,,"series hold cells trimmed on res_ready; res_data[1] -0.016 ns behind 1.4 ns of hold cells (slow -min offset at the fast corner)"
v3-9,2026-12-24,80ee956,layout,0.070,0.00,0.151,,,,"flow takes the fast corner's -min offset; timing passes; electrical fails: rst_n without a buffer"
v3-10,2026-12-24,0beba7f,layout,0.026,0.00,0.152,,0,1187700,"input port buffers held before the placement repair, tree aimed at 2.60 ns; DEF 5c5db6d86c"
signoff-20,2026-12-24,0beba7f,sign-off,0.026,0.00,0.152,,0,1187700,"release 3.0 candidate (v3-10), signoff run fkf_3.toml --record: SIGNOFF PASS, 31 checks, period 6.66 ns, power 56.79 mW (goal 61.6); make report-clock: ports 2.577 to 2.690 ns, core 2.182 to 2.502 ns (outside 2.20 to 2.50)"
v3-11,2026-12-24,0beba7f,layout,0.008,0.00,0.151,,,,"trial of a core branch balance in the last repair: core 2.196 to 2.438 ns, setup +0.008 ns; not kept"
v3-12,2026-12-24,a4682df,layout,-0.009,,0.152,,,,"trial (uncommitted): core window balance ahead of the repair; the repair gave res_ready one more hold cell; core 2.220 to 2.505 ns on the repair's extraction"
v3-13,2026-12-24,a4682df,layout,-0.018,,0.152,,,,"trial (uncommitted): core clock round after the repair, ahead of the shift round; that round's hold repair gave res_ready another hold cell"
v3-14,2026-12-24,a4682df,layout,0.002,,0.147,,,,"trial (uncommitted): core clock round last, guard 0.035/0 ns; make report-clock core 2.203 to 2.506 ns (late end past)"
v3-15,2026-12-24,a4682df,layout,,,,,,,"trial (uncommitted): leaves in two passes, guard 0.015 ns above; repair's extraction read 2.217 to 2.515 ns; not timed at sign-off"
v3-16,2026-12-24,a4682df,layout,-0.006,,0.147,,,,"trial (uncommitted): branches moved at both ends; heads loaded the core logic buffer (+0.023 ns), sequencer to SRAM data gate misses; core 2.203 to 2.475 ns"
v3-17,2026-12-24,a4682df,layout,,,,,,,"trial (uncommitted): branch heads kept; register file branch moved 0.079 ns for 0.044 asked; repair's extraction read 2.217 to 2.450 ns; not timed"
v3-18,2026-12-24,a4682df,layout,,,,,,,"trial (uncommitted): no register file branch move, leaf slew 0.13 ns; repair's extraction read 2.228 to 2.510 ns; not timed"
v3-19,2026-12-24,a4682df,layout,,,,,,,"trial (uncommitted): leaves judged with those sharing their parent; repair's extraction read 2.228 to 2.505 ns; not timed"
v3-20,2026-12-24,a4682df,layout,,,,,,,"trial (uncommitted): branch moves bounded, heads only where the rest moves 3 ps or less; repair's extraction read 2.233 to 2.505 ns; not timed"
v3-21,2026-12-24,5d8f44b,layout,0.038,0.00,0.148,5,,,"core clock round with stock-tree nodes of every depth; make report-clock core 2.203 to 2.494 ns, ports 2.577 to 2.690 ns; 2 of the 5 overflow edges in the register file region; DEF bd1d09fb69"
signoff-21,2026-12-24,5d8f44b,sign-off,0.038,0.00,0.148,,0,1188000,"v3-21, signoff run fkf_3.toml --record: SIGNOFF PASS, 31 checks, 56.97 mW; its record was not committed, since make report-regfile then found 2 overflow edges in the register file region"
v3-22,2026-12-24,5d8f44b,layout,0.162,0.00,0.151,10,,,"trial (uncommitted): soft blockage at the mouth under u_wm0 (no overflow in the region); make report-clock core 2.259 to 2.520 ns (u_wm0 wrapper late after the core round's routing)"
v3-23,2026-12-24,a26471c,layout,0.162,0.00,0.150,10,,,"no overflow in the register file region (10 outside); mouth blockage and a second core clock round; make report-clock core 2.259 to 2.488 ns, ports 2.550 to 2.662 ns; DEF 9049deda11"
signoff-22,2026-12-24,a26471c,sign-off,0.162,0.00,0.150,10,0,1205900,"release 3.0 (v3-23), signoff run fkf_3.toml --record: SIGNOFF PASS, 31 checks, period 6.66 ns, power 57.92 mW (goal 61.6); make reports-3 all pass: core 2.259 to 2.488 ns, ports 2.550 to 2.662 ns, no overflow in the register file region"
signoff-23,2026-12-24,d02ec5b,sign-off,0.162,0.00,0.150,,0,1205900,"make signoff from a clean checkout with a new build folder: 1.0 to 2.0 rebuilt to their DEFs, 3.0 to 9049deda11, all 32 steps pass, record compared equal; run twice in the folder after the disk filled during the first"
release-5,2026-12-24,d02ec5b,sign-off,0.162,0.00,0.150,,0,1205900,"make release (signoff run fkf_3.toml --release) in that checkout with the locked files' reference beside it: SIGNOFF PASS, 32 checks, nothing open"
drc-extra-13,2026-12-24,a26471c,sign-off,,,,,,,"make drc-extra on v3-23 (the kit's extra rules): started, not finished when recorded; an earlier start ended when the disk filled"
v3-24,2026-12-25,1ed1ce2,layout,0.05,0.00,0.14,,,,"the 3.0 flow from synthesis on the mended netlist, last repair's own extraction: core registers 2.270 to 2.578 ns after two core rounds (window 2.20 to 2.50), register file branch 2.366 to 2.554 ns with its chain at x16; a hold cell put back flipped one row off failed the placement check; left for the ECO on v3-23"
mend-1,2026-12-25,1ed1ce2,sign-off,-0.031,-0.087,0.150,,,,"ECO of the mends on the 3.0 base (v3-23), signoff run --only timing: res_ready to u_res_port.out_data[18] misses, the port tapped behind its first x1 hold buffer"
mend-2,2026-12-25,1ed1ce2,sign-off,0.005,0.00,0.150,,,,"ports tapped at the end of their hold series; worst u_lane.result_tag[2] to u_control.event_accum[2], a lane cone copied to the control unit in x1 cells; res_ready +0.099"
mend-3,2026-12-25,1ed1ce2,sign-off,0.005,0.00,0.150,,,,"repair reads the port budgets on its extraction, 0.1 ns setup margin: unchanged, RSZ-0062 on event_accum[2]; a 300 um bound on new nets left ten cells overlapping"
mend-4,2026-12-25,1ed1ce2,sign-off,0.149,0.00,0.150,,,,"compute_alive carries the 16-cycle wait, so the request's and the report's cones stay: 83 patch cells, 63 removed, 21 repair buffers; worst res_ready to u_res_port.out_data[23]"
ahb-seeds,2026-12-25,1ed1ce2,function,,,,,,,"testbench ahb run at 6.66 ns on the mended RTL, seeds 1 to 6: seeds 1 and 3 see no BLOCK_DONE clear meet a set (0 of 2 bursts) and fail, seeds 2 (2 of 2), 4, 5 and 6 (1 of 2) pass"
signoff-24,2026-12-25,d63bb3b,sign-off,0.149,0.00,0.150,5,0,1206820,"release 3.0 with the mends (v3-23 base and ECO, mend-4), signoff run fkf_3.toml --record: SIGNOFF PASS, 31 checks, period 6.66 ns, power 57.98 mW (goal 61.6), clock slew 113.25 ps, IR 0.14%; make reports-3 all pass: core 2.259 to 2.488 ns, ports 2.559 to 2.670 ns, res_ready +0.149 ns against the neighbor, no overflow in the register file region (5 in the design); classes-3 no failing endpoint"
unit-3,2026-12-25,1a8e481,function,,,,,,,"scripts/unit_benches.sh on the 3.0 sources (release 3.0 set): 20 of 20 runs pass, control at hclk 10, 13 and 20 ns, smoke +hold, period1 and period2"
drc-extra-14,2026-12-25,d63bb3b,sign-off,,,,,0,,"make drc-extra on the mended 3.0 layout (signoff-24's): 862 rules of the kit, main and extra, no marker; 3,931 s at 3 threads; density not checked, the SRAMs black boxes"
release-6,2026-12-25,d63bb3b,sign-off,0.149,0.00,0.150,,0,1206820,"make release (signoff run fkf_3.toml --release) in the working build on the mended layout: SIGNOFF PASS, 32 checks, nothing open, lock and record compared"
signoff-25,2026-12-25,496db97,sign-off,0.149,0.00,0.150,5,0,1206820,"make signoff from a clean checkout with a new build folder: 1.0, 1.1, 1.2, 2.0 and the 3.0 base rebuilt to their DEFs, 3.0 to 392847372e (the working build's), all 37 steps pass, sign-off's run with lock and record compared"
mend-5,2026-12-25,b94acd3,sign-off,-1.275,,,,,,"third mend (hresetn inside the handshake) with the other two on the 3.0 base, patch script before --reuse-resets (not committed): the join's cone copied rst_sync_n's mux, AOI and inverters from the 3.0 netlist; the recovery path from u_reset_sync.release_n to u_control.u_request_sync.stage took 42 slew buffers and missed by 1.275 ns (ECO session timing on its extraction, not sign-off)"
mend-6,2026-12-25,b94acd3,sign-off,0.117,0.00,0.146,,,,"reset nets taken from registers of the base (--reuse-resets): 81 patch cells, 63 removed, 18 repair buffers; signoff run --only timing: worst setup res_ready to u_res_port.out_data[23] (x2 AND gate of the completion 31 um further on its net), worst hold the scan hop u_egress.block_done to u_sequencer.scan_counter[3]; shift round without the extra margin (not committed)"
mend-7,2026-12-25,b94acd3,sign-off,0.117,0.00,0.150,,,,"shift round pads new scan hops to 0.16 ns of hold (ECO_SHIFT_HOLD_MARGIN): two cells on the block_done hop; signoff run --only timing: worst hold the lane path of S20; DEF 4f6ec4a35c"
unit-4,2026-12-25,9782432,function,,,,,,,"scripts/unit_benches.sh on the 3.0 sources (release 3.0 set): 23 of 23 runs pass, with control +cut at clk 7.52, 6.66 and 21.75 ns; the three +cut runs also pass at seeds 1 to 8 and fail on the unit before the third mend"
signoff-26,2026-12-25,0379a95,sign-off,0.117,0.00,0.150,6,0,1206780,"release 3.0 with the three mends (v3-23 base and ECO, mend-7), signoff run fkf_3.toml --record: SIGNOFF PASS, 31 checks with the lock, period 6.66 ns, power 57.98 mW (goal 61.6), clock slew 113.25 ps, IR 0.14%; make reports-3 all pass: core 2.260 to 2.488 ns, ports 2.551 to 2.662 ns, res_ready +0.117 ns against the neighbor, no overflow in the register file region (6 in the design); classes-3 no failing endpoint; an earlier full run of the same layout failed only the crossings check, on the unlisted release of the handshake half by rst_sync_n"
drc-extra-15,2026-12-25,ee1167a,sign-off,,,,,0,,"make drc-extra on the 3.0 layout with three mends (signoff-26's): 862 rules of the kit, main and extra, no marker; 5,378 s at 3 threads beside other runs; density not checked, the SRAMs black boxes"
release-7,2026-12-25,ee1167a,sign-off,0.117,0.00,0.150,,0,1206780,"signoff run fkf_3.toml --release (make release's command) in the working build on the layout of signoff-26: SIGNOFF PASS, 32 checks, nothing open, lock and record compared"
signoff-27,2026-12-25,ee1167a,sign-off,0.117,0.00,0.150,6,0,1206780,"make signoff THREADS=6 from a clean checkout with a new build folder: 1.0, 1.1, 1.2, 2.0 and the 3.0 base rebuilt to their DEFs, 3.0 to 4f6ec4a35c (the working build's), all 36 steps pass, sign-off's run with lock and record compared (SIGNOFF PASS, 32 checks)"
