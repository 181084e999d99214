name,figure,value
eia,bench_error_set_latency_cycles,46
eia,bench_extended_response_cycles,198230
eia,bench_input_stall_cycles,0
eia,bench_response_cycles,195478
eia,cell_area_um2,1.85024e+06
eia,core_area_um2,5.98238e+06
eia,die_area_um2,6.4e+06
eia,excepted_endpoints,3652
eia,exceptions,20
eia,hold_slack_ns,0.012091
eia,max_delays_ns,69.943
eia,period_ns,9.943
eia,power_mw,441.795
eia,setup_slack_ns,0.298373
eia,synth_cells,129692
eia,timed_endpoints,81724
eia,wire_length_um,7.43107e+06
eia-eco,bench_error_set_latency_cycles,46
eia-eco,bench_extended_response_cycles,198230
eia-eco,bench_input_stall_cycles,0
eia-eco,bench_response_cycles,195478
eia-eco,cell_area_um2,1.87601e+06
eia-eco,core_area_um2,5.98238e+06
eia-eco,die_area_um2,6.4e+06
eia-eco,excepted_endpoints,3650
eia-eco,exceptions,20
eia-eco,hold_slack_ns,0.052704
eia-eco,max_delays_ns,69.943
eia-eco,period_ns,9.943
eia-eco,power_mw,457.422
eia-eco,setup_slack_ns,-0.070693
eia-eco,synth_cells,130060
eia-eco,timed_endpoints,81770
eia-eco,wire_length_um,7.67491e+06
