name,figure,value
acr,bench_cycles_per_output,4
acr,cell_area_um2,1.67929e+06
acr,core_area_um2,9.22091e+06
acr,die_area_um2,9.42782e+06
acr,excepted_endpoints,18682
acr,exceptions,20
acr,hold_slack_ns,-0.033708
acr,max_delays_ns,204.998
acr,period_ns,13.333
acr,power_mw,292.965
acr,setup_slack_ns,-0.050857
acr,synth_cells,179462
acr,timed_endpoints,119298
acr,wire_length_um,7.99705e+06
