name,figure,value
eia,bench_error_set_latency_cycles,35
eia,bench_extended_response_cycles,198230
eia,bench_input_stall_cycles,0
eia,bench_response_cycles,195478
eia,cell_area_um2,1.78772e+06
eia,core_area_um2,5.98238e+06
eia,die_area_um2,6.4e+06
eia,excepted_endpoints,3106
eia,exceptions,20
eia,hold_slack_ns,0.090353
eia,max_delays_ns,69.943
eia,period_ns,9.943
eia,power_mw,415.522
eia,setup_slack_ns,0.309761
eia,synth_cells,122475
eia,timed_endpoints,72627
eia,wire_length_um,7.29857e+06
