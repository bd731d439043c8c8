name,figure,value
fkf,bench_cycles_per_block,26174
fkf,cell_area_um2,1.12629e+06
fkf,core_area_um2,3.20874e+06
fkf,die_area_um2,3.37078e+06
fkf,excepted_endpoints,1830
fkf,exceptions,14
fkf,hold_slack_ns,0.114611
fkf,max_delays_ns,47.52
fkf,period_ns,7.52
fkf,power_mw,63.4777
fkf,setup_slack_ns,0.076572
fkf,synth_cells,48514
fkf,timed_endpoints,45113
fkf,wire_length_um,5.79307e+06
fkf-2,bench_cycles_per_block,26174
fkf-2,cell_area_um2,1.18336e+06
fkf-2,core_area_um2,3.20874e+06
fkf-2,die_area_um2,3.37078e+06
fkf-2,excepted_endpoints,1878
fkf-2,exceptions,14
fkf-2,hold_slack_ns,0.151499
fkf-2,max_delays_ns,47.52
fkf-2,period_ns,7.52
fkf-2,power_mw,51.9496
fkf-2,setup_slack_ns,0.236886
fkf-2,synth_cells,47760
fkf-2,timed_endpoints,47081
fkf-2,wire_length_um,6.80431e+06
fkf-3,bench_cycles_per_block,26174
fkf-3,cell_area_um2,1.20678e+06
fkf-3,core_area_um2,3.20874e+06
fkf-3,die_area_um2,3.37078e+06
fkf-3,excepted_endpoints,1898
fkf-3,exceptions,14
fkf-3,hold_slack_ns,0.150208
fkf-3,max_delays_ns,46.66
fkf-3,period_ns,6.66
fkf-3,power_mw,57.9766
fkf-3,setup_slack_ns,0.116771
fkf-3,synth_cells,48245
fkf-3,timed_endpoints,47009
fkf-3,wire_length_um,6.74402e+06
fkf-eco,bench_cycles_per_block,26174
fkf-eco,cell_area_um2,1.14481e+06
fkf-eco,core_area_um2,3.20874e+06
fkf-eco,die_area_um2,3.37078e+06
fkf-eco,excepted_endpoints,1878
fkf-eco,exceptions,14
fkf-eco,hold_slack_ns,0.114525
fkf-eco,max_delays_ns,47.52
fkf-eco,period_ns,7.52
fkf-eco,power_mw,64.0808
fkf-eco,setup_slack_ns,0.077844
fkf-eco,synth_cells,48903
fkf-eco,timed_endpoints,45389
fkf-eco,wire_length_um,5.93166e+06
fkf-metal,bench_cycles_per_block,26174
fkf-metal,cell_area_um2,1.14481e+06
fkf-metal,core_area_um2,3.20874e+06
fkf-metal,die_area_um2,3.37078e+06
fkf-metal,excepted_endpoints,1878
fkf-metal,exceptions,14
fkf-metal,hold_slack_ns,0.114525
fkf-metal,max_delays_ns,47.52
fkf-metal,period_ns,7.52
fkf-metal,power_mw,64.0796
fkf-metal,setup_slack_ns,0.077224
fkf-metal,synth_cells,48642
fkf-metal,timed_endpoints,45401
fkf-metal,wire_length_um,5.93314e+06
