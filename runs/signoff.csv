name,figure,value
acr,bench_cycles_per_output,4
acr,cell_area_um2,1.69037e+06
acr,core_area_um2,9.22091e+06
acr,die_area_um2,9.42782e+06
acr,excepted_endpoints,18704
acr,exceptions,16
acr,hold_slack_ns,-0.089856
acr,max_delays_ns,178.332
acr,period_ns,13.333
acr,power_mw,292.801
acr,setup_slack_ns,-0.128924
acr,synth_cells,182078
acr,timed_endpoints,118860
acr,wire_length_um,8.59505e+06
