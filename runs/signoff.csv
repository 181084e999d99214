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
eia-eco,bench_error_set_latency_cycles,35
eia-eco,bench_extended_response_cycles,198230
eia-eco,bench_input_stall_cycles,0
eia-eco,bench_response_cycles,195478
eia-eco,cell_area_um2,1.7868e+06
eia-eco,core_area_um2,5.98238e+06
eia-eco,die_area_um2,6.4e+06
eia-eco,excepted_endpoints,3106
eia-eco,exceptions,20
eia-eco,hold_slack_ns,0.085917
eia-eco,max_delays_ns,69.943
eia-eco,period_ns,9.943
eia-eco,power_mw,423.893
eia-eco,setup_slack_ns,0.163355
eia-eco,synth_cells,122475
eia-eco,timed_endpoints,72627
eia-eco,wire_length_um,7.302e+06
