name,figure,value
eia,bench_error_set_latency_cycles,46
eia,bench_extended_response_cycles,198230
eia,bench_input_stall_cycles,0
eia,bench_response_cycles,195478
eia,cell_area_um2,1.8304e+06
eia,core_area_um2,5.98238e+06
eia,die_area_um2,6.4e+06
eia,excepted_endpoints,3622
eia,exceptions,20
eia,hold_slack_ns,0.089578
eia,max_delays_ns,69.943
eia,period_ns,9.943
eia,power_mw,438.583
eia,setup_slack_ns,0.535463
eia,synth_cells,129879
eia,timed_endpoints,81577
eia,wire_length_um,7.46263e+06
eia-eco,bench_error_set_latency_cycles,46
eia-eco,bench_extended_response_cycles,198230
eia-eco,bench_input_stall_cycles,0
eia-eco,bench_response_cycles,195478
eia-eco,cell_area_um2,1.82981e+06
eia-eco,core_area_um2,5.98238e+06
eia-eco,die_area_um2,6.4e+06
eia-eco,excepted_endpoints,3622
eia-eco,exceptions,20
eia-eco,hold_slack_ns,0.09774
eia-eco,max_delays_ns,69.943
eia-eco,period_ns,9.943
eia-eco,power_mw,447.322
eia-eco,setup_slack_ns,0.275894
eia-eco,synth_cells,129879
eia-eco,timed_endpoints,81577
eia-eco,wire_length_um,7.46312e+06
