name,figure,value
corvus_rce,bench_cycles,42096
corvus_rce,bench_line_cycles,128
corvus_rce,bench_mark_latency_cycles,85
corvus_rce,cell_area_um2,673233
corvus_rce,core_area_um2,5.86888e+06
corvus_rce,die_area_um2,5.97351e+06
corvus_rce,excepted_endpoints,8160
corvus_rce,exceptions,12
corvus_rce,hold_slack_ns,0.10228
corvus_rce,max_delays_ns,12
corvus_rce,period_ns,13.02
corvus_rce,power_mw,77.4287
corvus_rce,setup_slack_ns,0.595422
corvus_rce,synth_cells,58092
corvus_rce,timed_endpoints,44249
corvus_rce,wire_length_um,4.60672e+06
corvus_rce_eco1,bench_cycles,42096
corvus_rce_eco1,bench_line_cycles,128
corvus_rce_eco1,bench_mark_latency_cycles,85
corvus_rce_eco1,cell_area_um2,687164
corvus_rce_eco1,core_area_um2,5.86888e+06
corvus_rce_eco1,die_area_um2,5.97351e+06
corvus_rce_eco1,excepted_endpoints,8048
corvus_rce_eco1,exceptions,12
corvus_rce_eco1,hold_slack_ns,0.116465
corvus_rce_eco1,max_delays_ns,12
corvus_rce_eco1,period_ns,13.02
corvus_rce_eco1,power_mw,90.8131
corvus_rce_eco1,setup_slack_ns,0.255334
corvus_rce_eco1,synth_cells,57346
corvus_rce_eco1,timed_endpoints,44391
corvus_rce_eco1,wire_length_um,4.74222e+06
corvus_rce_eco2,bench_cycles,42096
corvus_rce_eco2,bench_line_cycles,128
corvus_rce_eco2,bench_mark_latency_cycles,85
corvus_rce_eco2,cell_area_um2,687349
corvus_rce_eco2,core_area_um2,5.86888e+06
corvus_rce_eco2,die_area_um2,5.97351e+06
corvus_rce_eco2,excepted_endpoints,8048
corvus_rce_eco2,exceptions,12
corvus_rce_eco2,hold_slack_ns,0.116465
corvus_rce_eco2,max_delays_ns,12
corvus_rce_eco2,period_ns,13.02
corvus_rce_eco2,power_mw,77.7736
corvus_rce_eco2,setup_slack_ns,0.255996
corvus_rce_eco2,synth_cells,57451
corvus_rce_eco2,timed_endpoints,44407
corvus_rce_eco2,wire_length_um,4.74264e+06
