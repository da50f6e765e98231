name,figure,value
dcmp_engine,bench_egress_bytes_per_kcycle,6444
dcmp_engine,cell_area_um2,513880
dcmp_engine,core_area_um2,1.0701e+06
dcmp_engine,die_area_um2,1.08797e+06
dcmp_engine,excepted_endpoints,1250
dcmp_engine,exceptions,6
dcmp_engine,hold_slack_ns,0.039547
dcmp_engine,max_delays_ns,48.51
dcmp_engine,period_ns,8.51
dcmp_engine,power_mw,38.9985
dcmp_engine,setup_slack_ns,0.527584
dcmp_engine,synth_cells,26524
dcmp_engine,timed_endpoints,17159
dcmp_engine,wire_length_um,1.4597e+06
dcmp_top,bench_egress_bytes_per_kcycle,6312
dcmp_top,cell_area_um2,1.53236e+06
dcmp_top,core_area_um2,1.18696e+07
dcmp_top,die_area_um2,1.20244e+07
dcmp_top,excepted_endpoints,4888
dcmp_top,exceptions,16
dcmp_top,hold_slack_ns,0.074856
dcmp_top,max_delays_ns,56.51
dcmp_top,period_ns,8.51
dcmp_top,power_mw,230.646
dcmp_top,setup_slack_ns,0.288866
dcmp_top,synth_cells,40093
dcmp_top,timed_endpoints,51990
dcmp_top,wire_length_um,1.04616e+07
