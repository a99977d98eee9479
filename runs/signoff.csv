name,figure,value
acr,bench_cycles_per_output,4
acr,cell_area_um2,1.65924e+06
acr,core_area_um2,9.22091e+06
acr,die_area_um2,9.42782e+06
acr,excepted_endpoints,18148
acr,exceptions,14
acr,hold_slack_ns,-0.319865
acr,max_delays_ns,153.332
acr,period_ns,13.333
acr,power_mw,286.505
acr,setup_slack_ns,-3.82415
acr,synth_cells,180327
acr,timed_endpoints,117912
acr,wire_length_um,8.34168e+06
