name,figure,value
fkf,bench_cycles_per_block,26174
fkf,cell_area_um2,1.15366e+06
fkf,core_area_um2,3.20874e+06
fkf,die_area_um2,3.37078e+06
fkf,excepted_endpoints,1830
fkf,exceptions,14
fkf,hold_slack_ns,0.004875
fkf,max_delays_ns,47.52
fkf,period_ns,7.52
fkf,power_mw,64.8924
fkf,setup_slack_ns,0.108356
fkf,synth_cells,48514
fkf,timed_endpoints,45151
fkf,wire_length_um,7.52971e+06
